#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xsim.py : four-state reset simulation of a gate-level netlist
# ----------------------------------------------------------------------------

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SUMMARY = re.compile(r"^XSIM summary level=(\S+) core_cycles=(\d+) fabric_cycles=(\d+) reads=(\d+) "
                     r"unknown=(\d+) mismatches=(\d+)$")


def main():
    args, sources = netlist.level_arguments("Four-state reset simulation of scu_tile or scu", ["tile", "top"])

    # Simulation copies of the netlists, compiled with the harness
    try:
        image = netlist.build_simulation(args.level, sources, f"xsim_{args.level}_tb", args.out, "xsim.vvp")
    except netlist.NetlistError as error:
        netlist.fail(str(error))

    # Run
    log = os.path.join(args.out, "simulate.log")
    output = netlist.run(["vvp", "-n", image], log, timeout=args.timeout)

    # Results
    summary = None
    findings = []
    for line in output.splitlines():
        if not line.strip() or netlist.FINISH.match(line):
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
