import os

import klayout.db as db
import klayout.lay as lay

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# ROUTED PICTURE
# The merged GDS with the kit's layer colours, metal and vias only, so that the routing shows
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(f"{flow_dir}/final.gds", True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.name.split(" ")[0] in {"M2", "M3", "M4", "M5", "M6", "M7", "boundary"} or \
        node.source_layer in (20, 30, 40, 50, 60, 70, 100, 235)
    layer.next()
box = view.cellview(0).cell.dbbox()
width = 900 if design == "lcf_lane" else 2400
height = int(width * box.height() / box.width()) + 1
view.resize(width, height)
view.zoom_box(box)
view.save_image(f"{flow_dir}/final.png", width, height)
print(f"wrote {flow_dir}/final.png, {width} x {height}")
