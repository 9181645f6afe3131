#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan targets."""

import re
import sys
import tomllib
from pathlib import Path

# --plant-fault checks a copy of the chains with a first synchronizer stage moved to the end of the
# first chain and the chain's first lockup latch taken out, which must fail
PLANT_FAULT = "--plant-fault" in sys.argv
ARGS = [arg for arg in sys.argv if arg != "--plant-fault"]
LEVEL = ARGS[1]
FLOW_DIR = Path(ARGS[2])
DEF_FILE = Path(ARGS[3]) if len(ARGS) > 3 else FLOW_DIR / "place.def"
FLOOR_FILE = FLOW_DIR / "floorplan.def"
PLATFORM = Path(__import__("os").environ["PLATFORM_DIR"])

failures = []


def check(ok, text):
    print(("pass: " if ok else "FAIL: ") + text)
    if not ok:
        failures.append(text)


# READERS
def lef_sizes():
    sizes = {}
    files = list((PLATFORM / "lef").glob("*.lef")) + list(Path("build/flow/lcf_lane").glob("lcf_lane.lef"))
    for lef in files:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n) * float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    instances = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        instances.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins.setdefault(name, (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    special = set(re.findall(r"(?:ROUTED|NEW) (M\d)", text[text.find("\nSPECIALNETS"):]))
    return die, rows, instances, pins, special


SIZES = lef_sizes()
die, rows, instances, pins, special_layers = read_def(DEF_FILE)
limits = tomllib.loads(Path(f"signoff/{LEVEL}.limits.toml").read_text())
die_width = die[2] - die[0]
die_height = die[3] - die[1]
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def box(instance):
    name, master, x, y, orient = instance
    width, height = SIZES[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macros(master):
    return sorted((i for i in instances if i[1] == master), key=lambda i: i[0])


def edge(x, y):
    sides = {"bottom": abs(y - die[1]), "top": abs(die[3] - y), "left": abs(x - die[0]), "right": abs(die[2] - x)}
    return min(sides, key=sides.get)


def pins_on(pattern):
    return {name: pin for name, pin in pins.items() if re.fullmatch(pattern, name)}


def check_pins(pattern, side, low=None, high=None):
    found = pins_on(pattern)
    wrong = [name for name, (layer, x, y) in found.items() if edge(x, y) != side]
    check(found and not wrong, f"{len(found)} pins {pattern} on the {side} edge" + (f", not {wrong[:4]}" if wrong else ""))
    if low is not None:
        outside = [name for name, (layer, x, y) in found.items() if not low <= (x if side in ("top", "bottom") else y) <= high]
        check(not outside, f"pins {pattern} within {low:.1f} to {high:.1f} um" + (f", not {outside[:4]}" if outside else ""))


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def check_keepouts(halo):
    blocks = [box(i) for i in instances if SIZES.get(i[1], (0, 0))[0] > 5 and not i[1].startswith(("TAPCELL",))]
    cells = [box(i) for i in instances if i[1] in SIZES and SIZES[i[1]][0] <= 5 and not i[1].startswith("TAPCELL")]
    inside = sum(1 for c in cells for b in blocks if overlaps(c, b, halo - 0.01))
    check(inside == 0, f"no standard cell within {halo} um of a macro or block ({inside} found)")


# SETTINGS
# The routing layers that the flow sets must match the level's limits
routing = limits.get("routing", {})
level_setup = Path(f"flow/{LEVEL}/setup.tcl").read_text()
top_layer = routing.get("top_layer")
found = re.search(r'^set signal_layers M\d-(M\d)\s*$', level_setup, re.M)
check(found is not None, "signal layers set in the level's setup")
signal = found.group(1) if found else None
check(signal == top_layer, f"signal routing up to {signal}, limit {top_layer}")
signal_layers = {layer for name, (layer, x, y) in pins.items() if name not in ("VDD", "VSS")}
check(max(int(layer[1:]) for layer in signal_layers) <= int(top_layer[1:]), f"signal pins on {sorted(signal_layers)}")
supply_pins = {pins[name][0] for name in ("VDD", "VSS") if name in pins}
if LEVEL == "lcf_lane":
    check(supply_pins == {"M6"}, f"supply pins on {sorted(supply_pins)}, planned M6")
if special_layers:
    highest_supply = max(int(layer[1:]) for layer in special_layers)
    check(highest_supply <= int(routing["top_supply_layer"][1:]),
          f"supply grid on {sorted(special_layers)}, limit {routing['top_supply_layer']}")

# UTILIZATION
# The floorplan's starting utilization counts the synthesized cells and the macros over the core
floor_text = FLOOR_FILE.read_text()
floor_masters = re.findall(r"^\s+-\s+\S+\s+(\S+)", floor_text[floor_text.index("\nCOMPONENTS"):floor_text.index("END COMPONENTS")], re.M)
core_area = (core[2] - core[0]) * (core[3] - core[1])
used = sum(SIZES[m][0] * SIZES[m][1] for m in floor_masters if m in SIZES and not m.startswith("TAPCELL"))
utilization = used / core_area

if LEVEL == "lcf_lane":
    # OUTLINE
    aspect = die_height / die_width
    check(1.9 <= aspect <= 2.1, f"outline {die_width:.1f} x {die_height:.1f} um, height to width {aspect:.2f}, target 2")
    check(0.60 <= utilization <= 0.64, f"starting utilization {100 * utilization:.1f}%, target 62%")

    # PINS
    check_pins(r"rx_lane_clk|rx_rst_n|rx_data\[\d+\]", "bottom")
    check_pins(r"core_clk|core_rst_n|trace_.*|deskew_.*|lane_locked|timestamp\[\d+\]|lane_index\[\d+\]|scan_.*|test_mode", "top")
    check_pins(r"ring_clk|ring_rst_n|ring_in_.*", "left")
    check_pins(r"ring_out_.*", "right")
    middle = die_width / 2
    check_pins(r"rx_lane_clk", "bottom", middle - 2, middle + 2)
    check_pins(r"core_clk", "top", middle - 2, middle + 2)

    # MACROS
    # Register-file pins lie on the macro's west edge in R0 (N), so N faces them west
    elastic = macros("fakeregfile_32x46")
    check(len(elastic) == 3, f"{len(elastic)} elastic-buffer macros")
    for instance in elastic:
        low, bottom, high, top = box(instance)
        centre = ((bottom + top) / 2 - core[1]) / (core[3] - core[1])
        check(0.35 <= centre <= 0.45, f"{instance[0]} at {100 * centre:.0f}% of the height, band at 40%")
        check(instance[4] in ("N", "FN"), f"{instance[0]} upright ({instance[4]}), pins on a side edge facing logic")
    delay = macros("fakeregfile_128x64")
    check(len(delay) == 3, f"{len(delay)} delay-buffer macros")
    boxes = sorted((box(i) + (i[4],) for i in delay), key=lambda b: (-b[2], b[1]))
    east = [b for b in boxes if core[2] - b[2] < 1.0]
    check(len(east) == 2 and abs(east[0][0] - east[1][0]) < 0.01 and abs(east[0][3] - east[1][1]) < 0.6,
          "two delay-buffer macros stacked on the east edge")
    beside = [b for b in boxes if b not in east]
    check(len(beside) == 1 and beside[0][2] < east[0][0] and abs(beside[0][1] - max(b[1] for b in east)) < 0.6,
          "the third delay-buffer macro beside the upper one")
    check(all(b[4] == "N" for b in boxes), f"delay-buffer macros face west: {[b[4] for b in boxes]}")
    group = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    check(group[2] - group[0] < 24 and group[3] - group[1] < 69,
          f"delay-buffer group {group[2] - group[0]:.1f} x {group[3] - group[1]:.1f} um, planned about 22 x 67")
    check_keepouts(2.0)
    if len(beside) == 1 and len(east) == 2:
        channel = (beside[0][2], beside[0][1], east[0][0], beside[0][3])
        crowded = [i[0] for i in instances if i[1] in SIZES and overlaps(box(i), channel, -0.01)]
        check(not crowded, f"no cell in the channel beside the stack ({len(crowded)} found)")
else:
    # OUTLINE
    aspect = die_width / die_height
    check(2.2 <= aspect <= 2.6, f"outline {die_width:.1f} x {die_height:.1f} um, width to height {aspect:.2f}, target about 2.5")

    # PARTITIONS
    lanes = sorted((i for i in instances if i[1] == "lcf_lane"), key=lambda i: i[2])
    check(len(lanes) == 8, f"{len(lanes)} partitions")
    lane_boxes = [box(i) for i in lanes]
    # The partitions stand in one row on the strip of port buffers along the south edge
    check(len({b[1] for b in lane_boxes}) == 1 and all(b[1] - die[1] < 5.0 for b in lane_boxes),
          "partitions in one row within 5 um of the south edge")
    gaps = [b[0] - a[2] for a, b in zip(lane_boxes, lane_boxes[1:])]
    check(gaps and max(gaps) <= 12.0 and min(gaps) > 0, f"channels between partitions {min(gaps):.1f} to {max(gaps):.1f} um, at most 12")
    for index, instance in enumerate(lanes):
        check(instance[0].endswith(f"u_lane_{index}"), f"partition {instance[0]} is lane {index} from the west")
        low, _, high, _ = lane_boxes[index]
        check_pins(rf"rx_lane_clk_{index}|rx_rst_n_{index}|rx_data_{index}\[\d+\]", "bottom", low, high)

    # TRACE BANKS
    banks = sorted((i for i in instances if i[1] == "fakeram7_256x256"), key=lambda i: i[2])
    check(len(banks) == 16, f"{len(banks)} trace banks")
    for left, right in zip(banks[0::2], banks[1::2]):
        a, b = box(left), box(right)
        check(left[4] == "FN" and right[4] == "N", f"pair {left[0]} {right[0]}: A mirrored ({left[4]}), B upright ({right[4]})")
        check(abs((b[0] - a[2]) - 15.0) < 1.0, f"pair channel {b[0] - a[2]:.1f} um, planned 15")
    check_keepouts(2.0)

    # PINS
    middle = die_width / 2
    check_pins(r"core_clk|core_rst_n|egress_.*", "top")
    check_pins(r"core_clk|egress_.*", "top", middle - 175, middle + 175)
    check_pins(r"ring_.*", "left")
    check_pins(r"scan_.*|test_mode", "right")

# SCAN CHAINS
# Four chains a level, balanced, that hold every flop of the placed level once. A partition chain has
# at most 2,600 flops, the plan's about 2,500. Where a chain changes clock domain a lockup latch
# stands between the two flops, and no chain or domain run ends on a synchronizer's first stage.
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 2:
            chains.append({"entries": [], "ends": None})
        elif chains and words[0] in ("input", "output") and len(words) == 2:
            chains[-1][words[0]] = words[1]
        elif chains and words[0] in ("flop", "lockup") and len(words) == 4 and words[1] in ("0", "1"):
            chains[-1]["entries"].append((words[0], words[2], words[3]))
        elif chains and words[0] == "end" and len(words) == 4:
            chains[-1]["ends"] = (int(words[1]), int(words[2]))
        else:
            check(False, f"chain file line {number} reads: {line}")
    return chains


def first_stage(name, sync_sizes):
    match = re.fullmatch(r"(.*_sync\.stage)\[(\d+)\].*", name)
    return bool(match) and int(match.group(2)) < sync_sizes[match.group(1)] // 2


chain_file = FLOW_DIR / "scan_chains.txt"
check(chain_file.exists(), f"scan chain file {chain_file}")
if chain_file.exists():
    chains = read_chains(chain_file)
    if PLANT_FAULT and chains:
        entries = chains[0]["entries"]
        moved = next(e for e in entries if re.search(r"_sync\.stage\[0\]", e[2]))
        entries.remove(moved)
        entries.append(moved)
        lockups = [e for e in entries if e[0] == "lockup"]
        if lockups:
            entries.remove(lockups[0])
        print(f"planted fault: {moved[2]} ends the first chain, {len(lockups[:1])} lockup latch taken out")
    sync_sizes = {}
    for chain in chains:
        for kind, domain, name in chain["entries"]:
            match = re.fullmatch(r"(.*_sync\.stage)\[(\d+)\].*", name)
            if kind == "flop" and match:
                sync_sizes[match.group(1)] = sync_sizes.get(match.group(1), 0) + 1
    check(len(chains) == 4, f"{len(chains)} scan chains, planned 4")
    lengths = [sum(1 for e in chain["entries"] if e[0] == "flop") for chain in chains]
    if lengths:
        check(max(lengths) - min(lengths) <= 10, f"chain lengths {lengths} balanced within 10 flops")
    if LEVEL == "lcf_lane" and lengths:
        check(max(lengths) <= 2600, f"longest partition chain {max(lengths)} flops, at most 2,600")
    for index, chain in enumerate(chains):
        entries = chain["entries"]
        flops = [e for e in entries if e[0] == "flop"]
        check(chain["ends"] == (len(flops), len(entries) - len(flops)),
              f"chain {index} totals {chain['ends']} match its {len(flops)} flops and {len(entries) - len(flops)} latches")
        check("input" in chain and "output" in chain, f"chain {index} from {chain.get('input')} to {chain.get('output')}")
        check(bool(flops) and entries[-1][0] == "flop" and not first_stage(entries[-1][2], sync_sizes),
              f"chain {index} ends on {entries[-1][2] if entries else 'nothing'}, not a first synchronizer stage")
        missing = []
        needless = []
        early = []
        for position in range(1, len(entries)):
            before, after = entries[position - 1], entries[position]
            if before[0] == "flop" and after[0] == "flop" and before[1] != after[1]:
                missing.append(after[2])
            if after[0] == "lockup":
                following = entries[position + 1] if position + 1 < len(entries) else None
                if before[0] != "flop" or following is None or following[0] != "flop" or following[1] == before[1]:
                    needless.append(after[2])
                elif first_stage(before[2], sync_sizes):
                    early.append(before[2])
        check(not missing, f"chain {index}: a lockup latch at every change of clock domain" + (f", none before {missing[:3]}" if missing else ""))
        check(not needless, f"chain {index}: every lockup latch between two domains" + (f", not {needless[:3]}" if needless else ""))
        check(not early, f"chain {index}: no lockup latch after a first synchronizer stage" + (f", {early[:3]}" if early else ""))
    chained = [e[2] for chain in chains for e in chain["entries"] if e[0] == "flop"]
    registers = {i[0] for i in instances if re.match(r"(SDFH|DFFASRHQN|DFFHQN|DFFLQN|DFFHQx|DFFLQx|DHL|DLL)", i[1])
                 and not i[0].startswith("scan_lockup")}
    # Spare flops are tied off and stay off the chains until a metal-only change uses them
    spares = {name for name in registers if name.startswith("spare_")}
    placed = registers - spares
    check(not spares & set(chained), f"{len(spares)} spare flops, none on a chain")
    check(len(chained) == len(set(chained)), f"{len(chained)} chain entries, each flop once")
    check(set(chained) == placed,
          f"chains hold the {len(placed)} flops of the placed level ({len(placed - set(chained))} left out, "
          f"{len(set(chained) - placed)} unknown)")

if failures:
    print(f"{len(failures)} floorplan checks failed")
    sys.exit(1)
print("floorplan checks passed")
