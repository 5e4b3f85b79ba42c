#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from layout_def import Layout, is_buffer, settings

# Each chain is traced in the layout itself, from its scan_in port through
# buffers, test_mode gates and the flops' SI to QN links to its scan_out
# port. A flop's group is found from its clock pin, back through the clock
# tree and any clock gate to the group clock mux that drives it.


def trace_group(net, drivers, pin_net, components, mux_pattern, known):
    path = []
    group = -1
    while net is not None and net not in known:
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            break
        instance, pin = driver
        match = mux_pattern.match(instance)
        if match:
            group = int(match.group(1))
            break
        master = components[instance].master
        if is_buffer(master):
            net = pin_net.get((instance, "A"))
        elif pin == "GCLK":
            net = pin_net.get((instance, "CLK"))
        else:
            break
    if net in known:
        group = known[net]
    for step in path:
        known[step] = group
    return group


def mode_nets(port, layout, pin_net):
    """Nets that carry a port's level, through buffers."""
    found = set()
    pending = [layout.pins.get(port, (None, None))[0]]
    while pending:
        net = pending.pop()
        if net is None or net in found:
            continue
        found.add(net)
        for instance, pin in layout.nets.get(net, []):
            master = layout.components[instance].master if instance in layout.components else ""
            if pin == "A" and re.match(r"^(BUF|HB\d)", master):
                pending.append(pin_net.get((instance, "Y")))
    return found


def passes(instance, pin, components, pin_net, enable_nets):
    """A buffer, or a two-input AND gate whose other input is held by test_mode, passes the chain on."""
    master = components[instance].master
    if pin == "A" and is_buffer(master):
        return True
    if re.match(r"^AND2x", master) and pin in ("A", "B"):
        return pin_net.get((instance, "B" if pin == "A" else "A")) in enable_nets
    return False


def next_step(net, scan_out, nets, components, pin_net, enable_nets):
    """The scan inputs and the chain's scan_out that a net reaches through buffers and test_mode
    gates: one is the next step."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin == scan_out:
                    found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", instance))
            elif passes(instance, pin, components, pin_net, enable_nets) and (instance, "Y") in pin_net:
                pending.append(pin_net[(instance, "Y")])
    if len(found) == 1:
        return found[0]
    return ("break" if not found else f"fork into {len(found)}"), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stitch-report", help="the stitch step's own chain table, compared but not trusted")
    options = parser.parse_args()

    flow = settings()
    scan_in, scan_out = flow["scan_in_port"], flow["scan_out_port"]
    groups = int(flow["scan_groups"])
    max_chain = int(flow["scan_max_chain"])
    balance = float(flow["scan_balance"])
    mux_pattern = re.compile(flow["scan_group_driver"])

    layout = Layout(options.layout)
    components = layout.components
    pin_net = layout.pin_nets()
    drivers = layout.drivers(outputs=("Y", "GCLK"))
    clock_groups = {}
    enable_nets = mode_nets(flow.get("test_mode_port", "test_mode"), layout, pin_net)

    chain_count = len([name for name in layout.pins if name.startswith(scan_in + "[")])
    per_group = chain_count // groups if chain_count % groups == 0 else 0
    faults = []
    if per_group == 0:
        faults.append(f"{chain_count} {scan_in} ports do not split into {groups} groups")
        per_group = max(1, chain_count // groups)

    chains = []
    chained = {}
    for chain in range(chain_count):
        home = min(chain // per_group, groups - 1)
        net = layout.pins.get(f"{scan_in}[{chain}]", (None, None))[0]
        flops = []
        groups_seen = collections.Counter()
        ending = "open scan_in"
        while net is not None:
            kind, instance = next_step(net, f"{scan_out}[{chain}]", layout.nets, components, pin_net, enable_nets)
            if kind == "port":
                ending = "scan_out"
                break
            if kind != "flop":
                ending = kind
                break
            if instance in chained:
                ending = f"loop into chain {chained[instance]}"
                break
            chained[instance] = chain
            flops.append(instance)
            group = trace_group(pin_net.get((instance, "CLK")), drivers, pin_net, components, mux_pattern, clock_groups)
            groups_seen[group] += 1
            net = pin_net.get((instance, "QN"))
            ending = "open QN"
        if ending != "scan_out":
            faults.append(f"chain {chain} ends in {ending} after {len(flops)} flops")
        foreign = {group: count for group, count in groups_seen.items() if group != home}
        if foreign:
            faults.append(f"chain {chain} of group {home} holds flops of groups " +
                          ", ".join(f"{group} ({count})" for group, count in sorted(foreign.items())))
        chains.append((chain, home, len(flops), ending, dict(groups_seen)))

    scan_flops = [name for name, component in components.items() if component.master.startswith("SDF")]
    unchained = [name for name in scan_flops if name not in chained]
    lengths = [length for _, _, length, _, _ in chains] or [0]
    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0

    lines = [f"layout {options.layout}", "", f"{'group':<7}{'chains':>7}{'flops':>8}{'shortest':>10}{'longest':>9}"]
    for group in range(groups):
        members = [length for _, home, length, _, _ in chains if home == group]
        if members:
            lines.append(f"{group:<7}{len(members):>7}{sum(members):>8}{min(members):>10}{max(members):>9}")
    lines.append(f"{'all':<7}{len(chains):>7}{sum(lengths):>8}{shortest:>10}{longest:>9}")
    lines.append("")
    lines.append(f"chains of {shortest} to {longest} flops, spread {spread:.1f}% of the longest "
                 f"(limits {max_chain} flops, {100 * balance:.0f}%)")
    lines.append(f"scan flops {len(scan_flops)}, in chains {len(chained)}, outside any chain {len(unchained)}")
    if unchained:
        lines.append("outside: " + " ".join(unchained[:5]))

    if options.stitch_report and pathlib.Path(options.stitch_report).exists():
        stitched = {}
        for row in pathlib.Path(options.stitch_report).read_text().splitlines()[1:]:
            fields = row.split("\t")
            stitched[int(fields[0])] = (int(fields[1]), int(fields[2]))
        agree = sum(1 for chain, home, length, _, _ in chains if stitched.get(chain) == (home, length))
        lines.append(f"stitch report agrees on {agree} of {len(chains)} chains")

    if longest > max_chain:
        faults.append(f"longest chain {longest} flops, over {max_chain}")
    if spread > 100 * balance:
        faults.append(f"chains differ by {longest - shortest} flops, {spread:.1f}% of the longest")
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain")
    for fault in faults[:10]:
        lines.append(f"fault: {fault}")
    if len(faults) > 10:
        lines.append(f"and {len(faults) - 10} more faults")
    lines.append(f"FIGURE scan_chain_longest {longest}")
    lines.append(f"FIGURE scan_chain_spread_pct {spread:.1f}")
    if faults:
        lines.append(f"FAIL {len(faults)} chain faults")
    else:
        lines.append(f"PASS {len(chains)} chains of {shortest} to {longest} flops, each inside its group")

    table = ["chain\tgroup\tflops\tends at\tflops by clock group"]
    table += [f"{chain}\t{home}\t{length}\t{ending}\t" + " ".join(f"g{group}:{count}" for group, count in sorted(seen.items()))
              for chain, home, length, ending, seen in chains]
    text = "\n".join(lines) + "\n"
    pathlib.Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.report).write_text(text + "\n" + "\n".join(table) + "\n")
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
