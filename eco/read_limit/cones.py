#!/usr/bin/env python3
"""Read limit ECO edits

Compares the reference netlist of the patched RTL with release 1.0's routed
netlist, finds every register, clock-gate enable, macro input and output port
whose function differs once the flag's gate stands on the issue_ready net,
and writes the edits that copy those registers' fan-in cones from the
reference into the routed design. A cone stops at any net that the routed
design already carries with the same function, so existing logic is reused.

Functions are compared by simulating both netlists from random values at the
same sources (register outputs, ports and macro outputs, matched by name).
The equivalence check of the edited netlist against the reference proves the
result; this script only chooses the edits.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 32768
MASK = (1 << WIDTH) - 1

FLAG = "u_loader_core.u_axi_master.limit_reached_q$_DFF_P_"
SKID = "u_loader_core.u_axi_master.skid_valid_q$_SDFFE_PP0P_"
CORE_RESET = "u_core_reset_sync.u_bypass.u_cell"
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "tlu_quadrant")


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth:
                    character = body[pin_position]
                    if character == "{":
                        pin_depth += 1
                    elif character == "}":
                        pin_depth -= 1
                    pin_position += 1
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), "<function>", "eval")


# Netlist
def read_netlist(path, liberty):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = [(target.lstrip("\\"), source.lstrip("\\"))
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    driver = {}
    loads = {}
    for name, (cell, connections) in instances.items():
        pins = liberty[cell]["pins"] if cell in liberty else {}
        for pin, net in connections.items():
            direction = pins.get(pin, ("input", None))[0]
            if direction == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        driver.setdefault(target, ("=assign", source))
    return {"ports": ports, "instances": instances, "driver": driver, "loads": loads}


# Signatures
def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist, liberty, overrides=None, sources=None):
        self.netlist = netlist
        self.liberty = liberty
        self.overrides = overrides or {}
        self.sources = sources
        self.values = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.liberty[cell]["pins"][pin][1])
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def source(self, key):
        if self.sources is None:
            return source_value(key)
        return self.sources.get(key, 0)

    def evaluate(self, net):
        if net in self.overrides:
            return self.overrides[net](self), []
        if net in self.netlist["ports"] and self.netlist["ports"][net] == "input":
            return self.source("port:" + net), []
        if net not in self.netlist["driver"]:
            return 0, []
        name, pin = self.netlist["driver"][net]
        if name == "=assign":
            if pin in self.values:
                return self.values[pin], []
            return None, [pin]
        cell, connections = self.netlist["instances"][name]
        library = self.liberty.get(cell)
        if library is None or library["sequential"] or library["pins"][pin][1] is None:
            return self.source("cell:" + name + "/" + pin), []
        inputs = {}
        missing = []
        for input_pin, (direction, _) in library["pins"].items():
            if direction != "input":
                continue
            input_net = connections.get(input_pin)
            if input_net is None:
                inputs[input_pin] = 0
            elif input_net in self.values:
                inputs[input_pin] = self.values[input_net]
            else:
                missing.append(input_net)
        if missing:
            return None, missing
        if self.sources is not None:
            support = 0
            for value in inputs.values():
                support |= value
            return support, []
        return eval(self.function(cell, pin), {}, {"v": inputs}) & MASK, []


def is_register(cell, liberty):
    return cell.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    print("cones: reading the libraries")
    liberty = read_liberty(arguments.liberty)
    print(f"cones: reading {arguments.reference}")
    reference = read_netlist(arguments.reference, liberty)
    print(f"cones: reading {arguments.routed}")
    routed = read_netlist(arguments.routed, liberty)

    # Find the issue_ready net: the AND of the buffer's free flag and the released core reset
    skid_output = routed["instances"][SKID][1]["QN"]
    reset_output = routed["instances"][CORE_RESET][1]["Y"]
    plain = Simulator(routed, liberty)
    ready_value = plain.value(skid_output) & plain.value(reset_output)
    ready_nets = [net for net, (name, pin) in routed["driver"].items()
                  if name != "=assign" and routed["instances"][name][0].startswith("AND2")
                  and skid_output in routed["instances"][name][1].values()
                  and plain.value(net) == ready_value]
    if len(ready_nets) != 1:
        sys.exit(f"cones: FAIL, expected one issue_ready net, found {ready_nets}")
    ready_net = ready_nets[0]
    print(f"cones: issue_ready is net {ready_net}, driven by {routed['driver'][ready_net][0]}")

    # Model the flag's gate: every load of issue_ready sees it AND the flag's QN (issue allowed)
    flag_value = source_value("cell:" + FLAG + "/QN")
    gated = "eco_issue_ready_allowed"
    for name, pin in routed["loads"][ready_net]:
        routed["instances"][name][1][pin] = gated
    routed["loads"][gated] = routed["loads"].pop(ready_net)
    routed["driver"][gated] = ("=gate", None)
    edited = Simulator(routed, liberty, {gated: lambda simulator: simulator.value(ready_net) & flag_value})
    golden = Simulator(reference, liberty)

    # Trace which new registers each reference net reads, and which routed nets read the gate. A net
    # that reads a new register changes by construction, and a random match must not hide that.
    new_names = [name for name, (cell, _) in reference["instances"].items()
                 if is_register(cell, liberty) and name not in routed["instances"]]
    bits = {"cell:" + name + "/QN": 1 << index for index, name in enumerate(new_names)}
    flag_bit = bits["cell:" + FLAG + "/QN"]
    golden_support = Simulator(reference, liberty, sources=bits)
    edited_support = Simulator(routed, liberty, {gated: lambda simulator: flag_bit}, sources={})

    # Compare every register, clock-gate enable, macro input and output port
    changed = []
    for name, (cell, connections) in reference["instances"].items():
        pins = []
        if is_register(cell, liberty):
            pins = ["D"]
        elif cell.startswith("ICG"):
            pins = ["ENA"]
        elif cell in MACROS:
            pins = [pin for pin in connections if liberty[cell]["pins"].get(pin, ("input",))[0] == "input"]
        for pin in pins:
            if pin not in connections:
                continue
            expected = golden.value(connections[pin])
            if name not in routed["instances"]:
                changed.append((name, pin, "new"))
                continue
            routed_net = routed["instances"][name][1].get(pin)
            if routed_net is None or edited.value(routed_net) != expected:
                changed.append((name, pin, "changed"))
            elif golden_support.value(connections[pin]) & ~flag_bit:
                changed.append((name, pin, "changed"))
    for port, kind in reference["ports"].items():
        if kind == "output" and port in routed["ports"] and not port.startswith("scan_out"):
            if edited.value(port) != golden.value(port):
                changed.append((port, "", "port"))
    for name, pin, kind in changed:
        print(f"cones: {kind:8s} {name} {pin}")
    if any(kind == "port" for _, _, kind in changed):
        sys.exit("cones: FAIL, an output port differs; the ECO keeps every port's function")
    non_registers = [(name, pin) for name, pin, kind in changed
                     if not is_register(reference["instances"][name][0], liberty)]
    if non_registers:
        sys.exit(f"cones: FAIL, only registers may change: {non_registers}")

    # Index the routed nets by function, for reuse
    by_value = {}
    for net in list(routed["driver"]) + [port for port, kind in routed["ports"].items() if kind == "input"]:
        if net == gated:
            continue
        driver = routed["driver"].get(net)
        if driver and driver[0] not in ("=assign", "=gate"):
            cell = routed["instances"][driver[0]][0]
            if cell.startswith(("ICG", "TIE")) or "clk" in net:
                continue
        by_value.setdefault(edited.value(net), net)
    by_value[edited.value(gated)] = gated

    # Copy the cones
    new_registers = {name for name, _, kind in changed if kind == "new"}
    copied = {}
    edits = []
    count = {"cells": 0, "nets": 0}

    def routed_net_for(net):
        if net in copied:
            return copied[net]
        driver = reference["driver"].get(net)
        if driver and driver[0] in new_registers:
            copied[net] = f"eco_net_{len(copied)}"
            count["nets"] += 1
            edits.append(("net", copied[net]))
            return copied[net]
        value = golden.value(net)
        support = golden_support.value(net)
        if value in by_value and support in (0, flag_bit):
            twin = by_value[value]
            if (edited_support.value(twin) == flag_bit) == (support == flag_bit):
                copied[net] = twin
                return copied[net]
        if driver is None:
            sys.exit(f"cones: FAIL, reference net {net} has no driver and no routed twin")
        name, pin = driver
        cell, connections = reference["instances"][name]
        copied[net] = f"eco_net_{len(copied)}"
        count["nets"] += 1
        edits.append(("net", copied[net]))
        instance = f"eco_cell_{count['cells']}"
        count["cells"] += 1
        edits.append(("instance", instance, cell, name))
        for input_pin, input_net in connections.items():
            if liberty[cell]["pins"].get(input_pin, ("input",))[0] == "input":
                edits.append(("connect", routed_net_for(input_net), instance, input_pin))
        edits.append(("connect", copied[net], instance, pin))
        return copied[net]

    groups = []
    for name, pin, kind in changed:
        start = len(edits)
        cell, connections = reference["instances"][name]
        data = routed_net_for(connections[pin])
        if kind == "new":
            output = routed_net_for(connections["QN"]) if "QN" in connections else None
            groups.append((name, kind, cell, data, output, edits[start:]))
        else:
            groups.append((name, kind, cell, data, None, edits[start:]))
        del edits[start:]

    # Write the edits
    with open(arguments.output, "w") as handle:
        handle.write("# Read limit ECO: cone edits\n")
        handle.write("# Generated by eco/read_limit/cones.py from the reference netlist of the patched RTL and\n")
        handle.write("# release 1.0's routed netlist; do not edit by hand.\n")
        handle.write(f"# issue_ready of release 1.0 is net {ready_net}; the stage script gates it.\n\n")
        handle.write(f"set eco_issue_ready_net {{{ready_net}}}\n")
        handle.write("set eco_new_registers {}\nset eco_new_cells {}\nset eco_register_outputs {}\n\n")
        for name, kind, cell, data, output, group_edits in groups:
            title = name.lstrip("\\").split("$")[0]
            handle.write(f"# {'Add' if kind == 'new' else 'Rebuild the input of'} {title}\n")
            for edit in group_edits:
                if edit[0] == "net":
                    handle.write(f"make_net {{{edit[1]}}}\n")
                elif edit[0] == "instance":
                    handle.write(f"make_instance {{{edit[1]}}} {edit[2]}\n")
                    handle.write(f"lappend eco_new_cells {{{edit[1]}}}\n")
                else:
                    handle.write(f"connect_pin {{{edit[1]}}} {{{edit[2]}/{edit[3]}}}\n")
            if kind == "new":
                # Escape the brackets as synthesis's names are escaped in the database, so that the new
                # registers are named like the old ones in the DEF and the parasitics
                scan_cell = re.sub(r"^DFFHQN", "SDFH", cell)
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"make_instance {{{escaped}}} {scan_cell}\n")
                handle.write(f"lappend eco_new_registers {{{escaped}}}\n")
                handle.write(f"connect_pin {{{data}}} {{{escaped}/D}}\n")
                if output:
                    handle.write(f"connect_pin {{{output}}} {{{escaped}/QN}}\n")
                    handle.write(f"dict set eco_register_outputs {{{escaped}}} {{{output}}}\n")
            else:
                old = routed["instances"][name][1]["D"]
                handle.write(f"disconnect_pin {{{old}}} {{{name}/D}}\n")
                handle.write(f"connect_pin {{{data}}} {{{name}/D}}\n")
            handle.write("\n")
    registers = sum(1 for group in groups if group[1] == "new")
    print(f"cones: {registers} new registers, {len(groups) - registers} rebuilt, "
          f"{count['cells']} cells copied, {count['nets']} nets made")
    print(f"cones: wrote {arguments.output}")


if __name__ == "__main__":
    main()
