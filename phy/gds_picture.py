#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# Drawn metal by GDS layer: colour and dither pattern (1 hollow, 2 solid,
# higher numbers sparser stipples). M1 carries the rails and is left out.
METALS = {
    20: (0x5a6270, 2),
    30: (0x3f9e5a, 2),
    40: (0xd08a2c, 2),
    50: (0xc8b43c, 2),
    60: (0x3aa6b8, 2),
    70: (0x9a64d0, 2),
    80: (0x3d6fe0, 5),
    90: (0xe04848, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layers = os.path.join(args.platform, "KLayout", "asap7.lyp")
    for path in (args.gds, layers):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # VIEW
    # The metal layers of the kit's layer table at every level, so that the
    # copies' wiring shows under the top's straps and channel wires.
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(layers)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        visible = properties.source_layer in METALS and properties.source_datatype == 0
        properties.visible = visible
        if visible:
            colour, dither = METALS[properties.source_layer]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
        shown += visible
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        sys.exit(f"{layers} names none of the metal layers")
    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(index).layout()
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"{args.gds} has {len(top)} top cells")
    box = top[0].dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} px, top cell {top[0].name}, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
