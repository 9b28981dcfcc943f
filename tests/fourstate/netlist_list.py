#!/usr/bin/env python3
# File list of a routed netlist four-state run

import argparse
import glob
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import scan_shift  # noqa: E402

STARTED = time.time()


def say(message):
    print(f"fourstate: [{time.time() - STARTED:5.1f} s] {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Cell models and file list for a four-state run of a routed netlist")
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--partition", action="append", default=[], help="routed netlist of a partition it holds")
    parser.add_argument("--bench", required=True, help="testbench, the last file of the list")
    parser.add_argument("--work", required=True, help="folder for the cell models and the list")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench, without its +")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(path) for path in options.partition + [options.netlist]]

    # Read the netlists
    modules = {}
    for path in netlists:
        found = scan_shift.read_modules([path])
        for name, module in found.items():
            say(f"{name} from {path}: {len(module.instances)} cells")
        modules.update(found)

    # Model the cells from Liberty, as the scan test does, the clock gate and memories from their own models
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "cell_models", "*.sv")) +
                    glob.glob(os.path.join(ROOT, "rtl", "sram_models", "*.sv")))
    cells, cell_types, physical_types = scan_shift.cell_models(work, modules, models, options.liberty_dir,
                                                               options.yosys)
    say(f"cell models: {cell_types} types from Liberty, {physical_types} empty physical cells, "
        f"{len(models)} model files")

    # Write the list, plusargs first
    file_list = os.path.join(work, "fourstate.f")
    lines = [f"+{word}" for word in options.plusarg] + [cells] + models + netlists + [os.path.abspath(options.bench)]
    with open(file_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {file_list} ({len(lines)} lines)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_shift.NetlistError, OSError) as problem:
        print(f"fourstate: ERROR {problem}", flush=True)
        sys.exit(2)
