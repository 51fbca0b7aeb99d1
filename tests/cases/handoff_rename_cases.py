#!/usr/bin/env python3
# Bad inputs of the name and comparison checks of the hand-off: in each folder one view carries another
# name, the rest are links to the views; beside them a GDS short of one shape and a DEF with one cell moved.
import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, where):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{where}: no line matches {pattern}")
    return changed


def case_folder(options, rule, view, text):
    folder = os.path.join(options.out, f"handoff_names_{rule}")
    os.makedirs(folder, exist_ok=True)
    for file in os.listdir(folder):
        os.remove(os.path.join(folder, file))
    for file in os.listdir(options.dir):
        if file != view:
            os.symlink(os.path.abspath(os.path.join(options.dir, file)), os.path.join(folder, file))
    if isinstance(text, str):
        with open(os.path.join(folder, view), "w") as handle:
            handle.write(text)
    else:
        text(os.path.join(folder, view))
    print(f"{folder}: {view} carries {options.other}")


def gds_writer(source, top, other, drop_shape=False):
    def write(target):
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        cell = layout.top_cell()
        if cell.name != top:
            sys.exit(f"{source}: top cell {cell.name}, not {top}")
        if drop_shape:
            layer = next(index for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
            cell.shapes(layer).erase(next(iter(cell.shapes(layer).each())))
        layout.rename_cell(cell.cell_index(), other)
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        layout.write(target, options)
    return write


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--name", required=True, help="the name that its views carry")
    parser.add_argument("--other", required=True, help="the name that the broken view keeps")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    name, other = re.escape(options.name), options.other
    os.makedirs(options.out, exist_ok=True)

    def view(suffix):
        return open(os.path.join(options.dir, options.name + suffix)).read()

    # One view each that keeps another name
    case_folder(options, "gds", f"{options.name}.gds",
                gds_writer(os.path.join(options.dir, f"{options.name}.gds"), options.name, other))
    case_folder(options, "netlist", f"{options.name}.v",
                replace_once(view(".v"), rf"^module {name} \(", f"module {other} (", "netlist"))
    case_folder(options, "lef", f"{options.name}.lef",
                replace_once(view(".lef"), rf"^MACRO {name}$", f"MACRO {other}", "LEF"))
    case_folder(options, "liberty", f"{options.name}_slow.lib",
                replace_once(view("_slow.lib"), rf'^(\s*cell \("){name}("\))', rf"\g<1>{other}\g<2>", "Liberty"))
    case_folder(options, "spef", f"{options.name}_fast.spef",
                replace_once(view("_fast.spef"), rf'^\*DESIGN "{name}"$', f'*DESIGN "{other}"', "SPEF"))
    case_folder(options, "sdc", f"{options.name}_shift.sdc",
                replace_once(view("_shift.sdc"), rf"^current_design {name}$", f"current_design {other}", "SDC"))
    if os.path.isfile(os.path.join(options.dir, f"{options.name}.def")):
        case_folder(options, "def", f"{options.name}.def",
                    replace_once(view(".def"), rf"^DESIGN {name} ;$", f"DESIGN {other} ;", "DEF"))

    # The layout short of one shape of its top cell
    gds_writer(os.path.join(options.dir, f"{options.name}.gds"), options.name, options.name, drop_shape=True)(
        os.path.join(options.out, "handoff_compare_shape.gds"))
    print(os.path.join(options.out, "handoff_compare_shape.gds"))

    # The DEF with its first cell 0.001 um further east
    if os.path.isfile(os.path.join(options.dir, f"{options.name}.def")):
        text = view(".def")
        start = text.index("\nCOMPONENTS ")
        placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)").search(text, start)
        moved = f"+ {placed.group(1)} ( {int(placed.group(2)) + 1} {placed.group(3)} )"
        with open(os.path.join(options.out, "handoff_compare_moved.def"), "w") as handle:
            handle.write(text[:placed.start()] + moved + text[placed.end():])
        print(os.path.join(options.out, "handoff_compare_moved.def"))


if __name__ == "__main__":
    main()
