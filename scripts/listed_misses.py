#!/usr/bin/env python3
"""Judge a check's log against the misses listed for it.

Each entry names a rule and the instance that it fails on, or * for a rule
of the whole layout. Fails on a FAIL line that no entry lists, on a listed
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
                sys.exit(f"{path}:{number}: want RULE INSTANCE REASON")
            misses.append((fields[0], fields[1], fields[2]))
    return misses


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
    for line in lines:
        match = re.match(r"^FAIL (\S+): (\S+)", line)
        if not match:
            continue
        rule, subject = match.groups()
        found = [index for index, (m_rule, m_subject, _) in enumerate(misses)
                 if m_rule == rule and m_subject in (subject, "*")]
        if found:
            used.update(found)
            print(f"MISS {line[5:]} (listed)")
        else:
            unlisted.append(line)

    stale = [misses[index] for index in range(len(misses)) if index not in used]
    for line in unlisted:
        print(f"{line} (not listed)")
    for rule, subject, _ in stale:
        print(f"STALE {rule}: {subject} is listed but no longer fails; take it off {args.misses}")
    print(f"listed_misses: {len(used)} listed misses, {len(unlisted)} unlisted failures, {len(stale)} stale entries")
    return 1 if unlisted or stale else 0


if __name__ == "__main__":
    sys.exit(main())
