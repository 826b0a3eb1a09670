#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage.py : damaged netlist copies for the bad-input runs
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan  # noqa: E402

MODULES    = {"tile": "scu_tile", "top": "scu"}
CONE_DEPTH = 8


# ----------------------------------------------------------------------------
# Reset removed
# ----------------------------------------------------------------------------

def reset_levels(graph, ports):
    """Level of every net that follows the active-low resets through buffers,
    inverters and flops, with the resets released."""
    levels = {}
    pending = []
    for port in ports:
        net = graph.port_net(port)
        levels[net] = 1
        pending.append(net)

    while pending:
        net = pending.pop()
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                continue
            kind = graph.kind(name)
            passes = kind in ("buffer", "inverter") or (kind in ("flop", "scan_flop") and pin == "D")
            if not passes:
                continue
            for output in graph.outputs(name):
                level = levels[net] ^ (kind == "inverter" or output == "QN")
                target = graph.net(name, output)
                if target is not None and target not in levels:
                    levels[target] = level
                    pending.append(target)
    return levels


def remove_reset(graph, register, levels):
    """Ties every reset input in the register's next-state logic to its
    released level, so the register behaves as if it had no reset."""
    ties = {}
    seen = set()
    frontier = [(graph.net(register, "D"), 0)]
    while frontier:
        net, depth = frontier.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.drivers.get(net, []):
            if name in ("port", "const") or graph.kind(name) not in ("logic", "buffer", "inverter"):
                continue
            for input_pin in graph.inputs(name):
                source = graph.net(name, input_pin)
                if source in levels:
                    ties.setdefault(name, {})[input_pin] = f"1'b{levels[source]}"
                elif depth < CONE_DEPTH:
                    frontier.append((source, depth + 1))
    return ties


def damage_reset(args, case):
    graph = netlist.read_level(args.netlist, MODULES[args.level], args.tile)
    register = netlist.find_instance(graph, case["register"])
    levels = reset_levels(graph, case["resets"])
    ties = remove_reset(graph, register, levels)
    if not ties:
        raise netlist.NetlistError(f"no reset input found in the next-state logic of {register}")
    netlist.edit_netlist(args.netlist, args.out, ties)
    for name, pins in ties.items():
        for pin, value in pins.items():
            print(f"damage: {name}.{pin} tied to {value} in the next-state logic of {register}")


# ----------------------------------------------------------------------------
# Scan chain faults
# ----------------------------------------------------------------------------

def chain_flop(args, case):
    graph, chains = scan.trace(args.level, args.netlist if args.level == "top" else None,
                               args.netlist if args.level == "tile" else args.tile)
    chain = chains.get(case["chain"])
    if chain is None:
        raise netlist.NetlistError(f"no chain {case['chain']}")
    flops = [stage for stage in chain["stages"] if "/" not in stage]
    if not 2 <= case["stage"] < len(flops):
        raise netlist.NetlistError(f"chain {case['chain']} has {len(flops)} flops of its own, no stage {case['stage']}")
    return graph, flops


def damage_scan_input(args, case):
    graph, flops = chain_flop(args, case)
    flop, earlier = flops[case["stage"]], flops[case["stage"] - 2]
    source = netlist.verilog_name(graph.instances[earlier].pins["QN"][0])
    netlist.edit_netlist(args.netlist, args.out, {flop: {"SI": source}})
    print(f"damage: SI of {flop} moved to the output of {earlier}, two stages back on chain {case['chain']}")


def damage_scan_enable(args, case):
    graph, flops = chain_flop(args, case)
    flop = flops[case["stage"]]
    netlist.edit_netlist(args.netlist, args.out, {flop: {"SE": "1'b0"}})
    print(f"damage: SE of {flop} on chain {case['chain']} tied to 1'b0")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

DAMAGES = {"reset": damage_reset, "scan-input": damage_scan_input, "scan-enable": damage_scan_enable}


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a netlist")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("case", help="TOML file of the damage, one table per module")
    parser.add_argument("level", choices=sorted(MODULES))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--tile", help="scu_tile netlist, for the top level")
    parser.add_argument("--out", required=True, help="damaged copy")
    args = parser.parse_args()

    if args.level == "top" and not args.tile:
        netlist.fail("the top level needs --tile")
    with open(args.case, "rb") as handle:
        case = tomllib.load(handle).get(MODULES[args.level])
    if case is None:
        netlist.fail(f"{args.case} has no table [{MODULES[args.level]}]")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    try:
        DAMAGES[args.damage](args, case)
    except (netlist.NetlistError, scan.ChainError) as error:
        netlist.fail(str(error))


if __name__ == "__main__":
    main()
