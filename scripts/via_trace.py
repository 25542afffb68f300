#!/usr/bin/env python3
"""Via trace: where the detailed router put a V1 cut diagonally close to another V1 cut.

A diagnostic, not a check: it judges nothing and exits 0 whatever it finds. It reads a routed DEF (the final stage
writes build/gse/final.def) and the kit's standard-cell LEF, places each cell's own V1 shapes (pins and
obstructions) by the cell's orientation, takes every VIA12 of the routed nets as an 18 nm square cut, and lists
each pair of cuts that share no x or y span and stand closer than --distance nm corner to corner, with the cell and
net that own them. It serves to trace a sign-off DRC marker of V1 corner-to-corner spacing to the cells, nets and
router habit behind it; the sign-off run's DRC check alone judges the layout.

    python3 scripts/via_trace.py build/gse/final.def
"""
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = ("N", "FS", "S", "FN")


def read_lef(paths):
    """Each macro's size and V1 rectangles in nm."""
    cuts, size = defaultdict(list), {}
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "SIZE" and macro:
                    size[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif words[0] == "RECT" and layer == "V1" and macro:
                    cuts[macro].append(tuple(round(float(v) * 1000) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cuts, size


def place(rect, x, y, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    raise ValueError(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", help="cell LEFs (default: the kit's 1x cell LEFs under FLOW_HOME)")
    parser.add_argument("--distance", type=float, default=23.0, help="corner-to-corner distance in nm")
    args = parser.parse_args()
    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
    if not lefs:
        sys.exit("via_trace: no cell LEF found")
    cell_cuts, size = read_lef(lefs)
    if not cell_cuts:
        sys.exit("via_trace: the LEFs hold no V1 shape")
    units = None
    section = None
    net = None
    cuts = []
    component = re.compile(r"^\s+- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \) (\w+)")
    via = re.compile(r"\( (-?\d+) (-?\d+) \) VIA12\b")
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                if units != 1000:
                    sys.exit(f"via_trace: DEF units of {units} per um are not handled")
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                match = component.match(line)
                if match and match.group(2) in cell_cuts:
                    name, master = match.group(1), match.group(2)
                    x, y, orient = int(match.group(3)), int(match.group(4)), match.group(5)
                    for rect in cell_cuts[master]:
                        cuts.append((place(rect, x, y, orient, *size[master]), f"cell {master} {name}"))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                for match in via.finditer(text):
                    x, y = int(match.group(1)), int(match.group(2))
                    cuts.append(((x - 9, y - 9, x + 9, y + 9), f"net {net}"))
    if units is None or not cuts:
        sys.exit("via_trace: the DEF has no units line or no V1 cut")
    bins = defaultdict(list)
    for index, (box, _) in enumerate(cuts):
        bins[(box[0] // 100, box[1] // 100)].append(index)
    pairs = []
    for index, (box, owner) in enumerate(cuts):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in bins[(box[0] // 100 + dx, box[1] // 100 + dy)]:
                    if other <= index:
                        continue
                    near = cuts[other][0]
                    gap_x = max(near[0] - box[2], box[0] - near[2])
                    gap_y = max(near[1] - box[3], box[1] - near[3])
                    if gap_x > 0 and gap_y > 0 and math.hypot(gap_x, gap_y) < args.distance:
                        pairs.append((index, other, gap_x, gap_y))
    owners = lambda i: cuts[i][1]
    print(f"V1 cuts read: {len(cuts)} ({sum(1 for c in cuts if c[1].startswith('cell'))} in cells, "
          f"{sum(1 for c in cuts if c[1].startswith('net'))} router VIA12)")
    kinds = defaultdict(int)
    for first, second, gap_x, gap_y in pairs:
        a, b = cuts[first][0], cuts[second][0]
        print(f"({(min(a[2], b[2]) + max(a[0], b[0])) / 2000:.3f}, {(min(a[3], b[3]) + max(a[1], b[1])) / 2000:.3f})"
              f"  gap {gap_x} x {gap_y} nm  {owners(first)} | {owners(second)}")
        kinds[" + ".join(sorted(o.split()[0] + (" " + o.split()[1] if o.startswith("cell") else "")
                                for o in (owners(first), owners(second))))] += 1
    print(f"pairs of V1 cuts under {args.distance:g} nm corner to corner: {len(pairs)}")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind}: {count}")


if __name__ == "__main__":
    main()
