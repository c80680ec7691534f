#!/usr/bin/env python3
# ============================================================================
# handoff_views.py : hand-off views against the routed layout
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]
PIN_HALO_UM = 0.1
KEEPOUT_UM = 14.0

# About 1% of the period
TIMING_TOLERANCE_PS = 10.0

# Files of the package, the timing views apart
PACKAGE_FILES = ["cps_interp.gds", "cps_interp.lef", "cps_interp.v", "cps_interp.spef", "cps_interp_pins.txt",
                 "cps_interp_scan_map.txt", "cps_interp_memory_map.txt",
                 "cps_interp.sdc", "cps_interp_shift.sdc", "cps_interp_bist.sdc"]
MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "typical", "fast"]

# Period, the values of test_mode, scan_en and bist_en, and the budgets of
# the tile, setup, quad and other ports (cps_interp Integration Notes,
# section 4). The func and bist period is the speed grade's, and the other
# ports take half of it.
CORE_PERIOD_PS = 943.0
SHIFT_PERIOD_PS = 4000.0
LINK_BUDGETS_PS = (380.0, 470.0, 425.0)


def mode_constraints(period):
    return {
        "func":  (period, {"test_mode": 0, "scan_en": 0, "bist_en": 0}, LINK_BUDGETS_PS + (period / 2,)),
        "shift": (SHIFT_PERIOD_PS, {"test_mode": 1, "scan_en": 1, "bist_en": 0}, (SHIFT_PERIOD_PS / 2,) * 4),
        "bist":  (period, {"test_mode": 0, "scan_en": 0, "bist_en": 1}, LINK_BUDGETS_PS + (period / 2,)),
    }


SCAN_CHAINS = 16
SCAN_BALANCE_PERCENT = 2.0
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASS_CELL = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")

# Controllers and their memories (cps_interp Integration Notes, section 6)
MEMORY_GROUPS = {
    "u_mbist_west":  ("bist_fail[0]", [f"u_ratemap{index}.u_macro" for index in range(4)]
                                      + [f"u_tileq{index}.u_macro" for index in range(5)]),
    "u_mbist_north": ("bist_fail[1]", [f"u_coeff{index}.u_macro" for index in range(5)]),
    "u_mbist_east":  ("bist_fail[2]", [f"u_staging{index}.u_macro" for index in range(6)]),
}
MARCH_OPERATIONS = 10
BACKGROUNDS = 2
START_AND_DRAIN = 6

