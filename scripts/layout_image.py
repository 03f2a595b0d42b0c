#!/usr/bin/env python3
# =============================================================================
# layout_image.py
# PNG of a placed or routed level from its DEF
# =============================================================================

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7")
partition_views = os.environ.get("PARTITION_VIEWS",
                                 os.path.join(root, "build", "physalis_phy", "views"))

lefs = (glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        + [os.path.join(platform, "lef", "fakeram_256x64.lef")]
        + glob.glob(os.path.join(partition_views, "*.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
# Cells carry FOREIGN names, which would leave them as empty ghosts
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")

# Macro outlines
# SRAMs and partitions get a layer of their own, drawn as heavy frames over
# everything else, so that the floorplan reads through the wiring.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
macro_masters = ("fakeram", "physalis_phy")
for instance in top.each_inst():
    if instance.cell.name.startswith(macro_masters):
        top.shapes(macro_layer).insert(instance.bbox())
view.add_missing_layers()
framed = not top.shapes(macro_layer).is_empty()

# Layers
# Standard cell outlines show the placement. Where macros are framed, signal
# wires are drawn faint so that the frames read, and M6 and M7, which carry
# the top's dense supply straps and few signals, are left out with the M8 and
# M9 mesh, since they would cover the whole die.
colours = {
    "OUTLINE": 0x8890a8, "M1": 0x9aa7c0, "M2": 0x6fb06f, "M3": 0xd8c060,
    "M4": 0xe09050, "M5": 0xb070c0, "M6": 0x80a8e0, "M7": 0x70c0c0,
    "MACRO": 0xc01818,
}
faint = {"M2": 9, "M3": 9, "M4": 9, "M5": 9, "M6": 13, "M7": 13} if framed else {}
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    base = name.split(".")[0]
    layer.visible = base in colours and not name.endswith((".LABEL", ".OBS"))
    if not routed and base in ("M2", "M3", "M4", "M5", "M6", "M7"):
        layer.visible = base == "M5" and name.endswith(".PIN")
    if routed and base == "M1":
        layer.visible = False
    if framed and base in ("M6", "M7"):
        layer.visible = False
    if base not in colours:
        continue
    layer.frame_color = colours[base]
    layer.fill_color = colours[base]
    if base == "MACRO":
        layer.dither_pattern = 1
        layer.width = 3
    elif base == "OUTLINE":
        layer.dither_pattern = 1
        layer.width = 0
    else:
        layer.dither_pattern = faint.get(base, 5)
        layer.width = 0
    # Pins of the level itself, not the supply pins inside its macros
    if name in ("M4.PIN", "M5.PIN"):
        layer.fill_color = 0xe02020
        layer.frame_color = 0xe02020
        layer.dither_pattern = 0
        layer.upper_hier_level = 0

view.zoom_fit()
box = top.dbbox()
width = 1600 if framed else 1000
view.save_image(image, width, int(width * box.height() / box.width()) + 40)
print(f"Layout picture in {image}")
