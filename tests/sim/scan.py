#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan.py : scan chain trace and shift simulation
# ----------------------------------------------------------------------------

import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LEVELS = {
    "tile": {"module": "scu_tile", "harness": "scan_tile_tb",
             "clocks": {0: "core_clk", 1: "core_clk"}},
    "top":  {"module": "scu", "harness": "scan_top_tb",
             "clocks": {**{chain: "core_clk" for chain in range(8)}, 8: "fabric_clk"}},
}

# Cycles compared on every chain once its first pattern bit is out
WINDOW      = 512
SEED        = 1
LONGEST_RUN = 127

SUMMARY = re.compile(r"^SCAN summary cycles=(\d+)$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def clock_root(graph, name, pin):
    """Port that clocks a pin, through buffers and clock gates."""
    net = graph.net(name, pin)
    inverted = False
    while True:
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"the clock of {name} has {len(drivers)} drivers")
        source, source_pin = drivers[0]
        if source == "port":
            if inverted:
                raise ChainError(f"the clock of {name} is an inverted {source_pin}")
            return source_pin
        if source == "const":
            raise ChainError(f"the clock of {name} is tied to {source_pin}")
        kind = graph.kind(source)
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = graph.net(source, graph.inputs(source)[0])
        elif kind == "clock_gate":
            net = graph.net(source, "CLK")
        else:
            raise ChainError(f"the clock of {name} comes from {graph.instances[source].cell} {source}")


def successors(graph, net, macro_chains):
    """Scan inputs and scan_out ports that a net reaches through buffers and
    inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in graph.loads.get(current, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", None, pin, parity))
                continue
            kind = graph.kind(name)
            if kind == "scan_flop" and pin == "SI":
                found.append(("flop", name, pin, parity))
            elif kind in ("buffer", "inverter"):
                pending.append((graph.net(name, graph.outputs(name)[0]), parity ^ (kind == "inverter")))
            elif kind == "macro" and pin.startswith("scan_in[") and graph.instances[name].cell in macro_chains:
                found.append(("macro", name, pin, parity))
    return found


def describe(stage):
    kind, name, pin, parity = stage
    return pin if kind == "port" else f"{name}/{pin}"


def trace_chain(graph, chain, clock, macro_chains, owner):
    net = graph.port_net(f"scan_in[{chain}]")
    stages = []
    length = 0
    inversions = 0
    last = f"scan_in[{chain}]"
    while True:
        found = successors(graph, net, macro_chains)
        if not found:
            raise ChainError(f"chain {chain} breaks after {last}, whose output reaches no scan input")
        if len(found) > 1:
            raise ChainError(f"chain {chain} forks after {last} into "
                             + ", ".join(describe(stage) for stage in found[:4]))
        kind, name, pin, parity = found[0]
        inversions += parity

        if kind == "port":
            if pin != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends on {pin}")
            return {"chain": chain, "clock": clock, "length": length, "inverting": inversions % 2,
                    "stages": stages}

        key = name if kind == "flop" else f"{name}/{pin}"
        if key in owner:
            where = "loops back to" if owner[key] == chain else f"joins chain {owner[key]} at"
            raise ChainError(f"chain {chain} {where} {key} after {last}")
        owner[key] = chain

        if kind == "flop":
            root = clock_root(graph, name, "CLK")
            if root != clock:
                raise ChainError(f"chain {chain} of {clock} passes {name}, clocked by {root}")
            length += 1
            inversions += 1
            stages.append(name)
            net = graph.net(name, "QN")
        else:
            index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            inner = macro_chains[graph.instances[name].cell][index]
            root = clock_root(graph, name, inner["clock"])
            if root != clock:
                raise ChainError(f"chain {chain} of {clock} passes {name} chain {index}, clocked by {root}")
            length += inner["length"]
            inversions += inner["inverting"]
            stages.append(f"{name}/{pin}")
            net = graph.net(name, f"scan_out[{index}]")
        last = stages[-1]


def trace_level(graph, clocks, macro_chains):
    owner = {}
    chains = {chain: trace_chain(graph, chain, clock, macro_chains, owner) for chain, clock in clocks.items()}

    scan_flops = [name for name in graph.instances if graph.kind(name) == "scan_flop"]
    plain_flops = [name for name in graph.instances if graph.kind(name) == "flop"]
    unchained = [name for name in scan_flops if name not in owner]
    if plain_flops:
        raise ChainError(f"{len(plain_flops)} flops of {graph.module.name} are not scan flops, "
                         f"first {plain_flops[0]}")
    if unchained:
        raise ChainError(f"{len(unchained)} scan flops of {graph.module.name} are on no chain, "
                         f"first {unchained[0]}")
    return chains


def trace(level, top_path, tile_path):
    """Chains of the tile and, for the top, of the top with the tile's inside."""
    tile_graph = netlist.read_level(tile_path, "scu_tile")
    tile_chains = trace_level(tile_graph, LEVELS["tile"]["clocks"], {})
    if level == "tile":
        return tile_graph, tile_chains
    graph = netlist.read_level(top_path, "scu", tile_path)
    return graph, trace_level(graph, LEVELS["top"]["clocks"], {"scu_tile": tile_chains})


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def run_pattern(count, cycles):
    """Random runs of 1 to LONGEST_RUN equal bits on each chain.

    With a fresh random bit in every cycle half the flops toggle and the top
    simulates at about two cycles a second. Runs cut that activity, and every
    change of value in the compared window still pins the chain's length.
    """
    generator = random.Random(SEED)
    pattern = [[0] * count for _ in range(cycles)]
    for chain in range(count):
        value = generator.randint(0, 1)
        cycle = 0
        while cycle < cycles:
            run = generator.randint(1, LONGEST_RUN)
            for index in range(cycle, min(cycle + run, cycles)):
                pattern[index][chain] = value
            value ^= 1
            cycle += run
    return pattern


