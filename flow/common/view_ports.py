#!/usr/bin/env python3
# Port check of hand-off views

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
IDENT = r"[A-Za-z_][A-Za-z0-9_$]*"
SHOWN = 10


def say(text):
    print(f"view_ports: {text}", flush=True)


class RtlError(Exception):
    pass


# Read the ANSI port list of a module: {port: (direction, msb, lsb)}, msb and lsb None for a scalar
def read_rtl(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not found:
        raise RtlError(f"no module {module} in {path}")
    at = found.end()

    def skip_space(at):
        while at < len(text) and text[at].isspace():
            at += 1
        return at

    def balanced(at):
        depth = 0
        for index in range(at, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
        raise RtlError(f"{path}: unbalanced parentheses after module {module}")

    at = skip_space(at)
    if text.startswith("#", at):
        at = skip_space(at + 1)
        if not text.startswith("(", at):
            raise RtlError(f"{path}: expected '(' after '#' in module {module}")
        at = skip_space(balanced(at))
    if not text.startswith("(", at):
        raise RtlError(f"{path}: module {module} has no port list")
    end = balanced(at)
    first_line = text.count("\n", 0, at) + 1
    body = text[at + 1:end - 1]

    declaration = re.compile(
        rf"^(input|output|inout)\s+(?:(?:wire|logic|reg|var|tri)\s+)?(?:signed\s+|unsigned\s+)?"
        rf"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?({IDENT}(?:\s*,\s*{IDENT})*)\s*,?$")
    continuation = re.compile(rf"^({IDENT}(?:\s*,\s*{IDENT})*)\s*,?$")
    ports = {}
    current = None
    unparsed = []
    for offset, line in enumerate(body.split("\n")):
        line = line.strip()
        if not line:
            continue
        match = declaration.match(line)
        if match:
            direction, msb, lsb, names = match.groups()
            current = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
        else:
            match = continuation.match(line)
            if not match or current is None:
                unparsed.append((first_line + offset, line))
                continue
            names = match.group(1)
        for name in re.split(r"\s*,\s*", names):
            if name in ports:
                raise RtlError(f"{path}:{first_line + offset}: port {name} declared twice")
            ports[name] = current
    for number, line in unparsed:
        say(f"  {path}:{number}: unparsed line in the port list: {line}")
    if unparsed:
        raise RtlError(f"{len(unparsed)} unparsed lines in the port list of {module}")
    if not ports:
        raise RtlError(f"module {module} in {path} has no ports")
    return ports


def bit_names(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


LEF_STATEMENTS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "units": {"DATABASE"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"},
    "pin": {"DIRECTION", "USE", "SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
            "GROUNDSENSITIVITY"},
    "port": {"CLASS", "LAYER", "RECT", "POLYGON", "VIA", "WIDTH"},
    "obs": {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH"},
}


# Read every statement of a LEF file, keeping each macro's pins and obstructed layers
def read_lef(path):
    macros = {}
    unparsed = []
    stack = [("top", None)]
    macro = pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            keyword = words[0]
            context = stack[-1][0]
            if keyword == "END":
                name = words[1] if len(words) > 1 else None
                if context == "top" and name == "LIBRARY":
                    stack.append(("done", None))
                elif context == "units" and name == "UNITS":
                    stack.pop()
                elif context in ("port", "obs") and name is None:
                    stack.pop()
                elif context in ("pin", "macro") and name == stack[-1][1]:
                    stack.pop()
                else:
                    unparsed.append((number, raw.rstrip()))
                continue
            if context == "top" and keyword == "UNITS" and len(words) == 1:
                stack.append(("units", None))
            elif context == "top" and keyword == "MACRO" and len(words) == 2:
                macro = macros.setdefault(words[1], {"pins": {}, "obs": set()})
                stack.append(("macro", words[1]))
            elif context == "macro" and keyword == "PIN" and len(words) == 2:
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "layers": set(),
                                                          "shapes": 0, "line": number})
                stack.append(("pin", words[1]))
            elif context == "macro" and keyword == "OBS" and len(words) == 1:
                stack.append(("obs", None))
                layer = None
            elif context == "pin" and keyword == "PORT" and len(words) == 1:
                stack.append(("port", None))
                layer = None
            elif context in LEF_STATEMENTS and (keyword in LEF_STATEMENTS[context] or
                                                (context == "pin" and keyword.startswith("ANTENNA"))):
                if not line.endswith(";"):
                    unparsed.append((number, raw.rstrip()))
                    continue
                words = line[:-1].split()
                if context == "pin" and keyword == "DIRECTION":
                    pin["direction"] = " ".join(words[1:])
                elif context == "pin" and keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                    if context == "obs":
                        macro["obs"].add(layer)
                elif keyword in ("RECT", "POLYGON", "VIA"):
                    if layer is None and keyword != "VIA":
                        unparsed.append((number, raw.rstrip()))
                    elif context == "port":
                        pin["shapes"] += 1
                        pin["layers"].add(layer if keyword != "VIA" else words[-1])
            else:
                unparsed.append((number, raw.rstrip()))
    if stack[-1][0] != "done":
        unparsed.append((0, f"end of file inside {stack[-1][0]} {stack[-1][1] or ''}".strip()))
    return macros, unparsed


def check_lef(path, module, ports, options):
    problems = []
    macros, unparsed = read_lef(path)
    if module not in macros:
        problems.append(f"no MACRO {module} (found {', '.join(sorted(macros)) or 'none'})")
        return problems, unparsed, ""
    if len(macros) > 1:
        problems.append(f"other macros beside {module}: {', '.join(sorted(set(macros) - {module}))}")
    pins = macros[module]["pins"]
    obs = macros[module]["obs"]
    expected = bit_names(ports)
    lef_direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

    # Compare the signal pins with the RTL, bit for bit
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            problems.append(f"{name}: supply pin (USE {pin['use']}) that is not VDD or VSS")
            continue
        if name not in expected:
            problems.append(f"{name}: pin not in the RTL")
            continue
        if pin["direction"] != lef_direction[expected[name]]:
            problems.append(f"{name}: DIRECTION {pin['direction']}, RTL {expected[name]}")
        if pin["use"] not in ("SIGNAL", "CLOCK", None):
            problems.append(f"{name}: USE {pin['use']}, expected SIGNAL")
        if not pin["shapes"]:
            problems.append(f"{name}: no shape")
    missing = [name for name in expected if name not in pins]
    for base, (direction, msb, lsb) in ports.items():
        lost = [name for name in missing if name == base or name.startswith(base + "[")]
        if lost and msb is None:
            problems.append(f"{base}: missing ({direction})")
        elif lost:
            problems.append(f"{base} [{msb}:{lsb}]: {len(lost)} bits missing, {', '.join(lost[:4])}"
                            f"{' ...' if len(lost) > 4 else ''}")

    # Check the supply pins
    supply_note = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name}: supply pin missing")
            continue
        if pin["use"] != use:
            problems.append(f"{name}: USE {pin['use']}, expected {use}")
        if not pin["shapes"]:
            problems.append(f"{name}: supply pin without a shape")
        layers = sorted(pin["layers"])
        if options.supply_layer and layers != [options.supply_layer]:
            problems.append(f"{name}: shapes on {', '.join(layers) or 'no layer'}, expected {options.supply_layer} only")
        supply_note.append(f"{name} {pin['shapes']} shapes on {', '.join(layers)}")

    # Check the obstructed and open layers
    for layer in options.obstructed:
        if layer not in obs:
            problems.append(f"no obstruction on {layer}")
    for layer in options.open:
        if layer in obs:
            problems.append(f"obstruction on {layer}, which must stay open")
    signal = sum(1 for name in pins if name not in SUPPLIES)
    note = (f"{signal} signal pins, supply {'; '.join(supply_note) or 'none'}; "
            f"obstructions on {', '.join(sorted(obs, key=layer_order)) or 'no layer'}")
    return problems, unparsed, note


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d*)$", name)
    return (match.group(1), int(match.group(2) or 0)) if match else (name, 0)


