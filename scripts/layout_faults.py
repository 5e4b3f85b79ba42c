#!/usr/bin/env python3
import argparse
import re
import sys

from layout_def import Layout, cell_name, clock_tree_cells, physical
from size_report import kind_of

# Faulty copies of a layout, one fault each, for the layout reports to fail on.


def sections(lines):
    """Each line with the DEF section it lies in."""
    section = None
    for line in lines:
        text = line.strip()
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", text)
        if match:
            section = match.group(1)
        elif section and text.startswith("END " + section):
            section = None
        yield section, line


def component_line(line):
    fields = line.split()
    if len(fields) > 2 and fields[0] == "-":
        return fields[1], fields[2]
    return None, None


def extra_cells(source, target, options):
    """Every logic cell twice."""
    for section, line in sections(source):
        target.write(line)
        if section == "COMPONENTS":
            name, master = component_line(line)
            if master and not physical(master) and kind_of(cell_name(master)) == "logic":
                target.write(line.replace(f"- {name} ", f"- {name}_copy ", 1))


def narrow_core(source, target, options):
    """Rows only in the southern part of the core, so the same cells sit in a smaller core."""
    rows = [line for line in open(options.layout) if line.startswith("ROW ")]
    heights = sorted(int(row.split()[4]) for row in rows)
    cut = heights[0] + 0.6 * (heights[-1] - heights[0])
    for line in source:
        if not (line.startswith("ROW ") and int(line.split()[4]) > cut):
            target.write(line)


def slvt_cells(source, target, options):
    """Every other standard cell moved to its SLVT twin."""
    count = 0
    for section, line in sections(source):
        if section == "COMPONENTS":
            name, master = component_line(line)
            if master and not physical(master) and re.search(r"_ASAP7_75t_[RL]$", master):
                count += 1
                if count % 2 == 0:
                    line = line.replace(f" {master} ", " " + re.sub(r"_[RL]$", "_SL", master) + " ", 1)
        target.write(line)


def cut_chain(source, target, options):
    """One flop's scan input left open, in the middle of the layout's scan inputs."""
    scan_input = re.compile(r"\( (\S+) SI \) ?")
    lines = list(source)
    total = sum(len(scan_input.findall(line)) for section, line in sections(lines) if section == "NETS")
    target_index = total // 2
    seen = 0
    for section, line in sections(lines):
        if section == "NETS":
            for match in scan_input.finditer(line):
                if seen == target_index:
                    print(f"layout_faults: scan input of {match.group(1)} cut", file=sys.stderr)
                    line = line[:match.start()] + line[match.end():]
                    seen += 1
                    break
                seen += 1
        target.write(line)


def cut_rails(source, target, options):
    """The rail-to-strap vias of VDD over the port band kept only in its western tenth, so the rails there carry
    the current along the die. The band's rails run the whole width, so none is left open."""
    width = height = None
    net = None
    removed = 0
    for section, line in sections(source):
        if line.startswith("DIEAREA"):
            width, height = [int(value) for value in re.findall(r"-?\d+", line)[2:4]]
        if section == "SPECIALNETS":
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1)
            via = re.match(r"^\s*NEW M2 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) VIA23\S*\s*$", line)
            if net == "VDD" and via and width:
                x, y = int(via.group(1)), int(via.group(2))
                if x > 0.1 * width and y > 0.6 * height:
                    removed += 1
                    continue
        target.write(line)
    print(f"layout_faults: {removed} VDD rail vias removed", file=sys.stderr)


def leaf_buffers(layout, tree, drivers, pin_net):
    """Leaf clock buffers fed by the tree, each with its count of register loads, most loads first."""
    leaves = []
    for instance in sorted(tree):
        feeding = drivers.get(pin_net.get((instance, "A")))
        if feeding is None or feeding[0] not in tree:
            continue
        loads = layout.nets.get(pin_net.get((instance, "Y")), [])
        registers = sum(1 for load, pin in loads if pin == "CLK")
        if registers == len(loads) - 1 and registers > 0:
            leaves.append((registers, instance))
    return [instance for registers, instance in sorted(leaves, key=lambda leaf: (-leaf[0], leaf[1]))]


