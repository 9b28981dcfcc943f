#!/usr/bin/env python3
# Frozen outline, pins and placements

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
EDGES = ("north", "south", "west", "east")
PLACED = ("FIXED", "PLACED", "COVER")

# Read past these sections to their END line, since they hold nothing of the outline, pins or placements
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "SPECIALNETS", "NETS",
           "SCANCHAINS", "GROUPS", "BLOCKAGES", "SLOTS", "FILLS", "BEGINEXT"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "MASKSHIFT",
                     "GENERATE", "FOREIGN"}

# DEF orientations as OpenDB's transforms of a point
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class Unreadable(Exception):
    pass


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"{where}: '{token}' is not a whole number of DEF units") from None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shown(path):
    path = os.path.abspath(path)
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def read_sites(paths):
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
        site = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "SITE":
                site = fields[1]
            elif site and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sites[site] = (float(fields[1]), float(fields[3].rstrip(";")))
            elif site and fields == ["END", site]:
                site = None
    return sites


def place(shape, x, y, orient):
    transform = ORIENTS[orient]
    corners = [transform(shape[0], shape[1]), transform(shape[2], shape[3])]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


class Layout:
    """The parts of a DEF that the lists hold, read strictly"""

    def __init__(self, path, site_lefs):
        if not os.path.isfile(path):
            raise Unreadable(f"no DEF {path}")
        self.path = path
        self.design = None
        self.ended = False
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.pins = {}
        self.components = {}
        self.lines = Path(path).read_text().splitlines()
        self.read()
        for name, value in (("DESIGN", self.design), ("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise Unreadable(f"{path} has no {name}")
        if not self.rows:
            raise Unreadable(f"{path} has no rows")
        self.core = self.row_extent(read_sites(site_lefs))

    def read(self):
        section = None
        statement = []
        start = 0
        for number, line in enumerate(self.lines, 1):
            text = line.strip()
            if section in SKIPPED:
                if text == f"END {section}":
                    section = None
                continue
            if section in ("PINS", "COMPONENTS"):
                if not statement and text == f"END {section}":
                    found = len(self.pins if section == "PINS" else self.components)
                    if found != declared:
                        raise Unreadable(f"{self.path} declares {declared} {section}, and {found} are read")
                    section = None
                    continue
                if not statement and (not text or text.startswith("#")):
                    continue
                if not statement:
                    start = number
                statement.append((number, text))
                if text.endswith(";"):
                    if section == "PINS":
                        self.read_pin(statement, start)
                    else:
                        self.read_component(statement, start)
                    statement = []
                continue
            if not text or text.startswith("#"):
                continue
            self.read_statement(text, number)
            fields = text.split()
            if fields[0] in SKIPPED or fields[0] in ("PINS", "COMPONENTS"):
                section = fields[0]
                declared = integer(fields[1], f"{self.path} line {number}") if len(fields) == 3 else None
        if section is not None:
            raise Unreadable(f"{self.path} ends inside {section}")
        if not self.ended:
            raise Unreadable(f"{self.path} ends before END DESIGN")

    def read_statement(self, text, number):
        where = f"{self.path} line {number}"
        fields = tokens(text)
        keyword = fields[0]
        if keyword == "DESIGN" and len(fields) == 3:
            self.design = fields[1]
        elif keyword == "UNITS" and fields[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(fields) == 5:
            self.units = integer(fields[3], where)
        elif keyword == "DIEAREA" and [fields[i] for i in (1, 4, 5, 8)] == ["(", ")", "(", ")"] and len(fields) == 10:
            self.die = tuple(integer(fields[i], where) for i in (2, 3, 6, 7))
        elif keyword == "ROW":
            self.read_row(fields, where)
        elif keyword == "TRACKS":
            if len(fields) < 9 or fields[3] != "DO" or fields[5] != "STEP" or "LAYER" not in fields:
                raise Unreadable(f"{where} is not parsed: {text}")
            for layer in fields[fields.index("LAYER") + 1:-1]:
                self.tracks.setdefault((fields[1], layer), set()).add(integer(fields[6], where))
        elif keyword == "END" and fields == ["END", "DESIGN"]:
            self.ended = True
        elif keyword in STATEMENTS or keyword in SKIPPED or keyword in ("PINS", "COMPONENTS"):
            pass
        else:
            raise Unreadable(f"{where} is not parsed: {text}")

    def read_row(self, fields, where):
        # ROW name site x y orient [DO columns BY rows [STEP dx dy]] ;
        if len(fields) not in (7, 11, 14) or fields[-1] != ";" or fields[5] not in ORIENTS:
            raise Unreadable(f"{where} is not parsed: {' '.join(fields)}")
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if len(fields) >= 11:
            if fields[6] != "DO" or fields[8] != "BY":
                raise Unreadable(f"{where} is not parsed: {' '.join(fields)}")
            columns, rows = integer(fields[7], where), integer(fields[9], where)
        if len(fields) == 14:
            if fields[10] != "STEP":
                raise Unreadable(f"{where} is not parsed: {' '.join(fields)}")
            step_x, step_y = integer(fields[11], where), integer(fields[12], where)
        self.rows.append((fields[2], integer(fields[3], where), integer(fields[4], where), fields[5],
                          columns, rows, step_x, step_y, where))

    def row_extent(self, sites):
        boxes = []
        for site, x, y, orient, columns, rows, step_x, step_y, where in self.rows:
            if site not in sites:
                raise Unreadable(f"{where}: site {site} is in no LEF given")
            width, height = (round(value * self.units) for value in sites[site])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def read_pin(self, statement, start):
        where = f"{self.path} line {start}"
        fields = []
        owners = []
        for number, text in statement:
            line_fields = tokens(text)
            fields += line_fields
            owners += [number] * len(line_fields)
        if len(fields) < 3 or fields[0] != "-" or fields[-1] != ";":
            raise Unreadable(f"{where} is not parsed as a pin")
        pin = {"name": fields[1], "net": None, "special": False, "direction": None, "use": None, "ports": [],
               "start": start}
        index = 2
        end = len(fields) - 1
        while index < end:
            if fields[index] != "+" or index + 1 >= end:
                raise Unreadable(f"{where}: pin {pin['name']} has '{fields[index]}', not parsed")
            keyword = fields[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = fields[index]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "PORT":
                pin["ports"].append({"shapes": [], "place": None, "line": None})
            elif keyword == "LAYER":
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None, "line": None})
                layer = fields[index]
                box = fields[index + 1:index + 9]
                if len(box) != 8 or box[0::4] != ["(", "("] or box[3::4] != [")", ")"]:
                    raise Unreadable(f"{where}: pin {pin['name']} has a LAYER shape that is not parsed")
                shape = tuple(integer(value, where) for value in (box[1], box[2], box[5], box[6]))
                pin["ports"][-1]["shapes"].append((layer, shape))
                index += 9
            elif keyword in PLACED:
                box = fields[index:index + 5]
                if len(box) != 5 or box[0] != "(" or box[3] != ")" or box[4] not in ORIENTS:
                    raise Unreadable(f"{where}: pin {pin['name']} has a placement that is not parsed")
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None, "line": None})
                pin["ports"][-1]["place"] = (integer(box[1], where), integer(box[2], where), box[4])
                pin["ports"][-1]["line"] = owners[index]
                index += 5
            else:
                raise Unreadable(f"{where}: pin {pin['name']} has + {keyword}, not parsed")
        if pin["name"] in self.pins:
            raise Unreadable(f"{where}: pin {pin['name']} stands twice")
        self.pins[pin["name"]] = pin

    def read_component(self, statement, start):
        where = f"{self.path} line {start}"
        fields = tokens(" ".join(text for _, text in statement))
        if len(fields) < 4 or fields[0] != "-" or fields[-1] != ";":
            raise Unreadable(f"{where} is not parsed as a component")
        name, master = fields[1], fields[2]
        placement = None
        index = 3
        end = len(fields) - 1
        while index < end:
            if fields[index] != "+" or index + 1 >= end:
                raise Unreadable(f"{where}: component {name} has '{fields[index]}', not parsed")
            keyword = fields[index + 1]
            index += 2
            if keyword in PLACED:
                box = fields[index:index + 5]
                if len(box) != 5 or box[0] != "(" or box[3] != ")" or box[4] not in ORIENTS:
                    raise Unreadable(f"{where}: component {name} has a placement that is not parsed")
                placement = (integer(box[1], where), integer(box[2], where), box[4])
                index += 5
            elif keyword == "UNPLACED":
                placement = None
            elif keyword in COMPONENT_OPTIONS:
                while index < end and fields[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where}: component {name} has + {keyword}, not parsed")
        self.components[name] = (master, placement)

    def supply(self, pin):
        return pin["special"] or pin["use"] in ("POWER", "GROUND")

    def signal_lines(self):
        """Each signal pin's shapes as name and description, one a shape"""
        lines = []
        for name in sorted((name for name, pin in self.pins.items() if not self.supply(pin)), key=natural):
            pin = self.pins[name]
            for port in pin["ports"]:
                place_text = "unplaced" if port["place"] is None else "{} {} {}".format(*port["place"])
                if not port["shapes"]:
                    lines.append((name, f"{pin['direction'] or '-'} no shape {place_text}"))
                for layer, shape in port["shapes"]:
                    lines.append((name, f"{pin['direction'] or '-'} {layer} {' '.join(map(str, shape))} {place_text}"))
        return lines

    def supply_lines(self):
        lines = []
        for name in sorted((name for name, pin in self.pins.items() if self.supply(pin)), key=natural):
            for port in self.pins[name]["ports"]:
                if port["place"] is None:
                    continue
                for layer, shape in port["shapes"]:
                    lines.append("{} {} {} {} {} {}".format(name, layer, " ".join(map(str, shape)), *port["place"]))
        return lines

    def pin_box(self, name):
        boxes = [place(shape, *port["place"]) for port in self.pins[name]["ports"] if port["place"]
                 for _, shape in port["shapes"]]
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def edge(self, name):
        box = self.pin_box(name)
        if box is None:
            return "unplaced"
        if box[3] == self.die[3]:
            return "north"
        if box[1] == self.die[1]:
            return "south"
        if box[0] == self.die[0]:
            return "west"
        if box[2] == self.die[2]:
            return "east"
        return "inside"

    def order(self):
        """Signal pins along each edge, west and east from north to south, north and south from west to east"""
        edges = {}
        for name, pin in self.pins.items():
            if self.supply(pin):
                continue
            edge = self.edge(name)
            if edge not in EDGES:
                continue
            box = self.pin_box(name)
            along = box[0] + box[2] if edge in ("north", "south") else -box[1] - box[3]
            edges.setdefault(edge, []).append((along, natural(name), name))
        return {edge: [name for _, _, name in sorted(pins)] for edge, pins in edges.items()}