# Edge and layer of every port (cps_interp Integration Notes, section 2)
EDGES = [
    (re.compile(r"^tile_(valid|ready|data\[\d+\])$"), "west", "M4"),
    (re.compile(r"^setup_(valid|ready|data\[\d+\])$"), "north", "M5"),
    (re.compile(r"^quad_(valid|ready|data\[\d+\])$"), "east", "M4"),
    (re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|bist_en|bist_done|bist_fail\[\d+\])$"),
     "south", "M5"),
]
LINKS = [
    ("tile", re.compile(r"^tile_")),
    ("setup", re.compile(r"^setup_")),
    ("quad", re.compile(r"^quad_")),
    ("other", re.compile(r"")),
]


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item:<22} {detail}")
    return 0 if passed else 1


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=1e-6):
    return (outer[0] - slack <= inner[0] and outer[1] - slack <= inner[1] and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


def uncovered(box, rects):
    """Rectangles of box that no rect covers, in slabs between x edges."""
    x1, y1, x2, y2 = box
    inside = [(max(r[0], x1), max(r[1], y1), min(r[2], x2), min(r[3], y2)) for r in rects if overlaps(r, box)]
    edges = sorted({x1, x2} | {r[0] for r in inside} | {r[2] for r in inside})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((r[1], r[3]) for r in inside if r[0] <= left and r[2] >= right)
        y = y1
        for low, high in spans:
            if low > y:
                pieces.append((left, y, right, low))
            y = max(y, high)
        if y < y2:
            pieces.append((left, y, right, y2))
    return pieces


# ----------------------------------------------------------------------------
# DEF ports and outline
# ----------------------------------------------------------------------------
def read_def_ports(path):
    """Die box, signal ports {name: (direction, layer, box)} and supply
    ports {name: (use, [(layer, box)])}, all in um."""
    dbu = 1000
    die = None
    signals = {}
    supplies = {}
    words = []
    with open(path) as source:
        for line in source:
            head = line.split()[:1]
            if head == ["UNITS"]:
                dbu = int(line.split()[3])
            elif head == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / dbu for value in numbers[:4])
            elif head == ["PINS"]:
                words = []
                for line in source:
                    if line.startswith("END PINS"):
                        break
                    words += line.split()
                break
    text = " ".join(words)
    for entry in text.split(" ;"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise ValueError(f"{path}: port {name} is not placed in orientation N")
        px, py = int(place.group(1)), int(place.group(2))
        shapes = [(layer, ((px + int(ax)) / dbu, (py + int(ay)) / dbu, (px + int(bx)) / dbu, (py + int(by)) / dbu))
                  for layer, ax, ay, bx, by in
                  re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, shapes)
        else:
            if len(shapes) != 1:
                raise ValueError(f"{path}: port {name} has {len(shapes)} shapes")
            signals[name] = (direction, shapes[0][0], shapes[0][1])
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, signals, supplies


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = layer = None
    in_obs = False
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
    return size, pins, obstructions


def def_units(path):
    """Database units per um of a DEF."""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    raise SystemExit(f"{path}: no UNITS line")


def keepout_box(die, dbu):
    """The keep-out, rounded outward to the database grid as the floorplan
    draws it, since at 60% of some widths its edges fall between units."""
    centre_x = die[0] + 0.6 * (die[2] - die[0])
    centre_y = die[1] + 0.4 * (die[3] - die[1])
    half = KEEPOUT_UM / 2
    exact = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    return (math.floor(round(exact[0] * dbu, 6)) / dbu, math.floor(round(exact[1] * dbu, 6)) / dbu,
            math.ceil(round(exact[2] * dbu, 6)) / dbu, math.ceil(round(exact[3] * dbu, 6)) / dbu)


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def check_lef(arguments):
    misses = 0
    die, signals, supplies = read_def_ports(arguments.def_file)
    size, pins, obstructions = read_lef(arguments.lef)

    width, height = die[2] - die[0], die[3] - die[1]
    misses += report(size is not None and abs(size[0] - width) < 1e-6 and abs(size[1] - height) < 1e-6,
                     "lef_size", f"{size} against the DEF's die of {width:g} x {height:g} um")

    lef_signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(signals) - lef_signals
    extra = lef_signals - set(signals)
    misses += report(not missing and not extra, "lef_ports",
                     f"{len(lef_signals)} signal pins for {len(signals)} DEF ports"
                     + (f", missing {sample(missing)}" if missing else "") + (f", extra {sample(extra)}" if extra else ""))

    wrong_direction, wrong_place, wrong_shape = [], [], []
    for name in sorted(set(signals) & lef_signals):
        direction, layer, box = signals[name]
        pin = pins[name]
        if pin["direction"] != direction:
            wrong_direction.append(name)
        rule = next(((edge, rule_layer) for pattern, edge, rule_layer in EDGES if pattern.match(name)), None)
        shapes = pin["shapes"]
        if len(shapes) != 1 or shapes[0][0] != layer or any(abs(a - b) > 1e-6 for a, b in zip(shapes[0][1], box)):
            wrong_shape.append(name)
        if rule is None or not shapes or (edge_of(shapes[0][1], die), shapes[0][0]) != rule:
            wrong_place.append(name)
    misses += report(not wrong_direction, "lef_directions",
                     f"{len(wrong_direction)} pins differ from the DEF" + (f": {sample(wrong_direction)}" if wrong_direction else ""))
    misses += report(not wrong_place, "lef_edges",
                     f"{len(wrong_place)} pins off their edge or layer" + (f": {sample(wrong_place)}" if wrong_place else ""))
    misses += report(not wrong_shape, "lef_pin_shapes",
                     f"{len(wrong_shape)} pin shapes differ from the DEF" + (f": {sample(wrong_shape)}" if wrong_shape else ""))

    supply_problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        expected = sorted(box for layer, box in supplies.get(name, ("", []))[1])
        if pin is None or pin["use"] != use:
            supply_problems.append(f"{name} is not a {use} pin")
        elif {layer for layer, _ in pin["shapes"]} != {"M9"} or sorted(box for _, box in pin["shapes"]) != expected:
            supply_problems.append(f"{name} has {len(pin['shapes'])} shapes against the DEF's {len(expected)} on M9")
    misses += report(not supply_problems, "lef_supply",
                     "; ".join(supply_problems) if supply_problems else
                     f"VDD and VSS on M9, {len(pins['VDD']['shapes'])} and {len(pins['VSS']['shapes'])} straps as in the DEF")

    keepout = keepout_box(die, def_units(arguments.def_file))
    for layer in ROUTING_LAYERS + ["M8", "M9"]:
        layer_pins = [box for layer_name, box in
                      [(l, b) for pin in pins.values() for l, b in pin["shapes"]] if layer_name == layer]
        rects = obstructions.get(layer, [])
        blocked = [box for box in layer_pins if any(overlaps(box, rect) for rect in rects)]
        if layer == "M9":
            misses += report(not blocked, f"lef_obs[{layer}]",
                             f"{len(rects)} rectangles, {len(blocked)} of {len(layer_pins)} supply straps covered")
            continue
        holes = uncovered(die, rects)
        allowed = [grow(box, PIN_HALO_UM) for box in layer_pins]
        if layer in ROUTING_LAYERS:
            allowed.append(keepout)
        stray = [hole for hole in holes if not any(contains(box, hole) for box in allowed)]
        open_keepout = sum((min(h[2], keepout[2]) - max(h[0], keepout[0])) * (min(h[3], keepout[3]) - max(h[1], keepout[1]))
                           for h in holes if overlaps(h, keepout))
        keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
        keepout_open = abs(open_keepout - keepout_area) < 1e-3
        passed = bool(rects) and not blocked and not stray and (keepout_open if layer in ROUTING_LAYERS else True)
        detail = (f"{len(rects)} rectangles, {len(blocked)} of {len(layer_pins)} pins covered, "
                  f"{len(stray)} openings away from pins and keep-out")
        if layer in ROUTING_LAYERS:
            detail += f", keep-out {open_keepout:.1f} of {keepout_area:.1f} um2 open"
        if stray:
            detail += f", first at {stray[0]}"
        misses += report(passed, f"lef_obs[{layer}]", detail)

    print(f"handoff_lef: {misses} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def check_gds(arguments):
    import klayout.db as db

    misses = 0
    die, _, _ = read_def_ports(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    misses += report(names == ["cps_interp"], "gds_top", f"top cells {names}")
    if tops:
        box = tops[0].dbbox()
        outline = (box.left, box.bottom, box.right, box.top)
        misses += report(contains(grow(die, 1e-6), outline) and contains(outline, grow(die, -1.0)), "gds_outline",
                         f"{outline} against the die {die}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"OPEN gds_macros             {len(empty)} cells without layout ({sample(empty)}), "
          f"the kit ships no macro layout, so the top merges its own")
    print(f"handoff_gds: {misses} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# Netlist against the DEF
# ----------------------------------------------------------------------------
def check_netlist(arguments):
    misses = 0
    _, signals, _ = read_def_ports(arguments.def_file)
    with open(arguments.netlist) as source:
        text = source.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    differ = sorted(name for name in set(ports) | set(signals)
                    if ports.get(name) != (signals[name][0] if name in signals else None))
    misses += report(not differ, "netlist_ports",
                     f"{len(ports)} ports, {len(differ)} differ from the DEF" + (f": {sample(differ)}" if differ else ""))
    physical = len(re.findall(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s", text, re.M))
    misses += report(physical == 0, "netlist_physical", f"{physical} tap, fill or decap instances")
    print(f"handoff_netlist: {misses} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# Wrapper for the read-back of a view
# ----------------------------------------------------------------------------
def write_wrapper(arguments):
    _, signals, _ = read_def_ports(arguments.def_file)
    buses = defaultdict(list)
    for name, (direction, _, _) in signals.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append((bit, direction))
    lines = ["// Generated by checks/handoff_views.py from the routed DEF, do not edit",
             f"module handoff_top ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        bits = buses[base]
        direction = bits[0][1].lower()
        if bits[0][0] is None:
            lines.append(f"    {direction} {base};")
        else:
            lines.append(f"    {direction} [{max(bit for bit, _ in bits)}:{min(bit for bit, _ in bits)}] {base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"    cps_interp u_block ({connections});", "endmodule"]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Timing views against the routed DEF
# ----------------------------------------------------------------------------
def read_figures(path):
    """{port: (direction, late figure, early figure)} of one session, a
    figure None where the port has no path."""
    figures = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, late, early = line.split()
            figures[port] = (direction,) + tuple(None if value == "untimed" else float(value) for value in (late, early))
    return figures


def link_of(port):
    return next(name for name, pattern in LINKS if pattern.match(port))


def check_timing(arguments):
    misses = 0
    _, signals, _ = read_def_ports(arguments.def_file)
    outputs = {}
    for corner in arguments.corners:
        try:
            view = read_figures(f"{arguments.directory}/view_{corner}.tsv")
            routed = read_figures(f"{arguments.directory}/routed_{corner}.tsv")
        except OSError as error:
            misses += report(False, f"view_read[{corner}]", str(error))
            continue

        expected = {name: direction for name, (direction, _, _) in signals.items() if name != "clk"}
        differ = sorted(name for name in set(expected) | set(view) if view.get(name, (None,))[0] != expected.get(name))
        misses += report(not differ, f"view_ports[{corner}]",
                         f"{len(view)} pins read back in the timer, {len(differ)} missing or of another direction"
                         + (f": {sample(differ)}" if differ else ""))

        timed = [port for port in expected if port in view and port in routed]
        mismatched = [port for port in timed
                      if any((view[port][side] is None) != (routed[port][side] is None) for side in (1, 2))]
        misses += report(not mismatched, f"view_arcs[{corner}]",
                         f"{sum(view[port][1] is not None for port in timed)} ports with arcs, "
                         f"{len(mismatched)} timed on one side only" + (f": {sample(mismatched)}" if mismatched else ""))

        # Each link shows its binding port: the largest setup, hold and clock
        # to output, and the smallest early clock to output.
        for kind, direction, side, binding in (("setup", "INPUT", 1, max), ("hold", "INPUT", 2, max),
                                               ("clock_to_output", "OUTPUT", 1, max),
                                               ("early_clock_to_output", "OUTPUT", 2, min)):
            compared = [port for port in timed if expected[port] == direction
                        and view[port][side] is not None and routed[port][side] is not None]
            far = [port for port in compared if abs(view[port][side] - routed[port][side]) > TIMING_TOLERANCE_PS]
            worst = max(compared, key=lambda port: abs(view[port][side] - routed[port][side]), default=None)
            detail = f"{len(compared)} ports, {len(far)} more than {TIMING_TOLERANCE_PS:g} ps from the routed DEF"
            if worst:
                detail += f", largest gap {view[worst][side] - routed[worst][side]:+.1f} ps at {worst}"
            misses += report(compared and not far, f"view_{kind}[{corner}]", detail)
            for link, _ in LINKS:
                ports = [port for port in compared if link_of(port) == link]
                if ports:
                    port = binding(ports, key=lambda name: routed[name][side])
                    print(f"FIGURE {corner:<13} {link:<6} {kind:<22} {port:<16} view {view[port][side]:8.1f} ps"
                          f"  routed {routed[port][side]:8.1f} ps")
        outputs[corner] = {port: view[port][1] for port in timed
                           if expected[port] == "OUTPUT" and view[port][1] is not None}

    # A key is a corner in func mode and MODE_CORNER in a test mode; the
    # corners are ordered within each mode.
    modes = sorted({key.rpartition("_")[0] for key in arguments.corners})
    for mode in modes:
        prefix = f"{mode}_" if mode else ""
        label = "view_corner_order" + (f"[{mode}]" if mode else "")
        slow, fast = outputs.get(prefix + "slow"), outputs.get(prefix + "fast")
        if slow is None or fast is None:
            misses += report(False, label, "slow and fast views are both needed")
            continue
        ports = sorted(set(slow) & set(fast))
        order = [outputs[prefix + corner] for corner in ("fast", "typical", "slow") if prefix + corner in outputs]
        unordered = [port for port in ports
                     if not all(a.get(port, 0) < b.get(port, 0) for a, b in zip(order, order[1:]))]
        ratio = [fast[port] / slow[port] for port in ports if slow[port] > 0]
        misses += report(ports and not unordered, label,
                         f"{len(ports)} outputs, {len(unordered)} not faster at each corner from slow to fast"
                         + (f", fast at {min(ratio):.2f} to {max(ratio):.2f} of slow" if ratio else "")
                         + (f": {sample(unordered)}" if unordered else ""))

    print(f"handoff_timing: {misses} misses")
    return 1 if misses else 0


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------
def read_def_netlist(path):
    """{instance: master}, {net: [(instance, pin)]} and {(instance, pin):
    net}, with the names unescaped and ports as instance PIN."""
    masters, nets, net_of = {}, {}, {}
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            pending += words
            if pending[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[pending[1].replace("\\", "")] = pending[2]
            else:
                name = pending[1].replace("\\", "")
                connections = []
                position = 2
                while position + 3 < len(pending) and pending[position] == "(":
                    connection = (pending[position + 1].replace("\\", ""), pending[position + 2].replace("\\", ""))
                    connections.append(connection)
                    net_of[connection] = name
                    position += 4
                nets[name] = connections
            pending = []
    return masters, nets, net_of


def reaches(masters, nets, net_of, net, target):
    """Whether net leads to target, an (instance, pin) or (PIN, port),
    through buffers and inverters only."""
    waiting, seen = [net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if (instance, pin) == target:
                return True
            if instance != "PIN" and pin == "A" and PASS_CELL.match(masters.get(instance, "")):
                onward = net_of.get((instance, "Y"))
                if onward:
                    waiting.append(onward)
    return False


# ----------------------------------------------------------------------------
# Package files, SPEF and pin order
# ----------------------------------------------------------------------------
def check_files(arguments):
    names = PACKAGE_FILES + [f"cps_interp_{corner}.lib" for corner in CORNERS] + \
        [f"cps_interp_{mode}_{corner}.lib" for mode in MODES if mode != "func" for corner in CORNERS]
    missing = [name for name in names if not os.path.exists(f"{arguments.directory}/{name}")]
    empty = [name for name in names if name not in missing and os.path.getsize(f"{arguments.directory}/{name}") == 0]
    return report(not missing and not empty, "package_files",
                  f"{len(names) - len(missing) - len(empty)} of {len(names)} files present and not empty"
                  + (f", missing {sample(missing)}" if missing else "") + (f", empty {sample(empty)}" if empty else ""))


def check_spef(path, signals):
    names, ports, nets, design, header = {}, set(), 0, None, ""
    section = None
    try:
        with open(path) as source:
            for line in source:
                if not header:
                    header = line.strip()
                words = line.split()
                if not words:
                    continue
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                elif words[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    section = words[0]
                    nets += words[0] == "*D_NET"
                elif section == "*NAME_MAP" and words[0].startswith("*") and len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports.add(names.get(words[0], words[0]).replace("\\", ""))
    except OSError as error:
        return report(False, "spef", str(error))
    missing = set(signals) - ports
    return report(header.lower().startswith("*spef \"ieee 1481") and design == "cps_interp" and not missing and nets > 0, "spef",
                  f"header {header!r}, design {design}, {nets:,} nets, {len(ports)} ports, "
                  f"{len(missing)} DEF ports missing" + (f": {sample(missing)}" if missing else ""))


def check_pins(path, die, signals):
    rows = []
    try:
        with open(path) as source:
            rows = [line.split() for line in source if line.strip() and not line.startswith("#")]
    except OSError as error:
        return report(False, "pin_order", str(error))
    problems = []
    seen = defaultdict(int)
    order = defaultdict(list)
    for row in rows:
        if len(row) != 7:
            problems.append(f"line {' '.join(row)}")
            continue
        edge, position, name, direction, layer, x, y = row
        seen[name] += 1
        order[edge].append(int(position))
        if name not in signals:
            problems.append(f"{name} is no DEF port")
            continue
        port_direction, port_layer, box = signals[name]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if (edge, direction, layer) != (edge_of(box, die), port_direction, port_layer) or \
                abs(float(x) - centre[0]) > 1e-3 or abs(float(y) - centre[1]) > 1e-3:
            problems.append(f"{name} differs from the DEF")
    problems += [f"{name} listed {count} times" for name, count in seen.items() if count > 1]
    problems += [f"{name} not listed" for name in set(signals) - set(seen)]
    problems += [f"{edge} edge numbered out of order" for edge, positions in order.items()
                 if positions != list(range(1, len(positions) + 1))]
    return report(not problems, "pin_order", f"{len(rows)} pins for {len(signals)} DEF ports, {len(problems)} problems"
                  + (f": {'; '.join(problems[:3])}" if problems else ""))


def def_pin_order(path):
    """{port: (edge, position, direction, layer, x, y)} of a DEF, numbered
    along each edge as the hand-off's pin order is."""
    die, signals, _ = read_def_ports(path)
    edges = defaultdict(list)
    for name, (direction, layer, box) in signals.items():
        edge = edge_of(box, die)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        edges[edge].append((centre[1] if edge in ("west", "east") else centre[0], name, direction, layer, centre))
    order = {}
    for edge, ports in edges.items():
        for position, (_, name, direction, layer, centre) in enumerate(sorted(ports), 1):
            order[name] = (edge, position, direction, layer) + centre
    return order


def check_pin_reference(path, reference_def):
    """The package's pin order against the one of another layout, whose
    pins it must keep."""
    try:
        with open(path) as source:
            rows = [line.split() for line in source if line.strip() and not line.startswith("#")]
        reference = def_pin_order(reference_def)
    except (OSError, ValueError) as error:
        return report(False, "pin_order_reference", str(error))
    listed = {}
    unread = []
    for row in rows:
        try:
            edge, position, name, direction, layer, x, y = row
            listed[name] = (edge, int(position), direction, layer, float(x), float(y))
        except ValueError:
            unread.append(" ".join(row))
    differ = sorted(name for name in set(listed) | set(reference)
                    if name not in listed or name not in reference or listed[name][:4] != reference[name][:4]
                    or any(abs(a - b) > 1e-3 for a, b in zip(listed[name][4:], reference[name][4:])))
    return report(not differ and not unread, "pin_order_reference",
                  f"{len(listed)} pins against the {len(reference)} ports of {reference_def}, {len(differ)} differ"
                  + (f" in edge, position, layer or centre: {sample(differ)}" if differ else "")
                  + (f", line not understood: {unread[0][:60]}" if unread else ""))


# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
def sdc_lines(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("#")]


def check_constraints(directory, mode, signals, masters, core_period):
    name = "cps_interp.sdc" if mode == "func" else f"cps_interp_{mode}.sdc"
    period, held, budgets = mode_constraints(core_period)[mode]
    try:
        lines = sdc_lines(f"{directory}/{name}")
    except OSError as error:
        return report(False, f"sdc[{mode}]", str(error))
    problems = []

    clocks = [float(match.group(1)) for match in
              (re.match(r"^create_clock -name clk -period ([\d.]+) \[get_ports \{clk\}\]$", line) for line in lines) if match]
    if clocks != [period]:
        problems.append(f"clock periods {clocks} for {period:g}")
    cases = {match.group(2): int(match.group(1)) for match in
             (re.match(r"^set_case_analysis ([01]) \[get_ports \{(\w+)\}\]$", line) for line in lines) if match}
    if cases != held:
        problems.append(f"test inputs held at {cases}")
    if not any(line.startswith("set_clock_uncertainty -setup") for line in lines):
        problems.append("no setup uncertainty")

    delays = defaultdict(dict)
    references = set()
    for line in lines:
        match = re.match(r"^set_(input|output)_delay ([\d.-]+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay"
                         r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", line)
        if match:
            side, value, bound, reference, port = match.groups()
            delays[(port, side)][bound] = float(value)
            references.add(reference)
    for reference in references:
        instance = (reference or "").rpartition("/")[0]
        if reference is None or instance not in masters:
            problems.append(f"reference pin {reference} is no pin of the DEF")

    wrong = []
    for port, (direction, _, _) in signals.items():
        if port == "clk":
            continue
        link = link_of(port)
        budget = budgets[[name for name, _ in LINKS].index(link)]
        side = "input" if direction == "INPUT" else "output"
        if delays.get((port, side)) != {"min": 0.0, "max": budget}:
            wrong.append(port)
    if wrong:
        problems.append(f"{len(wrong)} ports without the mode's budget, {sample(wrong)}")
    return report(not problems, f"sdc[{mode}]",
                  f"{len(lines)} commands, period {period:g} ps, {len(delays)} port delays, reference "
                  f"{', '.join(sorted(str(reference) for reference in references))}"
                  + (f"; {'; '.join(problems)}" if problems else ""))


def check_constraints_flow(directory, routed_sdc):
    """The func constraints against the flow's own, which may count from
    another reference register."""
    normal = lambda lines: [re.sub(r"-reference_pin \[get_pins \{\S+\}\]", "-reference_pin REFERENCE", line)
                            for line in lines]
    try:
        package, routed = sdc_lines(f"{directory}/cps_interp.sdc"), sdc_lines(routed_sdc)
    except OSError as error:
        return report(False, "sdc_flow", str(error))
    differ = [line for line in set(normal(package)) ^ set(normal(routed))]
    same_reference = set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", " ".join(package))) == \
        set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", " ".join(routed)))
    return report(not differ and len(package) == len(routed), "sdc_flow",
                  f"{len(package)} func commands against the flow's {len(routed)}, {len(differ)} differ"
                  f" beyond the reference register, which is {'the same' if same_reference else 'another'}"
                  + (f": {differ[0][:80]}" if differ else ""))


# ----------------------------------------------------------------------------
# Scan chain map
# ----------------------------------------------------------------------------
def check_scan_map(path, signals, masters, nets, net_of):
    misses = 0
    summary, chains, current = {}, defaultdict(list), None
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "summary" and len(words) == 8:
                    summary[int(words[1])] = (words[2], words[3], int(words[4]), words[6], words[7])
                elif words[0] == "chain" and len(words) == 8:
                    current = int(words[1])
                elif words[0] == "flop" and current is not None and len(words) == 8:
                    chains[current].append((int(words[1]), words[7]))
                else:
                    misses += report(False, "scan_map_lines", f"line not understood: {line.strip()[:80]}")
                    return misses
    except (OSError, ValueError) as error:
        return report(False, "scan_map_lines", str(error))

    problems = []
    for index in range(SCAN_CHAINS):
        if index not in summary:
            problems.append(f"chain {index} has no summary")
            continue
        scan_in, scan_out, length, first, last = summary[index]
        flops = [name for _, name in chains.get(index, [])]
        if (scan_in, scan_out) != (f"scan_in[{index}]", f"scan_out[{index}]") or \
                signals.get(scan_in, ("",))[0] != "INPUT" or signals.get(scan_out, ("",))[0] != "OUTPUT":
            problems.append(f"chain {index} ports {scan_in} and {scan_out}")
        if [position for position, _ in chains.get(index, [])] != list(range(1, len(flops) + 1)):
            problems.append(f"chain {index} positions not 1 to {len(flops)}")
        if length != len(flops) or not flops or (first, last) != (flops[0], flops[-1]):
            problems.append(f"chain {index} summary gives {length} flops from {first} to {last}, the list "
                            f"{len(flops)}" + (f" from {flops[0]} to {flops[-1]}" if flops else ""))
    problems += [f"chain {index} is not expected" for index in set(summary) | set(chains) if index >= SCAN_CHAINS]
    misses += report(not problems, "scan_map_summary",
                     f"{len(summary)} chains summarized, {len(problems)} problems"
                     + (f": {'; '.join(problems[:2])}" if problems else ""))

    listed = defaultdict(int)
    for flops in chains.values():
        for _, name in flops:
            listed[name] += 1
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    twice = [name for name, count in listed.items() if count > 1]
    foreign = [name for name in listed if name not in scan_flops]
    unlisted = scan_flops - set(listed)
    misses += report(not twice and not foreign and not unlisted, "scan_map_flops",
                     f"{len(listed):,} flops listed for {len(scan_flops):,} scan flops in the DEF, "
                     f"{len(twice)} listed twice, {len(foreign)} no scan flop, {len(unlisted)} in no chain"
                     + (f": {sample(twice + foreign + sorted(unlisted))}" if twice or foreign or unlisted else ""))

    lengths = [len(chains.get(index, [])) for index in range(SCAN_CHAINS)]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 100.0
    misses += report(min(lengths) > 0 and spread <= SCAN_BALANCE_PERCENT, "scan_map_balance",
                     f"{min(lengths)} to {max(lengths)} flops a chain, {spread:.2f}%, limit {SCAN_BALANCE_PERCENT:g}%")

    broken = []
    for index, (scan_in, scan_out, _, first, last) in sorted(summary.items()):
        start = net_of.get(("PIN", scan_in))
        end = net_of.get((last, "QN"))
        if start is None or not reaches(masters, nets, net_of, start, (first, "SI")):
            broken.append(f"{scan_in} does not reach {first}")
        if end is None or not reaches(masters, nets, net_of, end, ("PIN", scan_out)):
            broken.append(f"{last} does not reach {scan_out}")
    misses += report(summary and not broken, "scan_map_ends",
                     f"{len(summary)} chains, {len(broken)} ends not joined to their ports in the DEF"
                     + (f": {'; '.join(broken[:2])}" if broken else ""))
    return misses


# ----------------------------------------------------------------------------
# Memory BIST map
# ----------------------------------------------------------------------------
def bench_bist_cycles(path):
    with open(path, errors="replace") as source:
        lines = source.read().splitlines()
    figures = {int(match.group(1)) for match in (re.match(r"^FIGURE bist_cycles (\d+)\s*$", line) for line in lines)
               if match}
    if len(figures) != 1 or "BENCH PASS" not in [line.strip() for line in lines]:
        raise ValueError(f"{path} gives no single bist_cycles figure of a passing run")
    return figures.pop()


def check_memory_map(path, signals, masters, bench_log):
    misses = 0
    groups, members, done = {}, defaultdict(list), None
    current = None
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "group" and len(words) == 7:
                    groups[words[1]] = (words[2], int(words[3]), int(words[4]), int(words[5]), int(words[6]))
                elif words[0] == "done" and len(words) == 5:
                    done = int(words[3])
                elif words[0] == "controller" and len(words) == 5:
                    current = words[1]
                elif words[0] == "memory" and current and len(words) == 10:
                    members[current].append((words[8], words[9]))
                else:
                    return report(False, "memory_map_lines", f"line not understood: {line.strip()[:80]}")
    except (OSError, ValueError) as error:
        return report(False, "memory_map_lines", str(error))

    macros = {name: master for name, master in masters.items() if master.startswith("fake")}
    problems = []
    for controller, (port, expected) in MEMORY_GROUPS.items():
        listed = [name for _, name in members.get(controller, [])]
        if controller not in groups or groups[controller][0] != port or port not in signals:
            problems.append(f"{controller} not listed with {port}")
        elif groups[controller][1] != len(listed):
            problems.append(f"{controller} counts {groups[controller][1]} memories and lists {len(listed)}")
        if not any(name.startswith(controller + ".") for name in masters):
            problems.append(f"{controller} has no cell in the DEF")
        if sorted(listed) != sorted(expected):
            missing, extra = set(expected) - set(listed), set(listed) - set(expected)
            problems.append(f"{controller} lists {len(listed)} of {len(expected)} memories"
                            + (f", missing {sample(missing)}" if missing else "") + (f", extra {sample(extra)}" if extra else ""))
        wrong_cell = [name for master, name in members.get(controller, []) if macros.get(name) != master]
        if wrong_cell:
            problems.append(f"{controller} gives the wrong macro cell for {sample(wrong_cell)}")
    problems += [f"{controller} is not expected" for controller in set(groups) | set(members) if controller not in MEMORY_GROUPS]
    listed = [name for rows in members.values() for _, name in rows]
    misses += report(not problems and sorted(listed) == sorted(macros), "memory_map_groups",
                     f"{len(listed)} memories listed for {len(macros)} macros in the DEF, {len(groups)} controllers"
                     + (f": {'; '.join(problems[:2])}" if problems else ""))

    longest = 0
    for controller in MEMORY_GROUPS:
        counter = {int(match.group(1)) for match in
                   (re.match(re.escape(controller) + r"\.count\[(\d+)\]", name) for name in masters) if match}
        bits = len(counter) if counter == set(range(len(counter))) else None
        march = BACKGROUNDS * MARCH_OPERATIONS * 2 ** bits if bits else None
        listed = groups.get(controller, (None, None, None, None, None))[2:]
        longest = max(longest, (march or 0) + START_AND_DRAIN)
        misses += report(bits is not None and listed == (bits, march, march + START_AND_DRAIN), f"memory_march[{controller}]",
                         f"map gives {listed[0]} address bits, {listed[1]} march cycles and {listed[2]} to done, "
                         f"the DEF's counter {bits} bits, so {march} and {march + START_AND_DRAIN if march else None}")

    try:
        bench = bench_bist_cycles(bench_log)
    except (OSError, ValueError) as error:
        return misses + report(False, "memory_bist_length", str(error))
    misses += report(done == longest == bench, "memory_bist_length",
                     f"map gives bist_done after {done} cycles, the longest group {longest}, the bench {bench} ({bench_log})")
    return misses


def check_package(arguments):
    misses = check_files(arguments)
    die, signals, _ = read_def_ports(arguments.def_file)
    masters, nets, net_of = read_def_netlist(arguments.def_file)
    misses += check_spef(f"{arguments.directory}/cps_interp.spef", signals)
    misses += check_pins(f"{arguments.directory}/cps_interp_pins.txt", die, signals)
    if arguments.pin_reference:
        misses += check_pin_reference(f"{arguments.directory}/cps_interp_pins.txt", arguments.pin_reference)
    for mode in MODES:
        misses += check_constraints(arguments.directory, mode, signals, masters, arguments.period)
    misses += check_constraints_flow(arguments.directory, arguments.routed_sdc)
    misses += check_scan_map(f"{arguments.directory}/cps_interp_scan_map.txt", signals, masters, nets, net_of)
    misses += check_memory_map(f"{arguments.directory}/cps_interp_memory_map.txt", signals, masters, arguments.bench_log)
    print(f"handoff_package: {misses} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.set_defaults(run=check_lef)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("def_file")
    gds.set_defaults(run=check_gds)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("def_file")
    netlist.set_defaults(run=check_netlist)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("def_file")
    wrapper.add_argument("output")
    wrapper.set_defaults(run=write_wrapper)

    timing = commands.add_parser("timing")
    timing.add_argument("directory", help="folder of the view_KEY.tsv and routed_KEY.tsv figures")
    timing.add_argument("def_file")
    timing.add_argument("corners", nargs="+", metavar="key", help="a corner in func mode, MODE_CORNER in a test mode")
    timing.set_defaults(run=check_timing)

    package = commands.add_parser("package")
    package.add_argument("directory", help="folder of the hand-off views")
    package.add_argument("def_file")
    package.add_argument("routed_sdc", help="the flow's constraints of the routed block")
    package.add_argument("bench_log", help="bench log with FIGURE bist_cycles")
    package.add_argument("--period", type=float, default=CORE_PERIOD_PS, help="func and bist period in ps")
    package.add_argument("--pin-reference", metavar="DEF", help="routed DEF of a layout whose pin order the package keeps")
    package.set_defaults(run=check_package)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
