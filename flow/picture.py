# Draws the outlines from picture.tcl as a PNG (klayout -zz -r)
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
boxes = []
with open(os.environ["CIVET_OUTLINES"]) as outlines:
    for line in outlines:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# Cells of each group in their own colour, macros grey, pins red
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0xd62728, 0xaec7e8, 0xffbb78, 0x98df8a, 0xc5b0d5]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
groups = sorted(kind for kind in layers if kind.startswith("cell:"))
for kind in ["die", "macro"] + groups + ["pin"]:
    if kind not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (layout.get_info(layers[kind]).layer)
    props.name = kind.replace("cell:", "")
    if kind == "die":
        colour, pattern = 0x000000, 1
    elif kind == "macro":
        colour, pattern = 0x909090, 0
    elif kind == "pin":
        colour, pattern = 0xd00000, 0
    else:
        colour, pattern = palette[groups.index(kind) % len(palette)], 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("CIVET_PICTURE_WIDTH", "900"))
die = layout.cell(top.cell_index()).bbox()
height = int(width * die.height() / die.width())
view.save_image(os.environ["CIVET_PICTURE"], width, height)
