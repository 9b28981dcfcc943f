#!/usr/bin/env python3
# Scan chain flush of a routed netlist

import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
LIBERTY_GROUPS = [("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"), ("SIMPLE", "211120", ".gz"),
                  ("AO", "211120", ".gz"), ("OA", "211120", ".gz")]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STARTED = time.time()


class NetlistError(Exception):
    pass


def say(message):
    print(f"scan: [{time.time() - STARTED:6.1f} s] {message}", flush=True)


# Tokenize structural Verilog

# Spare flops stand off the chains, every input tied
SPARE_NAME = re.compile(r"^spare_\d+_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", " ", text)
    tokens = []
    for escaped, name, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if any(c in "xXzZ?" for c in digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}' but found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def bit_range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "eof":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind == "id":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        width = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if direction in ("input", "output", "inout"):
                module.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            return constant_bits(self.take()[1])
        if kind != "id":
            raise NetlistError(f"unexpected '{value}' in a connection of module {module.name}")
        name = self.take()[1]
        if self.peek()[1] == "[":
            msb, lsb = self.bit_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(name)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in module {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(tokenize(handle.read())).modules()
        if not found:
            raise NetlistError(f"{path} holds no module")
        modules.update(found)
    return modules


# Cell roles on the scan path

def cell_role(cell, partitions):
    if cell in partitions:
        return "partition"
    for pattern, role in ((r"SDFH", "flop"), (r"(BUF|HB\d)", "buffer"), (r"(INV|CKINV)", "inverter"),
                          (r"(DLL|DHL)", "latch"), (r"ICG", "clock_gate")):
        if re.match(pattern, cell):
            return role
    return "other"


class Connectivity:
    """Nets of one module with their sinks and drivers"""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            role = cell_role(cell, partitions)
            for pin, bits in pins.items():
                if role == "partition":
                    child = partitions[cell]
                    pin_bits = child.bits_of(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{name}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}")
                    pairs = zip(pin_bits, bits)
                else:
                    pairs = [(pin, bits[0])] if bits else []
                for pin_bit, net in pairs:
                    self.pin_net[(index, pin_bit)] = net
                    if self.is_output(role, cell, pin_bit):
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
        self.assigned = {}
        for left, right in module.assigns:
            self.assigned.setdefault(right, []).append(left)
            self.driver[left] = ("assign", right)

    def is_output(self, role, cell, pin):
        if role == "partition":
            return self.partitions[cell].ports.get(pin.split("[")[0]) == "output"
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN")


def trace_forward(connectivity, net, scan_out):
    """Scan endpoints reached from a net through buffers, inverters and latches, each with its inversion"""
    module = connectivity.module
    endpoints = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net.split("[")[0] == scan_out and module.ports.get(scan_out) == "output":
            endpoints.append(("port", net, inverted))
        for left in connectivity.assigned.get(net, []):
            pending.append((left, inverted))
        for index, pin in connectivity.loads.get(net, []):
            cell, name, pins = module.instances[index]
            role = cell_role(cell, connectivity.partitions)
            if role in ("buffer", "inverter") and pin == "A":
                output = connectivity.pin_net.get((index, "Y"))
                if output:
                    pending.append((output, inverted ^ (role == "inverter")))
            elif role == "latch" and pin == "D":
                output = connectivity.pin_net.get((index, "Q"))
                if output:
                    pending.append((output, inverted))
            elif role == "flop" and pin == "SI":
                endpoints.append(("flop", index, inverted))
            elif role == "partition" and pin.startswith("scan_in["):
                endpoints.append(("partition", (index, pin), inverted))
    return endpoints


def trace_clock(connectivity, net):
    """Input port that clocks a net, through buffers, inverters and clock gates"""
    module = connectivity.module
    for _ in range(10000):
        if module.ports.get(net.split("[")[0]) == "input":
            return net
        driver = connectivity.driver.get(net)
        if driver is None:
            raise NetlistError(f"clock net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        index, pin = driver
        cell, name, pins = module.instances[index]
        role = cell_role(cell, connectivity.partitions)
        if role in ("buffer", "inverter"):
            net = connectivity.pin_net[(index, "A")]
        elif role == "clock_gate":
            net = connectivity.pin_net[(index, "CLK")]
        else:
            raise NetlistError(f"clock net {net} is driven by {cell} {name}: name the clock with --clock")
    raise NetlistError(f"clock net {net} loops")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = 0
        self.own_flops = 0
        self.segments = []
        self.clocks = set()
        self.error = None


def trace_chains(module, partitions, chain_results, scan_in, scan_out):
    connectivity = Connectivity(module, partitions)
    if scan_in not in module.ports or scan_out not in module.ports:
        raise NetlistError(f"module {module.name} has no {scan_in} or {scan_out} port")
    inputs = module.bits_of(scan_in)
    chains = []
    on_chain = set()
    for net in reversed(inputs):
        chain = Chain(int(net.split("[")[1].rstrip("]")) if "[" in net else 0)
        chains.append(chain)
        visited = set()
        try:
            while True:
                endpoints = trace_forward(connectivity, net, scan_out)
                if not endpoints:
                    raise NetlistError(f"stops at net {net}, which reaches no scan input and no {scan_out}")
                if len(endpoints) > 1:
                    names = ", ".join(describe(module, end) for end in endpoints[:4])
                    raise NetlistError(f"forks at net {net} into {names}")
                kind, where, inverted = endpoints[0]
                chain.inverted ^= inverted
                if kind == "port":
                    if where != f"{scan_out}[{chain.index}]" and where != scan_out:
                        raise NetlistError(f"ends at {where}, not at {scan_out}[{chain.index}]")
                    break
                if kind == "flop":
                    if where in visited:
                        raise NetlistError(f"loops back to {module.instances[where][1]}")
                    visited.add(where)
                    on_chain.add(where)
                    chain.length += 1
                    chain.own_flops += 1
                    chain.inverted ^= 1
                    chain.clocks.add(trace_clock(connectivity, connectivity.pin_net[(where, "CLK")]))
                    net = connectivity.pin_net.get((where, "QN"))
                    if net is None:
                        raise NetlistError(f"{module.instances[where][1]} has no QN net")
                    continue
                index, pin = where
                cell, name, pins = module.instances[index]
                bit = int(pin.split("[")[1].rstrip("]"))
                inner = chain_results[cell][bit]
                if inner.error:
                    raise NetlistError(f"enters {name} on chain {bit}, which is broken")
                if (index, bit) in visited:
                    raise NetlistError(f"loops back to {name} chain {bit}")
                visited.add((index, bit))
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.segments.append(f"{name}[{bit}]")
                for clock in inner.clocks:
                    chain.clocks.add(trace_clock(connectivity, connectivity.pin_net[(index, clock)]))
                net = connectivity.pin_net.get((index, f"{scan_out}[{bit}]"))
                if net is None:
                    raise NetlistError(f"{name}.{scan_out}[{bit}] is not connected")
        except NetlistError as problem:
            chain.error = str(problem)
    flops = [index for index, (cell, name, pins) in enumerate(module.instances)
             if cell_role(cell, partitions) == "flop" and not SPARE_NAME.match(name)]
    spares = sum(1 for cell, name, pins in module.instances if cell_role(cell, partitions) == "flop" and SPARE_NAME.match(name))
    missing = [module.instances[index][1] for index in flops if index not in on_chain]
    return sorted(chains, key=lambda chain: chain.index), len(flops), missing, spares


def describe(module, endpoint):
    kind, where, inverted = endpoint
    if kind == "flop":
        return module.instances[where][1] + ".SI"
    if kind == "partition":
        return module.instances[where[0]][1] + "." + where[1]
    return where


# Patterns and the bench

def make_patterns(width, pattern_length):
    patterns = []
    for index in range(width):
        generator = random.Random(1000 + index)
        bits = [cycle % 2 for cycle in range(32)]
        bits += [1] + [0] * 31
        bits += [0] + [1] * 31
        bits += [generator.randrange(2) for _ in range(pattern_length - len(bits))]
        patterns.append(bits)
    return patterns


def write_bench_header(path, top, module, clocks, scan_in, scan_out, scan_enable, test_mode, cycles):
    width = len(module.bits_of(scan_in))
    lines = [f"localparam int CHAINS = {width};", f"localparam int CYCLES = {cycles};",
             "logic clock;", "logic [CHAINS-1:0] scan_input;", "logic [CHAINS-1:0] scan_output;",
             f"{top} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port == scan_in:
            connections.append(f".{port}(scan_input)")
        elif port == scan_out:
            connections.append(f".{port}(scan_output)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in (scan_enable, test_mode):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append("  " + ",\n  ".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan/scan_shift.py from the netlist's ports\n")
        handle.write("\n".join(lines) + "\n")


def cell_models(work, modules, model_files, liberty_dir, yosys):
    defined = set(modules)
    for path in model_files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    used = {cell for module in modules.values() for cell, name, pins in module.instances} - defined
    wired = {cell for module in modules.values() for cell, name, pins in module.instances if pins}
    physical = sorted(used - wired)
    needed = sorted(used & wired)
    libraries = []
    for cell in needed:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            raise NetlistError(f"no model for cell {cell}")
        for group, date, suffix in LIBERTY_GROUPS:
            path = os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{THRESHOLDS[match.group(1)]}_TT_nldm_{date}.lib{suffix}")
            if path not in libraries:
                if not os.path.exists(path):
                    raise NetlistError(f"missing Liberty {path}")
                libraries.append(path)
    output = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; select {' '.join(needed)}; " \
             f"write_verilog -noattr -selected {output}"
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise NetlistError(f"cell models from Liberty failed:\n{result.stdout}{result.stderr}")
    with open(output) as handle:
        written = set(re.findall(r"^module\s+(\S+?)\(", handle.read(), flags=re.M))
    absent = [cell for cell in needed if cell not in written]
    if absent:
        raise NetlistError(f"Liberty gives no model for {', '.join(absent)}")

    # Give physical cells, which connect to nothing, empty modules
    with open(output, "a") as handle:
        for cell in physical:
            handle.write(f"module {cell}();\nendmodule\n")
    return output, len(needed), len(physical)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-20:]
        raise NetlistError(f"{os.path.basename(command[0])} exited {result.returncode}, log {log}:\n" + "\n".join(tail))


# Comparison

def bit_value(text):
    """An observed bit, or None where the simulation shows it unknown."""
    return int(text) if text in "01" else None


def find_lag(pattern, observed, inverted, low, high):
    for lag in range(low, high + 1):
        if lag + len(pattern) > len(observed):
            break
        if all(observed[lag + cycle] == bit ^ inverted for cycle, bit in enumerate(pattern)):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a routed netlist")
    parser.add_argument("netlist", help="routed netlist of the design under test")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened partition it holds")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--work", help="build folder (default: build/scan/TOP)")
    parser.add_argument("--model", action="append", help="Verilog model of a cell or macro")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--clock", action="append", help="clock port, where it can't be traced")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {list} for the file list and {threads} for the threads")
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()
    options.netlist = os.path.abspath(options.netlist)
    options.partition = [os.path.abspath(path) for path in options.partition]
    if options.model:
        options.model = [os.path.abspath(path) for path in options.model]

    # Read the netlists
    say(f"reading {options.netlist}")
    partition_modules = read_modules(options.partition) if options.partition else {}
    design_modules = read_modules([options.netlist])
    instantiated = {cell for module in design_modules.values() for cell, name, pins in module.instances}
    top = options.top or next((name for name in design_modules if name not in instantiated), None)
    if top not in design_modules:
        raise NetlistError(f"no top module {top} in {options.netlist}")
    modules = dict(partition_modules)
    modules.update(design_modules)
    module = modules[top]
    say(f"top {top}: {len(module.instances)} cells, {len(module.assigns)} assigns")

    # Trace chains, innermost partition first
    results = {}
    failures = 0
    partitions = {}
    for name, partition in partition_modules.items():
        chains, flop_count, missing, spares = trace_chains(partition, {}, results, options.scan_in, options.scan_out)
        results[name] = chains
        partitions[name] = partition
        say(f"partition {name}: {flop_count} scan flops, chain lengths {', '.join(str(c.length) for c in chains)}, "
            f"{spares} spare flops off the chains")
        for chain in chains:
            if chain.error:
                say(f"partition {name} chain {chain.index}: trace FAIL, {chain.error}")
        if missing:
            say(f"partition {name}: {len(missing)} scan flops on no chain FAIL (first {missing[0]})")
            failures += 1
    chains, flop_count, missing, spares = trace_chains(module, partitions, results, options.scan_in, options.scan_out)
    say(f"{top}: {flop_count} scan flops of its own in {len(chains)} chains, {spares} spare flops off the chains")
    if missing:
        say(f"{top}: {len(missing)} scan flops on no chain FAIL (first {missing[0]})")
        failures += 1
    clocks = set(options.clock or [])
    for chain in chains:
        if chain.error:
            say(f"chain {chain.index}: trace FAIL, {chain.error}")
        else:
            if not options.clock:
                clocks |= {clock.split("[")[0] for clock in chain.clocks}
            through = f" then {', '.join(chain.segments)}" if chain.segments else ""
            say(f"chain {chain.index}: {chain.length} flops ({chain.own_flops} in {top}{through}), "
                f"{'inverting' if chain.inverted else 'non-inverting'}, clock {', '.join(sorted(chain.clocks))}")
    if not clocks:
        raise NetlistError("no clock found for any chain")

    # Generate the patterns and the bench
    work = os.path.abspath(options.work or os.path.join(ROOT, "build", "scan", top))
    os.makedirs(work, exist_ok=True)
    longest = max([chain.length for chain in chains if not chain.error] or [flop_count])
    pattern_length = longest + 128
    cycles = pattern_length + 2 * longest + 64
    width = len(chains)
    patterns = make_patterns(width, pattern_length)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[index][cycle] if cycle < pattern_length else 0 for index in range(width)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    write_bench_header(os.path.join(work, "scan_shift_dut.svh"), top, module, clocks, options.scan_in,
                       options.scan_out, options.scan_enable, options.test_mode, cycles)
    say(f"bench: {pattern_length} pattern bits a chain, {cycles} cycles, clock {', '.join(sorted(clocks))}")

    # Build the simulation
    model_files = options.model or sorted(glob.glob(os.path.join(ROOT, "tb", "cell_models", "*.sv")) +
                                          glob.glob(os.path.join(ROOT, "rtl", "sram_models", "*.sv")))
    cells, cell_types, physical_types = cell_models(work, modules, model_files, options.liberty_dir, options.yosys)
    say(f"cell models: {cell_types} types from Liberty, {physical_types} empty physical cells, "
        f"{len(model_files)} model files")
    file_list = os.path.join(work, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([f"-I{work}", cells] + model_files + options.partition + [options.netlist, BENCH]) + "\n")

    # Shift the patterns through
    say("shifting")
    observed_path = os.path.join(work, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    command = shlex.split(options.simulate.format(list=file_list, threads=options.threads))
    run(command, os.path.join(work, "simulation.log"), cwd=work)
    with open(observed_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width or set(row.lower()) - {"0", "1", "x", "z"} for row in rows):
        raise NetlistError(f"{observed_path} holds {len(rows)} rows, not {cycles} of {width} bits 0, 1, x or z")

    # Compare each chain's output with its input
    passed = 0
    for chain in chains:
        observed = [bit_value(row[width - 1 - chain.index]) for row in rows]
        pattern = patterns[chain.index]
        seen = []
        for inverted in (0, 1):
            lag = find_lag(pattern, observed, inverted, 0, cycles - pattern_length)
            if lag is not None:
                seen.append(f"{lag} cycles {'inverted' if inverted else 'true'}")
        if not seen:
            for other in range(width):
                elsewhere = [bit_value(row[width - 1 - other]) for row in rows]
                for inverted in (0, 1):
                    lag = find_lag(pattern, elsewhere, inverted, 0, cycles - pattern_length)
                    if other != chain.index and lag is not None:
                        seen.append(f"{lag} cycles {'inverted' if inverted else 'true'} at {options.scan_out}[{other}]")
        seen_text = ", ".join(seen) if seen else f"no match within {cycles - pattern_length} cycles"
        if chain.error:
            say(f"chain {chain.index}: FAIL, trace broken, pattern seen after {seen_text}")
            failures += 1
            continue
        errors = sum(observed[chain.length + cycle] != bit ^ chain.inverted for cycle, bit in enumerate(pattern))
        if errors == 0:
            say(f"chain {chain.index}: length {chain.length}, {pattern_length} bits out after exactly "
                f"{chain.length} cycles {'inverted' if chain.inverted else 'true'} PASS")
            passed += 1
        else:
            say(f"chain {chain.index}: length {chain.length}, {errors} of {pattern_length} bits wrong after "
                f"{chain.length} cycles, pattern seen after {seen_text} FAIL")
            failures += 1
    print(f"scan: {top} {'PASS' if failures == 0 else 'FAIL'} in {time.time() - STARTED:.0f} s")
    print(f"{passed} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as problem:
        print(f"scan: ERROR {problem}", flush=True)
        print("0 passed, 1 failed")
        sys.exit(2)
