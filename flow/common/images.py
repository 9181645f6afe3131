import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
stage = sys.argv[1] if len(sys.argv) > 1 else "place"

# CELL SIZES
sizes = {}
for lef in os.environ["LEF_FILES"].split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

# PLACEMENT
# Instances, pins and the outline come straight from the DEF of the step
with open(f"{flow_dir}/{stage}.def") as text:
    definition = text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]
components = definition[definition.index("\nCOMPONENTS"):definition.index("END COMPONENTS")]
pins = definition[definition.index("\nPINS"):definition.index("END PINS")]

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(design)
styles = {
    "cells": (picture.layer(1, 0), 0x8fb3e8),
    "macros": (picture.layer(2, 0), 0xd07a2a),
    "blocks": (picture.layer(3, 0), 0x55a055),
    "outline": (picture.layer(4, 0), 0x202020),
    "pins": (picture.layer(5, 0), 0xc02020),
}
placed = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orientation in re.findall(placed, components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith(("fakeram", "fakeregfile")):
        kind = "macros"
    elif master == "lcf_lane":
        kind = "blocks"
    else:
        kind = "cells"
    left = float(x) / units
    bottom = float(y) / units
    canvas.shapes(styles[kind][0]).insert(db.DBox(left, bottom, left + width, bottom + height))
mark = 0.4 if design == "lcf_lane" else 1.0
for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
    center = db.DPoint(float(x) / units, float(y) / units)
    canvas.shapes(styles["pins"][0]).insert(db.DBox(center.x - mark, center.y - mark, center.x + mark, center.y + mark))
corners = [db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]), db.DPoint(die[2], die[3]), db.DPoint(die[2], die[1]),
           db.DPoint(die[0], die[1])]
canvas.shapes(styles["outline"][0]).insert(db.DPath(corners, 0.3 if design == "lcf_lane" else 1.0))

# PICTURE
picture_file = f"{flow_dir}/{stage}_picture.gds"
picture.write(picture_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.max_hier()
colors = {picture.get_info(index).layer: color for index, color in styles.values()}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    node.fill_color = colors[node.source_layer]
    node.frame_color = colors[node.source_layer]
    node.dither_pattern = 0
    view.set_layer_properties(layer, node)
    layer.next()
view.zoom_fit()
width = 900 if design == "lcf_lane" else 2400
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
view.save_image(f"{flow_dir}/{stage}.png", width, height)
print(f"wrote {flow_dir}/{stage}.png, {width} x {height}")
