#!/usr/bin/env python3
# Reset cut in a routed netlist

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan"))

import scan_shift  # noqa: E402

CONE_DEPTH = 4


def fail(message):
    print(f"cut_reset: ERROR {message}", flush=True)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one register tied inactive")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register name, as the netlist gives it before any '$'")
    parser.add_argument("--reset", required=True, help="instance whose Y output is the active-low reset")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    modules = scan_shift.Parser(scan_shift.tokenize(text)).modules()
    instantiated = {cell for module in modules.values() for cell, name, pins in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module in {options.netlist}, found {', '.join(tops) or 'none'}")
    module = modules[tops[0]]
    connectivity = scan_shift.Connectivity(module, {})
    by_name = {name: index for index, (cell, name, pins) in enumerate(module.instances)}

    # Find the register's flop
    flops = [index for index, (cell, name, pins) in enumerate(module.instances)
             if name.split("$")[0] == options.register and "D" in pins and "CLK" in pins]
    if len(flops) != 1:
        fail(f"{len(flops)} flops named {options.register}")
    flop = flops[0]
    print(f"cut_reset: register {module.instances[flop][1]} ({module.instances[flop][0]})")

    # Follow the reset through buffers and inverters, keeping the level of each net while the reset is released
    if options.reset not in by_name:
        fail(f"no instance {options.reset}")
    reset_net = connectivity.pin_net.get((by_name[options.reset], "Y"))
    if reset_net is None:
        fail(f"{options.reset} has no Y net")
    released = {reset_net: 1}
    pending = [reset_net]
    while pending:
        net = pending.pop()
        for index, pin in connectivity.loads.get(net, []):
            cell, name, pins = module.instances[index]
            role = scan_shift.cell_role(cell, {})
            output = connectivity.pin_net.get((index, "Y"))
            if role in ("buffer", "inverter") and pin == "A" and output and output not in released:
                released[output] = released[net] ^ (role == "inverter")
                pending.append(output)

    # Search the register's input cone for reset pins, through gates that feed nothing else
    found = []
    seen = set()
    frontier = [connectivity.pin_net[(flop, "D")]]
    for depth in range(CONE_DEPTH):
        following = []
        for net in frontier:
            driver = connectivity.driver.get(net)
            if driver is None or driver[0] == "assign" or driver[0] in seen:
                continue
            seen.add(driver[0])
            index = driver[0]
            cell, name, pins = module.instances[index]
            if scan_shift.cell_role(cell, {}) in ("flop", "latch", "clock_gate") or len(connectivity.loads.get(net, [])) != 1:
                continue
            for pin, bits in pins.items():
                if not bits or connectivity.is_output("cell", cell, pin):
                    continue
                if bits[0] in released:
                    found.append((index, pin, bits[0], released[bits[0]]))
                else:
                    following.append(bits[0])
        frontier = following
    # A gate may take the reset net on more than one pin, and all of them are tied together
    if not found or len({(index, net) for index, pin, net, level in found}) != 1:
        places = ", ".join(f"{module.instances[index][1]}.{pin}" for index, pin, net, level in found)
        fail(f"{len(found)} reset pins in the cone of {options.register} ({places or 'none'})")
    index, _, net, level = found[0]
    cell, name, pins = module.instances[index]

    # Tie the pins to the level that the reset has when released
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    start = text.find(f" {cell} {escaped} (")
    end = text.find(");", start)
    if start < 0 or end < 0:
        fail(f"instance {name} not found in the text")
    block = text[start:end]
    for _, pin, _, _ in found:
        block, count = re.subn(rf"\.{pin}\({re.escape(net)}\)", f".{pin}(1'b{level})", block)
        if count != 1:
            fail(f"{name}.{pin}({net}) found {count} times")
    with open(options.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    tied = ", ".join(pin for _, pin, _, _ in found)
    print(f"cut_reset: {name}.{tied} ({cell}) tied to 1'b{level}, was {net} from {options.reset}")
    print(f"cut_reset: wrote {options.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_shift.NetlistError, OSError) as problem:
        fail(str(problem))
