#!/usr/bin/env python3
# ============================================================================
# power_estimate.py : flow power estimate with the macro access power
# ============================================================================

import argparse
import sys
import tomllib

GROUPS = ("sequential", "combinational", "clock", "macro", "total")
COLUMNS = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")


def read_rows(path, key, columns):
    rows = {}
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != [key, *columns]:
        raise ValueError(f"{path} does not start with the columns {key}, {', '.join(columns)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns) + 1:
            raise ValueError(f"{path}: row '{line}' has {len(fields)} fields")
        rows[fields[0]] = [float(field) for field in fields[1:]]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Add the specification's macro access power to the flow's estimate")
    parser.add_argument("power", help="groups from power_estimate.tcl")
    parser.add_argument("macros", help="macro counts from power_estimate.tcl")
    parser.add_argument("limits", help="limits file with [power] macro_mw")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        groups = read_rows(arguments.power, "group", COLUMNS)
        counts = read_rows(arguments.macros, "macro", ("count",))
        with open(arguments.limits, "rb") as source:
            access_mw = tomllib.load(source)["power"]["macro_mw"]
    except KeyError:
        print(f"power_estimate: FAIL no [power] macro_mw in {arguments.limits}")
        return 1
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_estimate: FAIL {error}")
        return 1

    missing = [group for group in GROUPS if group not in groups]
    unpriced = [macro for macro, (count,) in counts.items() if count and macro not in access_mw]
    if missing or unpriced or not any(count for (count,) in counts.values()):
        print(f"power_estimate: FAIL groups missing {missing or 'none'}, macros without access power "
              f"{unpriced or 'none'}, {int(sum(count for (count,) in counts.values()))} macros")
        return 1

    # Access power is the specification's, charged to every macro in full.
    access = sum(count * access_mw[macro] for macro, (count,) in counts.items())
    macros = int(sum(count for (count,) in counts.values()))
    estimate = groups["total"][3] + access

    with open(arguments.output, "w") as output:
        print("figure\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw", file=output)
        for group in GROUPS:
            print(group + "".join(f"\t{value:.3f}" for value in groups[group]), file=output)
        print(f"macro_access\t\t\t\t{access:.3f}", file=output)
        print(f"power_mw\t\t\t\t{estimate:.3f}", file=output)

    for group in GROUPS:
        internal, switching, leakage, total = groups[group]
        print(f"power_estimate: {group:<14} {total:9.3f} mW  internal {internal:8.3f}  "
              f"switching {switching:8.3f}  leakage {leakage:7.3f}")
    print(f"power_estimate: macro access   {access:9.3f} mW  {macros} macros")
    print(f"power_estimate: power_mw       {estimate:9.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
