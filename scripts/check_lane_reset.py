#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="partition with single-bit logic and word flops, Yosys JSON")
parser.add_argument("--top", default="lcf_lane")
parser.add_argument("--reset", default="rx_rst_n", help="input port of the lane reset")
parser.add_argument("--clock", action="append", required=True, metavar="DOMAIN=INSTANCE",
                    help="clock domain and the clock select cell that drives it")
parser.add_argument("--domain", action="append", required=True, help="domain whose logic is checked")
parser.add_argument("--survivors", action="append", default=[], metavar="DOMAIN",
                    help="checked domain whose endpoints are only the registers that keep a value across the "
                         "lane reset; its other registers are traced through and its macros are not endpoints")
parser.add_argument("--liberty", action="append", default=[], help="Liberty file of a macro")
args = parser.parse_args()


def fail(text):
    print(f"lane reset check: {text}")
    print("LANE RESET CHECK FAIL: the netlist could not be checked")
    sys.exit(1)


# CELL KINDS
COMBINATIONAL = {
    "$_BUF_": ("A",), "$_NOT_": ("A",),
    "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"), "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"), "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"), "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}

# Flop pins: asynchronous ones (reset, set, load and its value), then clocked ones (data, enable,
# synchronous reset). PER_BIT pins have a bit for each bit of the word, the others one for all.
FLOPS = {
    "$dff": ((), ("D",)),
    "$dffe": ((), ("D", "EN")),
    "$adff": (("ARST",), ("D",)),
    "$adffe": (("ARST",), ("D", "EN")),
    "$aldff": (("ALOAD", "AD"), ("D",)),
    "$aldffe": (("ALOAD", "AD"), ("D", "EN")),
    "$dffsr": (("SET", "CLR"), ("D",)),
    "$dffsre": (("SET", "CLR"), ("D", "EN")),
    "$sdff": ((), ("D", "SRST")),
    "$sdffe": ((), ("D", "SRST", "EN")),
    "$sdffce": ((), ("D", "SRST", "EN")),
}
PER_BIT = {"D", "AD", "SET", "CLR"}


# MACRO PINS
# An input pin of a macro belongs to the clock of its timing arcs' related pin, and a clock pin to itself
def liberty_pin_clocks(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    clocks = {}
    stack = []
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip()))
            continue
        if match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            continue
        groups = [group for group, _ in stack]
        if "cell" not in groups or not ("pin" in groups or "bus" in groups):
            continue
        cell = stack[groups.index("cell")][1]
        pin = stack[max(index for index, group in enumerate(groups) if group in ("pin", "bus"))][1]
        key, value = match.group(3), match.group(4).strip()
        if key == "related_pin":
            clocks.setdefault((cell, pin), value)
        elif key == "clock" and value == "true":
            clocks[(cell, pin)] = pin
    if stack:
        fail(f"{path}: unbalanced braces")
    return clocks


macro_clocks = {}
for path in args.liberty:
    try:
        macro_clocks.update(liberty_pin_clocks(path))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
macro_types = {cell for cell, _ in macro_clocks}

# NETLIST
try:
    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {args.top} from {args.netlist}: {error!r}")

clock_roots = {}
for item in args.clock:
    domain, _, instance = item.partition("=")
    if instance not in cells or cells[instance]["type"] != "lcf_clock_mux":
        fail(f"no clock select cell {instance} for the {domain} domain")
    clock_roots[instance] = domain
for domain in args.domain:
    if domain not in clock_roots.values():
        fail(f"the checked domain {domain} has no clock")
if args.reset not in ports or ports[args.reset]["direction"] != "input":
    fail(f"no input port {args.reset}")

bit_names = defaultdict(list)
for name, net in netnames.items():
    width = len(net["bits"])
    offset = net.get("offset", 0)
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            number = offset + (width - 1 - index if net.get("upto") else index)
            label = name if width == 1 else f"{name}[{number}]"
            bit_names[bit].append((net["hide_name"], label.count("."), len(label), label))


