#!/usr/bin/env python3
"""Congestion of the top's global route, by region, with a picture."""

import re
import subprocess
import sys
from pathlib import Path

import numpy

# --compact takes the regions of the compact floorplan, with the band above the partitions
arguments = sys.argv[1:]
compact = "--compact" in arguments
if compact:
    arguments.remove("--compact")
report_path, def_path, lef_paths, output_stem = arguments[0], arguments[1], arguments[2].split(), arguments[3]
spares_path = arguments[4] if len(arguments) > 4 else None

# Read macro sizes from their LEFs
sizes = {}
for lef in lef_paths:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed macros from the DEF
text = Path(def_path).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, master, float(x) / units, float(y) / units, width, height))
print(f"congestion: die {die[2]:.2f} x {die[3]:.2f} um, {len(macros)} macros")

# Find the channel, the spine and the macro-free band across it
quadrants = sorted((m for m in macros if m[1] == "tlu_quadrant"), key=lambda m: (m[3], m[2]))
lower, upper = quadrants[0], quadrants[2]
channel = (lower[3] + lower[5], upper[3])
spine = (min(m[2] + m[4] for m in quadrants if m[2] < die[2] / 2), max(m[2] for m in quadrants if m[2] > die[2] / 2))
slices = [m for m in macros if m[1] == "fakeregfile_64x64"]
if compact:
    # Channel V lies between the columns and the band above the upper row; its ends hold the write-back stations
    band_bottom = upper[3] + upper[5]
    metadata = [m for m in macros if m[1] == "fakeram7_64x256"]
    between = (min(m[2] + m[4] for m in metadata), max(m[2] for m in metadata))
    regions = {
        "band": (0.0, band_bottom, die[2], die[3]),
        "band's west end": (0.0, band_bottom, min(m[2] for m in slices), die[3]),
        "band's east end": (max(m[2] + m[4] for m in slices), band_bottom, die[2], die[3]),
        "band under the west slices": (min(m[2] for m in slices), band_bottom, min(m[2] for m in metadata), die[3]),
        "channel between the metadata macros": (between[0], band_bottom, between[1], die[3]),
        "band under the east slices": (max(m[2] + m[4] for m in metadata), band_bottom, max(m[2] + m[4] for m in slices), die[3]),
        "channel H": (0.0, channel[0], die[2], channel[1]),
        "channel V": (spine[0], lower[3], spine[1], band_bottom),
        "south strip": (0.0, 0.0, die[2], lower[3]),
        "west strip": (0.0, lower[3], min(m[2] for m in quadrants), band_bottom),
        "east strip": (max(m[2] + m[4] for m in quadrants), lower[3], die[2], band_bottom),
        "over the partitions": (min(m[2] for m in quadrants), lower[3], max(m[2] + m[4] for m in quadrants), band_bottom),
    }
else:
    band = (max(m[3] + m[5] for m in slices if m[3] < channel[0]), min(m[3] for m in slices if m[3] >= channel[1]))
west_end = 60.0
regions = regions if compact else {
    "band across the spine": (spine[0], band[0], spine[1], band[1]),
    "channel west of the spine": (0.0, channel[0], spine[0], channel[1]),
    "channel east of the spine": (spine[1], channel[0], die[2], channel[1]),
    "channel's west end": (0.0, channel[0], west_end, channel[1]),
    "channel west of the spine, past its west end": (west_end, channel[0], spine[0], channel[1]),
    "north strips": (0.0, upper[3] + upper[5], die[2], die[3]),
    "west strip": (0.0, 0.0, min(m[2] for m in quadrants), die[3]),
    "spine": (spine[0], 0.0, spine[1], die[3]),
    "south strip": (0.0, 0.0, die[2], lower[3]),
}
for name, box in regions.items():
    print(f"congestion: {name} x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f} um")

# Read the congested gcell edges
entries = []
lines = Path(report_path).read_text().splitlines()
for index, line in enumerate(lines):
    if not line.startswith("violation type:"):
        continue
    direction = line.split(":")[1].strip().split()[0]
    comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", lines[index + 2])
    box = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", lines[index + 3])
    if not comment or not box:
        sys.exit(f"congestion: cannot read the entry at line {index + 1}")
    entries.append((direction, *map(int, comment.groups()), *map(float, box.groups())))
total = sum(entry[3] for entry in entries)
print(f"congestion: {len(entries)} congested gcells, overflow {total} tracks in all")

# Sum the overflow in each region by the gcell centre
def inside(entry, box):
    x = (entry[4] + entry[6]) / 2
    y = (entry[5] + entry[7]) / 2
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]

for name, box in regions.items():
    found = [entry for entry in entries if inside(entry, box)]
    horizontal = sum(entry[3] for entry in found if entry[0] == "Horizontal")
    vertical = sum(entry[3] for entry in found if entry[0] == "Vertical")
    worst = max((entry[2] / entry[1] for entry in found if entry[1]), default=0.0)
    print(f"congestion: {name}: {len(found)} gcells, overflow {horizontal + vertical} tracks "
          f"({horizontal} horizontal, {vertical} vertical), worst usage {100 * worst:.0f}% of capacity")

# Draw the die at four pixels a micron: macros grey, overflow from yellow to red
scale = 4
width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
def fill(box, colour):
    left, bottom, right, top = (int(round(value * scale)) for value in box)
    image[height - top:height - bottom, left:right] = colour
for name, master, x, y, macro_width, macro_height in macros:
    fill((x, y, x + macro_width, y + macro_height), (200, 200, 200) if master == "tlu_quadrant" else (150, 150, 170))
worst = max((entry[3] for entry in entries), default=1)
for entry in entries:
    share = entry[3] / worst
    fill(entry[4:8], (255, int(220 * (1 - share)), 0))
for box in regions.values():
    left, bottom, right, top = (int(round(value * scale)) for value in box)
    image[height - top:height - bottom, [left, min(right, width - 1)]] = (0, 0, 255)
    image[[height - top, min(height - bottom, height - 1)], left:right] = (0, 0, 255)
# Mark the spare cells' islands in blue, from the spare coverage check's list
if spares_path:
    for line in Path(spares_path).read_text().splitlines():
        name, master, x, y = line.split("\t")[:4]
        fill((float(x) - 1.0, float(y) - 1.0, float(x) + 1.0, float(y) + 1.0), (0, 90, 255))
ppm = Path(output_stem + ".ppm")
with ppm.open("wb") as handle:
    handle.write(f"P6 {width} {height} 255\n".encode())
    handle.write(image.tobytes())
subprocess.run(["magick", str(ppm), output_stem + ".png"], check=True)
ppm.unlink()
print(f"congestion: picture {output_stem}.png")
