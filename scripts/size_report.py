#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import tomllib

PLANNED_INSTANCES = 50000
CEILING_FACTOR = 1.5
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)

KINDS = [
    ("macros", re.compile(r"^fake")),
    ("registers", re.compile(r"^(DFF|SDF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("ties", re.compile(r"^TIE")),
    ("buffers", re.compile(r"^(BUF|HB\d)")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("physical", re.compile(r"^(FILLER|DECAP|TAPCELL)")),
]


def read_modules(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        cells = collections.Counter(cell for cell, _ in INSTANCE.findall(match.group(2)) if cell not in KEYWORDS)
        modules[match.group(1)] = cells
    return modules


def flatten(modules, top, seen=()):
    if top in seen:
        sys.exit(f"size_report: module {top} instantiates itself")
    total = collections.Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell, seen + (top,)).items():
                total[leaf] += inner * count
        else:
            total[cell] += count
    return total


def kind_of(cell):
    for name, pattern in KINDS:
        if pattern.match(cell):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="madeleine_arb")
    parser.add_argument("--limits", required=True)
    options = parser.parse_args()

    modules = read_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"size_report: no module {options.top} in {options.netlist}")
    cells = flatten(modules, options.top)
    kinds = collections.Counter()
    for cell, count in cells.items():
        kinds[kind_of(cell)] += count

    with open(options.limits, "rb") as handle:
        ceiling = CEILING_FACTOR * tomllib.load(handle)["cells"]
    instances = sum(kinds.values()) - kinds["physical"]
    logic_cells = instances - kinds["buffers"] - kinds["ties"]

    print(f"{'kind':<14}{'instances':>10}")
    for name in ["logic", "registers", "clock gates", "latches", "buffers", "inverters", "ties", "macros"]:
        print(f"{name:<14}{kinds[name]:>10}")
    print(f"{'total':<14}{instances:>10}")
    print(f"planned {PLANNED_INSTANCES} instances before scan: {100.0 * instances / PLANNED_INSTANCES - 100:+.1f}%")
    print(f"FIGURE synth_instances {instances}")
    print(f"FIGURE logic_cells {logic_cells}")
    if logic_cells > ceiling:
        print(f"FAIL {logic_cells} logic cells, above the ceiling of {ceiling:.0f}")
        return 1
    print(f"PASS {logic_cells} logic cells, within the ceiling of {ceiling:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