def net_name(bit):
    names = sorted(bit_names.get(bit, []))
    return names[0][3] if names else f"net {bit}"


# GRAPH
# A flop is one bit of a word flop cell: (cell, index)
sinks = defaultdict(list)        # net: (cell, pin, index) that read it
driver = {}                      # net: ("port" or "cell", name)
flops = {}                       # flop: {pin: [nets]}, with "Q" its output
macros = []


def connection(name, pin):
    if pin not in cells[name]["connections"]:
        fail(f"cell {name} ({cells[name]['type']}) has no pin {pin}")
    return cells[name]["connections"][pin]


def drive(bit, source):
    if isinstance(bit, int):
        if bit in driver:
            fail(f"net {net_name(bit)} has two drivers")
        driver[bit] = source


for name, port in ports.items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drive(bit, ("port", name))

for name, cell in cells.items():
    cell_type = cell["type"]
    if cell_type in COMBINATIONAL:
        for pin in COMBINATIONAL[cell_type]:
            for bit in connection(name, pin):
                sinks[bit].append((name, pin, 0))
        drive(connection(name, "Y")[0], ("cell", name))
    elif cell_type in FLOPS:
        asynchronous, clocked = FLOPS[cell_type]
        width = int(cell["parameters"]["WIDTH"], 2)
        q_bits = connection(name, "Q")
        for pin in ("CLK",) + asynchronous + clocked:
            for index, bit in enumerate(connection(name, pin)):
                sinks[bit].append((name, pin, index))
        for index in range(width):
            pins = {pin: [connection(name, pin)[index if pin in PER_BIT else 0]]
                    for pin in ("CLK",) + asynchronous + clocked}
            pins["Q"] = [q_bits[index]]
            flops[(name, index)] = pins
            drive(q_bits[index], ("cell", name))
    elif cell_type == "lcf_clock_mux" or cell_type in macro_types:
        directions = cell.get("port_directions")
        if not directions or set(directions.values()) - {"input", "output"}:
            fail(f"cell {name} ({cell_type}) has no or bad pin directions")
        for pin, way in directions.items():
            for index, bit in enumerate(connection(name, pin)):
                if way == "input":
                    sinks[bit].append((name, pin, index))
                else:
                    drive(bit, ("cell", name))
        if cell_type != "lcf_clock_mux":
            macros.append(name)
    else:
        fail(f"unknown cell type {cell_type} ({name})")


def flop_async(flop):
    cell_type = cells[flop[0]]["type"]
    return [bit for pin in FLOPS[cell_type][0] for bit in flops[flop][pin] if isinstance(bit, int)]


# Register names: $driver$PATH from the RTL reader, $memory\PATH$N from the memory mapper
def flop_name(flop):
    name, index = flop
    match = re.fullmatch(r"\$driver\$(.*)|\$memory\\(.*)\$\d+", name)
    bit = flops[flop]["Q"][0]
    if match:
        register = match.group(1) or match.group(2)
        for _, _, _, label in sorted(bit_names.get(bit, [])):
            if label == register or label.startswith(register + "["):
                return label
    return net_name(bit)


# CLOCKS
def clock_domain(bit, where):
    seen = set()
    while True:
        if not isinstance(bit, int) or bit in seen or bit not in driver:
            fail(f"the clock of {where} comes from no clock select cell")
        seen.add(bit)
        kind, name = driver[bit]
        if kind == "cell" and cells[name]["type"] == "lcf_clock_mux":
            if name not in clock_roots:
                fail(f"the clock of {where} comes from {name}, which has no domain")
            return clock_roots[name]
        if kind == "cell" and cells[name]["type"] in ("$_BUF_", "$_NOT_"):
            bit = cells[name]["connections"]["A"][0]
            continue
        fail(f"the clock of {where} comes from {kind} {name}")


