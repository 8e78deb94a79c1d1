# xtc_top layout picture
#
# klayout -zz -rd layout=DEF -rd lefs="LEF ..." -rd image=PNG -rd width=800 -r picture.py

import klayout.db as db
import klayout.lay as lay

# Read the placed DEF with cell outlines and blockages, layers by name
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.clear_layers()
cell_view = view.active_cellview()
layout_db = cell_view.layout()
top = layout_db.top_cell()

# Drop the die's own outline so that the cells show against the background
for index in layout_db.layer_indexes():
    if layout_db.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()

def show(name, frame, fill, pattern):
    for index in layout_db.layer_indexes():
        info = layout_db.get_info(index)
        if info.name == name:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)

# Notch, then cells and macros
show("PLACEMENT_BLK", 0x606060, 0xb0b0b0, 0)
show("OUTLINE", 0x203080, 0x6080d0, 0)

box = top.dbbox()
view.set_config("background-color", "#ffffff")
view.zoom_box(box)
height = int(round(int(width) * box.height() / box.width()))
view.save_image(image, int(width), height)
print(f"picture: {image}, {width} x {height} px")
