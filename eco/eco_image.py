#!/usr/bin/env python3
# =============================================================================
# eco_image.py
# PNG of the counter ECO's cells in the routed top
# =============================================================================

# Usage: eco_image.py DEF CELLS PNG. CELLS is the ECO's cell list
# (eco_counters_cells.txt); its added cells are drawn in colour over the
# outlines of the rest, in a window over the north band and the lanes' SRAMs.

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, cell_list, image = sys.argv[1], sys.argv[2], sys.argv[3]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
partition_views = os.environ.get("PARTITION_VIEWS",
                                 os.path.join(root, "build", "physalis_phy", "views"))

lefs = (glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        + [os.path.join(platform, "lef", "fakeram_256x64.lef")]
        + glob.glob(os.path.join(partition_views, "*.lef")))

added = {}
with open(cell_list) as stream:
    for line in stream:
        kind, name, master = line.rstrip("\n").split("\t")
        if kind == "added":
            added[name.replace("\\", "")] = master
if not added:
    sys.exit("eco_image: the cell list names no added cell")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Groups of cells, each on a layer of its own
groups = {
    "other":  (1000, 0xd4d8e2, "cells of release 1.2"),
    "macro":  (1001, 0x404040, "SRAMs and partitions"),
    "gate":   (1002, 0x1f77b4, "new fan-in cone gates"),
    "flop":   (1003, 0xd62728, "new high-byte flops"),
    "leaf":   (1004, 0x2ca02c, "new clock leaf buffers"),
    "repair": (1005, 0xff7f0e, "repair buffers"),
}
layers = {key: layout.layer(db.LayerInfo(number, 0, key)) for key, (number, _, _) in groups.items()}
found = 0
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or name.startswith(("FILLER_", "TAP_", "PHY_EDGE_ROW_")):
        continue
    name = name.replace("\\", "")
    if instance.cell.name.startswith(("fakeram", "physalis_phy")):
        key = "macro"
    elif name not in added:
        key = "other"
    elif name.startswith("eco_counters_clock_leaf_"):
        key = "leaf"
    elif name.startswith("eco_counters_"):
        key = "gate"
    elif name.startswith("u_top_registers.counter_high"):
        key = "flop"
    else:
        key = "repair"
    found += key not in ("other", "macro")
    top.shapes(layers[key]).insert(instance.bbox())
if found != len(added):
    sys.exit(f"eco_image: {found} of {len(added)} added cells found in {definition}")

view.add_missing_layers()
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    key = next((key for key, (number, _, _) in groups.items() if name in (key, f"{number}/0")), None)
    layer.visible = key is not None
    if key is None:
        continue
    colour = groups[key][1]
    layer.frame_color = colour
    layer.fill_color = colour
    layer.dither_pattern = 1 if key == "macro" else 0
    layer.width = 2 if key == "macro" else 0

# North band, the lanes' SRAMs and the partitions' upper edge
die = top.bbox()
window = db.DBox(die.left * layout.dbu, 90.0, die.right * layout.dbu, die.top * layout.dbu)
view.zoom_box(window)
width = 2400
height = int(width * window.height() / window.width())
view.save_image(image, width, height)
print(f"eco_image: {found} added cells drawn, {image}")
