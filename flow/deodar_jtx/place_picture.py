# ==============================================================================
# place_picture.py
# PNG of the placed top, coloured by unit
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

outline_file, picture_file = sys.argv[1], sys.argv[2]

# Units in drawing order, with fill colours
units = [
    ("die",               0xffffff),
    ("jtx_lane",          0x9db4c0),
    ("fakeram_256x64",    0xc9b18a),
    ("other",             0x808080),
    ("u_clock_reset",     0x000000),
    ("u_align",           0x7b2cbf),
    ("u_apb",             0x2a9d8f),
    ("u_lane_bus",        0xe9c46a),
    ("u_playback",        0xf4a261),
    ("u_sample_memory",   0x264653),
    ("u_crossbar",        0xd62828),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("deodar_jtx")
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(units)}

with open(outline_file) as lines:
    for line in lines:
        unit, x1, y1, x2, y2 = line.split()
        box = db.DBox(float(x1), float(y1), float(x2), float(y2))
        layer = layers.get(unit, layers["other"])
        if unit == "die":
            top.shapes(layer).insert(db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom),
                                               db.DPoint(box.right, box.top), db.DPoint(box.left, box.top),
                                               db.DPoint(box.left, box.bottom)], 0.5))
        else:
            top.shapes(layer).insert(box)

# View, from a scratch copy of the drawing
drawing_file = picture_file + ".oas"
layout.write(drawing_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(drawing_file, False)
view.clear_layers()
for index, (name, colour) in enumerate(units):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = 0x404040 if name in ("die", "jtx_lane", "fakeram_256x64") else colour
    properties.dither_pattern = 0
    properties.width = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 1200, 420)
