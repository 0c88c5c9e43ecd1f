#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placement picture with cells coloured by unit
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_valid_array", 0xe6194b), ("u_line_builder", 0x3cb44b), ("u_cracker", 0xffe119),
    ("u_decode_queue", 0x4363d8), ("u_fetch_lookup", 0xf58231), ("u_xbar_slice0", 0x911eb4),
    ("u_xbar_slice1", 0x46f0f0), ("u_xbar_slice2", 0xf032e6), ("u_xbar_slice3", 0xbcf60c),
    ("u_rp_if", 0xfabebe), ("u_refill_pipe", 0x008080), ("u_context_table", 0xe6beff),
    ("u_stream_ctrl", 0x9a6324), ("u_deliver", 0xfffac8), ("other", 0x808080),
]

boxes_file, png_file = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("uop_cache")

unit_layer = {name: layout.layer(number + 1, 0) for number, (name, _) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)

# Boxes and macro names
die = None
for line in open(boxes_file):
    kind, unit, x1, y1, x2, y2 = line.split()
    box = db.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "die":
        die = box
        top.shapes(die_layer).insert(box)
    elif kind == "macro":
        top.shapes(macro_layer).insert(box)
        label = unit.removeprefix("u_").removeprefix("data_")
        top.shapes(macro_layer).insert(db.Text(label, db.Trans(db.Trans.R90, box.center().x, box.center().y)))
    else:
        top.shapes(unit_layer.get(unit, unit_layer["other"])).insert(box)
if die is None:
    sys.exit("unit_picture.py: no die line in " + boxes_file)

# Legend right of the die, in each unit's colour
step = die.height() // (len(UNITS) + 1)
for number, (name, _) in enumerate(UNITS):
    y = die.top - (number + 1) * step
    top.shapes(unit_layer[name]).insert(db.Text(name.removeprefix("u_"), db.Trans(die.right + 4000, y)))

view.select_cell(top.cell_index(), index)
view.add_missing_layers()
for props in view.each_layer():
    number = props.source_layer
    props.dither_pattern = 0
    if 1 <= number <= len(UNITS):
        props.fill_color = props.frame_color = UNITS[number - 1][1]
    elif number == 100:
        props.fill_color = 0x303030
        props.frame_color = 0xffffff
    else:
        props.dither_pattern = 1
        props.frame_color = 0xffffff

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "6")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.zoom_box(db.DBox(die.left * layout.dbu - 2, die.bottom * layout.dbu - 2,
                     die.right * layout.dbu + 75, die.top * layout.dbu + 2))
view.save_image(png_file, 900, 480)
