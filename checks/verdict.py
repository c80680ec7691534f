#!/usr/bin/env python3
# ============================================================================
# verdict.py : items of a simulation log, judged complete
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Judge the PASS and FAIL items of a simulation log")
    parser.add_argument("name", help="check name for the closing line")
    parser.add_argument("log")
    parser.add_argument("status", type=int, help="exit status of the simulation")
    parser.add_argument("closing", help="start of the line that the testbench prints last")
    parser.add_argument("items", nargs="+", help="items that must each have a result")
    arguments = parser.parse_args()

    misses = 0
    try:
        with open(arguments.log, errors="replace") as source:
            lines = source.read().splitlines()
    except OSError:
        lines = None
        print(f"FAIL {arguments.name:<18} cannot read {arguments.log}")
        misses += 1

    results = {}
    closed = False
    for line in lines or []:
        match = re.match(r"^(PASS|FAIL) (\S+)", line)
        if match:
            print(line)
            results.setdefault(match.group(2), []).append(match.group(1))
            misses += match.group(1) == "FAIL"
        elif line.startswith(arguments.closing):
            closed = True

    for item in arguments.items:
        if item not in results:
            print(f"FAIL {item:<18} no result in {arguments.log}")
            misses += 1
    if lines is not None and (arguments.status != 0 or not closed):
        print(f"FAIL {'simulation':<18} exit status {arguments.status}, "
              f"{'closing line found' if closed else 'no closing line'} in {arguments.log}")
        misses += 1

    print(f"{arguments.name}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
