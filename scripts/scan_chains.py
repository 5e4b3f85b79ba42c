#!/usr/bin/env python3
import argparse
import csv
import sys

from gate_netlist import Netlist


# Traces every chain of a netlist from scan_out back to scan_in, holds it to the chain list that the layout
# wrote, and writes the lengths as a package for the shift bench.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout (chain, group, flops)")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()

    with open(args.chains) as handle:
        listed = [(int(row["chain"]), int(row["group"]), int(row["flops"])) for row in csv.DictReader(handle, delimiter="\t")]
    listed.sort()
    if [chain for chain, _, _ in listed] != list(range(len(listed))):
        sys.exit(f"{args.chains}: chains are not numbered 0 to {len(listed) - 1}")

    netlist = Netlist(args.netlist)
    errors = []
    seen = {}
    gates = {}
    for chain, group, length in listed:
        try:
            flops, link_inversions = netlist.trace_chain(chain)
        except ValueError as error:
            errors.append(str(error))
            continue
        if len(flops) != length:
            errors.append(f"chain {chain}: {len(flops)} flops in the netlist, {length} in the list")
        odd_links = [index for index, count in enumerate(link_inversions) if count % 2]
        if odd_links:
            errors.append(f"chain {chain}: {len(odd_links)} links invert, the first before flop {odd_links[0]}")
        for position, flop in enumerate(flops):
            if flop.name in seen:
                errors.append(f"chain {chain}: {flop.name} also in chain {seen[flop.name]}")
            seen[flop.name] = chain
            flop_group, flop_gates = netlist.clock_path(flop)
            for gate in flop_gates:
                gates.setdefault(gate.name, [gate, 0])[1] += 1
            if flop_group != group:
                errors.append(f"chain {chain} of group {group}: flop {position} {flop.name} clocked by group {flop_group}")

    # In shift every clock gate in front of a scan flop must be held open by scan_en on its test enable.
    closed = {}
    for name, (gate, flops) in gates.items():
        source, pin, inversions = netlist.source(gate.pins["SE"])
        if source is not None or pin != "scan_en" or inversions % 2:
            closed[name] = (flops, source.cell if source is not None else pin)
    if closed:
        name, (flops, source) = next(iter(closed.items()))
        errors.append(f"{len(closed)} clock gates in front of {sum(flops for flops, _ in closed.values())} scan flops "
                      f"take SE from another net than scan_en, such as {name} (SE from {source})")

    scan_flops = [instance.name for instance in netlist.instances.values() if instance.is_scan_flop()]
    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        errors.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")

    # The bench takes its lengths from the list, so it still runs when the netlist disagrees.
    lengths = [length for _, _, length in listed]
    with open(args.package, "w") as out:
        out.write("package scan_chain_pkg;\n\n")
        out.write(f"  localparam int CHAIN_COUNT = {len(listed)};\n")
        out.write(f"  localparam int SHORTEST_CHAIN = {min(lengths)};\n")
        out.write(f"  localparam int LONGEST_CHAIN = {max(lengths)};\n")
        out.write("  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("  localparam int CHAIN_GROUP [CHAIN_COUNT] = '{" + ", ".join(str(group) for _, group, _ in listed) + "};\n\n")
        out.write("endpackage\n")

    for error in errors[:20]:
        print(f"FAIL {error}")
    if errors:
        sys.exit(f"scan chains: {len(errors)} faults")

    print(f"scan chains: {len(listed)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} flops, "
          f"each chain as listed and on its group's clock, no scan flop left out")


if __name__ == "__main__":
    main()
