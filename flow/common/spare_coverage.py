#!/usr/bin/env python3
"""Spare cell coverage of one level's layout."""

import argparse
import re
import shlex
import sys
from pathlib import Path

import numpy


def fail(message):
    print(f"spare coverage: FAIL, {message}")
    sys.exit(1)


def say(message):
    print(f"spare coverage: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the level's DEF")
parser.add_argument("config", help="the level's layout settings (config.mk), which hold the SPARE_ settings")
parser.add_argument("--lef", action="append", required=True, help="a LEF with masters of the layout")
parser.add_argument("--clock", action="append", required=True, help="a clock port of the level")
parser.add_argument("--table", help="file for the table")
parser.add_argument("--listing", help="file for the list of spares (name, master, place, island)")
parser.add_argument("--used", help="list of spares that an ECO took, one a line, name first; they are measured as gone")
parser.add_argument("--island-losses", help="file for each island's worst distance with that island gone, worst first")
arguments = parser.parse_args()

# Read the SPARE_ settings, joining continued lines
settings = {}
text = Path(arguments.config).read_text().replace("\\\n", " ")
for line in text.splitlines():
    found = re.match(r"\s*export\s+(SPARE_\w+)\s*=(.*)$", line)
    if found:
        settings[found.group(1)] = found.group(2).split()
for name in ("SPARE_RADIUS", "SPARE_MIX", "SPARE_TIE"):
    if not settings.get(name):
        fail(f"{arguments.config} sets no {name}")
radius = float(settings["SPARE_RADIUS"][0])
mix = settings["SPARE_MIX"]
if len(mix) % 3:
    fail(f"SPARE_MIX in {arguments.config} is not a list of kind, master and count")
mix = [(mix[index], mix[index + 1], int(mix[index + 2])) for index in range(0, len(mix), 3)]
kinds = list(dict.fromkeys(kind for kind, _, _ in mix))
tie_master = settings["SPARE_TIE"][0]
excluded_regions = settings.get("SPARE_EXCLUDED_REGIONS", [])
say(f"radius {radius} um, kinds {', '.join(kinds)}, excluded regions {', '.join(excluded_regions) or 'none'}")

# Read the masters: class, size and pin directions
masters = {}
for lef in arguments.lef:
    macro = None
    pin = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": "", "size": None, "pins": {}}
            masters[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
say(f"read {len(masters)} masters from {len(arguments.lef)} LEF files")

# Read the DEF: units, components, regions, groups and nets
def_text = Path(arguments.def_file).read_text()


def section(name):
    start = re.search(rf"^{name}\b.*;\s*$", def_text, flags=re.M)
    end = re.search(rf"^END {name}\b", def_text, flags=re.M)
    if not start or not end:
        return None
    return def_text[start.end():end.start()]


units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, flags=re.M)
if not units:
    fail(f"no UNITS in {arguments.def_file}")
units = float(units.group(1))
components_text = section("COMPONENTS")
nets_text = section("NETS")
if components_text is None or nets_text is None:
    fail(f"no COMPONENTS or NETS section in {arguments.def_file}")

cells = {}
for record in components_text.split(";"):
    words = record.split()
    if not words:
        continue
    if words[0] != "-" or len(words) < 3:
        fail(f"cannot read the component '{record.strip()[:80]}'")
    name, master = words[1], words[2]
    if master not in masters:
        fail(f"{name} is a {master}, which no LEF given holds")
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
    if not place:
        fail(f"{name} ({master}) is not placed")
    width, height = masters[master]["size"]
    if place.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(2)) / units, int(place.group(3)) / units
    cells[name] = {"master": master, "x": x, "y": y, "orient": place.group(4),
                   "centre": (x + width / 2, y + height / 2), "class": masters[master]["class"]}

regions = {}
for record in (section("REGIONS") or "").split(";"):
    words = record.split()
    if not words:
        continue
    boxes = [tuple(int(value) / units for value in box)
             for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)]
    regions[words[1]] = boxes
for name in excluded_regions:
    if name not in regions:
        fail(f"no region {name} in {arguments.def_file}")
fenced = set()
for record in (section("GROUPS") or "").split(";"):
    words = record.split()
    if len(words) < 2:
        continue
    region = re.search(r"\+ REGION (\S+)", record)
    if region and region.group(1) in excluded_regions:
        members = record.split("+")[0].split()[2:]
        fenced.update(members)

