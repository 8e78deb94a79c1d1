# Layout picture of a block from its DEF

import os

import pya

platform = os.environ["PLATFORM_DIR"]
pixels = int(os.environ.get("IMAGE_PIXELS", "800"))
# Optional picture size WIDTHxHEIGHT in pixels and window "x0 y0 x1 y1" in um
width, height = (int(value) for value in os.environ.get("IMAGE_SIZE", f"{pixels}x{pixels}").split("x"))
window = [float(value) for value in os.environ.get("IMAGE_BOX", "").split()]

# Read the DEF against the kit's LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
options.lefdef_config.macro_resolution_mode = 1

# Draw every level with the kit's layer colors
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")

# Show only the named layers, if some are named (a routed block reads best by its metal)
shown = os.environ.get("IMAGE_LAYERS", "").split()
if shown:
    layout = view.cellview(0).layout()
    kept = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in shown:
            kept.add((info.layer, info.datatype))
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = (node.source_layer, node.source_datatype) in kept
        layers.next()
view.max_hier()
if len(window) == 4:
    view.zoom_box(pya.DBox(*window))
elif window:
    raise SystemExit("IMAGE_BOX needs four numbers: x0 y0 x1 y1 in um")
else:
    view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], width, height)
print("Image:", os.environ["IMAGE_PNG"])
