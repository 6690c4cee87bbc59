# Routed layout picture: the GDS with its metal layers, M1 to M9
import os
import pya

gds = os.environ["CIVET_GDS"]
picture = os.environ["CIVET_PICTURE"]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal layers of the kit's layer map, bottom to top, and the cell outlines
colours = {19: "#b0b0b0", 20: "#4a7ab8", 30: "#3fa34d", 40: "#d9822b",
           50: "#b84a9e", 60: "#c8b400", 70: "#2bb3c0", 80: "#9a5a2b", 90: "#707070"}
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % info.layer
    properties.fill_color = int(colours[info.layer][1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(picture, 1000, int(1000 * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()))
