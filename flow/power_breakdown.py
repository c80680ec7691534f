#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by cell kind and by unit
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

TOLERANCE_MW = 0.1
ACCESS_MW = {"fakeram_256x64": 2.5}
ACCESS_OTHER_MW = 1.5
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("macro", "clock", "flops", "logic")

# Cell and name patterns
MACRO = re.compile(r"\.u_macro$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TREE = re.compile(r"^(clkbuf_|clkload)")
LEAF_KINDS = (("hold buffers", re.compile(r"^hold\d+$")),
              ("port buffers", re.compile(r"^(input|output)\d+$")),
              ("repair buffers", re.compile(r"^(rebuffer|split|wire|load_slew)\d+$")),
              ("scan enable buffers", re.compile(r"^scan_en_(leaf|branch)_")))


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_table(path):
    rows = []
    with open(path) as table:
        if tuple(table.readline().rstrip("\n").split("\t")) != COLUMNS:
            fail("%s: header is not %s" % (path, " ".join(COLUMNS)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or min(values) < 0:
                fail("%s line %d: unparsed row %r" % (path, number, line[:100]))
            rows.append((fields[0], fields[1], values))
    return rows


def read_figures(path):
    try:
        with open(path) as report:
            figures = json.load(report).get("checks", {}).get("power", {}).get("figures", {})
    except json.JSONDecodeError as error:
        fail("%s: %s" % (path, error))
    for name in FIGURES:
        if not isinstance(figures.get(name, {}).get("value"), (int, float)):
            fail("%s: figure checks.power.figures.%s is missing" % (path, name))
    return {name: float(figures[name]["value"]) for name in FIGURES}


# Connectivity, net to (instance, pin)
def read_netlist(path):
    nets = collections.defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if cell not in ("module", "wire", "input", "output", "assign"):
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                nets[net.strip().lstrip("\\")].append((name.lstrip("\\"), pin))
    return nets


def read_def(path):
    nets = collections.defaultdict(list)
    inside = header = False
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif inside and text.startswith("- "):
                net, _, text = text[2:].partition(" ")
                header = True
            if inside and header:
                connections = re.split(r"[+;]", text)[0]
                for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if name != "PIN":
                        nets[net.replace("\\", "")].append((name.replace("\\", ""), pin))
                header = connections == text
    return nets


# Buffers and inverters upstream of flop, gate and macro clock pins
def clock_tree(nets, cells):
    inputs = {name: net for net, connections in nets.items() for name, pin in connections if pin == "A"}
    sinks = [net for net, connections in nets.items() if any(
        "CLK" in pin.upper() and (FLOP.match(cells.get(name, "")) or GATE.match(cells.get(name, ""))
                                  or MACRO.search(name)) for name, pin in connections)]
    seen, tree = set(sinks), set()
    while sinks:
        for name, pin in nets[sinks.pop()]:
            if pin == "Y" and BUFFER.match(cells.get(name, "")) and name not in tree:
                tree.add(name)
                upstream = inputs.get(name)
                if upstream and upstream not in seen:
                    seen.add(upstream)
                    sinks.append(upstream)
    if tree - set(cells):
        fail("clock tree cell %s is not in the power table" % min(tree - set(cells)))
    return tree


def kind(name, cell, tree):
    leaf = name.rsplit(".", 1)[-1]
    if PHYSICAL.match(cell):
        return "fill, decap, tap, tie"
    if MACRO.search(name):
        return "macro " + cell
    if GATE.match(cell):
        return "clock gates, macro pins" if name.endswith("clock_gate.u_icg") else "clock gates, lanes and staging"
    if FLOP.match(cell):
        return "flops"
    if TREE.match(leaf) or name in tree:
        return "clock tree buffers"
    return next((label for label, pattern in LEAF_KINDS if pattern.match(leaf)), "combinational logic")


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power table by cell kind and by unit.")
    parser.add_argument("signoff", help="sign-off output folder holding power/instances.tsv and report.json")
    parser.add_argument("connectivity", nargs="?", help="routed DEF or netlist, to find buffers on clock nets")
    parser.add_argument("-o", "--output", help="TSV file for the sums")
    arguments = parser.parse_args()

    # Inputs
    table_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    report_path = os.path.join(arguments.signoff, "report.json")
    for path in (table_path, report_path, arguments.connectivity):
        if path and not os.path.isfile(path):
            fail("missing file %s" % path)
    rows = read_table(table_path)
    figures = read_figures(report_path)
    cells = {name: cell for name, cell, _ in rows}
    tree = set()
    if arguments.connectivity:
        reader = read_def if arguments.connectivity.endswith(".def") else read_netlist
        tree = clock_tree(reader(arguments.connectivity), cells)

    # Sums
    kinds = {label: [0, 0.0, 0.0, 0.0, 0.0] for label in ("clock gates, macro pins", "clock gates, lanes and staging")}
    units = collections.defaultdict(lambda: [0] + [0.0] * len(PARTS))
    access = 0.0
    for name, cell, values in rows:
        label = kind(name, cell, tree)
        entry = kinds.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0])
        entry[:] = [entry[0] + 1] + [sum(pair) for pair in zip(entry[1:], values)]
        unit = units[name.split(".", 1)[0] if "." in name else "(no unit)"]
        unit[0] += 1
        unit[1 + next((index for index, part in enumerate(PARTS) if label.startswith(part)), 3)] += values[3]
        access += ACCESS_MW.get(cell, ACCESS_OTHER_MW) if label.startswith("macro") else 0.0
    table = [sum(values[index] for _, _, values in rows) for index in range(4)]
    macros, clock, flops = [sum(entry[4] for label, entry in kinds.items() if label.startswith(part))
                            for part in PARTS[:3]]

    # Reconciliation
    checks = (("power_mw", table[3] + access), ("internal_power_mw", table[0]),
              ("switching_power_mw", table[1]), ("leakage_power_mw", table[2]),
              ("clock_power_mw", clock), ("sequential_power_mw", flops),
              ("combinational_power_mw", table[3] - clock - flops - macros), ("macro_power_mw", macros + access))
    totals = (("table columns", sum(table[:3])), ("kinds", sum(entry[4] for entry in kinds.values())),
              ("units", sum(sum(unit[1:]) for unit in units.values())))
    bad = [name + " against table total" for name, value in totals if abs(value - table[3]) > TOLERANCE_MW]
    records = []

    # Kind table
    print("%-32s %8s %11s %11s %11s %11s" % ("kind", "count", "internal", "switching", "leakage", "total mW"))
    for label, entry in sorted(kinds.items(), key=lambda item: -item[1][4]):
        print("%-32s %8d %11.4f %11.4f %11.4f %11.4f" % (label, *entry))
        records.append(("kind", label, entry[0], *entry[1:], ""))
    print("%-32s %8d %11.4f %11.4f %11.4f %11.4f" % ("table", len(rows), *table))
    print("clock nets carry %d buffers and inverters, %d of them without a clock tree name"
          % (len(tree), sum(1 for name in tree if not TREE.match(name.rsplit(".", 1)[-1])))
          if arguments.connectivity else "clock tree buffers found by name only")

    # Unit table
    print("\n%-20s %8s %11s %11s %11s %11s %11s" % ("unit", "count", *PARTS, "total mW"))
    for name in sorted(units):
        unit = units[name]
        print("%-20s %8d %11.4f %11.4f %11.4f %11.4f %11.4f" % (name, *unit, sum(unit[1:])))
        records += [("unit", "%s %s" % (name, part), unit[0], "", "", "", value, "")
                    for part, value in zip(PARTS, unit[1:])]

    # Figure table
    print("\n%-32s %11s %11s %11s" % ("figure", "report", "sums", "difference"))
    for name, value in checks:
        difference = round(figures[name] - value, 4) + 0.0
        print("%-32s %11.4f %11.4f %11.4f" % (name, figures[name], value, difference))
        records.append(("figure", name, "", "", "", "", value, figures[name]))
        if abs(difference) > TOLERANCE_MW:
            bad.append(name)
    print("power_mw less table total %.4f mW, specification's macro access power %.4f mW"
          % (figures["power_mw"] - table[3], access))

    if arguments.output:
        with open(arguments.output, "w") as sheet:
            sheet.write("section\tname\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\treport_mw\n")
            for record in records:
                sheet.write("\t".join(("%.6f" % value if isinstance(value, float) else str(value))
                                      for value in record) + "\n")
    if bad:
        fail("sums do not reconcile within %.1f mW: %s" % (TOLERANCE_MW, ", ".join(bad)))


if __name__ == "__main__":
    main()
