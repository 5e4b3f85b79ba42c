#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.M | re.S)
FLAVORS = ("R", "L", "SL")


# The kit ships Verilog models for its RVT cells only. The LVT and SLVT cells have the same function, so
# each model is written again under their names. Cells that the project models itself are left out.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own", action="append", default=[], help="project model file whose modules win")
    parser.add_argument("--netlist", help="netlist whose pinless cells (taps, fillers, decaps) get empty models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.own:
        own.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))

    # The folder also holds dff.v and empty.v, which repeat kit cells in a reduced form.
    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {args.kit}")

    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, text)

    # Physical cells have no function and no model in the kit.
    physical = set()
    used = set()
    if args.netlist:
        text = pathlib.Path(args.netlist).read_text()
        physical = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", text, re.M))
        used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module"}

    written = 0
    skipped = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in sorted(modules.items()):
            stem = name[:-1]
            for flavor in FLAVORS:
                if stem + flavor in own:
                    skipped += 1
                    continue
                out.write(re.sub(r"\b" + re.escape(name) + r"\b", stem + flavor, text, count=1) + "\n\n")
                written += 1
        for name in sorted(physical - own):
            if name[:name.rfind("_") + 1] + "R" not in modules:
                out.write(f"module {name};\nendmodule\n\n")
    names = {name[:-1] + flavor for name in modules for flavor in FLAVORS} | own | physical
    missing = sorted(used - names)
    if missing:
        sys.exit(f"no model for {len(missing)} cells of the netlist: {' '.join(missing[:10])}")
    print(f"cells: {written} models from {len(sources)} files, {len(primitives)} primitives, "
          f"{skipped} left to the project's models, {len(physical)} physical cells")


if __name__ == "__main__":
    main()
