import sys

import klayout.lay as lay

# M2 to M7, on the platform's layer map. M1, the cell outlines and the power
# mesh on M8 and M9 would hide the rest.
LAYERS = {
    (20, 0): 0x4070c0,
    (30, 0): 0x40a0a0,
    (40, 0): 0x60a040,
    (50, 0): 0xc0a040,
    (60, 0): 0xc06040,
    (70, 0): 0xa04090,
}

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for (layer, datatype), colour in LAYERS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 900, 600)
