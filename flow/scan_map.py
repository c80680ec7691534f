#!/usr/bin/env python3
# ============================================================================
# scan_map.py : scan chain and memory BIST maps of the layout
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CONTROLLER = re.compile(r"^(u_mbist_[a-z]+)\.")
READ_DATA_PINS = ("rd_out", "rdata_out")
READ_DEPTH = 4
ADDRESS_FLOP = re.compile(r"^(u_mbist_[a-z]+)\.count\[(\d+)\]")
MACRO_SIZE = re.compile(r"_(\d+)x(\d+)$")

# March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
MARCH_OPERATIONS = 10
BACKGROUNDS = 2
# One cycle to start, one for the registered request, three from read to
# the registered compare, and one for the done bit.
START_AND_DRAIN = 6


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def outputs_of_masters(paths):
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.dbu = 1000
        self.components = {}
        self.nets = {}
        self.pins_of = defaultdict(dict)
        self.port_net = {}
        self._read(path)

    def _read(self, path):
        section = None
        pending = []
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and section is None:
                    self.dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and section is None:
                    section = words[0]
                elif words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section == "COMPONENTS":
                    pending += words
                    if pending[-1] == ";":
                        self._component(pending)
                        pending = []
                elif section == "NETS":
                    pending += words
                    if pending[-1] == ";":
                        self._net(pending)
                        pending = []

    def _component(self, words):
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        else:
            x = y = None
            orient = "-"
        self.components[name] = (master, x, y, orient)

    def _net(self, words):
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            instance, pin = words[position + 1], words[position + 2]
            connections.append((instance, pin))
            if instance == "PIN":
                self.port_net[pin] = name
            else:
                self.pins_of[instance][pin] = name
            position += 4
        self.nets[name] = connections


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def next_element(layout, net):
    found = []
    seen = set()
    waiting = [(net, 0)]
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append((pin, inversions))
                continue
            master = layout.components[instance][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = layout.pins_of[instance].get("Y")
                if output:
                    waiting.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(layout, index):
    net = layout.port_net.get(f"scan_in[{index}]")
    if net is None:
        raise ValueError(f"scan_in[{index}] has no net in the DEF")
    flops = []
    state = 0
    while True:
        found = next_element(layout, net)
        if len(found) != 1:
            raise ValueError(f"chain {index} {'branches' if found else 'stops'} after {len(flops)} flops")
        element, passed = found[0]
        state += passed
        if element.startswith("scan_out["):
            if element != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {element}")
            return flops, state % 2
        if element in (flop for flop, _ in flops):
            raise ValueError(f"chain {index} loops back to {plain(element)}")
        flops.append((element, state % 2))
        net = layout.pins_of[element].get("QN")
        if net is None:
            raise ValueError(f"chain {index}: {plain(element)} has no QN net")
        state += 1


def read_chains(path):
    chains = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            index, length, flops = int(words[0]), int(words[1]), words[2:]
            if length != len(flops):
                raise ValueError(f"{path}: chain {index} gives length {length} and lists {len(flops)} flops")
            chains[index] = flops
    return chains


# ----------------------------------------------------------------------------
# Memory BIST groups
# ----------------------------------------------------------------------------
def reached_controllers(layout, outputs, macro):
    """Controllers whose registers the read data of macro reaches, each with
    the lowest bit of those registers."""
    found = {}
    waiting = deque((net, 0) for pin, net in layout.pins_of[macro].items() if pin.startswith(READ_DATA_PINS))
    seen = set()
    while waiting:
        net, depth = waiting.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if instance in ("PIN", macro):
                continue
            master = layout.components[instance][0]
            controller = CONTROLLER.match(plain(instance))
            if controller and re.match(r"^(SDF|DFF)", master):
                bit = re.search(r"\[(\d+)\]", plain(instance)[controller.end():])
                bit = int(bit.group(1)) if bit else 0
                found[controller.group(1)] = min(bit, found.get(controller.group(1), bit))
            elif depth < READ_DEPTH and not re.match(r"^(SDF|DFF)", master):
                for output in outputs.get(master, ()):
                    for name, onward in layout.pins_of[instance].items():
                        if re.sub(r"\[\d+\]$", "", name) == output:
                            waiting.append((onward, depth + 1))
    return found


def fail_bits(layout, outputs):
    """Controller that drives each bist_fail bit, through buffers and
    inverters."""
    drivers = {}
    for port, net in layout.port_net.items():
        if not port.startswith("bist_fail["):
            continue
        for _ in range(8):
            driver = [(instance, pin) for instance, pin in layout.nets[net]
                      if instance != "PIN" and pin in outputs.get(layout.components[instance][0], ())]
            if len(driver) != 1:
                break
            instance, pin = driver[0]
            master = layout.components[instance][0]
            controller = CONTROLLER.match(plain(instance))
            if controller:
                drivers[port] = controller.group(1)
                break
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            net = layout.pins_of[instance]["A"]
    return drivers


def address_bits(layout):
    """Address width of each controller, from its address counter."""
    bits = defaultdict(set)
    for name in layout.components:
        match = ADDRESS_FLOP.match(plain(name))
        if match:
            bits[match.group(1)].add(int(match.group(2)))
    return {controller: len(found) if found == set(range(len(found))) else None for controller, found in bits.items()}


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
def scan_lines(layout, stitched, arguments, problems):
    um = lambda value: value / layout.dbu
    chains = []
    for index in range(arguments.chain_count):
        try:
            flops, output = trace_chain(layout, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        if [flop for flop, _ in flops] != stitched.get(index):
            problems.append(f"chain {index} in the DEF differs from chain {index} of {arguments.chains}")
        if not flops:
            problems.append(f"chain {index} holds no flop")
            continue
        chains.append((index, flops, output))

    lines = ["#",
             "# Scan chains, from scan_in[k] to scan_out[k]. The first flop takes",
             "# scan_in, the last one drives scan_out.",
             "#",
             f"{'#':<7} {'chain':>5}  {'scan in':<12} {'scan out':<12} {'flops':>5}  {'output':<8} {'first flop':<56} last flop"]
    for index, flops, output in chains:
        lines.append(f"{'summary':<7} {index:>5}  {f'scan_in[{index}]':<12} {f'scan_out[{index}]':<12} {len(flops):>5}  "
                     f"{'inverted' if output else 'true':<8} {plain(flops[0][0]):<56} {plain(flops[-1][0])}")
    lines += ["",
              "#",
              "# Flops of each chain, from scan_in[k] (position 1) to scan_out[k]. Load",
              "# is the state that a flop takes against the bit shifted in, unload the",
              "# bit that scan_out shows against that state. Positions are cell origins",
              "# in um.",
              "#"]
    for index, flops, output in chains:
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(flops)} "
                     f"output {'inverted' if output else 'true'}")
        lines.append(f"{'#':<6} {'position':>8}  {'load':<8} {'unload':<8} {'x':>9} {'y':>9}  {'cell':<20} instance")
        for position, (flop, load) in enumerate(flops, start=1):
            master, x, y, _ = layout.components[flop]
            unload = (output - load) % 2
            lines.append(f"{'flop':<6} {position:>8}  {'inverted' if load else 'true':<8} "
                         f"{'inverted' if unload else 'true':<8} {um(x):>9.3f} {um(y):>9.3f}  {master:<20} {plain(flop)}")
        lines.append("")
    return lines


