#!/usr/bin/env python3
# ============================================================================
# macro_setup.py : setup slack into the SRAM macros' input pins
# ============================================================================

import argparse
import os
import re
import sys

LIMIT_PS = 40.0
GATE_ENABLE = re.compile(r"^u_\w+\.u_(read_|write_)?clock_gate\.u_icg/ENA$")
MACROS = ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item:<18} {detail}")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Pins to judge
# ----------------------------------------------------------------------------
def liberty_inputs(path):
    """Input pins and buses of a macro's Liberty file that are not clocks."""
    inputs = set()
    depth = 0
    group = None
    with open(path) as source:
        for line in source:
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{', line)
            if match and group is None:
                group = {"name": match.group(2), "depth": depth + 1, "input": False, "clock": False}
            elif group is not None and depth == group["depth"]:
                if re.match(r"\s*direction\s*:\s*input\s*;", line):
                    group["input"] = True
                if re.match(r"\s*clock\s*:\s*true\s*;", line):
                    group["clock"] = True
            depth += line.count("{") - line.count("}")
            if group is not None and depth < group["depth"]:
                if group["input"] and not group["clock"]:
                    inputs.add(group["name"])
                group = None
    if not inputs:
        raise ValueError(f"{path} gives no input pin")
    return inputs


def judged_pin(pin, inputs):
    """Whether an instance pin such as u_x.u_macro/addr_in[3] is a macro input."""
    return pin.rsplit("/", 1)[-1].split("[")[0] in inputs and "/" in pin and pin.rsplit("/", 1)[0].endswith("u_macro")


def gate_pin(pin):
    """Whether a pin is the enable of a macro clock gate."""
    return GATE_ENABLE.match(pin) is not None


def gate_item(found, expected, label):
    """The count of macro clock gate enables against the build's."""
    return report(len(found) == expected, "macro_gates",
                  f"{label}: {len(found)} macro clock gate enables with a setup path, {expected} expected")


# ----------------------------------------------------------------------------
# Slack per macro
# ----------------------------------------------------------------------------
def macro_items(slacks, constant, without, label):
    """slacks maps pin to ps; constant and without are pin sets."""
    misses = 0
    instances = sorted({pin.rsplit("/", 1)[0] for pin in list(slacks) + list(constant) + list(without)})
    for instance in instances:
        timed = {pin: slack for pin, slack in slacks.items() if pin.rsplit("/", 1)[0] == instance}
        if not timed:
            misses += report(False, instance, f"{label}: no input pin with a setup path")
            continue
        worst = min(timed, key=timed.get)
        misses += report(timed[worst] >= LIMIT_PS, instance,
                         f"{label}: worst {timed[worst]:.1f} ps at {worst.rsplit('/', 1)[1]} over {len(timed)} pins, "
                         f"limit {LIMIT_PS:g} ps")
    if slacks:
        worst = min(slacks, key=slacks.get)
        print(f"{label}: worst macro input slack {slacks[worst]:.1f} ps at {worst}")
    return misses, len(instances)


# ----------------------------------------------------------------------------
# Sign-off timing
# ----------------------------------------------------------------------------
# Each record of the timing facts is a tab-separated row. The rows read here
# are 'macro_pin PIN' and 'slack max ROLE TOP_PORT SLACK_NS PIN START'.
def signoff(arguments, inputs):
    if len(arguments.reports) != 1:
        given = ", ".join(arguments.reports) if arguments.reports else "none"
        return report(False, "macro_setup", f"needs exactly one sign-off timing report, given {len(arguments.reports)} ({given})")
    path = arguments.reports[0]
    try:
        with open(path) as source:
            rows = [line.rstrip("\n").split("\t") for line in source]
    except OSError:
        return report(False, "macro_setup", f"no sign-off timing report at {path}")
    if not any(row[0] == "slack" for row in rows):
        return report(False, "macro_setup", f"no slack rows in {path}")
    print(f"macro_setup: sign-off timing from {path}")

    expected = {row[1] for row in rows if row[0] == "macro_pin" and len(row) > 1 and judged_pin(row[1], inputs)}
    gates = {row[5] for row in rows if row[0] == "slack" and len(row) >= 6 and row[1] == "max" and gate_pin(row[5])}
    slacks = {}
    for row in rows:
        if row[0] == "slack" and len(row) >= 6 and row[1] == "max" and (row[5] in expected or row[5] in gates):
            try:
                slack = 1000.0 * float(row[4])
            except ValueError:
                return report(False, "macro_setup", f"unread slack row in {path}: {' '.join(row)}")
            slacks[row[5]] = min(slack, slacks.get(row[5], slack))
    without = expected - set(slacks)

    misses, macros = macro_items(slacks, set(), without, "sign-off")
    macros -= len(gates)
    misses += gate_item(gates, arguments.gates, "sign-off")
    misses += report(bool(expected) and bool(slacks), "macro_pins",
                     f"{len(expected)} input pins on {macros} macros, {len(slacks) - len(gates)} with a setup path, {len(without)} "
                     f"without (constant in func mode, or unconstrained, which the sign-off's own check judges)")
    return misses


# ----------------------------------------------------------------------------
# Flow estimate
# ----------------------------------------------------------------------------
def estimate(arguments, inputs):
    try:
        with open(arguments.report) as source:
            lines = source.read().splitlines()
    except OSError:
        return report(False, "macro_setup", f"no flow estimate at {arguments.report}")
    if not lines or not lines[-1].startswith("# end, "):
        return report(False, "macro_setup", f"{arguments.report} is cut short")
    print(f"macro_setup: flow estimate from {arguments.report}, not sign-off timing")

    slacks = {}
    constant = set()
    unconstrained = set()
    misses = 0
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not (judged_pin(fields[0], inputs) or gate_pin(fields[0])):
            misses += report(False, "macro_setup", f"unread line in {arguments.report}: {line}")
            continue
        pin, value = fields
        if value == "constant":
            constant.add(pin)
            continue
        try:
            slack = float(value)
        except ValueError:
            unconstrained.add(pin)
            continue
        if abs(slack) > 1e20:
            unconstrained.add(pin)
        else:
            slacks[pin] = slack

    found, macros = macro_items(slacks, constant, unconstrained, "estimate")
    misses += found
    gates = {pin for pin in slacks if gate_pin(pin)}
    macros -= len(gates)
    misses += gate_item(gates, arguments.gates, "estimate")
    detail = (f"{len(slacks) - len(gates) + len(constant) + len(unconstrained)} input pins on {macros} macros, "
              f"{len(slacks) - len(gates)} timed, "
              f"{len(constant)} constant in func mode, {len(unconstrained)} unconstrained")
    if unconstrained:
        detail += f" ({', '.join(sorted(unconstrained)[:3])})"
    misses += report(bool(slacks) and not unconstrained, "macro_pins", detail)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Setup slack into the macros' input pins")
    parser.add_argument("--liberty", required=True, help="folder of the macros' Liberty files")
    parser.add_argument("--gates", type=int, default=0, help="macro clock gates that the build holds")
    modes = parser.add_subparsers(dest="mode", required=True)
    mode = modes.add_parser("signoff", help="timing facts of one sign-off run")
    mode.add_argument("reports", nargs="*")
    mode = modes.add_parser("estimate", help="report of checks/macro_setup.tcl")
    mode.add_argument("report")
    arguments = parser.parse_args()

    try:
        inputs = set()
        for macro in MACROS:
            inputs |= liberty_inputs(os.path.join(arguments.liberty, f"{macro}.lib"))
        misses = signoff(arguments, inputs) if arguments.mode == "signoff" else estimate(arguments, inputs)
    except (OSError, ValueError) as error:
        misses = report(False, "macro_setup", str(error))

    label = "sign-off" if arguments.mode == "signoff" else "flow estimate"
    print(f"macro_setup ({label}): {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
