#!/usr/bin/env python3
"""Hold slack by endpoint: the ECO stage's own timing beside sign-off's.

Usage: hold_compare.py ECO_TSV SIGNOFF_TIMING_DIR BAR_PS

ECO_TSV is written by flow/scripts/hold_endpoints.tcl (corner, case, endpoint, slack in ps, for every endpoint under
BAR_PS on the ECO stage's last extraction). SIGNOFF_TIMING_DIR is the timing folder of a sign-off run, with
MODE/CORNER/sta.tsv, whose 'slack min hold' rows give every endpoint's hold slack in ns. For each sign-off mode at FF
and SS (the ECO stage's fast and slow corners) it prints how many endpoints sign-off times under BAR_PS, how many of
them the ECO stage times at least 1 ps better, the largest such difference and the ten endpoints with the largest.
The ECO stage's slack of an endpoint is its least over the stage's cases; one that it does not list is at or over
BAR_PS there and is shown as such. TT has no ECO corner and is listed with sign-off's figure only. A report, not a
check: it exits non-zero only when an input is missing or a line does not parse.
"""
import os
import sys

CORNERS = {"FF": "fast", "SS": "slow"}


def norm(name):
    return name.replace("\\", "")


def read_eco(path):
    eco = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["corner", "case", "endpoint", "slack_ps"]:
            sys.exit(f"hold_compare: {path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            cols = line.rstrip("\n").split("\t")
            if len(cols) != 4:
                sys.exit(f"hold_compare: {path}:{number}: cannot parse: {line!r}")
            corner, _case, end, slack = cols
            key = (corner, norm(end))
            eco[key] = min(float(slack), eco.get(key, float("inf")))
    return eco


def read_signoff(path):
    slacks = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            cols = line.rstrip("\n").split("\t")
            if cols[:3] != ["slack", "min", "hold"]:
                continue
            if len(cols) < 6:
                sys.exit(f"hold_compare: {path}:{number}: cannot parse: {line!r}")
            end = norm(cols[5])
            slacks[end] = min(float(cols[4]) * 1000.0, slacks.get(end, float("inf")))
    if not slacks:
        sys.exit(f"hold_compare: {path}: no hold rows")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    eco_tsv, timing, bar = sys.argv[1], sys.argv[2], float(sys.argv[3])
    eco = read_eco(eco_tsv)
    modes = sorted(d for d in os.listdir(timing) if os.path.isdir(os.path.join(timing, d)))
    if not modes:
        sys.exit(f"hold_compare: no modes in {timing}")
    for mode in modes:
        for corner in ("FF", "TT", "SS"):
            tsv = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.exists(tsv):
                sys.exit(f"hold_compare: no {tsv}")
            signoff = read_signoff(tsv)
            worst_end = min(signoff, key=signoff.get)
            under = {e: s for e, s in signoff.items() if s < bar}
            if corner not in CORNERS:
                print(f"{mode} {corner}: sign-off {len(under)} endpoints under {bar:g} ps, worst "
                      f"{signoff[worst_end]:.1f} ps at {worst_end}; no ECO corner")
                continue
            rows = []
            for end, s in under.items():
                e = eco.get((CORNERS[corner], end))
                rows.append((s - (e if e is not None else bar), end, s, e))
            worse = sorted(r for r in rows if r[0] <= -1.0)
            print(f"{mode} {corner}: sign-off {len(under)} endpoints under {bar:g} ps, worst "
                  f"{signoff[worst_end]:.1f} ps at {worst_end}; {len(worse)} of them at least 1 ps worse than the "
                  f"ECO stage's timing" + (f", by up to {-worse[0][0]:.1f} ps" if worse else ""))
            for diff, end, s, e in worse[:10]:
                eco_text = f"{e:.1f}" if e is not None else f">={bar:g}"
                print(f"  {end}: sign-off {s:.1f} ps, ECO {eco_text} ps")


if __name__ == "__main__":
    main()