# Write a list from a layout
def write_list(arguments):
    layout = Layout(arguments.def_path, arguments.lef)
    checksum = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()
    source = shown(arguments.def_path)
    print(f"frozen: read {source}, design {layout.design}")

    lines = [f"# Generated by flow/common/frozen.py through 'make {arguments.target}' from {arguments.release} "
             f"(commit {arguments.commit}), {source}",
             f"# Do not edit. The DEF's SHA-256 is {checksum}.",
             "",
             f"design {layout.design}",
             f"units {layout.units}",
             "die {} {} {} {}".format(*layout.die),
             "core {} {} {} {}".format(*layout.core),
             "",
             "# Signal pins: name, direction, layer, shape, location and orientation"]
    signals = layout.signal_lines()
    for name, description in signals:
        if len(description.split()) != 9:
            raise Unreadable(f"pin {name} is {description}, which a list can't hold")
        lines.append(f"pin {name} {description}")

    lines += ["", "# Order along each edge, west and east edges from north to south, north and south edges from "
                  "west to east"]
    order = layout.order()
    for edge in EDGES:
        lines += [f"order {edge} {index} {name}" for index, name in enumerate(order.get(edge, []), 1)]

    supplies = []
    if arguments.supply_sites:
        supplies = layout.supply_lines()
        lines += ["", "# Supply pin sites, every one of which must stay; more may be added"]
        lines += [f"supply {site}" for site in supplies]

    if arguments.instance:
        lines += ["", "# Partition instances: name, master, location and orientation"]
        for name in arguments.instance:
            if name not in layout.components:
                raise Unreadable(f"{arguments.def_path} has no component {name}")
            master, placement = layout.components[name]
            if placement is None:
                raise Unreadable(f"{arguments.def_path} has {name} unplaced")
            lines.append("instance {} {} {} {} {}".format(name, master, *placement))

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(order.get(edge, []))}" for edge in EDGES)
    print(f"frozen: {len(signals)} signal pin shapes (by edge: {counts}), {len(supplies)} supply sites, "
          f"{len(arguments.instance or [])} instances")
    print(f"frozen: wrote {shown(arguments.output)}")


