"""Take a level's fill off the named layers of its GDS, so that a metal-only change can be routed on
clear tracks and the fill drawn again with fill.py --layers."""

import argparse
import sys

import klayout.db as db

from fill import FILL_DATATYPE, GDS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("layers", nargs="+", choices=sorted(GDS))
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
    if any(layout.find_layer(GDS[name], FILL_DATATYPE) is not None and top.shapes(layout.find_layer(GDS[name], FILL_DATATYPE)).size()
           for name in args.layers):
        sys.exit("strip: fill left on a named layer")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