LIB_GROUP = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)\s*\{$")
LIB_CLOSE = re.compile(r"^\}\s*;?$")
LIB_SIMPLE = re.compile(r"^([A-Za-z_][\w.]*)\s*:\s*(.*?)\s*;?$")
LIB_COMPLEX = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)\s*;?$")


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


# Join lines that end in a backslash, with comments taken out
def liberty_statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        statement = (pending + stripped).strip()
        pending = ""
        if statement:
            yield start, statement
    if pending:
        yield start, pending


# Read every statement of a Liberty file, keeping each cell's pins, buses and supply pins, and the bus types
def read_liberty(path):
    cells = {}
    types = {}
    unparsed = []
    stack = []
    for number, statement in liberty_statements(path):
        match = LIB_GROUP.match(statement)
        if match:
            kind, argument = match.group(1), unquote(match.group(2))
            parent = stack[-1] if stack else None
            record = None
            if not stack and kind != "library":
                unparsed.append((number, statement))
            if parent and parent["kind"] == "library" and kind == "cell":
                record = cells.setdefault(argument, {"pins": {}, "buses": {}, "pg_pins": {}})
            elif parent and parent["kind"] == "library" and kind == "type":
                record = types.setdefault(argument, {})
            elif parent and parent["kind"] == "cell" and parent["record"] is not None and \
                    kind in ("pin", "bus", "pg_pin", "bundle"):
                cell = parent["record"]
                table = {"pin": "pins", "bus": "buses", "pg_pin": "pg_pins", "bundle": "bundles"}[kind]
                record = {"line": number, "members": {}}
                cell.setdefault(table, {})[argument] = record
            elif parent and parent["kind"] == "bus" and parent["record"] is not None and kind == "pin":
                record = {"line": number}
                parent["record"]["members"][argument] = record
            stack.append({"kind": kind, "record": record})
            continue
        if LIB_CLOSE.match(statement):
            if not stack:
                unparsed.append((number, statement))
            else:
                stack.pop()
            continue
        match = LIB_SIMPLE.match(statement)
        if match and stack:
            record = stack[-1]["record"]
            if record is not None and stack[-1]["kind"] in ("pin", "bus", "pg_pin", "type", "bundle"):
                record[match.group(1)] = unquote(match.group(2))
            continue
        if LIB_COMPLEX.match(statement) and stack:
            continue
        unparsed.append((number, statement[:160]))
    if stack:
        unparsed.append((0, f"end of file inside {len(stack)} open groups"))
    return cells, types, unparsed


