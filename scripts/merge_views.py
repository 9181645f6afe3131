import argparse
import re
import sys

SCAN_PORTS = ("scan_in", "scan_out")
CHAINS = 4


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def pin_groups(text):
    """{pin name: (start, end)} of every pin group."""
    groups = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        groups[match.group(1)] = (match.start(), block_end(text, match.start()))
    return groups


def timing_groups(text):
    """(start, end, related pin, timing type) of each timing group in a pin's text."""
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", text):
        end = block_end(text, match.start())
        body = text[match.start():end]
        related = re.search(r'related_pin : "([^"]+)";', body)
        kind = re.search(r"timing_type : (\w+);", body)
        found.append((match.start(), end, related.group(1) if related else "",
                      kind.group(1) if kind else ""))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    func = open(args.func).read()
    shift = open(args.shift).read()

    # The functional view holds scan_clk and the chain inputs at zero, so the top's shift mode finds
    # no arc at the chain ends. The shift view's scan_clk arcs at scan_in and scan_out join it, and
    # so do those of every other pin: in the shift mode the partition's registers take scan_clk, and
    # the functional view's checks at its data inputs count from core_clk, about 300 ps earlier at
    # the slow corner. Flat timing of run r17 found hold misses of up to 28.4 ps at the fast corner
    # in the shift mode on timestamp inputs that the functional arcs passed.
    # scan_clk arcs of the shift view, by pin
    shift_pins = pin_groups(shift)
    arcs = {}
    for name, (start, end) in shift_pins.items():
        pin_text = shift[start:end]
        for arc_start, arc_end, related, kind in timing_groups(pin_text):
            if related == "scan_clk":
                arcs.setdefault(name, []).append(pin_text[arc_start:arc_end])

    # Templates they use, renamed
    used = set()
    for texts in arcs.values():
        for arc in texts:
            used.update(re.findall(r"\((template_\d+)\)", arc))
    templates = []
    for name in sorted(used, key=lambda name: int(name.split("_")[1])):
        match = re.search(r"lu_table_template\(" + name + r"\)\s*\{", shift)
        if not match:
            sys.exit(f"merge_views: no template {name} in {args.shift}")
        body = shift[match.start():block_end(shift, match.start())]
        templates.append(body.replace(f"({name})", f"(shift_{name})", 1))

    def rename(arc):
        return re.sub(r"\((template_\d+)\)", r"(shift_\1)", arc)

    # Insert the arcs at the end of each pin group, from the last pin back so offsets hold
    func_pins = pin_groups(func)
    missing = sorted(name for name in arcs if name not in func_pins)
    if missing:
        sys.exit("merge_views: pins missing from the functional view: " + ", ".join(missing))
    merged = func
    for name in sorted(arcs, key=lambda name: func_pins[name][0], reverse=True):
        start, end = func_pins[name]
        closing = merged.rindex("}", start, end)
        insert = "".join("      " + rename(arc).strip() + "\n" for arc in arcs[name])
        merged = merged[:closing].rstrip(" ") + insert + "    " + merged[closing:]

    # The functional view gives the chain ends as constants, which the shift mode's arcs are not
    merged, constants = re.subn(r'(pin\("scan_out\[\d+\]"\)\s*\{\s*direction : output;)\s*same_signal : "[01]";',
                                r"\1", merged)
    print(f"merge_views: {constants} chain ends no longer constant")

    # Templates after the functional view's last one
    last = list(re.finditer(r"lu_table_template\([^)]+\)\s*\{", merged))[-1]
    after = block_end(merged, last.start())
    merged = merged[:after] + "\n  " + "\n  ".join(templates) + merged[after:]

    # scan_clk is a clock pin
    scan_clock = re.search(r'pin\("scan_clk"\)\s*\{\s*direction : input;', merged)
    if not scan_clock:
        sys.exit("merge_views: no scan_clk pin in the functional view")
    if "clock : true;" not in merged[scan_clock.start():block_end(merged, scan_clock.start())]:
        merged = merged[:scan_clock.end()] + "\n      clock : true;" + merged[scan_clock.end():]

    # Every chain end has its clock-to-output arc and every chain start its hold check
    counts = {}
    for name, (start, end) in pin_groups(merged).items():
        kinds = {kind for _, _, related, kind in timing_groups(merged[start:end]) if related == "scan_clk"}
        for kind in kinds:
            port = name.split("[")[0]
            counts[(port, kind)] = counts.get((port, kind), 0) + 1
    failed = False
    for port, kind in (("scan_out", "rising_edge"), ("scan_in", "hold_rising"), ("scan_in", "setup_rising")):
        count = counts.get((port, kind), 0)
        print(f"merge_views: {count} {port} pins with a scan_clk {kind} arc")
        failed |= count != CHAINS
    if failed:
        sys.exit(f"merge_views: every one of the {CHAINS} chains needs its scan arcs")

    # Every data input that the shift view times gets its scan_clk checks
    inputs = sum(1 for name, texts in arcs.items() if not name.startswith(SCAN_PORTS)
                 and any("hold_rising" in arc for arc in texts))
    print(f"merge_views: {inputs} other pins with a scan_clk hold check")

    open(args.out, "w").write(merged)
    print(f"merge_views: wrote {args.out}, {sum(len(texts) for texts in arcs.values())} scan arcs, "
          f"{len(templates)} templates")


if __name__ == "__main__":
    main()
