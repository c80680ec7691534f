#!/usr/bin/env python3
# ============================================================================
# strap_gaps.py : distance from macro edges to the nearest M5 strap
# ============================================================================

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
HALO_UM = 1.0
BACK_UM = 2.0


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def macro_sizes(lef_dir, masters):
    """Width and height in um of each macro master, from its LEF."""
    sizes = {}
    for master in masters:
        with open(f"{lef_dir}/{master}.lef") as source:
            match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read())
        if not match:
            raise ValueError(f"{master}.lef gives no SIZE")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, lef_dir):
    """Fixed macros as (name, x1, y1, x2, y2) and the vertical M5 straps of each rail."""
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"- (\S+) (fake\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not found:
        raise ValueError(f"{path} has no fixed macro")
    sizes = macro_sizes(lef_dir, {master for _, master, *_ in found})
    macros = []
    for name, master, x, y, orient in found:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = int(x) / units, int(y) / units
        macros.append((name, x1, y1, x1 + width, y1 + height))

    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for rail in RAILS:
        start = special.find(f"- {rail} ")
        if start < 0:
            raise ValueError(f"{path} has no special net {rail}")
        wiring = special[start:special.index(";", start)]
        pattern = r"(?:ROUTED|NEW) M5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for x1, y1, x2, y2 in re.findall(pattern, wiring):
            if x2 not in ("*", x1) or y2 == "*":
                continue
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(rail, []).append((int(x1) / units, low / units, high / units))
        if rail not in straps:
            raise ValueError(f"{path} has no vertical M5 strap on {rail}")
    return macros, straps


# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
def side_gaps(macros, straps):
    """For each macro side with rows beside it, the distance from the rows'
    edge to the nearest strap of each rail that runs past the macro's middle."""
    gaps = []
    for name, x1, y1, x2, y2 in macros:
        middle = (y1 + y2) / 2
        for side, edge, direction in (("west", x1 - HALO_UM, -1), ("east", x2 + HALO_UM, 1)):
            backed = any(other[0] != name and other[2] < middle < other[4] and
                         0 <= (x1 - other[3] if direction < 0 else other[1] - x2) < BACK_UM
                         for other in macros)
            if backed:
                continue
            distances = []
            for rail in RAILS:
                beside = [abs(x - edge) for x, low, high in straps[rail]
                          if low <= middle <= high and (x - edge) * direction >= 0]
                distances.append(min(beside) if beside else float("inf"))
            gaps.append((max(distances), name, side, edge, distances))
    return sorted(gaps, reverse=True)


def main():
    parser = argparse.ArgumentParser(description="Distance from each macro side to the nearest M5 strap")
    parser.add_argument("def_file", help="DEF with the supply straps")
    parser.add_argument("lef_dir", help="folder of the macros' LEF files")
    parser.add_argument("--lines", type=int, default=12, help="widest gaps shown")
    arguments = parser.parse_args()

    try:
        macros, straps = read_def(arguments.def_file, arguments.lef_dir)
    except (OSError, AttributeError, ValueError) as error:
        print(f"strap_gaps: {error}")
        return 1
    gaps = side_gaps(macros, straps)
    if not gaps:
        print("strap_gaps: no macro side has rows beside it")
        return 1

    print(f"{'gap, um':>8}  {'VDD':>6}  {'VSS':>6}  {'rows end, um':>12}  macro side")
    for gap, name, side, edge, distances in gaps[:arguments.lines]:
        print(f"{gap:8.3f}  {distances[0]:6.3f}  {distances[1]:6.3f}  {edge:12.3f}  {name} {side}")
    print(f"strap_gaps: worst {gaps[0][0]:.3f} um over {len(gaps)} macro sides")
    return 0


if __name__ == "__main__":
    sys.exit(main())
