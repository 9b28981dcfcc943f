#!/usr/bin/env python3
"""Global-route overflow of one level before detailed routing, from its route log and congestion report."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"overflow: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("log", help="the global route stage's log (5_1_grt.log)")
parser.add_argument("reports", help="the level's report folder, which holds the congestion reports")
parser.add_argument("summary", help="file for the figures")
parser.add_argument("--count", required=True,
                    help="pattern of the router's own count in the log, whose groups are the edges and the tracks")
arguments = parser.parse_args()
count_pattern = re.compile(arguments.count)
if count_pattern.groups != 2:
    fail(f"the count pattern has {count_pattern.groups} groups, not 2")

try:
    log = Path(arguments.log).read_text().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.log}: {error}")
print(f"overflow: read {arguments.log}, {len(log)} lines")

# Split the log into its routes: the full route and each incremental update, each with its report and the
# router's own count after it
# An update names no report of its own when the full route's name is kept, so it inherits the last one given.
routes = []
report_name = None
for number, line in enumerate(log, start=1):
    found = re.search(r"^global_route\b(.*)$", line)
    if found:
        if "-start_incremental" in found.group(1):
            continue
        report = re.search(r"-congestion_report_file (\S+)", found.group(1))
        if report:
            report_name = Path(report.group(1)).name
        routes.append({"line": number, "report": report_name, "count": None, "notes": []})
        continue
    if not routes:
        continue
    found = count_pattern.search(line)
    if found:
        routes[-1]["count"] = (int(found.group(1)), int(found.group(2)), line.strip())
    elif re.search(r"overflow", line, flags=re.I):
        routes[-1]["notes"].append(line.strip())
if not routes:
    fail(f"no global_route command in {arguments.log}")
counted = [index for index, route in enumerate(routes) if route["count"]]
if not counted:
    fail(f"the router printed no overflow count after any of the {len(routes)} routes in {arguments.log}")
print(f"overflow: {len(routes)} routes in the stage, {len(counted)} with the router's count")

# Take the count of the last route that printed one, and name every later route that printed none
last = counted[-1]
route = routes[last]
if route["report"] is None:
    fail(f"the route at line {route['line']} of {arguments.log} names no congestion report")
report_name = route["report"]
edges, tracks, message_line = route["count"]
uncounted = routes[last + 1:]
print(f"overflow: route {last + 1} of {len(routes)} (line {route['line']}) wrote {report_name}: {message_line}")
for index, later in enumerate(uncounted, start=last + 2):
    print(f"overflow: route {index} of {len(routes)} (line {later['line']}, {later['report']}) printed no count")
    for note in later["notes"]:
        print(f"overflow:   {note}")
if uncounted:
    print(f"overflow: the count is that of route {last + 1}, because the router printed none for the "
          f"{len(uncounted)} after it")

# Read the report, which lists each gcell with edges over capacity and the tracks over on them
# A gcell can hold edges over capacity on more than one layer, so the report lists no more gcells than the router
# counts edges, and its usage and capacity are the gcell's sums, which can stand below each other.
report_path = Path(arguments.reports) / report_name
try:
    lines = report_path.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {report_path}: {error}")
entries = []
for index, line in enumerate(lines):
    if not line.startswith("violation type:"):
        continue
    direction = line.split(":", 1)[1].split()[0]
    comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", lines[index + 2] if index + 2 < len(lines) else "")
    if direction not in ("Horizontal", "Vertical") or not comment or int(comment.group(3)) < 1:
        fail(f"cannot read the entry at line {index + 1} of {report_path}")
    entries.append((direction, int(comment.group(3))))
gcells = len(entries)
report_tracks = sum(congestion for _, congestion in entries)
horizontal = sum(congestion for direction, congestion in entries if direction == "Horizontal")
vertical = report_tracks - horizontal
print(f"overflow: {report_path.name} lists {gcells} gcells with {report_tracks} tracks over "
      f"({horizontal} horizontal, {vertical} vertical)")

if report_tracks != tracks or gcells > edges:
    fail(f"the report's {gcells} gcells and {report_tracks} tracks do not match the router's {edges} edges "
         f"and {tracks} tracks")

Path(arguments.summary).write_text(
    f"overflow_edges {edges}\noverflow_tracks {tracks}\noverflow_gcells {gcells}\n"
    f"overflow_horizontal {horizontal}\noverflow_vertical {vertical}\nreport {report_path}\n"
    f"route {last + 1} of {len(routes)}\nroutes_uncounted {len(uncounted)}\n")
after = f", after route {last + 1} of {len(routes)}" if uncounted else ""
print(f"overflow: PASS, {edges} gcell edges over the adjusted capacity by {tracks} tracks, in {gcells} gcells{after}")
