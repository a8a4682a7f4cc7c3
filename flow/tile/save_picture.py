import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# Drawing order and colours: plain cells and taps first, the slices and pins on top.
styles = {
    "core": (0x404040, False),
    "cell": (0x8a8a8a, True),
    "flop": (0x3d6fb6, True),
    "tap": (0x2f9e44, True),
    "strap": (0xc9a227, False),
    "p_reg": (0xe03131, True),
    "acc_reg": (0xf08c00, True),
    "drain_reg": (0xae3ec9, True),
    "pin": (0x000000, True),
    "die": (0x000000, False),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mac_tile")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}

with open(boxes_path) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("mac_tile").cell_index(), index)
for kind, (colour, filled) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if filled else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 700, 1300)
