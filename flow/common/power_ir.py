#!/usr/bin/env python3
"""Power by group, the SRAMs' share and the static IR drop of one level, from a sign-off run's own report."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = [
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
    ("clock_power_mw", "clock tree"),
    ("pad_power_mw", "pads"),
]


def fail(message):
    print(f"power: FAIL, {message}")
    sys.exit(1)


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            fail(f"{path} has no {check} check; run sign-off with --only power,ir or in full")
    return path, report


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


parser = argparse.ArgumentParser()
parser.add_argument("run", help="the level's sign-off run folder")
parser.add_argument("summary", help="file for the figures")
parser.add_argument("--partition-run", help="the partition's sign-off run, which a top's power counts for each copy")
parser.add_argument("--sram-cells", default=r"^fake(ram|regfile)", help="pattern of the SRAMs' cell names")
arguments = parser.parse_args()

path, report = read_report(arguments.run)
print(f"power: read {path}, verdict {report.get('verdict')}, run of {report.get('top')}")
for check in ("power", "ir"):
    status = report["checks"][check].get("status")
    print(f"power: sign-off's {check} check {status}")
    if status != "pass":
        fail(f"sign-off's {check} check did not pass in {path}")

total = figure(report, path, "power_mw")
macro = figure(report, path, "macro_power_mw")
groups = {label: figure(report, path, name) for name, label in GROUPS}
window_ns = figure(report, path, "workload_ns")
notes = report["checks"]["power"].get("notes", [])
window = next((note for note in notes if note.startswith("activity is counted")), f"the whole run, {window_ns:g} ns")
total_item = next((item["text"] for item in report["checks"]["power"].get("items", []) if item.get("name") == "total"), "")
print(f"power: {total:.2f} mW ({total_item}); window: {window}")

# Split the macro group into SRAMs and hardened partitions by the instance table
table = Path(arguments.run) / "power" / "instances.tsv"
try:
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
except OSError as error:
    fail(f"cannot read {table}: {error}")
if not rows or "cell" not in rows[0] or "total_w" not in rows[0]:
    fail(f"{table} has no cell and total_w columns")
sram_pattern = re.compile(arguments.sram_cells)
sram_rows = [row for row in rows if sram_pattern.search(row["cell"])]
sram_liberty = 1e3 * sum(float(row["total_w"]) for row in sram_rows)
print(f"power: {table.name} holds {len(rows)} instances, {len(sram_rows)} SRAMs with {sram_liberty:.2f} mW from Liberty")

partitions = 0.0
copies = 0
if arguments.partition_run:
    partition_path, partition_report = read_report(arguments.partition_run)
    partition_name = partition_report.get("top")
    partition_power = figure(partition_report, partition_path, "power_mw")
    copies = sum(1 for row in rows if row["cell"] == partition_name)
    if copies == 0:
        fail(f"{table} has no instance of {partition_name}")
    partitions = copies * partition_power
    print(f"power: {copies} copies of {partition_name} at {partition_power:.2f} mW each from {partition_path}")

# The SRAMs take the rest of the macro group, their Liberty power and the estimates that sign-off adds
srams = macro - partitions
if srams < sram_liberty - 0.01:
    fail(f"the macro group's {macro:.2f} mW leaves {srams:.2f} mW for the SRAMs, less than their {sram_liberty:.2f} mW "
         f"from Liberty; the partitions' power did not reach this run (the partition's run must lie beside "
         f"it or in build/signoff and include the lvs or drc check)")
own = sum(groups.values())
print(f"power: registers {groups['registers']:.2f} mW, logic {groups['logic']:.2f} mW, clock tree "
      f"{groups['clock tree']:.2f} mW, pads {groups['pads']:.2f} mW, {own:.2f} mW other than the SRAMs")
if copies:
    print(f"power: partitions {partitions:.2f} mW")
print(f"power: SRAMs {srams:.2f} mW, {100 * srams / total:.1f}% of {total:.2f} mW")

# Read the drop of each supply net from the ir check
drops = []
for item in report["checks"]["ir"].get("items", []):
    if not item.get("name", "").startswith("drop/"):
        continue
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item.get("text", ""))
    if not found:
        fail(f"cannot read the ir item {item}")
    net = item["name"].split("/", 1)[1]
    drops.append((net, float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4)))
    print(f"power: IR drop on {net} {found.group(1)}% of the supply (limit {found.group(2)}%), "
          f"{found.group(3)} mV at {found.group(4)}")
if not drops:
    fail(f"{path} has no drop item in its ir check")
worst = max(drops, key=lambda drop: drop[1])

lines = [f"power_mw {total:.3f}", f"window {window}", f"registers_mw {groups['registers']:.3f}",
         f"logic_mw {groups['logic']:.3f}", f"clock_tree_mw {groups['clock tree']:.3f}", f"pads_mw {groups['pads']:.3f}",
         f"other_than_srams_mw {own:.3f}", f"partitions_mw {partitions:.3f}", f"partition_copies {copies}",
         f"srams_mw {srams:.3f}", f"srams_liberty_mw {sram_liberty:.3f}"]
lines += [f"ir_{net}_pct {pct} ir_{net}_mv {mv}" for net, pct, _, mv, _ in drops]
Path(arguments.summary).write_text("\n".join(lines) + "\n")
print(f"power: PASS, {total:.2f} mW, SRAMs {srams:.2f} mW, worst IR drop {worst[1]}% on {worst[0]}")
