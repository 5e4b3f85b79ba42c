#!/usr/bin/env python3
import argparse
import re
import sys

SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}


# Turns one gate of a netlist into its dual (XOR2 into XNOR2, AND2 into OR2, ...), pins unchanged, so that a
# proof can be seen to fail on a netlist that differs from the good one in a single cell.
def flip(text, instance):
    kinds = "|".join(sorted(SWAPS, key=len, reverse=True))
    pattern = r"^(\s*)(" + kinds + r")(x\w+_ASAP7_75t_[RLS]+)(\s+)(\\?\S+)(\s*\()"
    for match in re.finditer(pattern, text, re.M):
        name = match.group(5).lstrip("\\")
        if instance and name != instance:
            continue
        new_cell = SWAPS[match.group(2)] + match.group(3)
        line = match.group(1) + new_cell + match.group(4) + match.group(5) + match.group(6)
        return text[:match.start()] + line + text[match.end():], name, match.group(2) + match.group(3), new_cell
    sys.exit(f"no gate to flip{' named ' + instance if instance else ''}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="")
    options = parser.parse_args()
    with open(options.netlist) as handle:
        result, name, old_cell, new_cell = flip(handle.read(), options.instance)
    with open(options.output, "w") as handle:
        handle.write(result)
    print(f"flipped {name}: {old_cell} -> {new_cell}")