net_pins = {}
driver_of = {}
pin_net = {}
ports = {}
for record in nets_text.split(";"):
    body = record.split(" + ")[0].split("\n+")[0]
    words = body.split()
    if not words:
        continue
    if words[0] != "-":
        fail(f"cannot read the net '{record.strip()[:80]}'")
    net = words[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    net_pins[net] = []
    for owner, pin in pins:
        if owner == "PIN":
            ports.setdefault(net, []).append(pin)
            continue
        if owner not in cells:
            fail(f"net {net} reaches {owner}, which is no component")
        pin_info = masters[cells[owner]["master"]]["pins"].get(pin)
        if pin_info is None:
            fail(f"{owner} ({cells[owner]['master']}) has no pin {pin}")
        net_pins[net].append((owner, pin))
        pin_net[(owner, pin)] = net
        if pin_info["direction"] == "OUTPUT":
            driver_of[net] = (owner, pin)
say(f"read {arguments.def_file}: {len(cells)} components, {len(net_pins)} nets, {len(regions)} regions")

# Sort the cells
spare_name = re.compile(r"^spare_(\d+)_(?:(tie)|([a-z]+)(\d+))$")
repeater_name = re.compile(r"^(input|output|load_slew|rebuffer|wire|split|max_cap|max_length|hold)[0-9]+$")
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
standard = {name for name, cell in cells.items() if cell["class"].startswith("CORE")}
flops = {name for name in standard if re.match(r"^(SDF|DFF)", cells[name]["master"])}


def inputs_of(name):
    pins = masters[cells[name]["master"]]["pins"]
    return [(pin, pin_net.get((name, pin))) for pin, info in pins.items()
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]


def outputs_of(name):
    pins = masters[cells[name]["master"]]["pins"]
    return [pin_net.get((name, pin)) for pin, info in pins.items() if info["direction"] == "OUTPUT"]


# Walk the clock trees from the clock ports: buffers, inverters and clock gates on a clock net are tree cells
clock_cells = set()
clock_net_domain = {}
for clock in arguments.clock:
    start = [net for net, names in ports.items() if clock in names]
    if not start:
        fail(f"no net on the clock port {clock}")
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in clock_net_domain:
            continue
        clock_net_domain[net] = clock
        for owner, pin in net_pins.get(net, []):
            master = cells[owner]["master"]
            if owner in flops or owner not in standard:
                continue
            if re.match(r"^(BUF|HB|INV|CKINV|ICG)", master) and (not master.startswith("ICG") or pin == "CLK"):
                clock_cells.add(owner)
                pending.extend(net for net in outputs_of(owner) if net)

# Find each flop's domain and each logic cell's domains through its fan-out to flops
domain_of_flop = {}
for name in flops:
    net = pin_net.get((name, "CLK"))
    domain_of_flop[name] = clock_net_domain.get(net, "tied" if net and net in driver_of and
                                                cells[driver_of[net][0]]["class"].startswith("CORE TIE") else "none")

# Spares that an ECO took are wired into the logic and serve no later fix
used = set()
if arguments.used:
    used = {line.split()[0] for line in Path(arguments.used).read_text().splitlines() if line.strip()}
    say(f"{len(used)} spares taken by an ECO, measured as gone")

spares = {}
for name in standard:
    found = spare_name.match(name)
    if found:
        spares[name] = (int(found.group(1)), "tie" if found.group(2) else found.group(3))


def driven_from_fence(name):
    inputs = [net for _, net in inputs_of(name) if net]
    if not inputs:
        return False
    for net in inputs:
        source = driver_of.get(net)
        while source and (re.match(r"^(BUF|HB)", cells[source[0]]["master"]) or (
                re.match(r"^(INV|CKINV)", cells[source[0]]["master"]) and repeater_name.match(source[0]))):
            upstream = pin_net.get((source[0], "A"))
            source = driver_of.get(upstream) if upstream else None
        if not source or source[0] not in fenced:
            return False
    return True


def in_boxes(point, boxes):
    return any(left <= point[0] <= right and bottom <= point[1] <= top for left, bottom, right, top in boxes)


excluded_boxes = [box for name in excluded_regions for box in regions[name]]
left_out = {"physical": 0, "spare": 0, "buffer": 0, "clock": 0, "fence": 0}
logic = []
for name in sorted(standard):
    cell = cells[name]
    master = cell["master"]
    if cell["class"] != "CORE" or physical.match(master):
        left_out["physical"] += 1
    elif name in spares:
        left_out["spare"] += 1
    elif name in clock_cells:
        left_out["clock"] += 1
    elif re.match(r"^(BUF|HB)", master) or (re.match(r"^(INV|CKINV)", master) and repeater_name.match(name)):
        left_out["buffer"] += 1
    elif name in fenced or in_boxes(cell["centre"], excluded_boxes) or (name not in flops and driven_from_fence(name)):
        left_out["fence"] += 1
    else:
        logic.append(name)
if not logic:
    fail("no logic cells to cover")

domains = {name: set() for name in logic}
for flop in flops:
    domain = domain_of_flop[flop]
    if flop in domains:
        domains[flop].add(domain)
    net = pin_net.get((flop, "D"))
    pending = [net] if net else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver_of:
            continue
        seen.add(net)
        source = driver_of[net][0]
        if source in flops or source not in standard:
            continue
        if source in domains:
            domains[source].add(domain)
        pending.extend(upstream for _, upstream in inputs_of(source) if upstream)

# Check the islands: the mix, the tie, every input tied and every output open
islands = {}
problems = []
for name, (island, kind) in spares.items():
    islands.setdefault(island, {}).setdefault(kind, []).append(name)
expected = {}
for kind, master, count in mix:
    expected.setdefault(kind, {}).setdefault(master, 0)
    expected[kind][master] += count
for island, members in sorted(islands.items()):
    label = f"spare_{island:02d}"
    ties = members.get("tie", [])
    if len(ties) != 1 or cells[ties[0]]["master"] != tie_master:
        problems.append(f"{label} has no single {tie_master}")
        continue
    tie_net = pin_net.get((ties[0], "L")) or pin_net.get((ties[0], "H"))
    copies = None
    for kind, by_master in expected.items():
        found = {}
        for name in members.get(kind, []):
            found[cells[name]["master"]] = found.get(cells[name]["master"], 0) + 1
        ratio = {found.get(master, 0) / count for master, count in by_master.items()}
        if len(ratio) != 1 or set(found) - set(by_master) or 0 in ratio:
            problems.append(f"{label} holds {found or 'no'} {kind} spares, not the mix's {by_master} once or twice")
            continue
        ratio = ratio.pop()
        if copies is None:
            copies = ratio
        elif ratio != copies:
            problems.append(f"{label} holds the mix's {kind} spares {ratio:g} times and others {copies:g} times")
    if copies not in (1, 2):
        problems.append(f"{label} holds the mix {copies} times")
    for kind, names in members.items():
        for name in names:
            if kind == "tie" or name in used:
                continue
            for pin, net in inputs_of(name):
                if net != tie_net:
                    problems.append(f"{name}/{pin} is on {net}, not on its island's tie")
            for net in outputs_of(name):
                if net and any(owner != name for owner, _ in net_pins[net]):
                    problems.append(f"{name} drives {net}")
unknown = [name for name, (island, kind) in spares.items() if kind != "tie" and kind not in expected]
problems.extend(f"{name} is of no kind of the mix" for name in unknown)
if not islands:
    fail(f"no spares named spare_<island>_<kind><n> in {arguments.def_file}")

# Measure every logic cell's distance to the nearest spare of each kind
points = numpy.array([cells[name]["centre"] for name in logic])
rows = []
verdicts = []
for kind in kinds:
    names = sorted(name for name, (island, found) in spares.items() if found == kind and name not in used)
    if not names:
        rows.append((kind, "-", 0, None, "no spare"))
        verdicts.append(False)
        continue
    places = numpy.array([cells[name]["centre"] for name in names])
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(places), 64):
        block = places[start:start + 64]
        distance = numpy.hypot(points[:, None, 0] - block[None, :, 0], points[:, None, 1] - block[None, :, 1])
        nearest = numpy.minimum(nearest, distance.min(axis=1))
    worst = int(nearest.argmax())
    masters_used = ", ".join(sorted({cells[name]["master"] for name in names}))
    rows.append((kind, masters_used, len(names), (nearest[worst], logic[worst]), None))
    verdicts.append(nearest[worst] <= radius)
    if kind == "flop":
        flop_nearest = nearest

