#!/usr/bin/env python3
"""Record of a metal-only revision against its start: the nets rerouted, the layers and the wire length
that they use before and after, whether the cells, pins and supply wiring read the same, and a picture of
the changed nets drawn over the start layout. Sign-off's frozen check judges the change; this only
reports it."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

import layout_picture as picture

LAYER_COLOURS = {"M1": (150, 150, 150), "M2": (70, 160, 255), "M3": (60, 220, 120), "M4": (255, 200, 40),
                 "M5": (255, 90, 200), "M6": (255, 120, 60), "M7": (200, 120, 255)}


def sections(path):
    """Text of each section of a DEF, and the routing of each regular net."""
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"error: {path} has no {name} section")
        found[name] = match.group(1)
    nets = {}
    for entry in re.split(r"\n(?=\s*- )", found["NETS"]):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = " ".join(match.group(2).split())
        head, _sep, routing = body.partition("+ ROUTED")
        nets[match.group(1).replace("\\", "")] = (head, routing.rstrip(" ;"))
    return found, nets


def segments(routing):
    """(layer, points) of each wire of a net's routing; vias and patches are left out."""
    wires = []
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                x, y = words[index + 1], words[index + 2]
                if x == "*" or y == "*":
                    if not points:
                        sys.exit(f"error: a wire starts with '*': {part[:80]}")
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                index += 4
            elif words[index] == "RECT":
                break
            else:
                index += 1
        if len(points) >= 2:
            wires.append((layer, points))
    return wires


def lengths(routing, dbu):
    by_layer = defaultdict(float)
    for layer, points in segments(routing):
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            by_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
    return by_layer


def layers_of(routing):
    return set(re.findall(r"\b(M\d)\b", routing)) | {f"V{a}" for a in re.findall(r"VIA(\d)\d", routing)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of revision 0")
    parser.add_argument("--final", required=True, help="final DEF of the revision")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    options = parser.parse_args()

    start_sections, start_nets = sections(options.start)
    final_sections, final_nets = sections(options.final)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(options.start).read(200000)).group(1))
    lines = []

    # Sections that a metal-only change leaves as they are
    renames = {}
    for line in open(options.edits):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "rename":
            renames[fields[1]] = fields[2]
    def entries(text, renames=None):
        """The section's statements, names unescaped and in order of name."""
        found = []
        for statement in text.split(";"):
            words = statement.replace("\\", "").split()
            if len(words) > 1 and words[0] == "-" and renames:
                words[1] = renames.get(words[1], words[1])
            if words:
                found.append(" ".join(words))
        return sorted(found)

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = entries(start_sections[name], renames) == entries(final_sections[name])
        lines.append(f"section {name}: {'unchanged' if same else 'CHANGED'}"
                     + (" (after the renames of the used spare flops)" if name == "COMPONENTS" else ""))

    # Regular nets
    added = sorted(set(final_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(final_nets))
    changed = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])
    rerouted = sorted(name for name in changed if start_nets[name][1] != final_nets[name][1])
    before = defaultdict(float)
    after = defaultdict(float)
    touched = set()
    for name in rerouted + added:
        old = start_nets.get(name, ("", ""))[1]
        new = final_nets[name][1]
        for layer, length in lengths(old, dbu).items():
            before[layer] += length
        for layer, length in lengths(new, dbu).items():
            after[layer] += length
        touched |= layers_of(old) | layers_of(new)
    lines.append(f"nets: {len(start_nets)} in the start, {len(added)} new, {len(removed)} removed, "
                 f"{len(changed)} with other connections or wiring, {len(rerouted)} of them rerouted")
    lines.append("layers touched: " + " ".join(sorted(touched, key=lambda name: (name[0], int(name[1:])))))
    lines.append(f"{'layer':6} {'before_um':>10} {'after_um':>10}")
    for layer in sorted(set(before) | set(after), key=lambda name: int(name[1:])):
        lines.append(f"{layer:6} {before[layer]:10.1f} {after[layer]:10.1f}")
    lines.append(f"{'all':6} {sum(before.values()):10.1f} {sum(after.values()):10.1f}")
    lines.append("new nets: " + " ".join(added))
    lines.append("rerouted nets: " + " ".join(rerouted))
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8 + len(set(before) | set(after))]))

    # PICTURE
    if options.picture:
        sizes = picture.read_macro_sizes(options.lef)
        design = picture.read_def(options.start)
        canvas = picture.Canvas(design["die"], round(0.17 * dbu), 8, 40)
        canvas.paint(db.Region(design["die"]), picture.COLOURS["die"])
        cells = db.Region()
        macros = db.Region()
        spares = db.Region()
        used = set(renames)
        used |= {line.split("\t")[1] for line in open(options.edits) if line.startswith("connect\tspare_")}
        for name, master, x, y, orient in design["components"]:
            width, height = (round(size * dbu) for size in sizes[master])
            box = db.Box(x, y, x + width, y + height)
            if master.startswith("fakeram"):
                macros.insert(box)
            elif name in used:
                spares.insert(box.enlarged(round(0.6 * dbu), round(0.6 * dbu)))
            elif not picture.PHYSICAL_MASTERS.match(master):
                cells.insert(box)
        canvas.paint(cells, (60, 66, 76))
        canvas.paint(macros, (90, 96, 110))
        width = round(0.35 * dbu)
        for layer in sorted(LAYER_COLOURS, key=lambda name: int(name[1:])):
            wires = db.Region()
            for name in rerouted + added:
                for wire_layer, points in segments(final_nets[name][1]):
                    if wire_layer != layer:
                        continue
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        wires.insert(db.Box(min(x1, x2) - width, min(y1, y2) - width,
                                            max(x1, x2) + width, max(y1, y2) + width))
            canvas.paint(wires, LAYER_COLOURS[layer])
        canvas.paint(spares, (255, 255, 255))
        left = 10
        baseline = canvas.layout_height + 26
        for layer in ("M2", "M3", "M4", "M5"):
            left = canvas.text(left, baseline, layer, 14, LAYER_COLOURS[layer]) + 14
        canvas.text(left, baseline, "used spare cells in white", 14, (255, 255, 255))
        canvas.save(options.picture)
        print(f"picture: {options.picture}")


if __name__ == "__main__":
    main()