flop_domain = {flop: clock_domain(pins["CLK"][0], flop_name(flop)) for flop, pins in flops.items()}

macro_pin_domain = {}
for name in macros:
    cell = cells[name]
    for pin, way in cell["port_directions"].items():
        if way == "input":
            related = macro_clocks.get((cell["type"], pin))
            if related is None:
                fail(f"no related clock for pin {pin} of {cell['type']} in its Liberty file")
            macro_pin_domain[(name, pin)] = clock_domain(connection(name, related)[0], f"{name}.{pin}")


# COMBINATIONAL CONES
# Every net reached through logic cells and clock select cells, and through the data pins of the
# flops in passing, if given
def cone(start_bits, passing=frozenset()):
    reached = set(bit for bit in start_bits if isinstance(bit, int))
    stack = list(reached)
    while stack:
        bit = stack.pop()
        for name, pin, index in sinks.get(bit, ()):
            cell_type = cells[name]["type"]
            if cell_type in COMBINATIONAL:
                outputs = cells[name]["connections"]["Y"]
            elif cell_type == "lcf_clock_mux":
                outputs = cells[name]["connections"]["clk"]
            elif cell_type in FLOPS and pin != "CLK" and (name, index if pin in PER_BIT else 0) in passing:
                outputs = flops[(name, index if pin in PER_BIT else 0)]["Q"]
            else:
                continue
            for out in outputs:
                if isinstance(out, int) and out not in reached:
                    reached.add(out)
                    stack.append(out)
    return reached


all_async = set(bit for flop in flops for bit in flop_async(flop))

# LANE RESET NETS
# The port's fanout, then the output cone of every flop that the lane reset clears and whose output
# reaches an asynchronous pin (a reset synchronizer), until nothing is added
reset_bits = [bit for bit in ports[args.reset]["bits"] if isinstance(bit, int)]
lane_reset_nets = cone(reset_bits)
synchronizers = []
changed = True
while changed:
    changed = False
    for flop in flops:
        if flop in synchronizers or not any(bit in lane_reset_nets for bit in flop_async(flop)):
            continue
        output_cone = cone(flops[flop]["Q"])
        if output_cone & all_async:
            synchronizers.append(flop)
            lane_reset_nets |= output_cone
            changed = True

cleared = [flop for flop in flops if any(bit in lane_reset_nets for bit in flop_async(flop))]
if not any(flop_domain[flop] in args.domain for flop in cleared):
    fail(f"no flop of {', '.join(args.domain)} is cleared by {args.reset}")
for domain in args.survivors:
    if domain not in args.domain:
        fail(f"the survivors' domain {domain} is not checked")


# REGISTERS THAT KEEP A VALUE
# In a survivors' domain, a register that the lane reset does not clear keeps a value across it if
# it has an asynchronous reset or set of its own (the core reset), an enable, or its own output
# among the inputs of its data pins. Any other register of the domain is reloaded at every edge while
# the lane reset is held, and passes on at the next edge what it took: the trace goes through it.
q_flop = {pins["Q"][0]: flop for flop, pins in flops.items()}


def fan_in(start_bits):
    seen = set()
    found = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in q_flop:
            found.add(q_flop[bit])
            continue
        kind, name = driver.get(bit, ("none", None))
        if kind == "cell" and cells[name]["type"] in COMBINATIONAL:
            for pin in COMBINATIONAL[cells[name]["type"]]:
                stack.extend(connection(name, pin))
    return found


def clocked_bits(flop):
    return [bit for pin in FLOPS[cells[flop[0]]["type"]][1] for bit in flops[flop][pin]]


cleared_set = set(cleared)
keeping = set()
passing = set()
for flop in flops:
    if flop_domain[flop] not in args.survivors or flop in cleared_set:
        continue
    cell_type = cells[flop[0]]["type"]
    if FLOPS[cell_type][0] or "EN" in FLOPS[cell_type][1] or flop in fan_in(clocked_bits(flop)):
        keeping.add(flop)
    else:
        passing.add(flop)
