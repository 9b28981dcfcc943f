#!/usr/bin/env python3
"""Nets through the top's overflowing gcell edges, by kind."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = [
    ("clock", "clock nets"),
    ("wb_in", "write-back bus, wb_in to the west station"),
    ("wb_in_hold", "write-back bus, links of wb_in's hold chains"),
    ("wb_between", "write-back bus, west station to east station"),
    ("wb_out", "write-back bus, east station to wb_out"),
    ("scan", "scan chain links"),
    ("scan_enable", "scan enable and test mode"),
    ("reset", "resets"),
    ("read_data", "partition read ports to the south stations"),
    ("partition", "other partition pins"),
    ("west_station", "other nets of the west station"),
    ("hold_other", "hold and delay cells of other paths"),
    ("rest", "the rest"),
]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
CLOCK_NAME = re.compile(r"^(clknet_|writeback_clock|sram_clock|partition_clock_delay|core_clk$|ring_clk$)")
CLOCK_PIN = re.compile(r"^(CLK|core_clk|clk|rclk|wclk)$")


def fail(message):
    print(f"overflow nets: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lines(path, what):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def is_hold(inst, master):
    return master.startswith("HB") or inst.startswith("hold") or inst.startswith("delay")


parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("def_file", metavar="def", help="DEF of the same layout")
parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs")
parser.add_argument("--guide", help="route guides of the same global route, for the layers")
parser.add_argument("--adjustments", help="script with the router's layer adjustments")
parser.add_argument("--region", nargs=4, type=float, metavar=("XMIN", "YMIN", "XMAX", "YMAX"),
                    help="region in um, by gcell centre (default: the channel west of x = 60 um)")
parser.add_argument("--top", type=int, default=25, help="nets to list")
parser.add_argument("--column", type=float, default=5.0, help="column width in um for the profile along x")
arguments = parser.parse_args()

# Read the LEFs: macro sizes, pin directions and routing layers
sizes = {}
directions = defaultdict(dict)
layers = {}
for lef in arguments.lef:
    macro = pin = layer = None
    for line in read_lines(lef, "LEF"):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro, pin, layer = words[1], None, None
        elif words[0] == "LAYER" and len(words) == 2 and macro is None:
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] in (macro, pin, layer):
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
            else:
                layer = None
        elif macro and words[0] == "SIZE" and len(words) >= 4:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN" and len(words) > 1:
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            directions[macro][pin] = words[1]
        elif layer and words[0] == "TYPE":
            if words[1] == "ROUTING":
                layers[layer] = {"direction": None}
        elif layer in layers and words[0] == "DIRECTION":
            layers[layer]["direction"] = words[1].capitalize()
print(f"overflow nets: {len(arguments.lef)} LEFs, {len(sizes)} cells and macros, {len(layers)} routing layers")

# Read the DEF: components, ports, nets, tracks, regions and groups
lines = read_lines(arguments.def_file, "DEF")
units = None
die = None
components = {}
ports = {}
nets = {}
net_use = {}
tracks = defaultdict(list)
gcell_steps = {}
regions = {}
section = None
pending = ""
for number, line in enumerate(lines, start=1):
    words = line.split()
    if not words:
        continue
    if section is None:
        try:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in (words[2], words[3], words[6], words[7])]
            elif words[0] == "GCELLGRID":
                gcell_steps.setdefault(words[1], float(words[6]) / units)
            elif words[0] == "TRACKS":
                tracks[words[8]].append((words[1], float(words[2]) / units, int(words[4]), float(words[6]) / units))
        except (ValueError, IndexError, TypeError):
            fail(f"cannot read line {number} of {arguments.def_file}: {line.strip()}")
        if words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS"):
            section = words[0]
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    pending += " " + line.strip()
    if not pending.rstrip().endswith(";"):
        continue
    record, pending = pending.split(), ""
    if record[0] != "-":
        fail(f"cannot read the {section} entry ending at line {number} of {arguments.def_file}")
    name = plain(record[1])
    if section == "COMPONENTS":
        found = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(record))
        if found:
            components[name] = (record[2], float(found.group(1)) / units, float(found.group(2)) / units, found.group(3))
        else:
            components[name] = (record[2], None, None, None)
    elif section == "PINS":
        text = " ".join(record)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not place:
            fail(f"port {name} has no place in {arguments.def_file}")
        ports[name] = (direction.group(1) if direction else None, layer.group(1) if layer else None,
                       float(place.group(1)) / units, float(place.group(2)) / units)
    elif section == "NETS":
        text = " ".join(record[2:]).split(" + ")
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[0])]
        use = re.search(r"\+ USE (\S+)", " ".join(record))
        net_use[name] = use.group(1) if use else "SIGNAL"
    elif section == "REGIONS":
        boxes = [float(value) / units for value in re.findall(r"-?\d+", " ".join(record[2:]).split("+")[0])]
        regions[name] = [boxes[index:index + 4] for index in range(0, len(boxes), 4)]
if units is None or die is None or not components or not nets:
    fail(f"{arguments.def_file} has no units, die, components or nets")
if arguments.guide and sorted(gcell_steps) != ["X", "Y"]:
    fail(f"{arguments.def_file} has no gcell grid, which the route guides need")
gcell = (gcell_steps.get("X"), gcell_steps.get("Y"))
print(f"overflow nets: {arguments.def_file}: die {die[2]:.2f} x {die[3]:.2f} um, {len(components)} components, "
      f"{len(ports)} ports, {len(nets)} nets")

# Index the pins of each instance and find each net's driver
inst_nets = defaultdict(dict)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst != "PIN":
            inst_nets[inst][pin] = net


def pin_direction(inst, pin):
    if inst == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin, (None,))[0])
    return directions.get(components.get(inst, ("",))[0], {}).get(pin)


def driver_of(net):
    for inst, pin in nets[net]:
        if pin_direction(inst, pin) == "OUTPUT":
            return inst, pin
    return None


def loads_of(net):
    return [(inst, pin) for inst, pin in nets[net] if pin_direction(inst, pin) != "OUTPUT"]


def master_of(inst):
    return "port" if inst == "PIN" else components.get(inst, ("?",))[0]


def through(inst):
    """Output net of a buffer, inverter or delay cell, or None for any other cell."""
    master = master_of(inst)
    if not PASS_THROUGH.match(master):
        return None
    return inst_nets[inst].get("Y")


def forward(start_nets, stop):
    """Nets reached from start_nets through pass-through cells, and those on a path to a pin that stop accepts."""
    parent = {net: None for net in start_nets}
    reaching = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        for inst, pin in loads_of(net):
            if stop(inst, pin):
                step = net
                while step is not None and step not in reaching:
                    reaching.add(step)
                    step = parent[step]
                continue
            output = through(inst) if pin == "A" else None
            if output and output not in parent:
                parent[output] = net
                queue.append(output)
    return set(parent), reaching


def backward(start_nets):
    """Nets behind start_nets through pass-through cells."""
    found = set(start_nets)
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        driver = driver_of(net)
        if driver and driver[0] != "PIN" and through(driver[0]):
            source = inst_nets[driver[0]].get("A")
            if source and source not in found:
                found.add(source)
                queue.append(source)
    return found


# Find the partitions, the channel between their rows and the west station's fence
quadrants = sorted((name for name, entry in components.items() if entry[0] == "tlu_quadrant"),
                   key=lambda name: (components[name][2], components[name][1]))
if len(quadrants) != 4 or "tlu_quadrant" not in sizes:
    fail("the DEF needs four tlu_quadrant partitions and a LEF that gives their size")
width, height = sizes["tlu_quadrant"]
rows = sorted(set(components[name][2] for name in quadrants))
if len(rows) != 2:
    fail(f"the partitions stand in {len(rows)} rows, not two")
lower = [name for name in quadrants if components[name][2] == rows[0]]
upper = [name for name in quadrants if components[name][2] == rows[1]]
channel = (max(components[name][2] + height for name in lower), min(components[name][2] for name in upper))
west_column = min(components[name][1] for name in quadrants)
fence = regions.get("writeback_west_region", [[None] * 4])[0]
print(f"overflow nets: channel y {channel[0]:.2f} to {channel[1]:.2f} um, partitions from x {west_column:.2f} um")
if fence[0] is not None:
    print(f"overflow nets: west station fence x {fence[0]:.2f} to {fence[2]:.2f}, y {fence[1]:.2f} to {fence[3]:.2f} um")
region = arguments.region or [0.0, channel[0], 60.0, channel[1]]
print(f"overflow nets: region x {region[0]:.2f} to {region[2]:.2f}, y {region[1]:.2f} to {region[3]:.2f} um")

# Read the congestion report
report = read_lines(arguments.report, "congestion report")
entries = []
index = 0
while index < len(report):
    line = report[index]
    if not line.strip():
        index += 1
        continue
    kind = re.match(r"violation type: (Horizontal|Vertical) congestion$", line)
    block = report[index:index + 4]
    if not kind or len(block) < 4:
        fail(f"cannot read line {index + 1} of {arguments.report}: {line.strip()}")
    sources = block[1].split()
    comment = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block[2])
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block[3])
    if not sources or sources[0] != "srcs:" or not comment or not box or \
            any(not word.startswith("net:") for word in sources[1:]):
        fail(f"cannot read the entry at line {index + 1} of {arguments.report}")
    entries.append({
        "line": index + 1,
        "direction": kind.group(1),
        "nets": [plain(word[4:]) for word in sources[1:]],
        "capacity": int(comment.group(1)),
        "usage": int(comment.group(2)),
        "overflow": int(comment.group(3)),
        "box": [float(value) for value in box.groups()],
    })
    index += 4
print(f"overflow nets: {arguments.report}: {len(entries)} overflowing gcells, "
      f"{sum(entry['overflow'] for entry in entries)} tracks over capacity in all")


def centre_inside(box, area):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


# Look up every net of the report, so that a report of another layout stops here
for entry in entries:
    for net in entry["nets"]:
        if net not in nets:
            fail(f"net {net} of the entry at line {entry['line']} of {arguments.report} is not in {arguments.def_file}")
chosen = [entry for entry in entries if centre_inside(entry["box"], region)]
by_direction = Counter()
for entry in chosen:
    by_direction[entry["direction"]] += entry["overflow"]
print(f"overflow nets: {len(chosen)} overflowing gcells in the region, {sum(by_direction.values())} tracks over "
      f"capacity ({', '.join(f'{value} {name.lower()}' for name, value in sorted(by_direction.items())) or 'none'})")
if not chosen:
    print("overflow nets: no overflowing gcell in the region, nothing to trace")
    sys.exit(0)

# Trace the write-back bus from wb_in to the west station, between the stations and on to wb_out
wb_in_ports = [name for name in ports if name.startswith("wb_in[")]
wb_out_ports = [name for name in ports if name.startswith("wb_out[")]
if not wb_in_ports or not wb_out_ports:
    fail("the DEF has no wb_in or wb_out ports")
# Each bit's net of widest span along x carries it into the channel, and the others touching a hold or delay cell
# are the links of its hold chain.
def span(net):
    places = [ports[pin][2] if inst == "PIN" else components[inst][1] for inst, pin in nets[net]]
    places = [x for x in places if x is not None]
    return max(places) - min(places) if places else 0.0


wb_in_path = set()
wb_in_links = set()
for port in wb_in_ports:
    if port not in nets:
        continue
    _, reaching = forward([port], lambda inst, pin: inst.startswith("u_writeback_west."))
    if not reaching:
        continue
    trunk = max(reaching, key=span)
    wb_in_path |= reaching
    wb_in_links |= {net for net in reaching if net != trunk and
                    any(inst != "PIN" and is_hold(inst, master_of(inst)) for inst, pin in nets[net])}
west_outputs = [net for inst, pins in inst_nets.items() if inst.startswith("u_writeback_west.")
                for pin, net in pins.items() if pin_direction(inst, pin) == "OUTPUT" and not through(inst)]
east_outputs = [net for inst, pins in inst_nets.items() if inst.startswith("u_writeback_east.")
                for pin, net in pins.items() if pin_direction(inst, pin) == "OUTPUT" and not through(inst)]
between_nets, between_path = forward(west_outputs, lambda inst, pin: inst.startswith("u_writeback_east."))
out_nets, out_path = forward(east_outputs, lambda inst, pin: inst == "PIN" and pin.startswith("wb_out["))
print(f"overflow nets: write-back bus: {len(wb_in_path)} nets from wb_in to the west station, "
      f"{len(between_path)} between the stations, {len(out_path)} to wb_out")

# Trace the scan links, scan enable, resets and partition pins through their buffers
scan_loads = [net for net, pins in nets.items()
              if any(pin == "SI" or (inst.startswith("u_quadrant") and pin.startswith("scan_in"))
                     or (inst == "PIN" and re.match(r"scan_(in|out)", pin)) for inst, pin in pins)]
scan_nets = backward(scan_loads)
enable_loads = [net for net, pins in nets.items()
                if net in ("scan_en", "test_mode") or any(pin in ("SE", "scan_en", "test_mode") for inst, pin in pins)]
enable_nets = backward(enable_loads)
reset_sources = [net for net, pins in nets.items()
                 if re.search(r"(rst|reset)", net) or any("reset_sync" in inst and pin_direction(inst, pin) == "OUTPUT"
                                                         for inst, pin in pins)]
reset_nets, _ = forward(reset_sources, lambda inst, pin: False)
read_outputs = [net for net, pins in nets.items()
                if any(inst.startswith("u_quadrant") and pin.startswith("read_data") for inst, pin in pins)]
read_nets, read_path = forward(read_outputs, lambda inst, pin: inst.startswith("u_read_station"))
partition_pins = [net for net, pins in nets.items() if any(inst in quadrants for inst, pin in pins)]
partition_nets = backward(partition_pins) | forward(partition_pins, lambda inst, pin: False)[0]


def kind_of(net):
    pins = nets[net]
    if net_use[net] == "CLOCK" or CLOCK_NAME.match(net) or any(CLOCK_PIN.match(pin) for inst, pin in pins if inst != "PIN"):
        return "clock"
    if net in wb_in_links:
        return "wb_in_hold"
    if net in wb_in_path:
        return "wb_in"
    if net in between_path:
        return "wb_between"
    if net in out_path:
        return "wb_out"
    if net in scan_nets:
        return "scan"
    if net in enable_nets:
        return "scan_enable"
    if net in reset_nets:
        return "reset"
    if net in read_path or net in read_nets:
        return "read_data"
    if net in partition_nets:
        return "partition"
    if any(inst.startswith("u_writeback_west.") for inst, pin in pins):
        return "west_station"
    if any(inst != "PIN" and is_hold(inst, master_of(inst)) for inst, pin in pins):
        return "hold_other"
    return "rest"


# Count the nets and their wires through the overflowing edges by kind
# The overflow left without a kind takes its wires off each edge and keeps the edge's capacity.
crossings = Counter()
for entry in chosen:
    crossings.update(entry["nets"])
kinds = {net: kind_of(net) for net in crossings}
total = sum(crossings.values())
usage = sum(entry["usage"] for entry in chosen)
capacity = sum(entry["capacity"] for entry in chosen)
overflow = sum(entry["overflow"] for entry in chosen)
print(f"overflow nets: {len(crossings)} nets, {total} wires through the overflowing edges "
      f"(usage {usage}, capacity {capacity}, overflow {overflow})")
print(f"{'kind':<48} {'nets':>6} {'wires':>7} {'share':>7} {'overflow left without them':>27}")
for key, title in KINDS:
    members = [net for net in crossings if kinds[net] == key]
    wires = sum(crossings[net] for net in members)
    left = 0
    for entry in chosen:
        own = sum(1 for net in entry["nets"] if kinds[net] == key)
        left += max(0, entry["usage"] - own - entry["capacity"])
    print(f"{title:<48} {len(members):>6} {wires:>7} {100.0 * wires / total:>6.1f}% {left:>27}")

# Read the route guides and count the wires of every net across each gcell edge of the region
if arguments.guide:
    if not layers:
        fail("the layers need the technology LEF among the LEFs")
    guides = defaultdict(list)
    current = None
    for number, line in enumerate(read_lines(arguments.guide, "route guide"), start=1):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            current = plain(words[0])
        elif len(words) == 5 and current is not None:
            try:
                guides[current].append([float(value) / units for value in words[:4]] + [words[4]])
            except ValueError:
                fail(f"cannot read line {number} of {arguments.guide}: {line}")
        elif len(words) not in (1, 5):
            fail(f"cannot read line {number} of {arguments.guide}: {line}")
    missing = sorted(set(crossings) - set(guides))
    if missing:
        fail(f"{len(missing)} nets of the report have no guide in {arguments.guide}, such as {missing[0]}")
    unknown = sorted(set(guides) - set(nets))
    if unknown:
        fail(f"{len(unknown)} nets of {arguments.guide} are not in {arguments.def_file}, such as {unknown[0]}")
    print(f"overflow nets: {arguments.guide}: guides of {len(guides)} nets")

    # Take each layer's adjusted tracks a gcell from the adjustment script and the DEF's tracks
    adjustment = {}
    if arguments.adjustments:
        names = list(layers)
        for line in read_lines(arguments.adjustments, "adjustment script"):
            found = re.match(r"\s*set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", line)
            if found:
                first, _, last = found.group(1).partition("-")
                if first not in names or (last and last not in names):
                    fail(f"unknown layer in {arguments.adjustments}: {line.strip()}")
                for name in names[names.index(first):names.index(last or first) + 1]:
                    adjustment[name] = float(found.group(2))

    def derated_tracks(layer, low, high, horizontal):
        count = 0
        for axis, start, steps, step in tracks.get(layer, []):
            if axis == ("Y" if horizontal else "X"):
                first = max(0, int((low - start) // step))
                count += sum(1 for index in range(first, min(steps, first + int((high - low) / step) + 2))
                             if low <= start + index * step < high)
        return count * (1.0 - adjustment.get(layer, 0.0))

    # Find the edges that each net crosses in the region, by layer
    # An edge is named by the gcell west of it or south of it, as the report names them.
    edges_of = defaultdict(set)
    for net, boxes in guides.items():
        for left, bottom, right, top, layer in boxes:
            direction = layers.get(layer, {}).get("direction")
            if direction == "Horizontal" and right - left > gcell[0] * 1.5:
                for row in range(round(bottom / gcell[1]), round(top / gcell[1])):
                    for column in range(round(left / gcell[0]), round(right / gcell[0]) - 1):
                        edges_of[net].add((direction, layer, column, row))
            elif direction == "Vertical" and top - bottom > gcell[1] * 1.5:
                for column in range(round(left / gcell[0]), round(right / gcell[0])):
                    for row in range(round(bottom / gcell[1]), round(top / gcell[1]) - 1):
                        edges_of[net].add((direction, layer, column, row))

    def edge_inside(column, row):
        x = (column + 0.5) * gcell[0]
        y = (row + 0.5) * gcell[1]
        return region[0] <= x <= region[2] and region[1] <= y <= region[3]

    # Split the wires at the overflowing edges by layer
    wires_by_layer = Counter()
    tracks_by_layer = Counter()
    edges_over = Counter()
    over_by_layer = Counter()
    unmatched = 0
    for entry in chosen:
        x0, y0, x1, y1 = entry["box"]
        column, row = round(x0 / gcell[0]), round(y0 / gcell[1])
        horizontal = entry["direction"] == "Horizontal"
        on_layer = Counter()
        for net in entry["nets"]:
            found = {edge[1] for edge in edges_of[net] if edge[0] == entry["direction"] and edge[2:] == (column, row)}
            if not found:
                unmatched += 1
            on_layer.update(found)
        for layer, count in on_layer.items():
            key = (entry["direction"], layer)
            derated = derated_tracks(layer, y0 if horizontal else x0, y1 if horizontal else x1, horizontal)
            wires_by_layer[key] += count
            tracks_by_layer[key] += derated
            if count > derated:
                edges_over[key] += 1
                over_by_layer[key] += count - derated
    print(f"overflow nets: wires at the overflowing edges by layer, {unmatched} of {total} found on no layer there")
    print(f"{'layer':<8} {'direction':<11} {'wires':>7} {'adjusted tracks':>16} {'edges over':>11} {'wires over':>11}")
    for key in sorted(wires_by_layer):
        print(f"{key[1]:<8} {key[0]:<11} {wires_by_layer[key]:>7} {tracks_by_layer[key]:>16.0f} "
              f"{edges_over[key]:>11} {over_by_layer[key]:>11.0f}")
    print("overflow nets: adjusted tracks are each layer's tracks in the gcell less its adjustment, before blockages")

    # Count the wires of every net on all gcell edges of the region by kind
    demand = defaultdict(Counter)
    for net, edges in edges_of.items():
        inside = [edge for edge in edges if edge_inside(edge[2], edge[3])]
        if inside:
            kind = kinds.get(net) or kind_of(net)
            for edge in inside:
                demand[kind][edge[0]] += 1
    all_wires = sum(sum(counts.values()) for counts in demand.values())
    print(f"overflow nets: wires on all gcell edges of the region by kind, {all_wires} in all")
    print(f"{'kind':<48} {'horizontal':>11} {'vertical':>9} {'share':>7}")
    for key, title in KINDS:
        counts = demand.get(key, Counter())
        print(f"{title:<48} {counts['Horizontal']:>11} {counts['Vertical']:>9} "
              f"{100.0 * sum(counts.values()) / max(all_wires, 1):>6.1f}%")

# Profile the overflow along x
columns = defaultdict(lambda: [0, 0])
for entry in chosen:
    column = int(((entry["box"][0] + entry["box"][2]) / 2 - region[0]) // arguments.column)
    columns[column][0] += 1
    columns[column][1] += entry["overflow"]
print(f"overflow nets: overflow by column of {arguments.column:g} um")
for column in sorted(columns):
    left = region[0] + column * arguments.column
    print(f"  x {left:6.1f} to {left + arguments.column:6.1f} um: {columns[column][0]:4d} gcells, "
          f"{columns[column][1]:5d} tracks")

# Count the cells placed in the region by kind
def cell_kind(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        return "taps and fillers"
    if is_hold(name, master):
        return "hold and delay cells"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flops"
    if master.startswith("BUF") or master.startswith("CKBUF"):
        return "clock buffers" if name.startswith("clkbuf") or "clock" in name else "buffers"
    if master.startswith("INV") or master.startswith("CKINV"):
        return "inverters"
    return "logic"


area = (region[2] - region[0]) * (region[3] - region[1])
cells = Counter()
cell_area = Counter()
station = Counter()
for name, (master, x, y, orient) in components.items():
    if x is None or master not in sizes or master == "tlu_quadrant":
        continue
    cell_width, cell_height = sizes[master]
    if region[0] <= x + cell_width / 2 <= region[2] and region[1] <= y + cell_height / 2 <= region[3]:
        kind = cell_kind(name, master)
        cells[kind] += 1
        cell_area[kind] += cell_width * cell_height
        if name.startswith("u_writeback_west."):
            station[kind] += 1
print(f"overflow nets: cells in the region ({area:.0f} um2), {sum(cells.values())} in all, "
      f"{100.0 * sum(cell_area.values()) / area:.0f}% of its area")
print(f"{'cells':<24} {'count':>6} {'of the station':>15} {'per um2':>8} {'area um2':>9}")
for kind, count in cells.most_common():
    print(f"{kind:<24} {count:>6} {station[kind]:>15} {count / area:>8.3f} {cell_area[kind]:>9.1f}")

# Place the wb_in pins and the cells on their paths
pin_layers = Counter(ports[name][1] for name in wb_in_ports)
pin_x = sorted({round(ports[name][2], 3) for name in wb_in_ports})
pin_y = sorted(ports[name][3] for name in wb_in_ports)
in_channel = sum(1 for y in pin_y if channel[0] <= y <= channel[1])
print(f"overflow nets: {len(wb_in_ports)} wb_in pins on {', '.join(f'{layer} ({count})' for layer, count in pin_layers.items())} "
      f"at x {', '.join(f'{x:.3f}' for x in pin_x)} um, y {pin_y[0]:.2f} to {pin_y[-1]:.2f} um "
      f"({in_channel} within the channel's height)")


def zone(x, y):
    if x < west_column:
        return "west strip"
    if not channel[0] <= y <= channel[1]:
        return "beside the channel"
    if fence[0] is not None and x < fence[0]:
        return "channel ahead of the fence"
    if fence[0] is not None and x <= fence[2]:
        return "fence"
    return "channel past the fence"


path_cells = defaultdict(Counter)
for net in wb_in_path:
    for inst, pin in loads_of(net):
        if inst != "PIN" and not inst.startswith("u_writeback_west.") and components[inst][1] is not None:
            master, x, y, orient = components[inst]
            label = "hold and delay cells" if is_hold(inst, master) else "buffers"
            path_cells[label][zone(x, y)] += 1
for label, places in sorted(path_cells.items()):
    print(f"overflow nets: {sum(places.values())} {label} on wb_in paths: "
          + ", ".join(f"{count} {place}" for place, count in places.most_common()))

# List the nets that cross the most overflowing edges, with the cells they connect
def describe(inst, pin):
    if inst == "PIN":
        return f"port {pin}"
    master, x, y, orient = components[inst]
    where = f" at ({x:.1f}, {y:.1f})" if x is not None else ""
    return f"{inst}/{pin} ({master}){where}"


print(f"overflow nets: the {min(arguments.top, len(crossings))} nets through the most overflowing edges")
for net, count in crossings.most_common(arguments.top):
    driver = driver_of(net)
    loads = loads_of(net)
    print(f"  {net}: {count} edges, {dict(KINDS)[kinds[net]]}, {len(nets[net])} pins")
    print(f"    from {describe(*driver) if driver else 'no driver found'}")
    for inst, pin in loads[:4]:
        print(f"    to   {describe(inst, pin)}")
    if len(loads) > 4:
        print(f"    and {len(loads) - 4} more loads")
print("overflow nets: done")
