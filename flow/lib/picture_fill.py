"""Picture of one metal layer of a level's GDS: drawn shapes in blue, fill in orange, of the whole level
or of a window given as LEFT,BOTTOM,RIGHT,TOP in um."""

import sys

import klayout.db as db
import klayout.lay as lay

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
COLOURS = {0: 0x3050c0, 22: 0xf08020}

gds, out, layer, size = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# fill first, so that the wires stay on top
for datatype in (22, 0):
    node = lay.LayerPropertiesNode()
    node.source = f"{GDS_LAYERS[layer]}/{datatype}@1"
    node.fill_color = node.frame_color = COLOURS[datatype]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).layout().top_cell().dbbox()
if len(sys.argv) > 5:
    box = db.DBox(*(float(value) for value in sys.argv[5].split(",")))
view.zoom_box(box)
height = round(size * box.height() / box.width())
view.save_image(out, size, height)