passing = frozenset(passing)

# SOURCES AND ENDPOINTS
# A source is where the lane reset's edge first appears: the port and the output of each flop that
# it clears. An endpoint is a clocked input bit of a flop of a checked domain that the lane reset does
# not clear, an input of a macro of such a domain, an output port, or the clock of any flop of such a
# domain.
sources = [(args.reset if len(reset_bits) == 1 else f"{args.reset}[{index}]", [bit])
           for index, bit in enumerate(reset_bits)]
sources += [(flop_name(flop), flops[flop]["Q"]) for flop in cleared]

endpoint_flops = defaultdict(list)       # (cell, pin, index): flop endpoints that the pin bit feeds
for flop, pins in flops.items():
    if flop_domain[flop] not in args.domain:
        continue
    name, index = flop
    kept = flop not in cleared_set and (flop_domain[flop] not in args.survivors or flop in keeping)
    checked = ["CLK"] + list(FLOPS[cells[name]["type"]][1]) if kept else ["CLK"]
    for pin in checked:
        endpoint_flops[(name, pin, index if pin in PER_BIT else 0)].append((flop, pin))
output_bits = defaultdict(list)
for name, port in ports.items():
    if port["direction"] == "output":
        for index, bit in enumerate(port["bits"]):
            output_bits[bit].append(name if len(port["bits"]) == 1 else f"{name}[{index}]")


label_flop = {}                          # endpoint label: its flop


def endpoint_label(flop, pin):
    label = flop_name(flop) + {"D": "", "CLK": " (clock)"}.get(pin, f" ({pin})")
    label_flop[label] = flop
    return label


# A register of a survivors' domain that a source reaches takes the lane reset's edge inside its
# window at any moment of its clock, and can settle late. It is a capture stage: its output may go to
# one register bit of its domain only (itself, or a second stage), never into logic that feeds more.
def capture_loads(flop):
    loads = set()
    for bit in cone(flops[flop]["Q"]):
        for name, pin, index in sinks.get(bit, ()):
            if cells[name]["type"] in FLOPS and pin != "CLK":
                load = (name, index if pin in PER_BIT else 0)
                if flop_domain[load] == flop_domain[flop]:
                    loads.add(load)
    return loads


def endpoints_of(bits):
    found = set()
    for bit in cone(bits, passing):
        for sink in sinks.get(bit, ()):
            name, pin, index = sink
            if sink in endpoint_flops:
                found.update(endpoint_label(flop, flop_pin) for flop, flop_pin in endpoint_flops[sink])
            elif macro_pin_domain.get((name, pin)) in args.domain and \
                    macro_pin_domain.get((name, pin)) not in args.survivors:
                width = len(cells[name]["connections"][pin])
                found.add(f"{name}.{pin}" + (f"[{index}]" if width > 1 else ""))
        found.update(f"port {label}" for label in output_bits.get(bit, ()))
    return found


# Bits of one register print as name[high:low,bit]
def grouped(labels):
    registers = defaultdict(set)
    for label in labels:
        match = re.fullmatch(r"(.*)\[(\d+)\]((?: \(\w+\))?)", label)
        if match:
            registers[(match.group(1), match.group(3))].add(int(match.group(2)))
        else:
            registers[(label, "")].add(None)
    text = []
    for (register, suffix), indices in sorted(registers.items()):
        indices = sorted(index for index in indices if index is not None)
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        span = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))
        text.append((register + (f"[{span}]" if span else "") + suffix, len(indices) or 1))
    return text


# REPORT
domains = " and ".join(args.domain) + (" domains" if len(args.domain) > 1 else " domain")
print(f"lane reset check of {args.top}: {args.reset} into the {domains}")
print(f"reset synchronizers: {', '.join(sorted(flop_name(flop) for flop in synchronizers)) or 'none'}")
print(f"flops cleared by the lane reset: {len(cleared)}, "
      f"{sum(flop_domain[flop] in args.domain for flop in cleared)} of them in the {domains}")