# Measure, for each island, the worst distance that its loss leaves
# Each kind keeps every logic cell's nearest and second-nearest island, so that taking one island out is a lookup.
losses = {}
if arguments.island_losses:
    for kind in kinds:
        by_island = {}
        for name, (island, found) in spares.items():
            if found == kind and name not in used:
                by_island.setdefault(island, []).append(cells[name]["centre"])
        if not by_island:
            continue
        order = sorted(by_island)
        reach = numpy.full((len(points), len(order)), numpy.inf)
        for column, island in enumerate(order):
            places = numpy.array(by_island[island])
            for start in range(0, len(places), 64):
                block = places[start:start + 64]
                distance = numpy.hypot(points[:, None, 0] - block[None, :, 0], points[:, None, 1] - block[None, :, 1])
                reach[:, column] = numpy.minimum(reach[:, column], distance.min(axis=1))
        ranked = numpy.argsort(reach, axis=1)
        first = reach[numpy.arange(len(points)), ranked[:, 0]]
        second = numpy.full(len(points), numpy.inf)
        if len(order) > 1:
            second = reach[numpy.arange(len(points)), ranked[:, 1]]
        for column, island in enumerate(order):
            left = numpy.where(ranked[:, 0] == column, second, first)
            worst = int(left.argmax())
            if island not in losses or left[worst] > losses[island][0]:
                losses[island] = (float(left[worst]), kind, logic[worst])
    if not losses:
        fail("no island holds a spare whose loss can be measured")
    with open(arguments.island_losses, "w") as listing:
        for island, (distance, kind, name) in sorted(losses.items(), key=lambda item: (-item[1][0], item[0])):
            centre = cells[name]["centre"]
            listing.write(f"spare_{island:02d}\t{distance:.6f}\t{kind}\t{name}\t{centre[0]:.2f}\t{centre[1]:.2f}\n")
    worst_island = max(losses, key=lambda island: (losses[island][0], -island))
    distance, kind, name = losses[worst_island]
    say(f"losing one island: spare_{worst_island:02d} leaves the largest distance, {distance:.1f} um from {name} to "
        f"its nearest {kind}; listed for all {len(losses)} islands in {arguments.island_losses}")

