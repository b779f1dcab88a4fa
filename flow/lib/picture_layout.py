"""Picture of a block's GDS with the supply straps left out, so that cells, macros and signal wires show.
Given the block's DEF, each spare-cell cluster is marked by a red box."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
spares_def = sys.argv[4] if len(sys.argv) > 4 else None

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

# Cluster marks on a layer of the picture alone, each the cluster's cells with 12 um round them
if spares_def:
    text = open(spares_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    clusters = {}
    for cluster, x, y in re.findall(r"^\s*- spare_(\d+)_\S+ \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
        clusters.setdefault(cluster, []).append((int(x) / units, int(y) / units))
    if not clusters:
        sys.exit(f"{spares_def}: no spare cells")
    layout = view.cellview(0).layout()
    marks = layout.layer(db.LayerInfo(1000, 0, "spare clusters"))
    for places in clusters.values():
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        box = db.DBox(min(xs) - 12, min(ys) - 12, max(xs) + 16, max(ys) + 16)
        layout.top_cell().shapes(marks).insert(box)
    mark = lay.LayerPropertiesNode()
    mark.source = "1000/0"
    mark.frame_color = 0xff0000
    mark.fill_color = 0xff0000
    mark.dither_pattern = 0
    mark.width = 3
    view.insert_layer(view.end_layers(), mark)

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