def simulate(args, chains, sources):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains.values()) + WINDOW
    pattern = run_pattern(count, cycles)
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(count))) + "\n")

    image = netlist.build_simulation(args.level, sources, LEVELS[args.level]["harness"], args.out, "scan.vvp")

    trace_file = os.path.join(args.out, "scan_out.txt")
    log = os.path.join(args.out, "simulate.log")
    output = netlist.run(["vvp", "-n", image, f"+cycles={cycles}", f"+pattern={pattern_file}",
                          f"+trace={trace_file}"], log, timeout=args.timeout)
    simulated = None
    for line in output.splitlines():
        if not line.strip() or netlist.FINISH.match(line):
            continue
        match = SUMMARY.match(line)
        if not match:
            netlist.fail(f"unexpected simulator line (log {log}): {line}")
        simulated = int(match.group(1))
    if simulated != cycles:
        netlist.fail(f"the simulation ended without its summary of {cycles} cycles (log {log})")

    observed = [line.strip() for line in open(trace_file) if line.strip()]
    if len(observed) != cycles or any(len(line) != count for line in observed):
        netlist.fail(f"{trace_file} does not hold {cycles} samples of {count} chains")

    # scan_out in cycle t carries the bit shifted in at t - length
    failed = 0
    for chain in sorted(chains):
        length = chains[chain]["length"]
        inverting = chains[chain]["inverting"]
        wrong = []
        for cycle in range(length, cycles):
            seen = observed[cycle][count - 1 - chain]
            expected = str(pattern[cycle - length][chain] ^ inverting)
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared = cycles - length
        changes = sum(pattern[cycle][chain] != pattern[cycle - 1][chain] for cycle in range(1, compared))
        if changes < 4:
            failed += 1
            print(f"chain {chain}: only {changes} changes of value in the compared window")
        elif wrong:
            failed += 1
            cycle, seen, expected = wrong[0]
            print(f"chain {chain}: {len(wrong)} of {compared} bits wrong, first in cycle {cycle} "
                  f"({seen}, expected {expected})")
        else:
            print(f"chain {chain}: {compared} bits shifted through {length} flops as expected")
    return failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    args, sources = netlist.level_arguments("Scan chain trace and shift simulation of scu_tile or scu", LEVELS)

    try:
        graph, chains = trace(args.level, args.top, args.tile)
    except (netlist.NetlistError, ChainError) as error:
        netlist.fail(f"scan {LEVELS[args.level]['module']}: {error}")
    for chain in sorted(chains):
        entry = chains[chain]
        print(f"chain {chain}: {entry['clock']}, {entry['length']} flops, "
              f"{'inverting' if entry['inverting'] else 'not inverting'}")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(chains, handle, indent=1)

    try:
        failed = simulate(args, chains, sources)
    except netlist.NetlistError as error:
        netlist.fail(f"scan {LEVELS[args.level]['module']}: {error}")
    if failed:
        netlist.fail(f"scan {LEVELS[args.level]['module']}: {failed} chains shifted wrongly")
    print(f"PASS scan {LEVELS[args.level]['module']}")


if __name__ == "__main__":
    main()
