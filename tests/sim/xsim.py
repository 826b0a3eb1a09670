#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xsim.py : four-state reset simulation of a gate-level netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

SUMMARY = re.compile(r"^XSIM summary level=(\S+) core_cycles=(\d+) fabric_cycles=(\d+) reads=(\d+) "
                     r"unknown=(\d+) mismatches=(\d+)$")
FINISH  = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of scu_tile or scu")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--tile", required=True, help="scu_tile netlist")
    parser.add_argument("--top", help="scu netlist, for the top level")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out, seconds")
    args = parser.parse_args()

    if args.level == "top" and not args.top:
        netlist.fail("the top level needs --top")
    sources = [("scu_tile", args.tile)] + ([("scu", args.top)] if args.level == "top" else [])
    for label, path in sources:
        if not os.path.isfile(path):
            netlist.fail(f"netlist {path} does not exist")
    os.makedirs(args.out, exist_ok=True)

    # Simulation copies of the netlists
    try:
        library = netlist.Library()
        sequential = set()
        copies = []
        for label, path in sources:
            copy = os.path.join(args.out, f"{label}_netlist.v")
            netlist.simulation_copy(path, copy, library, sequential)
            copies.append(copy)
        cells = os.path.join(args.out, "cells.v")
        netlist.cells_file(cells, library, sequential)
        models = netlist.model_files()
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    # Compile and run
    if args.level == "tile":
        top, harness = "xsim_tile_tb", [os.path.join(HERE, "xsim_tile_tb.v")]
    else:
        top, harness = "xsim_top_tb", [os.path.join(HERE, "xsim_top_tb.v"), os.path.join(HERE, "fakeram_256x128.v")]
    image = os.path.join(args.out, "xsim.vvp")
    netlist.compile_icarus(top, harness + copies + [cells] + models, image, os.path.join(args.out, "compile.log"))
    log = os.path.join(args.out, "simulate.log")
    output = netlist.run(["vvp", "-n", image], log, timeout=args.timeout)

    # Results
    summary = None
    findings = []
    for line in output.splitlines():
        if not line.strip() or FINISH.match(line):
            continue
        match = SUMMARY.match(line)
        if match:
            summary = match
        elif line.startswith(("XSIM unknown ", "XSIM mismatch ")):
            findings.append(line)
        else:
            netlist.fail(f"unexpected simulator line (log {log}): {line}")

    for line in findings:
        print(line)
    if summary is None:
        netlist.fail(f"the simulation ended without its summary (log {log})")
    level, core, fabric, reads, unknown, mismatches = summary.groups()
    print(f"xsim {level}: {core} core_clk cycles, {fabric} fabric_clk cycles, {reads} register reads, "
          f"{unknown} unknown control values, {mismatches} mismatches")
    if int(unknown) or int(mismatches) or findings:
        netlist.fail(f"xsim {level}: {unknown} unknown control values and {mismatches} mismatches after reset "
                     f"(log {log})")
    print(f"PASS xsim {level}")


if __name__ == "__main__":
    main()
