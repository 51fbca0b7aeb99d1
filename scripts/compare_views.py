#!/usr/bin/env python3
import argparse
import collections
import filecmp
import itertools
import re
import sys

# Lines that name the design: the DESIGN statement of a DEF and the *DESIGN line of a SPEF
DESIGN_LINES = [re.compile(rb'^DESIGN (\S+) ;$'), re.compile(rb'^\*DESIGN "([^"]+)"$')]


def fail(message):
    sys.exit(f"error: {message}")


def renamed_line(signed_off, view, top, name):
    for pattern in DESIGN_LINES:
        old, new = pattern.match(signed_off), pattern.match(view)
        if old and new and old.group(1) == top and new.group(1) == name and \
           signed_off[:old.start(1)] == view[:new.start(1)] and signed_off[old.end(1):] == view[new.end(1):]:
            return True
    return False


# TEXT VIEWS
# Line by line, the one line that names the design may carry the new name; every other line is the
# signed-off one.
def compare_text(options):
    top, name = options.top.encode(), options.name.encode()
    renamed = []
    faults = []
    lines = 0
    with open(options.signed_off, "rb") as signed_off, open(options.view, "rb") as view:
        for number, (old, new) in enumerate(itertools.zip_longest(signed_off, view), 1):
            lines = number
            if old == new:
                continue
            if old is None or new is None:
                faults.append(f"line {number}: the {'view' if old is None else 'signed-off file'} goes on")
                break
            if renamed_line(old.rstrip(b"\n"), new.rstrip(b"\n"), top, name):
                renamed.append(number)
            else:
                at = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
                start = max(at - 30, 0)
                faults.append(f"line {number}: {old[start:at + 30]!r} became {new[start:at + 30]!r}")
            if len(faults) >= 10:
                break
    wanted = 0 if top == name else 1
    if len(renamed) != wanted:
        faults.append(f"{len(renamed)} design lines renamed from {options.top} to {options.name}, not {wanted}")
    print(f"{options.view}: {lines} lines against {options.signed_off}, design line "
          f"{renamed[0] if renamed else '-'} renamed {options.top} to {options.name}")
    return finish(options, faults)


# LAYOUT
# The top cell of the view is given the signed-off name again in memory; then every cell, layer,
# shape, instance and property must be the same.
def compare_gds(options):
    if options.top == options.name:
        same = filecmp.cmp(options.signed_off, options.view, shallow=False)
        print(f"{options.view}: {'the same' if same else 'differs from'} {options.signed_off} byte for byte")
        return finish(options, [] if same else ["bytes: a view of the same name must be a copy"])

    import klayout.db as db

    layouts = {}
    for role, path, top in (("signed-off", options.signed_off, options.top), ("view", options.view, options.name)):
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            return finish(options, [f"top: the {role} file {path} has top cells {tops}, not {top} alone"])
        layouts[role] = layout
    signed_off, view = layouts["signed-off"], layouts["view"]
    if view.cell(options.top) is not None:
        return finish(options, [f"top: the view also holds a cell {options.top}"])
    view.rename_cell(view.top_cell().cell_index(), options.top)

    faults = []
    differences = collections.Counter()
    where = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def count(kind):
        return lambda _shape, _property: differences.update([(where["cell"], where["layer"], kind)])

    diff.on_begin_cell(lambda cell_a, _cell_b: where.update(cell=cell_a.name, layer=None))
    diff.on_begin_layer(lambda layer, _index_a, _index_b: where.update(layer=str(layer)))
    for kind in ("polygon", "path", "box", "text", "edge", "instance"):
        getattr(diff, f"on_{kind}_in_a_only")(count(f"{kind} only in the signed-off file"))
        getattr(diff, f"on_{kind}_in_b_only")(count(f"{kind} only in the view"))
    diff.on_cell_in_a_only(lambda cell: faults.append(f"cells: {cell.name} only in the signed-off file"))
    diff.on_cell_in_b_only(lambda cell: faults.append(f"cells: {cell.name} only in the view"))
    diff.on_layer_in_a_only(lambda layer: faults.append(f"layers: {layer} only in the signed-off file"))
    diff.on_layer_in_b_only(lambda layer: faults.append(f"layers: {layer} only in the view"))
    diff.on_dbu_differs(lambda dbu_a, dbu_b: faults.append(f"units: {dbu_a} against {dbu_b}"))
    same = diff.compare(signed_off, view, db.LayoutDiff.Verbose)
    for (cell, layer, kind), number in sorted(differences.items(), key=str)[:20]:
        faults.append(f"shapes: {number} {kind}, cell {cell}{f', layer {layer}' if layer else ''}")
    if not same and not faults:
        faults.append("layout: the layouts differ in a way that the comparison does not itemize")

    # Shapes of each layer over all cells, for the record
    for index in sorted(signed_off.layer_indexes(), key=lambda index: (signed_off.get_info(index).layer,
                                                                       signed_off.get_info(index).datatype)):
        info = signed_off.get_info(index)
        other = view.find_layer(info)
        counts = [sum(layout.cell(cell).shapes(layer).size() for cell in range(layout.cells()))
                  for layout, layer in ((signed_off, index), (view, other)) if layer is not None]
        same_count = len(counts) == 2 and counts[0] == counts[1]
        print(f"  layer {info}: {counts[0]} shapes{' in each' if same_count else ', the view ' + str(counts[1:])}")
    print(f"{options.view}: {signed_off.cells()} cells against {options.signed_off}, top cell {options.name} "
          f"taken as {options.top}")
    return finish(options, faults)


def finish(options, faults):
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {options.view} differs from {options.signed_off}")
        return 1
    print(f"PASS: {options.view} is {options.signed_off} with the design named {options.name}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("text", "gds"))
    parser.add_argument("--signed-off", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--top", default="dfe", help="the design's name in the signed-off file")
    parser.add_argument("--name", required=True, help="the design's name in the view")
    options = parser.parse_args()
    return compare_text(options) if options.kind == "text" else compare_gds(options)


if __name__ == "__main__":
    sys.exit(main())
