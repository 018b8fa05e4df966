# ------------------------------------------------------------------------------
# picture.py    Layout picture of the top level as PNG
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r picture.py -rd layout=FILE -rd png=FILE [-rd lefs="A B"]

import klayout.db as db
import klayout.lay as lay

# Arguments from klayout -rd
layout_file = layout
png_file = png
width = int(globals().get("width", "1000"))

# ==============================================================================
# Layers and colors
# ==============================================================================

# Routing layers, no supply mesh
metals = [
    ("M1", 19, 0x9a9a9a),
    ("M2", 20, 0x3060c0),
    ("M3", 30, 0x20a040),
    ("M4", 40, 0xd08020),
    ("M5", 50, 0xc03030),
    ("M6", 60, 0x8040b0),
    ("M7", 70, 0x20a0a0),
]
outline = (1000, 0)

# ==============================================================================
# Layout
# ==============================================================================

# DEF without grid or blockages
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs.split()
    config.layer_map = db.LayerMap.from_string(
        "\n".join(f"{name} : {number}/0" for name, number, color in metals))
    config.create_other_layers = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (101/0)"
    config.produce_labels = False
    config.produce_pin_names = False
    config.produce_special_routes = False
    config.produce_obstructions = False
    options.lefdef_config = config

# View without grid or text
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(layout_file, options, True)
view.max_hier()

# Outlines of blocks and die
cellview = view.cellview(index)
top = cellview.cell
target = cellview.layout().layer(*outline)
die = top.dbbox()
top.shapes(target).insert(die)
for instance in top.each_inst():
    box = instance.dbbox()
    if box.width() * box.height() > 400.0:
        top.shapes(target).insert(box)

# ==============================================================================
# Layer properties
# ==============================================================================

# DEF cells by their outlines
shown = metals if layout_file.endswith(".gds") else [("cells", 101, 0x40a040)]
view.clear_layers()
for name, number, color in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# Block outlines on top
node = lay.LayerPropertiesNode()
node.source = f"{outline[0]}/{outline[1]}@1"
node.name = "outline"
node.frame_color = 0x000000
node.fill_color = 0x000000
node.dither_pattern = 1
node.width = 1
view.insert_layer(view.end_layers(), node)

# ==============================================================================
# Image
# ==============================================================================

view.zoom_fit()
height = int(round(width * die.height() / die.width()))
view.save_image(png_file, width, height)
print(f"Wrote {png_file} ({width} x {height})")
