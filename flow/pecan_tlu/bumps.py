#!/usr/bin/env python3
"""Supply feed points of the top at the chip's bump pads, for sign-off's IR check."""

import re
import sys
from pathlib import Path

def_path, output_path = sys.argv[1], sys.argv[2]
# A third argument names the make target that writes the file, for its header
target = sys.argv[3] if len(sys.argv) > 3 else "bumps-top"

# Bump map assumed for the chip
# Pads stand in rows 50 um apart, from 25 um in from the south edge. Along each row the two rails alternate
# every 25 um from 12.5 um in from the west edge, so each rail's pads are 50 um apart in a row, and the rail that
# comes first swaps from row to row. Each rail then has a pad within 40 um of both side edges in every row:
# with both rails' pads on 50 um grids from 25 um in, VSS had none in the east 50 um of the die. Each pad is
# 16 um square and feeds the M9 straps of its rail that pass under it, at points 1 um apart along each strap.
PITCH = 50.0
PAD = 16.0
STEP = 1.0
FIRST_ROW = 25.0
FIRST_X = {"VDD": (12.5, 37.5), "VSS": (37.5, 12.5)}

# Read the die and the M9 straps of each rail from the DEF
text = Path(def_path).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
straps = {}
for block in special.split(";"):
    name = re.search(r"^\s*- (\S+)", block)
    if not name or name.group(1) not in FIRST_X:
        continue
    rail = name.group(1)
    for width, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        low, high = sorted((int(y1), int(y2)))
        straps.setdefault(rail, []).append((int(x1) / units, int(width) / units, low / units, high / units))
for rail in FIRST_X:
    if not straps.get(rail):
        sys.exit(f"bumps: no M9 straps of {rail} in {def_path}")
    print(f"bumps: {rail} has {len(straps[rail])} M9 straps")

# Place the pads and collect the points on the straps under each
lines = ["# Supply feed points at the bump pads, written by flow/pecan_tlu/bumps.py from the routed top's DEF.",
         f"# Do not edit: run 'make {target}' after the grid changes.", "", "[power]"]
for rail, row_starts in FIRST_X.items():
    points = []
    pads = 0
    row = 0
    y = FIRST_ROW
    while y + PAD / 2 <= die[3]:
        x = row_starts[row % 2]
        while x + PAD / 2 <= die[2]:
            fed = 0
            for centre, width, low, high in straps[rail]:
                if abs(centre - x) > PAD / 2:
                    continue
                step = 0
                while y - PAD / 2 + step * STEP <= y + PAD / 2:
                    point_y = round(y - PAD / 2 + step * STEP, 3)
                    if low <= point_y <= high:
                        points.append((centre, point_y))
                        fed += 1
                    step += 1
            if fed == 0:
                sys.exit(f"bumps: the {rail} pad at ({x}, {y}) um has no strap under it")
            pads += 1
            x += PITCH
        row += 1
        y += PITCH
    print(f"bumps: {rail} fed by {pads} pads at {len(points)} points")
    entries = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points)
    lines.append(f"sources.{rail} = [{entries}]")
Path(output_path).write_text("\n".join(lines) + "\n")
print(f"bumps: wrote {output_path}")
