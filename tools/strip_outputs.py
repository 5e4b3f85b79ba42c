#!/usr/bin/env python3
import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} on {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


# Physical cells (taps, fillers, decaps) have supply pins only and no function to compare.
def drop_cells(text, prefixes):
    pattern = r"^\s*(?:" + "|".join(map(re.escape, prefixes)) + r")\w*\s+\S+\s*\([^;]*\);\s*\n"
    return re.sub(pattern, "", text, flags=re.M)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--drop", action="append", default=[])
    options = parser.parse_args()
    with open(options.netlist) as handle:
        result = handle.read()
    if options.drop:
        result = drop_cells(result, options.drop)
    if options.port:
        result = strip_ports(result, options.top, options.port)
    with open(options.output, "w") as handle:
        handle.write(result)
