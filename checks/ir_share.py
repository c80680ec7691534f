#!/usr/bin/env python3
# ============================================================================
# ir_share.py : a layout's static drop against the block's side of the limit
# ============================================================================

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
SECTION = "3 Supplies"
HEADER = ("Build", "Top's share, VDD", "Top's share, VSS")


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item:<18} {detail}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Shares of the integration notes
# ----------------------------------------------------------------------------
def section_lines(path, title):
    """Lines of one numbered section of an RST document."""
    with open(path) as source:
        lines = source.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        underlined = re.fullmatch(r"=+", lines[index + 1]) and len(lines[index + 1]) >= len(lines[index])
        if not underlined or not lines[index].strip():
            continue
        if start is not None:
            return lines[start:index]
        if lines[index].strip() == title:
            start = index + 2
    if start is None:
        raise ValueError(f"{path} has no section '{title}'")
    return lines[start:]


def simple_tables(lines):
    """Rows of each simple table, split at the columns of its rules."""
    rule = re.compile(r"^=+( +=+)+$")
    tables = []
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows = []
        rules = 1
        index += 1
        while index < len(lines) and rules < 3:
            line = lines[index]
            if rule.match(line):
                rules += 1
            elif line.strip():
                cells = [line[start:end if column < len(spans) - 1 else None].strip()
                         for column, (start, end) in enumerate(spans)]
                rows.append(cells)
            index += 1
        tables.append(rows)
    return tables


def top_shares(path, build):
    """The top's share in mV on each rail over one build."""
    for rows in simple_tables(section_lines(path, SECTION)):
        if not rows or tuple(rows[0]) != HEADER:
            continue
        for cells in rows[1:]:
            if cells[0] != build:
                continue
            shares = {}
            for rail, cell in zip(RAILS, cells[1:]):
                match = re.match(r"(\d+(?:\.\d+)?) mV\b", cell)
                if not match:
                    raise ValueError(f"share '{cell}' of {build} on {rail} is not in mV")
                shares[rail] = float(match.group(1))
            return shares
        raise ValueError(f"the share table of section {SECTION} has no row '{build}'")
    raise ValueError(f"section {SECTION} of {path} has no table headed {', '.join(HEADER)}")


# ----------------------------------------------------------------------------
# Drops of the sign-off report
# ----------------------------------------------------------------------------
def signoff_drops(path):
    """Drop in percent and the percent limit of each rail, and the supply in mV."""
    with open(path) as source:
        result = json.load(source)
    check = result["checks"]["ir"]
    figures = check["figures"]
    supply_mv = 100.0 * figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"]
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        text = re.match(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\)", item["text"])
        if not text:
            raise ValueError(f"item {item['name']} reads '{item['text']}'")
        drops[match.group(1)] = (float(text.group(1)), float(text.group(2)))
    for rail in RAILS:
        if rail not in drops:
            raise ValueError(f"{path} has no drop of {rail}")
    return drops, supply_mv


def main():
    parser = argparse.ArgumentParser(description="Hold each rail's static drop to the block's side of the limit")
    parser.add_argument("--notes", required=True, help="integration notes with the table of the top's shares")
    parser.add_argument("--build", required=True, help="row of that table")
    parser.add_argument("report", help="report.json of the layout's sign-off run")
    arguments = parser.parse_args()

    try:
        shares = top_shares(arguments.notes, arguments.build)
        drops, supply_mv = signoff_drops(arguments.report)
    except (OSError, KeyError, TypeError, ValueError, ZeroDivisionError, json.JSONDecodeError) as error:
        print(f"FAIL ir_share          {type(error).__name__}: {error}")
        return 1

    misses = 0
    for rail in RAILS:
        percent, limit_percent = drops[rail]
        drop_mv = percent * supply_mv / 100.0
        side_mv = limit_percent * supply_mv / 100.0 - shares[rail]
        misses += report(drop_mv <= side_mv, f"ir_share/{rail}",
                         f"{drop_mv:.2f} mV (at most {side_mv:.2f}: {limit_percent:g}% of {supply_mv:.0f} mV less the "
                         f"top's {shares[rail]:g} mV over {arguments.build})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