def check_liberty(path, module, ports, options):
    problems = []
    cells, types, unparsed = read_liberty(path)
    if module not in cells:
        problems.append(f"no cell {module} (found {', '.join(sorted(cells)) or 'none'})")
        return problems, unparsed, ""
    if len(cells) > 1:
        problems.append(f"other cells beside {module}: {', '.join(sorted(set(cells) - {module}))}")
    cell = cells[module]
    if cell.get("bundles"):
        problems.append(f"bundles, which this check does not read: {', '.join(cell['bundles'])}")

    # Collect the cell's ports: scalar pins, bit pins outside a bus, and buses with their type
    found = {}
    for name, pin in cell["pins"].items():
        match = re.match(rf"^({IDENT})\[(\d+)\]$", name)
        if match:
            found.setdefault(match.group(1), {"bits": {}, "line": pin["line"]})["bits"][int(match.group(2))] = \
                pin.get("direction")
        elif re.match(rf"^{IDENT}$", name):
            found[name] = {"direction": pin.get("direction"), "line": pin["line"]}
        else:
            problems.append(f"pin {name}: name not understood")
    for name, bus in cell["buses"].items():
        entry = {"direction": bus.get("direction"), "bits": {}, "line": bus["line"], "bus": True}
        kind = types.get(bus.get("bus_type"))
        if kind is None:
            problems.append(f"bus {name}: bus_type {bus.get('bus_type')} has no type group")
        else:
            try:
                entry["range"] = (int(kind["bit_from"]), int(kind["bit_to"]), int(kind["bit_width"]))
            except (KeyError, ValueError):
                problems.append(f"bus {name}: type {bus.get('bus_type')} lacks bit_from, bit_to or bit_width")
        for member, pin in bus["members"].items():
            match = re.match(rf"^{re.escape(name)}\[(\d+)\]$", member)
            if not match:
                problems.append(f"bus {name}: member pin {member} not understood")
                continue
            entry["bits"][int(match.group(1))] = pin.get("direction") or bus.get("direction")
        if name in found:
            problems.append(f"{name}: both a bus and pins outside it")
        found[name] = entry

    # Accept supply pins as pg_pin groups only
    supply_note = []
    for name, pg in cell["pg_pins"].items():
        expected_type = {"VDD": "primary_power", "VSS": "primary_ground"}.get(name)
        if expected_type is None:
            problems.append(f"pg_pin {name}: not VDD or VSS")
        elif pg.get("pg_type") != expected_type:
            problems.append(f"pg_pin {name}: pg_type {pg.get('pg_type')}, expected {expected_type}")
        supply_note.append(name)
    for name in SUPPLIES:
        if name in found:
            problems.append(f"{name}: supply as a signal pin; supply pins belong in the LEF only")

    # Compare the ports with the RTL
    for name, (direction, msb, lsb) in ports.items():
        entry = found.get(name)
        if entry is None:
            problems.append(f"{name}: missing ({describe(ports[name])})")
            continue
        if msb is None:
            if "bits" in entry:
                problems.append(f"{name}: a bus in the view, a scalar {direction} in the RTL")
            elif entry["direction"] != direction:
                problems.append(f"{name}: direction {entry['direction']}, RTL {direction}")
            continue
        if "bits" not in entry:
            problems.append(f"{name}: a scalar in the view, [{msb}:{lsb}] in the RTL")
            continue
        width = abs(msb - lsb) + 1
        if entry.get("bus"):
            if "range" in entry and entry["range"] != (msb, lsb, width):
                low, high, count = entry["range"]
                problems.append(f"{name}: bus [{low}:{high}] of {count} bits, RTL [{msb}:{lsb}]")
            if entry["direction"] != direction:
                problems.append(f"{name}: bus direction {entry['direction']}, RTL {direction}")
        elif sorted(entry["bits"]) != list(range(min(msb, lsb), max(msb, lsb) + 1)):
            problems.append(f"{name}: bit pins {len(entry['bits'])}, RTL [{msb}:{lsb}]")
        for index, bit_direction in sorted(entry["bits"].items()):
            if not min(msb, lsb) <= index <= max(msb, lsb):
                problems.append(f"{name}[{index}]: bit outside the RTL's [{msb}:{lsb}]")
            elif bit_direction != direction:
                problems.append(f"{name}[{index}]: direction {bit_direction}, RTL {direction}")
    for name in found:
        if name not in ports and name not in SUPPLIES:
            problems.append(f"{name}: port not in the RTL")
    note = (f"{len(found)} ports ({sum(1 for e in found.values() if 'bits' in e)} buses), "
            f"pg_pin {', '.join(supply_note) or 'none'}")
    return problems, unparsed, note


