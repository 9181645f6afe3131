import re
import sys

import klayout.db as kdb

level, level_dir, report_path = sys.argv[1:4]
failures = []
lines = [f"Read-back of the hand-off GDS of {level}"]

layout = kdb.Layout()
layout.read(f"{level_dir}/{level}.gds")
tops = [cell.name for cell in layout.top_cells()]
lines.append(f"read gds {level}.gds: {layout.cells()} cells, top cells {', '.join(tops)}")
if tops != [level]:
    failures.append(f"top cell: {tops}, expected {level} alone")

# OUTLINE
# The abstract's size against the layout's extent, which the pins may pass by a fraction of a micron
with open(f"{level_dir}/{level}.lef") as lef:
    text = lef.read()
size = re.search(rf"MACRO {level}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
if level in tops and size:
    width, height = float(size.group(1)), float(size.group(2))
    box = layout.cell(level).dbbox()
    lines.append(f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                 f"abstract {width:.3f} x {height:.3f} um")
    margin = 1.0
    if box.left < -margin or box.bottom < -margin or box.right > width + margin or box.top > height + margin:
        failures.append("extent: more than 1 um outside the abstract")
elif not size:
    failures.append(f"abstract: no SIZE of {level}")

# PARTITIONS
# At the top every partition instance must find the partition's own layout
if level == "fethiye_lcf" and level in tops:
    lane = layout.cell("lcf_lane")
    count = 0
    if lane is not None:
        count = sum(1 for instance in layout.cell(level).each_inst() if instance.cell_index == lane.cell_index())
    lines.append(f"lcf_lane placed {count} times, {lane.bbox().area() if lane else 0} square database units")
    if count != 8 or lane is None or lane.bbox().empty():
        failures.append(f"partitions: {count} placed, expected 8 with a layout")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
lines.append(f"empty cells: {', '.join(empty) if empty else 'none'}")
for name in empty:
    if not name.startswith("fake"):
        failures.append(f"cell {name} is empty")

lines.append("")
for failure in failures:
    lines.append(f"{failure}: FAIL")
if failures:
    lines.append(f"READ BACK FAIL {level}_gds, {len(failures)} failed")
else:
    lines.append(f"READ BACK PASS {level}_gds")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"handoff read-back {level}_gds: {len(failures)} failed")