def memory_lines(layout, outputs, problems):
    um = lambda value: value / layout.dbu
    macros = sorted(name for name, (master, *_) in layout.components.items() if master.startswith("fake"))
    groups = defaultdict(list)
    for macro in macros:
        found = reached_controllers(layout, outputs, macro)
        if len(found) != 1:
            problems.append(f"{plain(macro)} reaches {len(found)} BIST controllers {sorted(found)}")
            continue
        (controller, bit), = found.items()
        groups[controller].append((bit, macro))
    drivers = fail_bits(layout, outputs)
    if len(drivers) != 3:
        problems.append(f"{len(drivers)} bist_fail bits trace to a controller, not 3")
    widths = address_bits(layout)

    summary = ["#",
               "# Memory BIST groups. Each controller runs March C- (10 operations an",
               "# address) with two data backgrounds over its whole address range, on",
               "# every memory of its group at once. A memory with fewer words ignores",
               "# the addresses beyond them. Cycles to done count the rising clock edges",
               "# from the first with bist_en at 1 to the one that sets the controller's",
               f"# done bit, which adds {START_AND_DRAIN} cycles of start and read pipeline to the",
               "# march. bist_done is the AND of the three done bits.",
               "#",
               f"{'#':<7} {'controller':<14} {'fail port':<12} {'memories':>8}  {'address bits':>12}  "
               f"{'march cycles':>12}  {'cycles to done':>14}"]
    details = []
    longest = 0
    ports = sorted(drivers, key=lambda name: int(re.search(r"\d+", name).group()))
    for port in ports:
        controller = drivers[port]
        members = sorted(groups.pop(controller, []))
        width = widths.get(controller)
        if width is None:
            problems.append(f"{controller} has no whole address counter in the DEF")
            continue
        march = BACKGROUNDS * MARCH_OPERATIONS * 2 ** width
        longest = max(longest, march + START_AND_DRAIN)
        summary.append(f"{'group':<7} {controller:<14} {port:<12} {len(members):>8}  {width:>12}  "
                       f"{march:>12}  {march + START_AND_DRAIN:>14}")

        details.append(f"controller {controller} {port} memories {len(members)}")
        details.append(f"{'#':<6} {'position':>8}  {'read bit':>8}  {'words':>5} {'bits':>4}  {'x':>9} {'y':>9}  "
                       f"{'orient':<6} {'macro':<20} instance")
        for position, (bit, macro) in enumerate(members, start=1):
            master, x, y, orient = layout.components[macro]
            words, bits = (int(value) for value in MACRO_SIZE.search(master).groups())
            if words > 2 ** width:
                problems.append(f"{plain(macro)} has {words} words, beyond the {2 ** width} of {controller}")
            details.append(f"{'memory':<6} {position:>8}  {bit:>8}  {words:>5} {bits:>4}  {um(x):>9.3f} {um(y):>9.3f}  "
                           f"{orient:<6} {master:<20} {plain(macro)}")
        details.append("")
    summary += [f"{'done':<7} bist_done after {longest} cycles", ""]

    for controller in groups:
        problems.append(f"{controller} reads memories but drives no bist_fail bit")
    grouped = sum(line.startswith("memory") for line in details)
    if grouped != len(macros):
        problems.append(f"{grouped} of {len(macros)} macros lie in a BIST group")
    return summary + ["#", "# Memories of each group, in the order of the read data bits that its",
                      "# controller compares, with the first of those bits. Positions are cell",
                      "# origins in um.", "#"] + details, len(macros), len(drivers)


# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
CLOCK_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def gate_lines(layout, problems):
    """One line for each macro clock pin behind a clock gate, none if no pin is gated."""
    um = lambda value: value / layout.dbu
    driver_of = {}
    for instance, pins in layout.pins_of.items():
        master = layout.components.get(instance, ("",))[0]
        if master.startswith("ICG") and "GCLK" in pins:
            driver_of[pins["GCLK"]] = instance
    rows = []
    ungated = []
    for macro in sorted(name for name, (master, *_) in layout.components.items() if master.startswith("fake")):
        for pin, enable in CLOCK_PINS.items():
            net = layout.pins_of[macro].get(pin)
            if net is None:
                continue
            gate = driver_of.get(net)
            if gate is None:
                ungated.append(f"{plain(macro)}/{pin}")
                continue
            master, x, y, _ = layout.components[gate]
            sinks = [connection for connection in layout.nets[net] if connection[0] != gate]
            if sinks != [(macro, pin)]:
                problems.append(f"{plain(gate)} drives {len(sinks)} pins, not {plain(macro)}/{pin} alone")
            rows.append(f"{'gate':<6} {plain(macro) + '/' + pin:<24} {enable:<7} {um(x):>9.3f} {um(y):>9.3f}  "
                        f"{master:<24} {plain(gate)}")
    if not rows:
        return []
    if ungated:
        problems.append(f"{len(ungated)} macro clock pins have no clock gate: {', '.join(ungated[:4])}")
    return ["#", "# Macro clock gates. Each macro clock pin has a gate of its own, which",
            "# passes an edge only in a cycle in which the pin's access enable (the",
            "# macro pin named below, after the BIST collar) is high and the owning",
            "# unit is out of reset. scan_en or test_mode opens every gate. Positions",
            "# are cell origins in um.", "#",
            f"{'#':<6} {'clock pin':<24} {'enable':<7} {'x':>9} {'y':>9}  {'cell':<24} instance"] + rows + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain and memory BIST maps of the routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stitching")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("-o", "--output", required=True, help="scan chain map")
    parser.add_argument("--memory-map", required=True, help="memory BIST map")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    outputs = outputs_of_masters(arguments.lef)
    stitched = read_chains(arguments.chains)
    problems = []
    banner = f"# Generated by flow/scan_map.py from {arguments.def_file}"
    scan = [f"{banner} and {arguments.chains}, do not edit"] + scan_lines(layout, stitched, arguments, problems)
    memory, macros, groups = memory_lines(layout, outputs, problems)
    memory = [f"{banner}, do not edit"] + memory + gate_lines(layout, problems)

    for problem in problems:
        print(f"scan_map: {problem}", file=sys.stderr)
    if problems:
        return 1
    for path, lines in ((arguments.output, scan), (arguments.memory_map, memory)):
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")
    print(f"scan_map: {arguments.chain_count} chains written to {arguments.output}, "
          f"{macros} memories in {groups} groups to {arguments.memory_map}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
