#!/usr/bin/env python3
"""Horizontal wire by band of the die and by layer, from global-route guides.

    guide_demand.py route.guide [--above Y]

A guide rectangle on M2, M4 or M6 counts its length less one gcell. The
second table sums the wire above Y um (default 235) by the first part of
the net's name, which is the unit for the top's own nets.
"""
import collections
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
GCELL = 0.57


def main():
    path = sys.argv[1]
    above = float(sys.argv[sys.argv.index("--above") + 1]) if "--above" in sys.argv else 235.0
    demand = collections.defaultdict(float)
    units = collections.defaultdict(float)
    top = 0.0
    net = None
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                continue
            if len(words) != 5 or words[4] not in HORIZONTAL:
                continue
            x0, y0, x1, y1 = (int(value) / 1000.0 for value in words[:4])
            length = x1 - x0 - GCELL
            if length <= 0:
                continue
            middle = (y0 + y1) / 2
            demand[(words[4], int(middle // 10))] += length
            top = max(top, y1)
            if middle > above:
                unit = net.split("/")[0] if "/" in net else "ccm_top"
                units[re.sub(r"\\\[.*", "", unit)] += length
    if not demand:
        raise SystemExit(f"{path}: no horizontal guides")

    print("band (um)    " + "  ".join(f"{layer:>9}" for layer in HORIZONTAL) + "   (mm of wire)")
    for band in range(int(top // 10), -1, -1):
        row = [demand.get((layer, band), 0.0) / 1000 for layer in HORIZONTAL]
        if sum(row) > 0.05:
            print(f"{band * 10:4d}-{band * 10 + 10:4d}  " + "  ".join(f"{value:9.1f}" for value in row))
    print(f"above {above:.0f} um by unit (mm):")
    for unit, length in sorted(units.items(), key=lambda item: -item[1])[:8]:
        print(f"  {unit:24s} {length / 1000:8.1f}")


if __name__ == "__main__":
    main()
