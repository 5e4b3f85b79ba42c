#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import OUTPUT_PINS, Netlist

RESET_SOURCE = re.compile(r"^\\u_reset_control\.core_reset_copy\[\d+\]")
RESET_PORTS = {"por_n", "rst_n"}
OPEN_NET = "netlist_fault_open"


# Two flops at the same place of two equally long chains of one group exchange their SI nets. Every
# chain keeps its length and polarity, so only the data that reaches each scan_out shows the fault.
def swap_scan_inputs(netlist, args):
    chains = {}
    for chain in range(args.group * args.chains_per_group, (args.group + 1) * args.chains_per_group):
        flops, _ = netlist.trace_chain(chain)
        chains[chain] = flops
    pair = None
    for first in chains:
        for second in chains:
            if first < second and len(chains[first]) == len(chains[second]):
                pair = (first, second)
                break
        if pair:
            break
    if pair is None:
        sys.exit(f"no two chains of group {args.group} have the same length")
    first, second = pair
    position = len(chains[first]) // 2
    flop_a = chains[first][position]
    flop_b = chains[second][position]
    edits = []
    netlist.replace_pin(edits, flop_a, "SI", flop_b.pins["SI"])
    netlist.replace_pin(edits, flop_b, "SI", flop_a.pins["SI"])
    print(f"fault: SI of flop {position} of chain {first} ({flop_a.name}) and of chain {second} "
          f"({flop_b.name}) swapped")
    return netlist.edited(edits), [first, second]


# Levels of logic from a net back to the core reset, through gates only, or None.
def reset_distance(netlist, net, limit):
    frontier = [net]
    seen = {net}
    for level in range(limit):
        following = []
        for current in frontier:
            if current in RESET_PORTS:
                return level
            if current not in netlist.driver:
                continue
            instance, _ = netlist.driver[current]
            if RESET_SOURCE.match(instance.name):
                return level
            if "SI" in instance.pins or "CLK" in instance.pins or instance.cell.startswith("fake"):
                continue
            for pin, source in instance.pins.items():
                if pin not in OUTPUT_PINS and source not in seen and not source.startswith("{"):
                    seen.add(source)
                    following.append(source)
        frontier = following
    return None


# The input of the gate in front of an output's register that is nearest the core reset is left open,
# so that the register never leaves its unknown power-up state.
def open_reset_input(netlist, args):
    register, pin, _ = netlist.source(args.port)
    if register is None or pin != "QN":
        sys.exit(f"{args.port} is not driven by a register")
    gate, _, _ = netlist.source(register.pins["D"])
    if gate is None:
        sys.exit(f"the D input of {register.name} comes from a port")
    candidates = []
    for pin, net in gate.pins.items():
        if pin in OUTPUT_PINS:
            continue
        distance = reset_distance(netlist, net, args.levels)
        if distance is not None:
            candidates.append((distance, pin))
    if not candidates:
        sys.exit(f"no input of {gate.name} reaches the core reset within {args.levels} levels")
    distance, pin = min(candidates)
    edits = []
    netlist.replace_pin(edits, gate, pin, OPEN_NET)
    text = netlist.edited(edits)
    declaration = re.search(r"^\s*wire\s", text, re.M)
    text = text[:declaration.start()] + f"\n wire {OPEN_NET};" + text[declaration.start():]
    print(f"fault: input {pin} of {gate.cell} {gate.name}, in front of {register.name} which drives {args.port}, "
          f"left open ({distance} levels from the core reset)")
    return text, [args.port]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-swap", "reset-open"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--group", type=int, default=0, help="scan-swap: group of the two chains")
    parser.add_argument("--chains-per-group", type=int, default=32)
    parser.add_argument("--port", default="bist_done", help="reset-open: output whose register loses its reset")
    parser.add_argument("--levels", type=int, default=12)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.fault == "scan-swap":
        text, names = swap_scan_inputs(netlist, args)
    else:
        text, names = open_reset_input(netlist, args)
    with open(args.output, "w") as out:
        out.write(text)
    with open(args.output + ".names", "w") as out:
        out.write("\n".join(str(name) for name in names) + "\n")


if __name__ == "__main__":
    main()
