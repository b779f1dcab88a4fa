"""Fill shapes for a level's final GDS, written as loose boxes on the kit's fill datatype in the
level's own top cell. The database is read only to class the wires (clock, signal, supply) and to
find the keep-outs, so the same inputs give the same GDS."""

import argparse
import json
import os
import sys
import time

import klayout.db as db

FILL_DATATYPE = 22

# GDS layer numbers of the kit
GDS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "pSD": 14, "NWell": 31, "nBuLay": 32,
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_NETS = {"VDD", "VSS"}


def um(value):
    return int(round(value * 1000))


def region_of(layout, top, layer, datatypes=(0, 2), skip_cells=()):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(list(skip_cells))
        region.insert(shapes)
    return region.merged()


def grid_fill(space, width, height, gap, offset_x=0, offset_y=0):
    """Boxes of width x height on a grid anchored at the offset, each wholly inside space."""
    box = space.bbox()
    if box.empty():
        return db.Region()
    pitch_x = width + gap
    pitch_y = height + gap
    region = db.Region()
    region.merged_semantics = False
    candidates = []
    y = ((box.bottom - offset_y) // pitch_y) * pitch_y + offset_y
    while y < box.top:
        x = ((box.left - offset_x) // pitch_x) * pitch_x + offset_x
        while x < box.right:
            candidates.append(db.Box(x, y, x + width, y + height))
            x += pitch_x
        y += pitch_y
        if len(candidates) > 200000:
            region.insert(candidates)
            candidates = []
    region.insert(candidates)

    # the candidates never touch, so each stays a polygon of its own
    return region.inside(space)


def read_def_classes(def_file, tech_lef, protected_nets):
    """Clock-net and supply shapes of the database by routing layer."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    clock_nets = set()
    with open(def_file) as stream:
        in_nets = False
        name = None
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if "+ USE CLOCK" in stripped and name:
                clock_nets.add(name.replace("\\", ""))

    clock = {}
    supply = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in METALS:
            continue
        clock_region = clock.setdefault(info.name, db.Region())
        supply_region = supply.setdefault(info.name, db.Region())
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is None:
                continue
            net = str(net).replace("\\", "")
            if net in clock_nets or net in protected_nets:
                clock_region.insert(shape.polygon)
            elif net in SUPPLY_NETS:
                supply_region.insert(shape.polygon)
    blockages = {}
    with open(def_file) as stream:
        in_blockages = False
        for line in stream:
            if line.startswith("BLOCKAGES"):
                in_blockages = True
                continue
            if in_blockages and line.startswith("END BLOCKAGES"):
                break
            if in_blockages and "LAYER" in line and "RECT" in line:
                words = line.replace("(", " ").replace(")", " ").split()
                layer = words[words.index("LAYER") + 1]
                x1, y1, x2, y2 = (int(words[i]) for i in range(words.index("RECT") + 1, words.index("RECT") + 5))
                blockages.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    return clock, supply, blockages, len(clock_nets)


def parent_shapes(path, level, def_file, tech_lef, protected, reach):
    """The parent's own shapes by metal layer, and those of its clock and guarded nets, over and near each
    copy of the level, in the level's coordinates: the parent routes over the level where the level's
    abstract leaves a layer open, so the level's fill keeps its spacing from them."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cell = layout.cell(level)
    if cell is None:
        sys.exit(f"fill: {path} holds no cell {level}")
    places = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not places:
        sys.exit(f"fill: {path} places no copy of {level}")
    if any(instance.is_complex() or instance.is_regular_array() for instance in places):
        sys.exit(f"fill: a copy of {level} in {path} is scaled, turned off the grid or arrayed")
    clock, _, _, _ = read_def_classes(def_file, tech_lef, protected)
    drawn, guarded = {}, {}
    for layer in METALS:
        shapes = region_of(layout, top, GDS[layer], skip_cells=[cell.cell_index()])
        nets = clock.get(layer, db.Region()).merged()
        drawn[layer], guarded[layer] = db.Region(), db.Region()
        for instance in places:
            zone = db.Region(instance.bbox().enlarged(reach, reach))
            back = instance.trans.inverted()
            drawn[layer] += (shapes & zone).transformed(back)
            guarded[layer] += (nets & zone).transformed(back)
        drawn[layer].merge()
        guarded[layer].merge()
    return drawn, guarded, len(places)


def fill_passes(layout, top, space, passes):
    """Boxes placed pass by pass, largest first. Each pass fills what the earlier ones left, with
    the grid's origin chosen for each piece of free space, so that narrow channels take boxes."""
    placed = db.Region()
    scratch = layout.create_cell("FILL_SCRATCH")
    scratch_layer = layout.layer(1000, 0)
    for width, height, gap, repeats in passes:
        width, height, gap = um(width), um(height), um(gap)
        margin = gap // 2
        cell = layout.create_cell(f"FILL_{width}_{height}")
        cell.shapes(scratch_layer).insert(db.Box(0, 0, width, height))
        footprint = db.Box(-margin, -margin, width + margin, height + margin)
        for _ in range(repeats):
            free = space.sized(margin)
            if not placed.is_empty():
                free -= placed.sized(gap - margin)
            scratch.fill_region(free, cell.cell_index(), footprint, db.Vector(width + gap, 0),
                                db.Vector(0, height + gap), None, None, db.Vector(), None)
            # a copy, since a region read through the instances empties when they go
            boxes = db.Region()
            boxes.merged_semantics = False
            boxes.insert(scratch.begin_shapes_rec(scratch_layer))
            boxes = boxes.dup()
            scratch.clear_insts()
            if boxes.is_empty():
                break
            placed += boxes
        layout.delete_cell(cell.cell_index())
    layout.delete_cell(scratch.cell_index())
    placed.merged_semantics = False
    return placed


def note_fill(report, layer, region, outline_area, started):
    report["layers"][layer] = {
        "boxes": region.count(),
        "area_um2": round(region.area() / 1e6, 1),
        "share_of_outline_pct": round(100.0 * region.area() / outline_area, 2),
    }
    print(f"{layer}: {region.count()} boxes, {report['layers'][layer]['share_of_outline_pct']}% of the outline "
          f"({time.time() - started:.0f} s)", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--protect", help="nets kept at the clock nets' spacing, one a line")
    parser.add_argument("--layers", nargs="*", help="draw only these layers, leaving the others' fill as it is")
    parser.add_argument("--parent-gds", help="the parent's GDS, whose own shapes over the level's copies the fill keeps clear of")
    parser.add_argument("--parent-def", help="the parent's database, which classes its nets")
    parser.add_argument("--parent-protect", help="the parent's nets kept at the clock nets' spacing, one a line")
    args = parser.parse_args()
    started = time.time()

    with open(args.settings) as stream:
        settings = json.load(stream)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if layout.dbu != 0.001:
        sys.exit(f"fill: database unit {layout.dbu}, expected 0.001")

    # blocks are kept whole: hardened partitions and SRAMs
    block_names = settings.get("blocks", [])
    blocks = db.Region()
    block_cells = []
    for name in block_names:
        cell = layout.cell(name)
        if cell is None:
            continue
        block_cells.append(cell.cell_index())
    for instance in top.each_inst():
        if instance.cell_index in block_cells:
            blocks.insert(instance.bbox())
    blocks.merge()

    # where no cell stands
    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()

    outline = db.Region(top.bbox())
    edge = um(settings["edge_um"])
    inner = outline.sized(-edge)

    protected = set()
    if args.protect:
        with open(args.protect) as stream:
            protected = {line.split()[0].replace("\\", "") for line in stream if line.strip() and not line.startswith("#")}
    clock, supply, blockages, clock_count = read_def_classes(args.def_file, args.tech_lef, protected)
    parent_drawn, parent_guarded, parent_copies = {}, {}, 0
    if bool(args.parent_gds) != bool(args.parent_def):
        sys.exit("fill: --parent-gds and --parent-def go together")
    if args.parent_gds:
        parent_protected = set()
        if args.parent_protect:
            with open(args.parent_protect) as stream:
                parent_protected = {line.split()[0].replace("\\", "") for line in stream
                                    if line.strip() and not line.startswith("#")}
        parent_drawn, parent_guarded, parent_copies = parent_shapes(
            args.parent_gds, top.name, args.parent_def, args.tech_lef, parent_protected, um(settings["parent_reach_um"]))
        for layer in METALS:
            print(f"{layer}: {parent_drawn[layer].count()} shapes of the parent over or near its {parent_copies} copies, "
                  f"{parent_guarded[layer].count()} of them on clock and guarded nets", flush=True)
    keepout = db.Region()
    for box in blockages.get("Metal1", db.Region()).each():
        keepout.insert(box)
    keepout.merge()

    # signal pins keep fill off their own layer and the next ones, supply pins off their own
    pins = {}
    for layer in METALS:
        index = layout.find_layer(GDS[layer], 2)
        pins[layer] = db.Region(top.shapes(index)).merged() if index is not None else db.Region()

    report = {"level": top.name, "clock_nets": clock_count, "protected_nets": len(protected), "layers": {}}
    if args.parent_gds:
        report["parent_copies"] = parent_copies
        report["parent_shapes"] = {layer: parent_drawn[layer].count() for layer in METALS}
    outline_area = outline.area()
    fills = {}

    def wanted(layer):
        return args.layers is None or layer in args.layers

    # metal layers
    for layer in filter(wanted, settings["metal_layers"]):
        rule = settings["metal"][layer] if layer in settings["metal"] else settings["metal"]["default"]
        drawn = region_of(layout, top, GDS[layer], skip_cells=block_cells)
        layer_supply = supply.get(layer, db.Region()).merged()
        layer_clock = clock.get(layer, db.Region()).merged()
        blocked = drawn.sized(um(rule["signal_um"]))
        blocked += layer_clock.sized(um(rule["clock_um"]))
        position = METALS.index(layer)
        for neighbour in METALS[max(0, position - 1):position + 2]:
            if neighbour != layer:
                blocked += clock.get(neighbour, db.Region()).sized(um(rule["clock_adjacent_um"]))
        if layer in settings["block_layers"]:
            blocked += blocks.sized(um(rule["block_um"]))
        else:
            blocked += region_of(layout, top, GDS[layer]).sized(um(rule["signal_um"])) if block_cells else db.Region()
        blocked += pins[layer].sized(um(settings["pin_um"]))
        if args.parent_gds:
            blocked += parent_drawn[layer].sized(um(rule["signal_um"]))
            blocked += parent_guarded[layer].sized(um(rule["clock_um"]))
            for neighbour in METALS[max(0, position - 1):position + 2]:
                if neighbour != layer:
                    blocked += parent_guarded[neighbour].sized(um(rule["clock_adjacent_um"]))
        for neighbour in METALS[max(0, position - 1):position + 2]:
            if neighbour != layer and not neighbour.startswith("Top"):
                blocked += pins[neighbour].sized(um(settings["pin_um"]))
        if layer in settings["keepout_layers"]:
            blocked += keepout
        elif layer in settings.get("keepout_clock_spacing_layers", []):
            blocked += (drawn & keepout.sized(um(rule["clock_um"]))).sized(um(rule["clock_um"]))
        space = inner - blocked
        placed = fill_passes(layout, top, space, rule["passes"])
        fills[layer] = placed
        note_fill(report, layer, placed, outline_area, started)

    # front end, only where no cell stands
    if settings.get("activ") and wanted("Activ") != wanted("GatPoly"):
        sys.exit("fill: Activ and GatPoly are drawn together")
    if settings.get("activ") and wanted("Activ"):
        rule = settings["activ"]
        blocked = cells.sized(um(rule["cell_um"]))
        for layer, spacing in rule["spacing_um"].items():
            blocked += region_of(layout, top, GDS[layer], datatypes=(0,), skip_cells=block_cells).sized(um(spacing))
        blocked += blocks.sized(um(rule["cell_um"]))
        blocked += keepout
        space = inner - blocked
        placed = fill_passes(layout, top, space, rule["passes"])
        fills["Activ"] = placed
        gat = settings["gatpoly"]
        blocked_poly = cells.sized(um(gat["cell_um"])) + blocks.sized(um(gat["cell_um"])) + keepout
        for layer, spacing in gat["spacing_um"].items():
            blocked_poly += region_of(layout, top, GDS[layer], datatypes=(0,), skip_cells=block_cells).sized(um(spacing))
        blocked_poly += placed.sized(um(gat["activ_fill_um"]))
        space = inner - blocked_poly
        poly = fill_passes(layout, top, space, gat["passes"])
        fills["GatPoly"] = poly
        for layer in ("Activ", "GatPoly"):
            note_fill(report, layer, fills[layer], outline_area, started)

    # loose boxes in the level's own top cell
    for layer, region in fills.items():
        index = layout.layer(GDS[layer], FILL_DATATYPE)
        top.shapes(index).clear()
        top.shapes(index).insert(region)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    report["seconds"] = round(time.time() - started)
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=1, sort_keys=True)
        stream.write("\n")


if __name__ == "__main__":
    main()
