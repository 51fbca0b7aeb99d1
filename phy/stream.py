#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db


def cells_equal(layout, cell, other_layout, other_cell):
    """Same geometry on every layer, and the same child instances."""
    layers = {}
    for source, target in ((layout, cell), (other_layout, other_cell)):
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            layers.setdefault((info.layer, info.datatype), []).append((source, target, layer))
    for key, entries in layers.items():
        regions = [db.Region(), db.Region()]
        for source, target, layer in entries:
            regions[0 if source is layout else 1].insert(target.shapes(layer))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    children = []
    for target in (cell, other_cell):
        children.append(sorted((instance.cell.name, str(instance.trans)) for instance in target.each_inst()))
    return children[0] == children[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--copy-lef", required=True, help="abstract of the copy, as the top was built with it")
    parser.add_argument("--copy-gds", required=True, help="delivered GDS of the copy")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="phy_trial")
    args = parser.parse_args()

    platform = args.platform
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in [tech_lef, *cell_lefs, *cell_gds, args.copy_lef, args.copy_gds]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # LAYER MAP AND READER
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef, *cell_lefs, args.copy_lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # The kit's cells come from its GDS. The copy is left an empty cell here,
    # because the DEF reader would bring in a second set of every kit cell
    # that the copy uses.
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

    # COPY
    copy = db.Layout()
    copy.read(args.copy_gds)
    copy_tops = copy.top_cells()
    if len(copy_tops) != 1:
        sys.exit(f"{args.copy_gds} has {len(copy_tops)} top cells, not one")
    copy_name = copy_tops[0].name
    if copy.dbu != layout.dbu:
        sys.exit(f"{args.copy_gds} has a database unit of {copy.dbu} um, the top {layout.dbu} um")
    copy_cell = layout.cell(copy_name)
    if copy_cell is None or not copy_cell.bbox().empty():
        sys.exit(f"the top has no empty cell {copy_name} to take the copy's layout")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == copy_name)
    if placed == 0:
        sys.exit(f"the top places no {copy_name}")

    # Cells that both hold, kit cells and vias, must be equal, so that the
    # copy's layout can be read over the top's by name.
    differ = []
    shared = 0
    for index in range(copy.cells()):
        name = copy.cell(index).name
        if name == copy_name or not layout.has_cell(name):
            continue
        shared += 1
        if not cells_equal(copy, copy.cell(index), layout, layout.cell(name)):
            differ.append(name)
    if differ:
        sys.exit(f"cells of the copy differ from the top's of the same name: {' '.join(sorted(differ)[:20])}")

    copy_options = db.LoadLayoutOptions()
    copy_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(args.copy_gds, copy_options)

    # CHECKS
    # Every cell below the top must have shapes, but the SRAM, which the
    # copy's own GDS holds as an empty cell.
    top = layout.cell(args.top)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name.startswith("fakeram") or cell.is_proxy():
            continue
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")
    renamed = [layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name]
    if renamed:
        sys.exit(f"cells read twice under a new name: {' '.join(sorted(renamed)[:20])}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"{len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")

    # OUTPUT
    gds_options = db.SaveLayoutOptions()
    gds_options.format = "GDS2"
    gds_options.gds2_write_timestamps = False
    layout.write(args.gds, gds_options)
    print(f"{args.gds}: {placed} copies of {copy_name} from {args.copy_gds}, {shared} cells shared and equal, "
          f"{len(list(top.called_cells()))} cells under {args.top}, bbox {top.dbbox()}")


if __name__ == "__main__":
    main()
