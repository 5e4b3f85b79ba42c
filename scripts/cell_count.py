#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys
import tomllib

from layout_def import Layout, cell_name, clock_tree_cells, physical
from size_report import CEILING_FACTOR, PLANNED_INSTANCES, kind_of

# Synthesis counts logic cells as its instances less buffers and ties. The
# layout adds buffers, inverter pairs and ties of its own for the clock trees
# and for timing repair; those are counted apart and kept out of the logic cells.
NETLIST_KINDS = ["logic", "registers", "clock gates", "latches", "inverters", "buffers", "ties", "macros"]
PHYSICAL_NAMES = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}
ADDED_KINDS = ["clock tree buffers", "clock tree inverters", "repair buffers", "repair inverters", "repair ties"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layout = Layout(options.layout)
    clock_cells = clock_tree_cells(layout)
    kinds = collections.Counter()
    physical_kinds = collections.Counter()
    for name, component in layout.components.items():
        cell = cell_name(component.master)
        if physical(cell):
            physical_kinds[PHYSICAL_NAMES[re.match(r"^(TAPCELL|FILLER|DECAP)", cell).group(1)]] += 1
            continue
        kind = kind_of(cell)
        if kind in ("buffers", "inverters") and name in clock_cells:
            kind = "clock tree " + kind
        elif kind in ("buffers", "inverters", "ties") and component.source == "TIMING":
            kind = "repair " + kind
        kinds[kind] += 1

    with open(options.limits, "rb") as handle:
        ceiling = CEILING_FACTOR * tomllib.load(handle)["cells"]
    instances = sum(kinds.values())
    added = sum(kinds[name] for name in ADDED_KINDS)
    logic_cells = instances - added - kinds["buffers"] - kinds["ties"]
    ratio = instances / PLANNED_INSTANCES

    lines = [f"layout {options.layout}", "", f"{'kind':<24}{'instances':>10}"]
    lines += [f"{name:<24}{kinds[name]:>10}" for name in NETLIST_KINDS]
    lines += [f"{name:<24}{kinds[name]:>10}" for name in ADDED_KINDS]
    lines += [f"{'total':<24}{instances:>10}", ""]
    lines += [f"{name + ' (not counted)':<24}{physical_kinds[name]:>10}" for name in PHYSICAL_NAMES.values()]
    lines += [
        "",
        f"instances {instances}, {ratio:.2f} times the {PLANNED_INSTANCES} planned",
        f"logic cells {logic_cells} against the ceiling of {ceiling:.0f} ({100.0 * logic_cells / ceiling:.1f}%)",
        f"FIGURE layout_instances {instances}",
        f"FIGURE layout_logic_cells {logic_cells}",
    ]
    failed = logic_cells > ceiling
    if failed:
        lines.append(f"FAIL {logic_cells} logic cells, above the ceiling of {ceiling:.0f}")
    else:
        lines.append(f"PASS {logic_cells} logic cells, within the ceiling of {ceiling:.0f}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
