#!/usr/bin/env python3
"""Judge a check's log against the misses listed for it.

Each entry names a rule and the instance that it fails on, or * for a rule
of the whole layout, and may bound the figures of its FAIL line, as
NAME<=VALUE: the number next to the word NAME in the line (after it, else
before it) must not exceed VALUE. Fails on a FAIL line that no entry lists,
on a listed miss over its bound or without the bounded figure, on a listed
miss that no longer fails, and on a log that does not end in the check's own
summary line.
"""
import argparse
import re
import sys


def read_misses(path):
    misses = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"{path}:{number}: want RULE INSTANCE [NAME<=VALUE ...] REASON")
            bounds = {}
            rest = fields[2]
            while match := re.match(r"(\w+)<=([0-9.]+)\s+", rest):
                bounds[match.group(1)] = float(match.group(2))
                rest = rest[match.end():]
            misses.append((fields[0], fields[1], bounds, rest))
    return misses


def figure(line, name):
    """The number right after the word name in line, else right before it."""
    match = re.search(rf"\b{name}\b\s+([0-9.]+)", line) or re.search(rf"([0-9.]+)\s+{name}\b", line)
    return float(match.group(1)) if match else None


def over_bounds(line, bounds):
    """The bounds that line's figures break or leave unread."""
    faults = []
    for name, limit in bounds.items():
        value = figure(line, name)
        if value is None:
            faults.append(f"no figure {name}")
        elif value > limit:
            faults.append(f"{name} {value:g} over {limit:g}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("misses")
    parser.add_argument("--summary", required=True, help="regular expression of the check's last line")
    args = parser.parse_args()

    with open(args.log) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if not lines or not any(re.match(args.summary, line) for line in lines[-3:]):
        print(f"listed_misses: {args.log} has no summary line; the check did not finish")
        return 1

    misses = read_misses(args.misses)
    used = set()
    unlisted = []
    over = []
    for line in lines:
        match = re.match(r"^FAIL (\S+): (\S+)", line)
        if not match:
            continue
        rule, subject = match.groups()
        found = [index for index, (m_rule, m_subject, _, _) in enumerate(misses)
                 if m_rule == rule and m_subject in (subject, "*")]
        if not found:
            unlisted.append(line)
            continue
        used.update(found)
        faults = [fault for index in found for fault in over_bounds(line, misses[index][2])]
        if faults:
            over.append(f"{line} (listed, but {', '.join(faults)})")
        else:
            print(f"MISS {line[5:]} (listed)")

    stale = [misses[index] for index in range(len(misses)) if index not in used]
    for line in unlisted:
        print(f"{line} (not listed)")
    for line in over:
        print(line)
    for rule, subject, _, _ in stale:
        print(f"STALE {rule}: {subject} is listed but no longer fails; take it off {args.misses}")
    print(f"listed_misses: {len(used)} listed misses, {len(over)} over their bounds, {len(unlisted)} unlisted failures, "
          f"{len(stale)} stale entries")
    return 1 if unlisted or over or stale else 0


if __name__ == "__main__":
    sys.exit(main())
