import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# GDS layer, colour, filled. Cells show by their M1, routing by M2 to M7.
styles = [
    (100, 0xffffff, False),
    (19, 0xb0b0b0, True),
    (20, 0x3d6fb6, True),
    (30, 0x2f9e44, True),
    (40, 0xe03131, True),
    (50, 0xc9a227, True),
    (60, 0x9c36b5, True),
    (70, 0x1098ad, True),
]

view = lay.LayoutView()
view.load_layout(gds_path, False)
view.clear_layers()
for layer, colour, filled in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if filled else 1
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# 1000 pixels along the longer side of the die
box = view.cellview(0).layout().top_cell().dbbox()
scale = 1000 / max(box.width(), box.height())
view.save_image(png_path, round(box.width() * scale), round(box.height() * scale))
