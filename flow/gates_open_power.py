#!/usr/bin/env python3
# ============================================================================
# gates_open_power.py : power table with every macro clock gate open
# ============================================================================

import argparse
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"gates_open_power: {path} is not a power table by instance")
        rows = [line.rstrip("\n").split("\t") for line in table]
    for row in rows:
        if len(row) != len(COLUMNS):
            sys.exit(f"gates_open_power: unparsed row in {path}: {' '.join(row)[:100]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Give each macro the power it draws with its clock pins running")
    parser.add_argument("gated", help="power table of the build with macro clock gates")
    parser.add_argument("open", help="power table of a build whose macro clocks run in every cycle")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    gated = read_table(arguments.gated)
    running = {row[0]: row for row in read_table(arguments.open) if row[0].endswith(".u_macro")}

    # Macros
    # A macro keeps its instance name and cell from one build to the next,
    # so its row is taken whole from the build whose clocks run.
    replaced = 0
    added_mw = 0.0
    for index, row in enumerate(gated):
        if not row[0].endswith(".u_macro"):
            continue
        other = running.get(row[0])
        if other is None or other[1] != row[1]:
            sys.exit(f"gates_open_power: {row[0]} ({row[1]}) has no match in {arguments.open}")
        added_mw += 1e3 * (float(other[5]) - float(row[5]))
        gated[index] = other
        replaced += 1
    if replaced != len(running) or replaced == 0:
        sys.exit(f"gates_open_power: {replaced} macros replaced of {len(running)}")

    with open(arguments.output, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for row in gated:
            table.write("\t".join(row) + "\n")
    print(f"gates_open_power: {replaced} macros with running clocks, {added_mw:+.2f} mW, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
