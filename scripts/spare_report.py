#!/usr/bin/env python3
"""Count, area and places of the spare cells of a DEF, by unit and by kind."""
import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(\w+)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def expected_cells(settings, regions):
    """Cells that the settings ask for: groups per unit times the masters and the tie cell."""
    text = open(settings).read()
    values = {}
    for name in ("spare_groups_region", "spare_groups_lane", "spare_groups_ring", "spare_groups_other"):
        match = re.search(rf"^set {name} (\d+)", text, re.M)
        if not match:
            sys.exit(f"error: no {name} in {settings}")
        values[name] = int(match.group(1))
    masters = re.search(r"^set spare_masters \{([^}]*)\}", text, re.M)
    if not masters:
        sys.exit(f"error: no spare_masters in {settings}")
    groups = (regions * values["spare_groups_region"] + 6 * values["spare_groups_lane"]
              + values["spare_groups_ring"] + 3 * values["spare_groups_other"])
    return groups * (len(masters.group(1).split()) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the spare groups")
    parser.add_argument("--edits", help="connection edits of a metal-only revision: the spares it uses")
    options = parser.parse_args()

    # A used spare flop carries its register's name; the edits give its spare name back.
    renamed = {}
    connected = set()
    if options.edits:
        for line in open(options.edits):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "rename" and len(fields) == 3:
                renamed[fields[2]] = fields[1]
            elif fields[0] == "connect" and len(fields) == 4:
                if fields[1].startswith("spare_"):
                    connected.add(fields[1])
            elif fields[0] != "net":
                sys.exit(f"error: {options.edits}: unparsed line: {line.strip()}")

    sizes = lef_sizes(options.lef)
    dbu = None
    spares = []
    used = []
    regions = 0
    with open(options.def_file) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(2).startswith("fakeram"):
                regions += 1
            if match and match.group(1).replace("\\", "") in renamed:
                match = COMPONENT.match(line.replace(match.group(1), renamed[match.group(1).replace("\\", "")], 1))
            if match and match.group(1).startswith("spare_"):
                name, master, x, y = match.groups()
                spare = SPARE.match(name)
                if not spare:
                    sys.exit(f"error: {name} does not follow spare_UNIT_GROUP_CELL")
                if master not in sizes:
                    sys.exit(f"error: no size for {master}")
                spares.append((spare.group(1), master, int(x) / dbu, int(y) / dbu))
                if name in connected:
                    used.append((name, master, spare.group(1)))
    if dbu is None:
        sys.exit(f"error: no units in {options.def_file}")

    by_unit = defaultdict(list)
    for unit, master, x, y in spares:
        by_unit[unit].append((master, x, y))
    print(f"{'unit':10} {'cells':>5} {'area_um2':>8}  {'x_um':>13}  {'y_um':>11}")
    for unit in sorted(by_unit, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
        cells = by_unit[unit]
        xs = [x for _m, x, _y in cells]
        ys = [y for _m, _x, y in cells]
        area = sum(sizes[master] for master, _x, _y in cells)
        print(f"{unit:10} {len(cells):5d} {area:8.2f}  {min(xs):6.1f}-{max(xs):6.1f}  {min(ys):5.1f}-{max(ys):5.1f}")
    kinds = Counter(master for _u, master, _x, _y in spares)
    print("kinds: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    total = sum(sizes[master] for _u, master, _x, _y in spares)
    print(f"spare cells: {len(spares)}, {total:.2f} um2")
    if options.edits:
        missing = (connected | set(renamed.values())) - {name for name, _m, _u in used}
        if missing:
            sys.exit(f"error: the edits use spare cells that the DEF does not hold: {', '.join(sorted(missing))}")
        print(f"used by the revision: {len(used)} cells, {len(spares) - len(used)} free")
        for name, master, unit in sorted(used, key=lambda item: item[0]):
            register = next((new for new, old in renamed.items() if old == name), "")
            print(f"  used {name:20} {master:22} {unit:8} {register}")
        by_unit_free = defaultdict(int)
        for unit in by_unit:
            by_unit_free[unit] = len(by_unit[unit]) - sum(1 for name, _m, u in used if u == unit)
        print("free by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit_free.items())))
    expect = expected_cells(options.settings, regions)
    if len(spares) != expect:
        sys.exit(f"error: {len(spares)} spare cells, the flow settings ask for {expect}")


if __name__ == "__main__":
    main()
