#!/usr/bin/env python3
"""Hold a routed level to a clean route, full connectivity and the slack that sign-off lists."""

import re
import sys
from pathlib import Path

LEVEL = sys.argv[1]
FLOW_DIR = Path(sys.argv[2])
PENDING = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending")

# Scenes of the flow's reports against sign-off's items
SCENES = {"ss": ("func", "SS"), "ff": ("func", "FF"), "ss_shift": ("shift", "SS"), "ff_shift": ("shift", "FF")}

failures = []


def check(ok, text):
    print(("pass: " if ok else "FAIL: ") + text)
    if not ok:
        failures.append(text)


def figure(path, label):
    if not path.exists():
        check(False, f"{path} is missing")
        return None
    found = re.search(rf"^{re.escape(label)}\s+(\d+)\s*$", path.read_text(), re.M)
    if not found:
        check(False, f"no line '{label}' in {path}")
        return None
    return int(found.group(1))


# ROUTE
violations = figure(FLOW_DIR / "eco_reports" / "eco.txt", "router violations")
if violations is not None:
    check(violations == 0, f"{violations} router violations after the last routing")
for label in ("unrouted nets", "unconnected supply pins"):
    count = figure(FLOW_DIR / "final_reports" / "connectivity.txt", label)
    if count is not None:
        check(count == 0, f"{count} {label}")

# SLACK
listed = set()
if PENDING.exists():
    for line in PENDING.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith(f"{LEVEL}:slack:"):
            listed.add(fields[0].split(":", 2)[2])
summary = FLOW_DIR / "final_reports" / "summary.txt"
rows = 0
if not summary.exists():
    check(False, f"{summary} is missing")
else:
    for line in summary.read_text().splitlines()[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 6 or fields[0] not in SCENES or fields[1] not in ("setup", "hold"):
            check(False, f"unparsed line in {summary}: {line}")
            continue
        scene, kind, group = fields[0], fields[1], " ".join(fields[2:-3])
        slack = float(fields[-2])
        mode, corner = SCENES[scene]
        item = f"{kind}/{mode}/{corner}"
        rows += 1
        if slack < 0:
            check(item in listed, f"{kind} slack {slack:+.1f} ps on {group} at {scene}"
                  + (f", listed as {LEVEL}:slack:{item}" if item in listed else f", not listed in {PENDING}"))
    check(rows > 0, f"{rows} rows of slack read from {summary}")

print(f"{LEVEL} layout check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