print(f"endpoints in the {domains}: "
      f"{sum(domain in args.domain for domain in flop_domain.values()) - len(passing)} flops, "
      f"{sum(domain in args.domain and domain not in args.survivors for domain in macro_pin_domain.values())} "
      f"macro pins, {len(output_bits)} output bits")
for domain in args.survivors:
    print(f"registers of the {domain} domain that keep a value across the lane reset: "
          f"{sum(flop_domain[flop] == domain for flop in keeping)}; traced through: "
          f"{sum(flop_domain[flop] == domain for flop in passing)}; macro pins not checked: "
          f"{sum(pin_domain == domain for pin_domain in macro_pin_domain.values())}")

# Source bits of one register that reach the same registers print together
failing = defaultdict(list)
all_reached = set()
for label, bits in sources:
    reached = endpoints_of(bits)
    if len(reached) == 1:
        print(f"source {label} reaches {next(iter(reached))} only")
    if len(reached) > 1:
        all_reached |= reached
        registers = tuple(register for register, _ in grouped(
            re.sub(r"\[\d+\]((?: \(\w+\))?)$", r"\1", endpoint) for endpoint in reached))
        failing[(re.sub(r"\[\d+\]$", "", label), registers)].append((label, reached))

failed_sources = 0
for (register, _), members in sorted(failing.items()):
    labels = [label for label, _ in members]
    reached = set().union(*(found for _, found in members))
    failed_sources += len(members)
    name = grouped(labels)[0][0] if len(labels) > 1 else labels[0]
    print(f"source {name} reaches {len(reached)} endpoint bits"
          + (f", each bit {min(len(found) for _, found in members)} or more:" if len(labels) > 1 else ":"))
    for endpoint, _ in grouped(reached):
        print(f"  {endpoint}")

# Captures of the survivors' domains, one line for the bits of a register that load the same registers
captures = sorted(set(label_flop[label] for label in set().union(*(endpoints_of(bits) for _, bits in sources))
                      if label in label_flop and flop_domain[label_flop[label]] in args.survivors),
                  key=flop_name)
failing_captures = defaultdict(list)
for flop in captures:
    loads = capture_loads(flop)
    if len(loads) <= 1:
        print(f"capture {flop_name(flop)} passes its value to "
              f"{flop_name(next(iter(loads))) if loads else 'no register'} only")
    else:
        registers = tuple(register for register, _ in grouped(flop_name(load) for load in loads))
        failing_captures[(re.sub(r"\[\d+\]$", "", flop_name(flop)), registers)].append((flop_name(flop), loads))
failed_captures = 0
for _, members in sorted(failing_captures.items()):
    labels = [label for label, _ in members]
    loads = set().union(*(found for _, found in members))
    failed_captures += len(members)
    name = grouped(labels)[0][0] if len(labels) > 1 else labels[0]
    print(f"capture {name} passes its value to {len(loads)} register bits of its domain:")
    for register, _ in grouped(flop_name(load) for load in loads):
        print(f"  {register}")

if failing or failed_captures:
    registers = grouped(all_reached)
    text = []
    if failing:
        text.append(f"{failed_sources} of {len(sources)} sources reach more than one endpoint, "
                    f"{len(all_reached)} endpoint bits in {len(registers)} registers")
    if failed_captures:
        text.append(f"{failed_captures} of {len(captures)} captures pass their value to more than one register bit")
    print(f"LANE RESET CHECK FAIL: {'; '.join(text)}")
    sys.exit(1)
print(f"LANE RESET CHECK PASS: each of {len(sources)} sources reaches at most one endpoint"
      + (f", each of {len(captures)} captures passes its value to at most one register bit" if args.survivors else ""))
