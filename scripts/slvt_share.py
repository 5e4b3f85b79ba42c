#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

from layout_def import Layout, cell_name, physical

LIMIT_PCT = 28.0
FLAVORS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def flavor_of(master):
    for suffix, flavor in FLAVORS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return flavor
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    layout = Layout(options.layout)
    flavors = collections.Counter()
    slvt_repair = 0
    slvt_masters = collections.Counter()
    for component in layout.components.values():
        if physical(cell_name(component.master)):
            continue
        flavor = flavor_of(component.master)
        flavors[flavor] += 1
        if component.master.endswith("_SL"):
            slvt_masters[cell_name(component.master)] += 1
            slvt_repair += component.source == "TIMING"

    instances = sum(flavors.values())
    slvt = flavors["SLVT"]
    share = 100.0 * slvt / instances if instances else 100.0
    lines = [f"layout {options.layout}", "", f"{'flavor':<10}{'instances':>10}{'share':>9}"]
    for flavor in ["RVT", "LVT", "SLVT", "SRAM", "macro"]:
        lines.append(f"{flavor:<10}{flavors[flavor]:>10}{100.0 * flavors[flavor] / max(instances, 1):>8.2f}%")
    lines.append(f"{'total':<10}{instances:>10}")
    lines.append("")
    lines.append(f"SLVT instances inserted by timing repair: {slvt_repair}")
    if slvt_masters:
        lines.append("most used SLVT cells: " + ", ".join(f"{cell} {count}" for cell, count in slvt_masters.most_common(8)))
    lines.append(f"FIGURE slvt_pct {share:.2f}")
    failed = instances == 0 or share > LIMIT_PCT
    verdict = "FAIL" if failed else "PASS"
    relation = "above" if failed else "within"
    lines.append(f"{verdict} SLVT {share:.2f}% of {instances} instances, {relation} the limit of {LIMIT_PCT:.0f}%")
    text = "\n".join(lines) + "\n"
    pathlib.Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
