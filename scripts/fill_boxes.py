"""Metal fill of a level's GDS as boxes in the units of its DEF, for the fill-aware extraction."""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22

# GDS layer number of each fill layer, by its name in the technology LEF
METAL_LAYERS = {
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}
FRONT_LAYERS = {1: "Activ", 5: "GatPoly"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", required=True, help="expected name of the top cell")
    parser.add_argument("--def-units", type=int, default=1000, help="DEF database units per micron")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"ERROR {args.gds}: top cells {tops}, expected {args.top} alone")
    top = layout.top_cell()

    # GDS units to DEF units, which must be a whole factor
    scale = layout.dbu * args.def_units
    if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
        sys.exit(f"ERROR {args.gds}: GDS unit {layout.dbu} um is not a whole number of DEF units")
    scale = round(scale)

    # Only the top cell's own shapes count, so the sector's fill under the top is never read twice
    counts = {}
    errors = []
    lines = []
    for number, name in sorted({**FRONT_LAYERS, **METAL_LAYERS}.items()):
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            counts[name] = 0
            continue
        count = 0
        for shape in top.shapes(index).each():
            if shape.is_box():
                box = shape.box
            elif shape.is_polygon() and shape.polygon.is_box():
                box = shape.polygon.bbox()
            else:
                errors.append(f"{name} {number}/{FILL_DATATYPE}: a fill shape that is not a box: {shape}")
                continue
            count += 1
            if number in METAL_LAYERS:
                lines.append(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
        counts[name] = count

    for name, count in counts.items():
        print(f"{name}: {count} fill boxes")
    if errors:
        for line in errors[:20]:
            print(f"ERROR {line}", file=sys.stderr)
        sys.exit(f"ERROR {args.gds}: {len(errors)} fill shapes are not boxes")
    if not lines:
        sys.exit(f"ERROR {args.gds}: top cell {args.top} has no metal fill on datatype {FILL_DATATYPE}")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"metal fill boxes written: {len(lines)}")


if __name__ == "__main__":
    main()
