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


def move_clock_buffer(source, target, options):
    """The leaf clock buffer with the most register loads moved 100 um toward the middle of the die."""
    layout = Layout(options.layout)
    pin_net = layout.pin_nets()
    tree = clock_tree_cells(layout)
    drivers = layout.drivers(outputs=("Y", "GCLK"))
    best, best_loads = None, 0
    for instance in sorted(tree):
        feeding = drivers.get(pin_net.get((instance, "A")))
        if feeding is None or feeding[0] not in tree:
            continue
        loads = layout.nets.get(pin_net.get((instance, "Y")), [])
        registers = sum(1 for load, pin in loads if pin == "CLK")
        if registers == len(loads) - 1 and registers > best_loads:
            best, best_loads = instance, registers
    if best is None:
        sys.exit("layout_faults: no leaf clock buffer drives registers")
    component = layout.components[best]
    x0, y0, x1, y1 = layout.die
    step = 100 * layout.units
    new_x = component.x + step if component.x < (x0 + x1) / 2 else component.x - step
    print(f"layout_faults: {best} with {best_loads} register loads moved from x {component.x / layout.units:.1f} "
          f"to {new_x / layout.units:.1f} um", file=sys.stderr)
    for section, line in sections(source):
        if section == "COMPONENTS" and component_line(line)[0] == best:
            line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ (-?\d+) \)", rf"+ PLACED ( {new_x} \2 )", line)
        target.write(line)


FAULTS = {
    "extra-cells": extra_cells,
    "narrow-core": narrow_core,
    "slvt-cells": slvt_cells,
    "cut-chain": cut_chain,
    "cut-rails": cut_rails,
    "move-clock-buffer": move_clock_buffer,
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
