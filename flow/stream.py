#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dfe")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro drawn from its LEF pins, having no layout of its own")
    args = parser.parse_args()

    platform = args.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in args.black_box]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in [tech_lef, *cell_lefs, *macro_lefs, *cell_gds]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # LAYER MAP AND READER
    # The platform's technology gives the layer map and the LEF/DEF options.
    # Its LEF paths are relative, so they are replaced by full ones to keep
    # the vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef, *cell_lefs, *macro_lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Every cell is taken from the kit's GDS and none is drawn from its LEF,
    # because LEF pin and obstruction shapes on top of the drawn cell make it
    # differ from the library. A macro with no GDS stays an empty cell.
    cell_layouts = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        cell_layouts.append(library)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every cell below the top must have shapes, except the black boxes.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.black_box or cell.name.startswith("VIA") or cell.is_proxy():
            continue
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")
    vias = sum(1 for index in top.called_cells() if "via" in layout.cell(index).name.lower())
    if vias == 0:
        sys.exit("no via cells in the layout; the LEF was not found")

    # OUTPUT
    gds_options = db.SaveLayoutOptions()
    gds_options.format = "GDS2"
    gds_options.gds2_write_timestamps = False
    layout.write(args.gds, gds_options)
    print(f"{args.gds}: {len(list(top.called_cells()))} cells under {args.top}, "
          f"bbox {top.dbbox()}")


if __name__ == "__main__":
    main()
