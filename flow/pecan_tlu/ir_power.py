#!/usr/bin/env python3
"""Instance powers of the top's workload for the own IR check."""

import csv
import json
import sys
import tomllib
from pathlib import Path

instances_path, partition_report_path, limits_path, output_path = (Path(arg) for arg in sys.argv[1:5])

# Read the limits: the drop allowed and the SRAM estimates added to each macro's own power
limits = tomllib.loads(limits_path.read_text())
try:
    drop_limit = float(limits["limits"]["ir_drop_pct"])
    macro_mw = {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
except KeyError as missing:
    sys.exit(f"ir_power: {limits_path} gives no {missing}")

# Read each partition copy's power from the partition's own sign-off run
report = json.loads(partition_report_path.read_text())
partition_mw = report.get("figures", {}).get("power_mw")
if not isinstance(partition_mw, (int, float)) or partition_mw <= 0:
    sys.exit(f"ir_power: no power_mw figure in {partition_report_path}")

# Read the top's instance powers from sign-off's power report
lines = ["# Instance powers for the own IR check, written by flow/pecan_tlu/ir_power.py", ""]
total_w = 0.0
partitions = 0
with instances_path.open() as table:
    rows = csv.DictReader(table, delimiter="\t")
    if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
        sys.exit(f"ir_power: {instances_path} lacks the instance, cell and total_w columns")
    for line, row in enumerate(rows, start=2):
        try:
            watts = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"ir_power: {instances_path} line {line}: no power in '{row['total_w']}'")
        if row["cell"] == "tlu_quadrant":
            watts = partition_mw / 1000.0
            partitions += 1
        watts += macro_mw.get(row["cell"], 0.0) / 1000.0
        if watts > 0:
            lines.append(f"set_pdnsim_inst_power -inst {{{row['instance']}}} -power {watts:.6e}")
            total_w += watts
if partitions != 4:
    sys.exit(f"ir_power: found {partitions} partition copies in {instances_path}, expected 4")

lines.append(f"set drop_limit_pct {drop_limit}")
lines.append(f"set workload_mw {total_w * 1000.0:.2f}")
output_path.write_text("\n".join(lines) + "\n")
print(f"ir_power: {total_w * 1000.0:.1f} mW over {len(lines) - 4} instances, each partition {partition_mw:.1f} mW, "
      f"limit {drop_limit}%")
