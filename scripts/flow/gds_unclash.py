"""Give a partition's cells back their own drawing in the top's merged GDS.

The merge takes one cell of each name. Where the top and a partition each generate a via cell of the same name but
not the same shapes (r22: VIA_VIA56_3_3_66_58 on M6), the partition is drawn with the top's copy and no longer
matches its library. The top's copy is renamed NAME_top for the top's own instances, and the cell of the name takes
the partition's shapes again.

usage: $PYTHON_EXE scripts/flow/gds_unclash.py MERGED_GDS PARTITION_GDS [PARTITION_GDS ...]
"""

import sys

import klayout.db as db


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            found[str(layout.get_info(index))] = region
    return found


def main():
    merged_path = sys.argv[1]
    merged = db.Layout()
    merged.read(merged_path)
    top = merged.top_cell()
    fixed = 0
    for path in sys.argv[2:]:
        partition = db.Layout()
        partition.read(path)
        for own in partition.each_cell():
            if own.name == partition.top_cell().name or own.child_cells() > 0:
                continue
            cell = merged.cell(own.name)
            if cell is None:
                continue
            ours, theirs = shapes(merged, cell), shapes(partition, own)
            if ours.keys() == theirs.keys() and all((ours[key] ^ theirs[key]).is_empty() for key in ours):
                continue

            copy = merged.create_cell(own.name + "_top")
            copy.copy_shapes(cell)
            moved = 0
            for instance in list(top.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = copy.cell_index()
                    moved += 1
            cell.clear_shapes()
            for index in partition.layer_indexes():
                target = merged.layer(partition.get_info(index))
                cell.shapes(target).insert(own.shapes(index))
            print("gds_unclash: %s takes %s's shapes again; the top's %d instances use %s" %
                  (own.name, partition.top_cell().name, moved, copy.name))
            fixed += 1
    merged.write(merged_path)
    print("gds_unclash: %d cells of %s fixed" % (fixed, merged_path))


main()