def port_register(layout, pin_net):
    """A register whose D input an input port reaches through its port buffers alone, with that port."""
    inputs = sorted(name for name, (net, direction) in layout.pins.items() if direction == "INPUT" and net)
    for port in inputs:
        net, seen = layout.pins[port][0], 0
        while net and seen < 3:
            loads = [(instance, pin) for instance, pin in layout.nets.get(net, []) if instance != "PIN"]
            registers = [instance for instance, pin in loads if pin == "D" and (instance, "CLK") in pin_net]
            if registers:
                return sorted(registers)[0], port
            buffers = [instance for instance, pin in loads
                       if pin == "A" and re.match(r"^BUF", layout.components[instance].master)]
            net = pin_net.get((buffers[0], "Y")) if len(loads) == 1 and buffers else None
            seen += 1
    sys.exit("layout_faults: no input port reaches a register through buffers alone")


def clock_faults(source, target, options):
    """Three faults of the clock tree at once: the leaf buffer with the most register loads moved 100 um toward
    the middle of the die, the next leaf made an HB1xp67, and a port register's clock pin taken from its leaf
    onto the clock port's own net."""
    layout = Layout(options.layout)
    pin_net = layout.pin_nets()
    tree = clock_tree_cells(layout)
    drivers = layout.drivers(outputs=("Y", "GCLK"))
    leaves = leaf_buffers(layout, tree, drivers, pin_net)
    if len(leaves) < 2:
        sys.exit("layout_faults: fewer than two leaf clock buffers drive registers")
    moved, weak = leaves[0], leaves[1]
    component = layout.components[moved]
    x0, y0, x1, y1 = layout.die
    step = 100 * layout.units
    new_x = component.x + step if component.x < (x0 + x1) / 2 else component.x - step
    register, port = port_register(layout, pin_net)
    old_net = pin_net[(register, "CLK")]
    root_net = layout.pins["clk"][0]
    print(f"layout_faults: {moved} moved by 100 um, {weak} made HB1xp67, clock pin of {register} "
          f"(from {port}) moved from {old_net} to {root_net}", file=sys.stderr)
    weak_master = layout.components[weak].master
    net = None
    for section, line in sections(source):
        if section == "COMPONENTS":
            name = component_line(line)[0]
            if name == moved:
                line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \)", rf"+ PLACED ( {new_x} \2 )", line)
            elif name == weak:
                line = line.replace(f" {weak_master} ", " HB1xp67_ASAP7_75t_R ", 1)
        if section == "NETS":
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1)
            if net == old_net:
                line = line.replace(f"( {register} CLK )", "")
            if net == root_net:
                line = line.replace("( PIN clk )", f"( PIN clk ) ( {register} CLK )", 1)
        target.write(line)


def crowd_cells(source, target, options):
    """Every tenth logic cell moved into a patch of 40 x 15 um in the port band, side by side in rows."""
    width = height = None
    units = 1000
    count = moved = 0
    for section, line in sections(source):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            width, height = [int(value) for value in re.findall(r"-?\d+", line)[2:4]]
        if section == "COMPONENTS" and width:
            name, master = component_line(line)
            if master and not physical(master) and kind_of(cell_name(master)) == "logic":
                count += 1
                if count % 10 == 0:
                    x = int(0.2 * width + (moved % 200) * 0.2 * units)
                    y = int(0.8 * height + (moved // 200 % 55) * 0.27 * units)
                    line = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {x} {y} )", line)
                    moved += 1
        target.write(line)
    print(f"layout_faults: {moved} logic cells crowded into the port band", file=sys.stderr)


FAULTS = {
    "extra-cells": extra_cells,
    "narrow-core": narrow_core,
    "slvt-cells": slvt_cells,
    "cut-chain": cut_chain,
    "cut-rails": cut_rails,
    "crowd-cells": crowd_cells,
    "clock-faults": clock_faults,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("layout")
    parser.add_argument("output")
    options = parser.parse_args()
    with open(options.layout) as source, open(options.output, "w") as target:
        FAULTS[options.fault](source, target, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
