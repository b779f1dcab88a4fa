"""Merge the GDS of hardened blocks into a level's stream, and check the result.

The stream of a level that places a hardened block already holds the kit's cell and SRAM layouts,
and the block's GDS holds them too. Read on top of each other, the two copies of a cell add up: every
shape and every instance of a shared cell is then drawn twice, and the block inside the level is
no longer the layout that the block's own sign-off judged. Here each cell that a block's file holds
replaces the cell of the same name, so that every cell under the block is the block's own, shape for
shape, and the cells that only the level uses stay as streamed.

    merge_blocks.py STREAM.gds OUT.gds BLOCK.gds...   merge, check, write
    merge_blocks.py --check LEVEL.gds BLOCK.gds...    check an existing layout only

The check compares, for every cell under each block's top cell, the shapes on each layer and the
instances with their placements, and exits 1 on any difference, naming the cells. A merge also
checks that each cell it replaced held, in the stream, no shape or instance that the block's cell
of that name lacks (so that only doubled copies go), and writes nothing on a fault.
"""

import argparse
import collections
import sys

import klayout.db as db


def read(path, layout=None, mode=None):
    layout = layout or db.Layout()
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    if mode is not None:
        options.cell_conflict_resolution = mode
    layout.read(path, options)
    return layout


def content(cell):
    """The cell's own shapes and instances, keyed by layer, geometry, child name and placement."""
    layout = cell.layout()
    shapes = collections.Counter()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape.to_s())] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        instances[(instance.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)] += 1
    return shapes, instances


def block_cells(layout):
    """The block file's top cell and every cell below it."""
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"a block's GDS must have one top cell, and has {len(tops)}")
    top = tops[0]
    return top.name, [top.name] + [layout.cell(index).name for index in top.called_cells()]


def check(level, blocks, streamed=None):
    faults = []
    for name, before in (streamed or {}).items():
        after = content(level.cell(name))
        if set(before[0]) != set(after[0]) or set(before[1]) != set(after[1]):
            faults.append(f"the level's own cell {name} is drawn otherwise than the block's cell of that name")
    for path, block in blocks:
        top, names = block_cells(block)
        if not level.has_cell(top):
            faults.append(f"{path}: the level holds no cell {top}")
            continue
        for name in names:
            if not level.has_cell(name):
                faults.append(f"{path}: the level holds no cell {name}")
                continue
            own, merged = content(block.cell(name)), content(level.cell(name))
            if own != merged:
                extra = sum((merged[0] - own[0]).values()) + sum((merged[1] - own[1]).values())
                missing = sum((own[0] - merged[0]).values()) + sum((own[1] - merged[1]).values())
                faults.append(f"{path}: cell {name} differs from the block's: {extra} shapes or instances more, {missing} fewer")
        print(f"{path}: {len(names)} cells under {top} compared")
    tops = [cell.name for cell in level.top_cells()]
    if len(tops) != 1:
        faults.append(f"the level has {len(tops)} top cells: {' '.join(tops)}")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if faults:
        print(f"merge check failed: {len(faults)} faults")
        return 1
    print("merge check passed: every cell under each block is the block's own")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="check the first file against the blocks, and write nothing")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.check:
        level_path, out, block_paths = args.files[0], None, args.files[1:]
    else:
        if len(args.files) < 3:
            parser.error("give the stream, the output and one or more block files")
        level_path, out, block_paths = args.files[0], args.files[1], args.files[2:]
    level, blocks = read(level_path), [(path, read(path)) for path in block_paths]
    streamed = {}
    if out:
        # the stream's own version of each cell that a block replaces, to see that only copies go
        for _, block in blocks:
            streamed.update({name: content(level.cell(name)) for name in block_cells(block)[1] if level.has_cell(name)})
        for path, _ in blocks:
            read(path, level, db.LoadLayoutOptions.CellConflictResolution.OverwriteCell)
    status = check(level, blocks, streamed)
    if out and status == 0:
        options = db.SaveLayoutOptions()
        options.format, options.write_context_info = "GDS2", False
        # no dates in the library header, so that the same inputs give the same file
        options.gds2_write_timestamps = False
        level.write(out, options)
        print(f"wrote {out}")
    return status


if __name__ == "__main__":
    sys.exit(main())
