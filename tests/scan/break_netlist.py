#!/usr/bin/env python3
# Damaged netlist copies for the scan flush

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan connection damaged")
parser.add_argument("mode", choices=["cut", "swap", "enable"])
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

with open(options.netlist) as handle:
    text = handle.read()

# Find the scan flops' shift inputs and enables
flops = list(re.finditer(r"\n (SDFH\w+) (\\\S+ |\S+) \((.*?)\);", text, flags=re.S))
if len(flops) < 2:
    sys.exit(f"break_netlist: only {len(flops)} scan flops in {options.netlist}")
first = flops[len(flops) // 3]
second = flops[2 * len(flops) // 3]


def pin_span(flop, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", flop.group(3))
    if not match:
        sys.exit(f"break_netlist: {flop.group(2).strip()} has no {pin} pin")
    offset = flop.start(3)
    return offset + match.start(1), offset + match.end(1), match.group(1)


edits = []
if options.mode == "cut":
    start, end, net = pin_span(first, "SI")
    edits.append((start, end, "scan_cut_open"))
    note = f"{first.group(2).strip()}.SI moved from {net} to an undriven net"
elif options.mode == "swap":
    start, end, net = pin_span(first, "SI")
    other_start, other_end, other_net = pin_span(second, "SI")
    edits += [(start, end, other_net), (other_start, other_end, net)]
    note = f"{first.group(2).strip()}.SI ({net}) swapped with {second.group(2).strip()}.SI ({other_net})"
else:
    start, end, net = pin_span(first, "SE")
    edits.append((start, end, "1'b0"))
    note = f"{first.group(2).strip()}.SE moved from {net} to 1'b0"

# Apply the edits from the end so that earlier offsets stay valid
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(options.output, "w") as handle:
    handle.write(text)
print(f"break_netlist: {options.mode}: {note}")
