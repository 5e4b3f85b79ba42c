"""Pick the corner with the highest supply current from the POWER lines of
scripts/power_corners.tcl, and compare it with the sign-off configuration's
[power] corner.

Usage: power_corner.py CONFIG LOG...

The comparison first runs against the corner of the lowest current, where it
must fail.
"""

import re
import sys
import tomllib


def verdict(currents, expect):
    highest = max(currents, key=currents.get)
    if expect != highest:
        return f"FAIL the power corner is {expect}, the highest current is at {highest}"
    return f"PASS power corner {highest}, the highest supply current"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    config, logs = sys.argv[1], sys.argv[2:]
    currents = {}
    for log in logs:
        for line in open(log):
            found = re.match(r"POWER (\w+) ([\d.]+) mW at ([\d.]+) V, ([\d.]+) mA", line)
            if found:
                currents[found.group(1)] = float(found.group(4))
    if len(currents) != len(logs) or len(currents) < 2:
        sys.exit(f"FAIL {len(logs)} corners run, {len(currents)} read")
    for corner, current in sorted(currents.items(), key=lambda item: -item[1]):
        print(f"{corner}: {current:.1f} mA")

    lowest = min(currents, key=currents.get)
    bad = verdict(currents, lowest)
    if not bad.startswith("FAIL"):
        sys.exit(f"FAIL the check passed the lowest corner {lowest}")
    print(f"against {lowest}: {bad}")

    with open(config, "rb") as stream:
        expect = tomllib.load(stream).get("power", {}).get("corner", "TT")
    result = verdict(currents, expect)
    print(result)
    if result.startswith("FAIL"):
        sys.exit(1)


if __name__ == "__main__":
    main()