# Read a list back, line by line
def read_list(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no list {path}")
    listed = {"design": None, "units": None, "die": None, "core": None, "pins": {}, "order": {}, "supply": [],
              "instances": {}}
    shapes = {"pin": 11, "supply": 10, "instance": 6, "order": 4, "design": 2, "units": 2, "die": 5, "core": 5}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        if fields[0] not in shapes or len(fields) != shapes[fields[0]]:
            raise Unreadable(f"{where} is not parsed: {line}")
        kind = fields[0]
        if kind in ("design", "units"):
            listed[kind] = fields[1]
        elif kind in ("die", "core"):
            listed[kind] = tuple(integer(value, where) for value in fields[1:])
        elif kind == "pin":
            listed["pins"].setdefault(fields[1], []).append(" ".join(fields[2:]))
        elif kind == "order":
            if fields[1] not in EDGES or integer(fields[2], where) != len(listed["order"].get(fields[1], [])) + 1:
                raise Unreadable(f"{where} is out of sequence: {line}")
            listed["order"].setdefault(fields[1], []).append(fields[3])
        elif kind == "supply":
            listed["supply"].append(" ".join(fields[1:]))
        elif kind == "instance":
            listed["instances"][fields[1]] = fields[2:]
    for key in ("design", "units", "die", "core"):
        if listed[key] is None:
            raise Unreadable(f"{path} has no {key} line")
    if not listed["pins"]:
        raise Unreadable(f"{path} lists no signal pin")
    return listed


# Compare a layout with its list
def check(arguments):
    level = arguments.level
    try:
        listed = read_list(arguments.list)
        if listed["design"] != level:
            raise Unreadable(f"{arguments.list} is the list of {listed['design']}, not of {level}")
        print(f"frozen: {level} reading {shown(arguments.def_path)}")
        layout = Layout(arguments.def_path, arguments.lef)
    except (Unreadable, OSError) as problem:
        print(f"frozen: {level} cannot be checked: {problem}")
        print(f"frozen: {level} FAIL (not checked)")
        return 1
    print(f"frozen: {level} against {shown(arguments.list)}: {len(listed['pins'])} signal pins, "
          f"{len(listed['supply'])} supply sites, {len(listed['instances'])} instances")
    differences = []

    # Compare the outline
    if layout.design != listed["design"]:
        differences.append(f"design {layout.design}, the list has {listed['design']}")
    if str(layout.units) != listed["units"]:
        differences.append(f"units {layout.units} a micron, the list has {listed['units']}")
    for name, have in (("die", layout.die), ("core", layout.core)):
        if have != listed[name]:
            differences.append("{} ({} {}) ({} {}), the list has ({} {}) ({} {})".format(name, *have, *listed[name]))

    # Compare each signal pin, whole
    current = {}
    for name, description in layout.signal_lines():
        current.setdefault(name, []).append(description)
    for name in sorted(set(listed["pins"]) | set(current), key=natural):
        want = listed["pins"].get(name)
        have = current.get(name)
        if have is None:
            supply = " (it is a supply pin now)" if name in layout.pins else ""
            differences.append(f"pin {name} is missing{supply}")
        elif want is None:
            differences.append(f"pin {name} is not in the list: {'; '.join(have)}")
        elif sorted(have) != sorted(want):
            differences.append(f"pin {name} is {'; '.join(sorted(have))}, the list has {'; '.join(sorted(want))}")

    # Compare the order of the listed pins that keep their edge
    order = layout.order()
    for edge in EDGES:
        want = listed["order"].get(edge, [])
        kept = set(want) & set(order.get(edge, []))
        want = [name for name in want if name in kept]
        have = [name for name in order.get(edge, []) if name in kept]
        start = "north" if edge in ("west", "east") else "west"
        for index, (name, listed_name) in enumerate(zip(have, want), 1):
            if name != listed_name:
                differences.append(f"{edge} edge: pin {index} from the {start} is {name}, the list has {listed_name}")

    # Find every listed supply site
    sites = set(layout.supply_lines())
    for site in listed["supply"]:
        if site not in sites:
            differences.append(f"supply site {site} is gone")
    if listed["supply"]:
        print(f"frozen: {level} has {len(sites)} supply sites, {len(sites - set(listed['supply']))} of them new")

    # Compare the partition instances
    for name, (master, x, y, orient) in listed["instances"].items():
        if name not in layout.components:
            differences.append(f"instance {name} is missing")
            continue
        have_master, placement = layout.components[name]
        have = "{} {} {} {}".format(have_master, *placement) if placement else f"{have_master} unplaced"
        if have != f"{master} {x} {y} {orient}":
            differences.append(f"instance {name} is {have}, the list has {master} {x} {y} {orient}")

    for difference in differences:
        print(f"frozen:   {difference}")
    if differences:
        count = len(differences)
        print(f"frozen: {level} FAIL ({count} difference{'s' if count > 1 else ''})")
        return 1
    print(f"frozen: {level} PASS")
    return 0


# Copy a layout with one pin moved one track
def move(arguments):
    layout = Layout(arguments.def_path, arguments.lef)
    pin = layout.pins.get(arguments.pin)
    if pin is None or layout.supply(pin) or len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        raise Unreadable(f"{arguments.def_path} has no signal pin {arguments.pin} of one shape")
    port = pin["ports"][0]
    layer = port["shapes"][0][0]
    edge = layout.edge(arguments.pin)
    if edge not in EDGES:
        raise Unreadable(f"pin {arguments.pin} lies on no edge")

    # Step along the edge, north on west and east edges and east on north and south edges
    axis = "Y" if edge in ("west", "east") else "X"
    steps = layout.tracks.get((axis, layer), set())
    if len(steps) != 1:
        raise Unreadable(f"{layer} has tracks of {sorted(steps) or 'no'} pitch along {axis}")
    step = steps.pop()
    x, y, orient = port["place"]
    moved = (x, y + step) if axis == "Y" else (x + step, y)

    line_index = port["line"] - 1
    old = f"( {x} {y} ) {orient}"
    if layout.lines[line_index].count(old) != 1:
        raise Unreadable(f"line {port['line']} does not hold {old}")
    lines = list(layout.lines)
    lines[line_index] = lines[line_index].replace(old, f"( {moved[0]} {moved[1]} ) {orient}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    direction = "north" if axis == "Y" else "east"
    print(f"frozen: moved {arguments.pin} ({edge} edge, {layer}) from ({x} {y}) to ({moved[0]} {moved[1]}), "
          f"one track of {step} {direction}")
    print(f"frozen: wrote {shown(arguments.output)}")


def main():
    parser = argparse.ArgumentParser(description="Frozen outline, pins and placements of a level")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("list", help="write a level's list from its final DEF")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--lef", action="append", required=True, help="LEF with the rows' site")
    writer.add_argument("--release", required=True)
    writer.add_argument("--target", default="frozen-lists", help="make target named in the list's header")
    writer.add_argument("--commit", required=True)
    writer.add_argument("--supply-sites", action="store_true")
    writer.add_argument("--instance", action="append")
    writer.add_argument("--output", required=True)

    checker = commands.add_parser("check", help="compare a final DEF with its level's list")
    checker.add_argument("--level", required=True)
    checker.add_argument("--list", required=True)
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--lef", action="append", required=True)

    mover = commands.add_parser("move", help="copy a DEF with one signal pin moved one track")
    mover.add_argument("--def", dest="def_path", required=True)
    mover.add_argument("--lef", action="append", required=True)
    mover.add_argument("--pin", required=True)
    mover.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    try:
        write_list(arguments) if arguments.command == "list" else move(arguments)
    except (Unreadable, OSError) as problem:
        print(f"frozen: FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
