"""Take a level's fill off the named layers of its GDS, so that a metal-only change can be routed on
clear tracks and those layers filled again with fill.py --layers. With --onto, the fill that stays
is carried over onto the new stream of the changed database."""

import argparse
import sys

import klayout.db as db

from fill import FILL_DATATYPE, GDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("layers", nargs="+", choices=sorted(GDS))
    parser.add_argument("--onto", help="the changed database's GDS, which takes the fill of the other layers")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for name in args.layers:
        index = layout.find_layer(GDS[name], FILL_DATATYPE)
        count = top.shapes(index).size() if index is not None else 0
        if index is not None:
            top.shapes(index).clear()
        print(f"{name}: {count} fill boxes taken off")

    if args.onto:
        target = db.Layout()
        target.read(args.onto)
        if target.top_cell().name != top.name:
            sys.exit(f"strip: {args.onto} has top cell {target.top_cell().name}, not {top.name}")
        for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
            if info.datatype != FILL_DATATYPE:
                continue
            kept = top.shapes(index)
            destination = target.top_cell().shapes(target.layer(info.layer, FILL_DATATYPE))
            if destination.size():
                sys.exit(f"strip: {args.onto} already holds fill on {info.layer}/{FILL_DATATYPE}")
            destination.insert(kept)
            print(f"{info.layer}/{FILL_DATATYPE}: {kept.size()} fill boxes carried over")
        layout = target

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