# For each domain, the spare flops nearest its logic cells, and the metal from each of them to a leaf of the domain's
# tree: the driver of a net that clocks registers
domain_rows = []
leaf_rows = []
if "flop" in kinds and any(spares[name][1] == "flop" for name in spares):
    spare_flops = sorted(name for name, (island, kind) in spares.items() if kind == "flop" and name not in used)
    spare_places = numpy.array([cells[name]["centre"] for name in spare_flops])
    for domain in arguments.clock:
        members = [index for index, name in enumerate(logic) if domain in domains[name]]
        if not members:
            domain_rows.append((domain, 0, None))
            verdicts.append(False)
            continue
        worst = max(members, key=lambda index: flop_nearest[index])
        domain_rows.append((domain, len(members), (flop_nearest[worst], logic[worst])))
        verdicts.append(flop_nearest[worst] <= radius)
        leaves = sorted({driver_of[net][0] for net, clock in clock_net_domain.items() if clock == domain
                         and net in driver_of and any(owner in flops and pin == "CLK" for owner, pin in net_pins[net])})
        if not leaves:
            leaf_rows.append((domain, None))
            continue
        leaf_places = numpy.array([cells[name]["centre"] for name in leaves])
        points_of = points[members]
        serving = numpy.hypot(points_of[:, None, 0] - spare_places[None, :, 0],
                              points_of[:, None, 1] - spare_places[None, :, 1]).argmin(axis=1)
        reach = numpy.hypot(spare_places[:, None, 0] - leaf_places[None, :, 0],
                            spare_places[:, None, 1] - leaf_places[None, :, 1]).min(axis=1)
        used = sorted(set(serving.tolist()))
        farthest = max(used, key=lambda index: reach[index])
        leaf_rows.append((domain, (len(used), len(leaves), reach[farthest], spare_flops[farthest])))

# Count the level's cells, taps, fill and decap aside, and the spares' share
level_cells = sum(1 for name in standard if not physical.match(cells[name]["master"])
                  and cells[name]["class"] not in ("CORE WELLTAP", "CORE SPACER"))
