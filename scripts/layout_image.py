#!/usr/bin/env python3
# =============================================================================
# layout_image.py
# PNG of a placed or routed level from its DEF
# =============================================================================

import collections
import glob
import os
import re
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
options.lefdef_config.instance_property_name = "name"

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

# Partition by unit
# Synthesis keeps the unit's prefix only on the registers, so every other
# logic cell takes the unit that is most common among the cells on its nets,
# round by round until none is left. Scan and clock pins and nets of more
# than 40 cells join unrelated units, so they are left out.
if top.name == "physalis_phy":
    units = {
        "u_rx":              (0x1f77b4, "receive path"),
        "u_staging_rx":      (0x17becf, "receive staging FIFO"),
        "u_tx":              (0xd62728, "transmit path"),
        "u_staging_tx":      (0xff7f0e, "transmit staging FIFO"),
        "u_oob_detect":      (0xe377c2, "OOB detection"),
        "u_oob_generate":    (0x8c564b, "OOB generation"),
        "u_sequencer":       (0x9467bd, "reset and speed sequencer"),
        "u_lane_registers":  (0x2ca02c, "lane registers"),
        "u_ring_node":       (0xbcbd22, "register ring node"),
        "u_reset_sync_core": (0x000000, "reset synchronizer"),
        "":                  (0xb4b4b4, "clock tree, repair and port buffers"),
    }

    with open(definition) as stream:
        netlist = stream.read()
    netlist = netlist[netlist.index("\nNETS "):netlist.index("\nEND NETS")]
    netlist = netlist.replace("\\", "")
    neighbours = collections.defaultdict(set)
    for statement in netlist.split(";")[1:]:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        cells = [cell for cell, pin in connections
                 if cell != "PIN" and pin not in ("SI", "SE", "CLK")]
        if len(cells) > 40:
            continue
        for cell in cells:
            neighbours[cell].update(cells)

    unit_of = {cell: cell.split(".")[0] for cell in neighbours
               if "." in cell and cell.split(".")[0] in units}
    unnamed = [cell for cell in neighbours if re.fullmatch(r"_\d+_", cell)]
    while True:
        found = {}
        for cell in unnamed:
            votes = collections.Counter(unit_of[other] for other in neighbours[cell]
                                        if other in unit_of)
            if cell not in unit_of and votes:
                found[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        unit_of.update(found)

    # Cell outlines
    # Fillers, taps and row end caps are left out.
    unit_layers = {unit: layout.layer(db.LayerInfo(1001 + index, 0))
                   for index, unit in enumerate(units)}
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None or name.startswith(("FILLER_", "TAP_", "PHY_EDGE_ROW_")):
            continue
        top.shapes(unit_layers[unit_of.get(name, "")]).insert(instance.bbox())

    # Pins and their groups
    # A marker goes at each signal pin's label, since the pins are a few
    # pixels long and the supply pins are full-height stripes. Font 2 is
    # KLayout's sans-serif stroke font, which scales and has lower case.
    die = top.bbox()
    frame_layer = layout.layer(db.LayerInfo(1100, 0))
    pin_layer = layout.layer(db.LayerInfo(1101, 0))
    text_layer = layout.layer(db.LayerInfo(1102, 0))
    top.shapes(frame_layer).insert(die)
    size = round(1.4 / layout.dbu)
    gap = round(1.0 / layout.dbu)
    pin_groups = {"rx_": "receive lane", "tx_": "transmit lane", "rxq_": "rxq to top",
                  "txq_": "txq from top", "ring_in_": "ring in", "ring_out_": "ring out"}
    positions = collections.defaultdict(list)
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in ("M4.LABEL", "M5.LABEL"):
            continue
        for shape in top.shapes(index).each():
            top.shapes(pin_layer).insert(db.Box(shape.text_pos, shape.text_pos).enlarged(gap // 6))
            for prefix in pin_groups:
                if shape.text_string.startswith(prefix):
                    positions[prefix].append(shape.text_pos)
    for prefix, points in positions.items():
        x = sum(point.x for point in points) // len(points)
        y = sum(point.y for point in points) // len(points)
        edge = min((y - die.bottom, "south"), (die.top - y, "north"),
                   (x - die.left, "west"), (die.right - x, "east"))[1]
        x, y, halign, valign = {
            "south": (x, die.bottom - gap, db.HAlign.HAlignCenter, db.VAlign.VAlignTop),
            "north": (x, die.top + gap, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom),
            "west":  (die.left - gap, y, db.HAlign.HAlignRight, db.VAlign.VAlignCenter),
            "east":  (die.right + gap, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter),
        }[edge]
        label = db.Text(pin_groups[prefix], db.Trans(db.Point(x, y)), size, 2)
        label.halign, label.valign = halign, valign
        top.shapes(text_layer).insert(label)

    # Key
    # Text adds nothing to the bounding box, so the frame around the key is
    # sized at 0.9 of the text size a character, and a hidden box keeps the
    # pin labels in the picture.
    lines = [f"{unit}  {description}" if unit else description
             for unit, (colour, description) in units.items()]
    left = die.right + 12 * size
    y = die.top
    for unit, line in zip(units, lines):
        y -= 2 * size
        top.shapes(unit_layers[unit]).insert(db.Box(left, y, left + size, y + size))
        top.shapes(text_layer).insert(db.Text(line, db.Trans(db.Point(left + 2 * size, y)), size, 2))
    right = left + 2 * size + int(0.9 * size * max(len(line) for line in lines))
    top.shapes(frame_layer).insert(db.Box(left - size, y - size, right + size, die.top + size))
    extent_layer = layout.layer(db.LayerInfo(1103, 0))
    top.shapes(extent_layer).insert(db.Box(die.left - 8 * size, die.bottom - 3 * size,
                                           right + size, die.top + 3 * size))

    # Layers
    view.add_missing_layers()
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    fills = {unit_layers[unit]: colour for unit, (colour, description) in units.items()}
    for layer in view.each_layer():
        index = layer.layer_index()
        layer.visible = index in fills or index in (frame_layer, pin_layer, text_layer)
        layer.fill_color = layer.frame_color = layer.text_color = fills.get(index, 0x000000)
        layer.dither_pattern = 1 if index == frame_layer else 0
        layer.width = 2 if index == frame_layer else 0

view.zoom_fit()
box = top.dbbox()
width = 1600
view.save_image(image, width, int(width * box.height() / box.width()) + 40)
print(f"Layout picture in {image}")
