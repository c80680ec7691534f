#!/usr/bin/env python3
# ============================================================================
# design_figures.py : placed cells, SLVT share and BIST length
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

CELL_CEILING = 106000
SLVT_LIMIT_PERCENT = 28.0
BIST_LIMIT_CYCLES = 12000
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item:<18} {detail}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Cells of the DEF
# ----------------------------------------------------------------------------
def components(path):
    masters = []
    declared = None
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path} declares {declared} components and holds {len(masters)}")
    return masters


def cell_items(path):
    misses = 0
    masters = components(path)
    physical = sum(1 for master in masters if PHYSICAL_ONLY.match(master))
    cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    macros = len(masters) - physical - len(cells)
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))

    misses += report(0 < len(cells) <= CELL_CEILING, "placed_cells",
                     f"{len(cells):,} standard cells ({physical:,} taps, fill and decap, and {macros} macros "
                     f"left out), ceiling {CELL_CEILING:,}")
    share = 100.0 * slvt / len(cells) if cells else 100.0
    misses += report(bool(cells) and share <= SLVT_LIMIT_PERCENT, "slvt_share",
                     f"{slvt:,} of {len(cells):,} cells SLVT, {share:.1f}%, limit {SLVT_LIMIT_PERCENT:g}%")
    return misses


# ----------------------------------------------------------------------------
# BIST length from the bench
# ----------------------------------------------------------------------------
def bist_from_log(path):
    with open(path, errors="replace") as source:
        lines = source.read().splitlines()
    figures = {int(match.group(1)) for match in (re.match(r"^FIGURE bist_cycles (\d+)\s*$", line) for line in lines)
               if match}
    if not figures:
        raise ValueError(f"{path} prints no FIGURE bist_cycles")
    if len(figures) > 1:
        raise ValueError(f"{path} prints several bist_cycles figures: {sorted(figures)}")
    if "BENCH PASS" not in [line.strip() for line in lines] or any("BENCH FAIL" in line for line in lines):
        raise ValueError(f"{path} does not end in BENCH PASS")
    return figures.pop()


# The report names the hash of every source it read. A figure from sources
# that have changed since is refused rather than taken as current.
def bist_from_report(path):
    with open(path) as source:
        signoff = json.load(source)
    figure = signoff.get("figures", {}).get("bench_bist_cycles")
    if figure is None:
        raise ValueError(f"{path} has no figure bench_bist_cycles")
    changed = []
    for name, digest in signoff.get("inputs", {}).items():
        try:
            with open(name, "rb") as source:
                if hashlib.sha256(source.read()).hexdigest() != digest:
                    changed.append(name)
        except OSError:
            changed.append(name)
    if changed:
        raise ValueError(f"{path} is older than {', '.join(changed[:3])}{' and more' if len(changed) > 3 else ''}")
    return int(figure)


def bist_items(path):
    try:
        cycles = bist_from_report(path) if path.endswith(".json") else bist_from_log(path)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        return report(False, "bist_cycles", str(error))
    return report(cycles <= BIST_LIMIT_CYCLES, "bist_cycles",
                  f"{cycles:,} cycles to bist_done, from {path}, limit {BIST_LIMIT_CYCLES:,}")


def main():
    parser = argparse.ArgumentParser(description="Design figures of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("bist", help="bench log with FIGURE bist_cycles, or a sign-off report.json")
    arguments = parser.parse_args()

    misses = 0
    try:
        misses += cell_items(arguments.def_file)
    except (OSError, ValueError) as error:
        misses += report(False, "placed_cells", str(error))
        misses += report(False, "slvt_share", "no cell count")
    misses += bist_items(arguments.bist)

    print(f"design_figures: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
