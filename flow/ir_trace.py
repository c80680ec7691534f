#!/usr/bin/env python3
# ============================================================================
# ir_trace.py : worst drops of the IR trace, one table
# ============================================================================

import argparse
import re
import sys

ANALYSES = [
    ("stock", "flow default, SS", "pins of the block"),
    ("workload", "workload at TT", "pins of the block"),
    ("straps", "flow default, SS", "M9 straps, full length"),
    ("workload_straps", "workload at TT", "M9 straps, full length"),
    ("workload_ends", "workload at TT", "M9 straps, both ends"),
]
NETS = ("VDD", "VSS")
FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+)",
    "supply_v": r"Supply voltage\s*:\s*(\S+)",
    "drop_v": r"Worstcase IR drop\s*:\s*(\S+)",
    "percent": r"Percentage drop\s*:\s*(\S+)",
}


def parse(path):
    figures = {}
    current = None
    with open(path, errors="replace") as log:
        for line in log:
            start = re.match(r"ir_trace analysis (\S+) net (\S+)", line)
            if start:
                current = (start.group(1), start.group(2))
                figures[current] = {}
                continue
            if current is None:
                continue
            for field, pattern in FIELDS.items():
                found = re.match(pattern, line.strip())
                if found:
                    figures[current][field] = float(found.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulate the worst drops of the IR trace")
    parser.add_argument("table", help="TSV file to write")
    parser.add_argument("logs", nargs="+", help="logs of the analysis sessions")
    arguments = parser.parse_args()

    figures = {}
    for path in arguments.logs:
        try:
            figures.update(parse(path))
        except OSError as error:
            print(f"ir_trace: cannot read {path}: {error}")
            return 1

    rows = []
    missing = []
    for name, power, sources in ANALYSES:
        for net in NETS:
            entry = figures.get((name, net), {})
            if set(entry) != set(FIELDS):
                missing.append(f"{name}/{net}")
                continue
            rows.append((name, net, power, sources, entry))
    if missing:
        print("ir_trace: no figures for " + ", ".join(missing))
        return 1

    with open(arguments.table, "w") as table:
        table.write("analysis\tnet\tpower\tsources\tpower_mw\tsupply_v\tdrop_mv\tdrop_percent\n")
        for name, net, power, sources, entry in rows:
            table.write(f"{name}\t{net}\t{power}\t{sources}\t{entry['power_w'] * 1e3:.1f}\t"
                        f"{entry['supply_v']:.2f}\t{entry['drop_v'] * 1e3:.1f}\t{entry['percent']:.2f}\n")

    print(f"{'analysis':<16} {'net':<4} {'power':<17} {'sources':<23} {'mW':>6} {'mV':>6} {'%':>6}")
    for name, net, power, sources, entry in rows:
        print(f"{name:<16} {net:<4} {power:<17} {sources:<23} {entry['power_w'] * 1e3:6.1f} "
              f"{entry['drop_v'] * 1e3:6.1f} {entry['percent']:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
