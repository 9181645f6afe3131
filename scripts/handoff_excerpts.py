import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, type=Path)
parser.add_argument("--build", required=True, help="the layout that the reports came from")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

TITLES = ("CROSS-LEVEL PATHS", "CORE CLOCK INSERTION AND SKEW", "EGRESS REGISTERS",
          "LANE CLOCK INSERTION AND SKEW", "GRAY POINTER BUSES", "VT MIX")


def flat_report(corner, mode):
    path = args.handoff / "timing" / f"fethiye_lcf_final_{corner}_{mode}.txt"
    text = path.read_text()
    if not re.search(r"^FLAT TIMING (PASS|FAIL)$", text, re.M):
        raise SystemExit(f"handoff excerpts: no verdict in {path}")
    return text


def section(text, title, drop=None):
    lines = text.splitlines()
    if title not in lines:
        raise SystemExit(f"handoff excerpts: no section {title}")
    body = []
    for line in lines[lines.index(title) + 1:]:
        if line in TITLES or line == "":
            break
        if drop and re.search(drop, line):
            continue
        body.append(line)
    if not body:
        raise SystemExit(f"handoff excerpts: section {title} is empty")
    return body


def write(name, heading, blocks):
    lines = [f"# Layout: {args.build}",
             f"# {heading}. Excerpt of the reports of make handoff, written by scripts/handoff_excerpts.py "
             f"(make handoff-excerpts); the full reports lie beside the views."]
    for title, body in blocks:
        lines += ["", title] + body
    (args.out / name).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out / name}: {len(lines)} lines")


reports = {(corner, mode): flat_report(corner, mode) for corner in ("ss", "ff") for mode in ("func", "shift")}

# CLOCKS
blocks = []
for corner in ("ss", "ff"):
    text = reports[(corner, "func")]
    blocks.append((f"core_clk from its pin, {corner.upper()}, functional mode",
                   section(text, "CORE CLOCK INSERTION AND SKEW")))
    blocks.append((f"egress registers, {corner.upper()}, functional mode (the registers outside the window are named "
                   f"in the full report)", section(text, "EGRESS REGISTERS", drop=r"^  outside: ")))
write("handoff_core_clock.txt", "core_clk insertion and skew at every register of both levels, and the egress "
      "registers' arrival window, from flat timing of the top with both levels", blocks)

blocks = []
for corner in ("ss", "ff"):
    blocks.append((f"rx_lane_clk from each partition pin, {corner.upper()}, functional mode",
                   section(reports[(corner, "func")], "LANE CLOCK INSERTION AND SKEW")))
    blocks.append((f"scan_clk, {corner.upper()}, shift mode",
                   section(reports[(corner, "shift")], "CORE CLOCK INSERTION AND SKEW")))
write("handoff_lane_clock.txt", "rx_lane_clk insertion and skew from each partition pin, and scan_clk in the shift "
      "mode, from flat timing of the top with both levels", blocks)

blocks = []
for corner in ("ss", "ff"):
    blocks.append((f"Gray pointer buses, {corner.upper()}, functional mode",
                   section(reports[(corner, "func")], "GRAY POINTER BUSES")))
write("handoff_gray.txt", "Each Gray pointer bus from its source register to the first synchronizer stage, "
      "from flat timing of the top with both levels", blocks)

# READ BACK
blocks = []
for level in ("lcf_lane", "fethiye_lcf"):
    body = []
    for session in ["ss_func", "ss_shift", "tt_func", "tt_shift", "ff_func", "ff_shift"]:
        path = args.handoff / "read_back" / f"{level}_{session}.txt"
        text = path.read_text()
        verdict = re.search(r"^READ BACK (PASS|FAIL).*$", text, re.M)
        setup = re.search(r"^worst setup slack\s+(\S+) ps\s+group ([^,]+)", text, re.M)
        hold = re.search(r"^worst hold\s+slack\s+(\S+) ps\s+group ([^,]+)", text, re.M)
        drivers = re.search(r"^drivers without parasitics (\d+), (\d+) of them with a load", text, re.M)
        warnings = re.search(r"^check_setup warnings (\d+)", text, re.M)
        if not verdict:
            raise SystemExit(f"handoff excerpts: no verdict in {path}")
        body.append(f"{session:9} setup {setup.group(1) if setup else '-':>7} ps ({setup.group(2) if setup else '-'}), "
                    f"hold {hold.group(1) if hold else '-':>7} ps ({hold.group(2) if hold else '-'}), "
                    f"check_setup warnings {warnings.group(1) if warnings else '-'}, unannotated loaded drivers "
                    f"{drivers.group(2) if drivers else '-'}: {verdict.group(1)}")
    for check in ("physical", "views", "gds"):
        text = (args.handoff / "read_back" / f"{level}_{check}.txt").read_text()
        verdict = re.search(r"^READ BACK (PASS|FAIL).*$", text, re.M)
        figures = [line for line in text.splitlines()
                   if re.match(r"(instances|abstract |read gds|extent|lcf_lane placed|functional)", line)]
        body += [f"{check:9} {line}" for line in figures]
        body.append(f"{check:9} {verdict.group(0) if verdict else 'no verdict'}")
    blocks.append((f"{level}, each corner and mode in a fresh timer session", body))
write("handoff_read_back.txt", "Read-back of the hand-off views in the timer", blocks)
