"""DRC markers of one rule that lie on the supply pins of a kit macro inside a partition.

The sign-off deck fills the kit's macros with their LEF pins only where they sit in the checked cell itself. Inside a
bank's GDS the data macros stay empty, so the bank's via enclosures on their M4 supply pins stand alone at the top.
This check passes only if every marker of the rule lies on such a pin, and fails on any other marker, on a file with no
marker of the rule, or on a layout without the macro.

usage: $PYTHON_EXE scripts/checks/nested_pins.py GDS MARKERS --macro NAME LEF [--macro NAME LEF ...] [--rule M4.W.3]
       [--layer M4]
"""

import argparse
import re
import sys

import klayout.db as db


def lef_supply_pins(path, macro, layer_name):
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not body:
        sys.exit("nested_pins: FAIL, no macro %s in %s" % (macro, path))
    boxes = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == layer_name:
                boxes.append(db.DBox(*map(float, words[1:5])))
    if not boxes:
        sys.exit("nested_pins: FAIL, %s has no supply pin on %s" % (macro, layer_name))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("markers")
    parser.add_argument("--macro", nargs=2, action="append", required=True, metavar=("NAME", "LEF"))
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    region = []
    counts = []
    for name, lef in args.macro:
        pins = lef_supply_pins(lef, name, args.layer)
        macro = layout.cell(name)
        if macro is None:
            sys.exit("nested_pins: FAIL, the layout holds no cell %s" % name)
        instances = top.begin_instances_rec()
        instances.targets = [macro.cell_index()]
        count = 0
        while not instances.at_end():
            if len(instances.path()) == 0:
                instances.next()
                continue
            trans = instances.dtrans() * instances.inst_dtrans()
            region.extend(pin.transformed(trans) for pin in pins)
            count += 1
            instances.next()
        if count == 0:
            sys.exit("nested_pins: FAIL, no instance of %s under %s" % (name, top.name))
        counts.append("%d %s" % (count, name))

    markers = []
    for line in open(args.markers):
        words = line.split()
        if not words or words[0] != args.rule:
            continue
        if len(words) != 5:
            sys.exit("nested_pins: FAIL, unreadable marker line: %s" % line.strip())
        markers.append(db.DBox(*map(float, words[1:5])))
    if not markers:
        sys.exit("nested_pins: FAIL, no %s marker in %s" % (args.rule, args.markers))

    outside = [marker for marker in markers if not any(pin.enlarged(0.001, 0.001).contains(marker.p1) and
                                                       pin.enlarged(0.001, 0.001).contains(marker.p2) for pin in region)]
    for marker in outside[:10]:
        print("nested_pins: %s marker off the macros' pins at %s" % (args.rule, marker))
    verdict = "PASS" if not outside else "FAIL"
    print("nested_pins: %s, %d of %d %s markers on the %s supply pins of %s" %
          (verdict, len(markers) - len(outside), len(markers), args.rule, args.layer, ", ".join(counts)))
    sys.exit(0 if not outside else 1)


main()
