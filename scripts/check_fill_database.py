"""Release 1.3 against release 1.2: the database files are the same bytes, and the GDS differs only by
shapes on the fill datatype. Stands in for sign-off's frozen check, which cannot compare a layout
with itself."""

import argparse
import collections
import filecmp
import sys

import klayout.db as db

FILL_DATATYPE = 22


def content(layout):
    cells = {}
    for cell in layout.each_cell():
        shapes = collections.Counter()
        fill = 0
        for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
            for shape in cell.shapes(index).each():
                if info.datatype == FILL_DATATYPE:
                    fill += 1
                else:
                    shapes[(info.layer, info.datatype, shape.to_s())] += 1
        instances = collections.Counter(
            (instance.cell.name, str(instance.cell_inst.cplx_trans), instance.cell_inst.na, instance.cell_inst.nb)
            for instance in cell.each_inst())
        cells[cell.name] = (shapes, instances, fill)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--gds", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    faults = []

    for before, after in args.database:
        if not filecmp.cmp(before, after, shallow=False):
            faults.append(f"{after} differs from {before}")
        else:
            print(f"same bytes: {after} and {before}")

    layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = (content(layout) for layout in layouts)
    if layouts[0].top_cell().name != args.level or layouts[1].top_cell().name != args.level:
        faults.append(f"top cells {layouts[0].top_cell().name} and {layouts[1].top_cell().name}, expected {args.level}")
    for name in sorted(set(before) | set(after)):
        if name not in after or name not in before:
            faults.append(f"cell {name} is in only one of the two GDS files")
            continue
        if before[name][:2] != after[name][:2]:
            shapes_more = sum((after[name][0] - before[name][0]).values())
            shapes_fewer = sum((before[name][0] - after[name][0]).values())
            instances = sum(((after[name][1] - before[name][1]) + (before[name][1] - after[name][1])).values())
            faults.append(f"cell {name}: {shapes_more} shapes more, {shapes_fewer} fewer, {instances} instances changed, fill aside")
    fill = {name: after[name][2] for name in after if after[name][2]}
    print(f"fill boxes by cell: {', '.join(f'{name} {count}' for name, count in sorted(fill.items())) or 'none'}")
    if not fill:
        faults.append("the GDS holds no fill")

    for fault in faults[:20]:
        print(f"FAULT {fault}")
    print(f"{args.level}: {'FAIL' if faults else 'PASS'}, {len(before)} cells compared")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