level_area = sum(masters[cells[name]["master"]]["size"][0] * masters[cells[name]["master"]]["size"][1]
                 for name in standard if not physical.match(cells[name]["master"])
                 and cells[name]["class"] not in ("CORE WELLTAP", "CORE SPACER"))
spare_area = sum(masters[cells[name]["master"]]["size"][0] * masters[cells[name]["master"]]["size"][1] for name in spares)
spare_cells = sum(1 for name, (island, kind) in spares.items() if kind != "tie")
tie_cells = len(spares) - spare_cells
doubled = sum(1 for members in islands.values() if len(members.get("flop", [])) > sum(
    count for kind, master, count in mix if kind == "flop"))

lines = []
lines.append(f"Spare coverage of {Path(arguments.def_file).name} ({arguments.def_file})")
lines.append(f"logic cells counted: {len(logic):,}; left out: {left_out['buffer']:,} buffers, delay cells and "
             f"repeaters, {left_out['clock']:,} clock-tree cells, {left_out['fence']:,} in or behind the excluded "
             f"fences, {left_out['physical']:,} physical cells")
lines.append(f"islands: {len(islands)} ({doubled} with the mix twice); spares: {spare_cells:,} and {tie_cells} tie cells, "
             f"{100.0 * (spare_cells + tie_cells) / level_cells:.2f}% of the level's {level_cells:,} cells "
             f"(taps, fill and decap aside); {spare_area:.1f} um2, {100.0 * spare_area / level_area:.2f}% of their "
             f"{level_area:,.0f} um2")
lines.append(f"{'kind':6} {'masters':44} {'spares':>6} {'worst um':>9}  farthest logic cell")
for (kind, masters_used, count, worst, note), verdict in zip(rows, verdicts):
    if worst is None:
        lines.append(f"{kind:6} {masters_used:44} {count:6} {'-':>9}  {note}  FAIL")
        continue
    distance, name = worst
    centre = cells[name]["centre"]
    lines.append(f"{kind:6} {masters_used:44} {count:6} {distance:9.1f}  {name} at ({centre[0]:.2f}, {centre[1]:.2f})"
                 f"  {'PASS' if verdict else 'FAIL, beyond the radius'}")
for (domain, count, worst), verdict in zip(domain_rows, verdicts[len(rows):]):
    if worst is None:
        lines.append(f"domain {domain}: no logic cells found  FAIL")
        continue
    distance, name = worst
    centre = cells[name]["centre"]
    lines.append(f"domain {domain}: {count:,} logic cells, worst {distance:.1f} um to a spare flop, {name} at "
                 f"({centre[0]:.2f}, {centre[1]:.2f})  {'PASS' if verdict else 'FAIL, beyond the radius'}")
for line in lines:
    say(line)
for domain, leaf in leaf_rows:
    if leaf is None:
        lines.append(f"clock {domain}: no leaf net found, so no spare flop's reach to it (not judged)")
        continue
    used, count, distance, name = leaf
    lines.append(f"clock {domain}: the {used} spare flops nearest its logic lie at most {distance:.1f} um from one of "
                 f"its {count} leaf drivers ({name}); not judged")
for line in lines[-len(leaf_rows):] if leaf_rows else []:
    say(line)
for problem in problems:
    say(f"island FAIL: {problem}")
if arguments.table:
    Path(arguments.table).write_text("\n".join(lines) + "\n" + "".join(f"island FAIL: {p}\n" for p in problems))
if arguments.listing:
    with open(arguments.listing, "w") as listing:
        for name in sorted(spares, key=lambda name: (spares[name][0], name)):
            cell = cells[name]
            listing.write(f"{name}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['orient']}\t"
                          f"spare_{spares[name][0]:02d}\n")

if problems or not all(verdicts):
    beyond = [row[0] for row, verdict in zip(rows, verdicts) if not verdict and row[3] is not None]
    beyond += [f"domain {row[0]}" for row, verdict in zip(domain_rows, verdicts[len(rows):]) if not verdict]
    fail(", ".join(filter(None, [f"{', '.join(beyond)} beyond {radius} um" if beyond else "",
                                 f"{len(problems)} island problems" if problems else ""])))
say(f"PASS, every logic cell within {radius} um of a spare of each kind")
