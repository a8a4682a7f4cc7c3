import re
import sys
import klayout.db as db
import klayout.lay as lay

def_file, picture, *lefs = sys.argv[1:]

# MASTER SIZES
sizes = {}
for lef in lefs:
    with open(lef) as text:
        for master, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
            sizes[master] = (float(width), float(height))

# READ THE PLACED DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.instance_property_name = 1
for option in ("produce_routing", "produce_special_routing", "produce_pins", "produce_obstructions", "produce_via_geometry", "produce_cell_outlines"):
    setattr(config, option, False)
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# ONE LAYER FOR EACH KIND
colours = {"die": 0x606060, "cell": 0xa0a0a0, "pass": 0x20a040, "sram": 0xd07820, "tile": 0x3060c0}
sheet_layout = db.Layout()
sheet_layout.dbu = source.dbu
sheet = sheet_layout.create_cell("neva_mac")
layers = {kind: sheet_layout.layer(number + 1, 0) for number, kind in enumerate(colours)}
with open(def_file) as text:
    header = text.read(20000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", header).groups()]
scale = 1.0 / (units * source.dbu)
sheet.shapes(layers["die"]).insert(db.Box(*[round(value * scale) for value in corners]))

for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property(1) or ""
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = sizes[master]
    box = instance.trans * db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    if master == "mac_tile":
        kind = "tile"
    elif master.startswith(("fakeram", "fakeregfile")):
        kind = "sram"
    elif name.startswith(("u_pass_through.out_data", "u_pass_through.out_valid")):
        kind = "pass"
    else:
        kind = "cell"
    sheet.shapes(layers[kind]).insert(box)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(sheet_layout)
view.active_cellview().cell_name = "neva_mac"
for number, (kind, colour) in enumerate(colours.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 1240)
