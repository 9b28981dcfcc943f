#!/usr/bin/env python3
"""ISOLATE ECO hooks and patch check

Finds the routed base's nets that the patch table names by function (the
hooks), then models the patch table on the routed netlist and compares the
next state of every register and the value of every output port with the
reference netlist of the patched RTL, over random values of the registers,
ports and macro outputs, matched by name. It writes the hooks and the
registers that the table reads as Tcl for the layout stage.

The check only catches a wrong table early. The equivalence check of the
ECO'd netlist against the reference netlist is the proof.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_after(text, match.end())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_after(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block_after(text, start):
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position]


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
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
        instances[name.lstrip("\\")] = [cell, connections]
    netlist = {"ports": ports, "instances": instances, "assigns": assigns}
    index_netlist(netlist, liberty)
    return netlist


def index_netlist(netlist, liberty):
    driver = {}
    loads = {}
    for name, (cell, connections) in netlist["instances"].items():
        pins = liberty[cell]["pins"] if cell in liberty else {}
        for pin, net in connections.items():
            if pins.get(pin, ("input", None))[0] == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in netlist["assigns"]:
        driver.setdefault(target, ("=assign", source))
    netlist["driver"] = driver
    netlist["loads"] = loads


# Register buses that the table asks to be equal in about half of the vectors, so that a comparison of two
# counts is not always false under uniform values
EQUALIZED = {}


def random_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


# Register buses that the table asks to hold one of a few values in most vectors, so that a decode of a bus
# is true often enough to tell nets apart that differ only when it is
BIASED = {}


def source_value(key):
    if key in EQUALIZED:
        partner, group = EQUALIZED[key]
        return source_value(partner) ^ (random_value(key) & random_value("equalize:" + group))
    if key in BIASED:
        bus, bit, values = BIASED[key]
        first, second = random_value("bias:" + bus + ":0"), random_value("bias:" + bus + ":1")
        choices = [~first & ~second, first & ~second, ~first & second, first & second]
        forced = (random_value("bias:" + bus + ":2") | random_value("bias:" + bus + ":3")) & MASK
        value = 0
        for index, choice in enumerate(choices):
            if (values[index % len(values)] >> bit) & 1:
                value |= choice
        # A register's source is its QN, the complement of its value
        return (~((forced & value) | (~forced & random_value(key)))) & MASK
    return random_value(key)


class Simulator:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.values = {}
        self.compiled = {}

    def value(self, net):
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

    def evaluate(self, net):
        if self.netlist["ports"].get(net) == "input":
            return source_value("port:" + net), []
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
            return source_value("cell:" + register_key(name) + "/" + pin), []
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
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(library["pins"][pin][1])
        return eval(self.compiled[key], {}, {"v": inputs}) & MASK, []


def register_key(name):
    """A register's name without synthesis's suffix, so that both netlists key it alike."""
    return name.split("$")[0]


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


# Patch table
def read_table(path):
    hooks = []
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "equalize":
                left, right, width = words[1], words[2], int(words[3])
                for bit in range(width):
                    EQUALIZED[f"cell:{left}[{bit}]/QN"] = (f"cell:{right}[{bit}]/QN", left)
                continue
            if words[0] == "bias":
                bus, width, values = words[1], int(words[2]), [int(value) for value in words[3:]]
                for bit in range(width):
                    BIASED[f"cell:{bus}[{bit}]/QN"] = (bus, bit, values)
                continue
            if words[0] == "hook":
                name, expression = line[len("hook"):].split("=", 1)
                hooks.append((name.strip(), expression.strip()))
            else:
                rows.append((number, words))
    return hooks, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("reference")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--masters", required=True, help="Tcl-style pairs of kind and master, KIND=MASTER,...")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    masters = dict(item.split("=") for item in arguments.masters.split(","))

    print("hooks: reading the libraries")
    liberty = read_liberty(arguments.liberty)
    print(f"hooks: reading {arguments.routed}")
    routed = read_netlist(arguments.routed, liberty)
    print(f"hooks: reading {arguments.reference}")
    reference = read_netlist(arguments.reference, liberty)
    hooks, rows = read_table(arguments.table)

    by_key = {}
    for name, (cell, _) in routed["instances"].items():
        if is_register(cell) and not name.startswith("spare_"):
            by_key[register_key(name)] = name
    plain = Simulator(routed, liberty)

    def register(key):
        if key not in by_key:
            sys.exit(f"hooks: FAIL, no register {key} in the routed netlist")
        return by_key[key]

    # Read helpers for the hook expressions: Q of a register, a port, a routed pin's net
    def q(key):
        return ~plain.value(routed["instances"][register(key)][1]["QN"]) & MASK

    def port(name):
        return source_value("port:" + name)

    def pin(instance_pin):
        instance, pin_name = instance_pin.rsplit("/", 1)
        return plain.value(routed["instances"][instance][1][pin_name])

    def differ(left, right, width):
        result = 0
        for bit in range(width):
            result |= q(f"{left}[{bit}]") ^ q(f"{right}[{bit}]")
        return result

    def equal_constant(key, width, constant):
        result = MASK
        for bit in range(width):
            value = q(f"{key}[{bit}]")
            result &= value if (constant >> bit) & 1 else ~value & MASK
        return result

    helpers = {"Q": q, "PORT": port, "PIN": pin, "DIFFER": differ, "EQUAL": equal_constant, "MASK": MASK}

    # Find each hook: the net nearest the sources that carries the function
    print("hooks: computing the routed nets' values")
    nets = [net for net in routed["driver"] if routed["driver"][net][0] != "=assign"]
    values = {net: plain.value(net) for net in nets}
    found = {}
    failed = False
    for name, expression in hooks:
        # A copy is the buffered or inverted copy of the function with the fewest loads, taken to keep a new load,
        # and the routing of its net again, off a busy root
        copy = expression.startswith("copy ")
        if copy:
            expression = expression[len("copy "):]
        target = eval(expression, {}, helpers) & MASK
        complement = ~target & MASK
        matches = [net for net in nets if values[net] in (target, complement)]
        roots = []
        for net in matches:
            instance, _ = routed["driver"][net]
            cell, connections = routed["instances"][instance]
            inputs = [connections[p] for p, (d, _) in liberty.get(cell, {"pins": {}})["pins"].items()
                      if d == "input" and p in connections]
            if not any(values.get(input_net) in (target, complement) for input_net in inputs):
                roots.append(net)
        polarities = ["true" if values[net] == target else "complement" for net in roots]
        print(f"hooks: {name}: {len(matches)} nets carry it or its complement, roots {roots} ({', '.join(polarities)})")
        if copy:
            copies = sorted((len(routed["loads"].get(net, [])), net) for net in matches
                            if values[net] == target and net not in roots and net not in routed["ports"])
            if not copies:
                print(f"hooks: FAIL, hook {name} has no copy of the true polarity")
                failed = True
                continue
            found[name] = copies[0][1]
            print(f"hooks: {name}: copy {found[name]} driven by {routed['driver'][found[name]][0]}")
            continue
        if len(roots) != 1 or values[roots[0]] != target:
            print(f"hooks: FAIL, hook {name} needs exactly one root net, of the true polarity")
            failed = True
            continue
        found[name] = roots[0]

    if failed:
        sys.exit("hooks: FAIL, hooks not found")

    # Model the patch on the routed netlist
    patched = {"ports": routed["ports"], "assigns": routed["assigns"],
               "instances": {name: [cell, dict(connections)] for name, (cell, connections) in routed["instances"].items()}}
    registers_read = {}
    new_registers = {}

    def resolve(reference_text, number):
        kind, _, name = reference_text.partition(":")
        if kind == "net":
            return "eco_" + name
        if kind == "hook":
            return found[name]
        if kind == "qn":
            instance = register(name)
            registers_read[name] = instance
            return routed["instances"][instance][1]["QN"]
        if kind == "flop":
            return "eco_" + name + "_qn"
        if kind == "pin":
            instance, pin_name = name.rsplit("/", 1)
            return routed["instances"][instance][1][pin_name]
        sys.exit(f"hooks: FAIL, line {number}: unknown reference {reference_text}")

    counts = {}
    for number, words in rows:
        operation = words[0]
        if operation == "gate":
            kind, output = words[1], words[2]
            connections = {}
            for assignment in words[3:]:
                pin_name, text = assignment.split("=")
                if pin_name == "near":
                    continue
                connections[pin_name] = resolve(text, number)
            connections["Y"] = "eco_" + output
            patched["instances"]["eco_" + output + "_cell"] = [masters[kind], connections]
            counts[kind] = counts.get(kind, 0) + 1
        elif operation == "flop":
            name, domain, data = words[1], words[2], words[3]
            reference_name = words[4]
            if register_key(reference_name) not in {register_key(n) for n in reference["instances"]}:
                sys.exit(f"hooks: FAIL, line {number}: {reference_name} is not a register of the reference")
            new_registers[name] = reference_name
            patched["instances"][reference_name] = [masters["FLOP"], {"D": resolve(data, number), "QN": "eco_" + name + "_qn"}]
            counts["FLOP"] = counts.get("FLOP", 0) + 1
        elif operation == "move":
            source, target = resolve(words[1], number), resolve(words[2], number)
            gate = "eco_" + words[3] + "_cell"
            for instance, (cell, connections) in patched["instances"].items():
                if instance == gate:
                    continue
                for pin_name, net in connections.items():
                    if net == source and liberty.get(cell, {"pins": {}})["pins"].get(pin_name, ("input",))[0] != "output":
                        connections[pin_name] = target
        elif operation == "drive":
            instance, pin_name = words[1].rsplit("/", 1)
            patched["instances"][instance][1][pin_name] = resolve(words[2], number)
        else:
            sys.exit(f"hooks: FAIL, line {number}: unknown operation {operation}")
    index_netlist(patched, liberty)

    # Compare the next state of every register and every output with the reference
    edited = Simulator(patched, liberty)
    golden = Simulator(reference, liberty)
    reference_registers = {register_key(name): name for name, (cell, _) in reference["instances"].items() if is_register(cell)}
    mismatches = []
    compared = 0
    for name, (cell, connections) in patched["instances"].items():
        if not (is_register(cell) or name in new_registers.values()) or name.startswith("spare_"):
            continue
        key = register_key(name)
        if key not in reference_registers:
            mismatches.append(f"{key}: not a register of the reference")
            continue
        golden_data = golden.value(reference["instances"][reference_registers[key]][1]["D"])
        compared += 1
        if edited.value(connections["D"]) != golden_data:
            mismatches.append(f"{key}: next state differs")
    missing = set(reference_registers) - {register_key(name) for name, (cell, _) in patched["instances"].items()
                                          if is_register(cell) or name in new_registers.values()}
    mismatches += [f"{key}: register of the reference missing" for key in sorted(missing)]
    for port_name, kind in routed["ports"].items():
        if kind == "output" and not port_name.startswith("scan_out"):
            compared += 1
            if edited.value(port_name) != golden.value(port_name):
                mismatches.append(f"{port_name}: output differs")
    for text in mismatches:
        print(f"hooks: mismatch {text}")
    print(f"hooks: compared {compared} registers and outputs, {len(mismatches)} differ; "
          f"cells {', '.join(f'{kind} {count}' for kind, count in sorted(counts.items()))}")
    if mismatches:
        sys.exit("hooks: FAIL, the patch table does not give the reference's function")

    # Write the hooks and the registers read for the layout stage
    with open(arguments.output, "w") as handle:
        handle.write("# ISOLATE ECO hooks, written by eco/isolate/hooks.py from the routed base's netlist\n\n")
        for name, net in found.items():
            handle.write(f"dict set ::eco_hook {name} {{{net}}}\n")
        for name, instance in sorted(registers_read.items()):
            handle.write(f"dict set ::eco_register {{{name}}} {{{instance}}}\n")
        for name, reference_name in new_registers.items():
            handle.write(f"dict set ::eco_new_register {name} {{{register_key(reference_name)}}}\n")
    print(f"hooks: PASS, wrote {arguments.output}")


if __name__ == "__main__":
    main()
