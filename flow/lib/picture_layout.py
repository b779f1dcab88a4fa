"""Picture of a block's GDS with the supply straps left out, so that cells, macros and signal wires show."""

import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Layers drawn: Activ, GatPoly, Metal2 and Metal3. Metal1 holds the rails, and Metal5 and TopMetal1
# the straps, which cover the whole block and would hide the cells.
shown = {(1, 0), (5, 0), (10, 0), (30, 0)}

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