def layer_list(text):
    return [layer for layer in text.split(",") if layer] if text else []


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of LEF and Liberty views with the RTL.")
    parser.add_argument("rtl", help="SystemVerilog file of the module")
    parser.add_argument("module", help="module, LEF macro and Liberty cell name")
    parser.add_argument("views", nargs="+", help="views, .lef or .lib")
    parser.add_argument("--supply-layer", default="", help="the one layer of the LEF's VDD and VSS shapes")
    parser.add_argument("--obstructed", type=layer_list, default=[], help="layers the LEF must obstruct, a,b,c")
    parser.add_argument("--open", type=layer_list, default=[], help="layers the LEF must not obstruct")
    options = parser.parse_args()

    try:
        ports = read_rtl(options.rtl, options.module)
    except (OSError, RtlError) as error:
        say(f"FAIL {options.module}: the RTL could not be read: {error}")
        return 2
    bits = bit_names(ports)
    directions = {d: sum(1 for p in ports.values() if p[0] == d) for d in ("input", "output", "inout")}
    say(f"{options.module} in {options.rtl}: {len(ports)} ports, {len(bits)} bits "
        f"({directions['input']} inputs, {directions['output']} outputs, {directions['inout']} inouts)")

    failed = 0
    for view in options.views:
        say(f"reading {view}")
        try:
            if view.endswith(".lef"):
                problems, unparsed, note = check_lef(view, options.module, ports, options)
            elif view.endswith(".lib"):
                problems, unparsed, note = check_liberty(view, options.module, ports, options)
            else:
                problems, unparsed, note = ["unknown kind of view (expected .lef or .lib)"], [], ""
        except OSError as error:
            problems, unparsed, note = [f"could not be read: {error}"], [], ""
        if note:
            say(f"  {note}")
        for number, line in unparsed[:SHOWN]:
            say(f"  line {number}: not understood: {line}")
        if len(unparsed) > SHOWN:
            say(f"  ... and {len(unparsed) - SHOWN} more lines not understood")
        for problem in problems[:SHOWN * 2]:
            say(f"  {problem}")
        if len(problems) > SHOWN * 2:
            say(f"  ... and {len(problems) - SHOWN * 2} more mismatches")
        if problems or unparsed:
            failed += 1
            say(f"FAIL {view}: {len(problems)} mismatches, {len(unparsed)} lines not understood")
        else:
            say(f"PASS {view}")
    say(f"{len(options.views) - failed} of {len(options.views)} views of {options.module} pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
