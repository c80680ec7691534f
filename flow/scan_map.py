#!/usr/bin/env python3
# ============================================================================
# scan_map.py : scan chain and BIST group map of the layout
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


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the scan chain and BIST group map of the routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stitching")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    outputs = outputs_of_masters(arguments.lef)
    stitched = read_chains(arguments.chains)
    um = lambda value: value / layout.dbu
    lines = [f"# Generated by flow/scan_map.py from {arguments.def_file} and {arguments.chains}, do not edit"]
    problems = []

    lines += ["#",
              "# Scan chains, from scan_in[k] (position 1) to scan_out[k]. Load is the",
              "# state that a flop takes against the bit shifted in, unload the bit that",
              "# scan_out shows against that state. Positions are cell origins in um.",
              "#"]
    for index in range(arguments.chain_count):
        try:
            flops, output = trace_chain(layout, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        if [flop for flop, _ in flops] != stitched.get(index):
            problems.append(f"chain {index} in the DEF differs from chain {index} of {arguments.chains}")
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(flops)} "
                     f"output {'inverted' if output else 'true'}")
        lines.append(f"{'#':<6} {'position':>8}  {'load':<8} {'unload':<8} {'x':>9} {'y':>9}  {'cell':<20} instance")
        for position, (flop, load) in enumerate(flops, start=1):
            master, x, y, _ = layout.components[flop]
            unload = (output - load) % 2
            lines.append(f"{'flop':<6} {position:>8}  {'inverted' if load else 'true':<8} "
                         f"{'inverted' if unload else 'true':<8} {um(x):>9.3f} {um(y):>9.3f}  {master:<20} {plain(flop)}")
        lines.append("")

    lines += ["#",
              "# Memory BIST groups. Each controller's memories are listed in the order",
              "# of the read data bits that it compares, with the first of those bits.",
              "#"]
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
    for port in sorted(drivers, key=lambda name: int(re.search(r"\d+", name).group())):
        controller = drivers[port]
        members = sorted(groups.pop(controller, []))
        lines.append(f"controller {controller} {port} memories {len(members)}")
        lines.append(f"{'#':<6} {'position':>8}  {'read bit':>8}  {'x':>9} {'y':>9}  {'orient':<6} {'macro':<20} instance")
        for position, (bit, macro) in enumerate(members, start=1):
            master, x, y, orient = layout.components[macro]
            lines.append(f"{'memory':<6} {position:>8}  {bit:>8}  {um(x):>9.3f} {um(y):>9.3f}  {orient:<6} "
                         f"{master:<20} {plain(macro)}")
        lines.append("")
    if len(drivers) != 3:
        problems.append(f"{len(drivers)} bist_fail bits trace to a controller, not 3")
    for controller in groups:
        problems.append(f"{controller} reads memories but drives no bist_fail bit")
    grouped = sum(line.startswith("memory") for line in lines)
    if grouped != len(macros):
        problems.append(f"{grouped} of {len(macros)} macros lie in a BIST group")

    for problem in problems:
        print(f"scan_map: {problem}", file=sys.stderr)
    if problems:
        return 1
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"scan_map: {arguments.chain_count} chains, {len(macros)} memories in {len(drivers)} groups written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
