#!/usr/bin/env python3
import argparse
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the signed-off GDS")
    parser.add_argument("--top", default="dfe", help="its top cell")
    parser.add_argument("--name", required=True, help="name of the top cell in the hand-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"{args.gds}: top cells {tops}, not {args.top} alone")
    if args.name == args.top:
        shutil.copyfile(args.gds, args.out)
        print(f"{args.out}: copy of {args.gds}")
        return
    if layout.cell(args.name) is not None:
        sys.exit(f"{args.gds} already holds a cell {args.name}")

    # Written as the stream stage writes, without timestamps.
    layout.rename_cell(layout.top_cell().cell_index(), args.name)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: top cell {args.top} of {args.gds} renamed {args.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
