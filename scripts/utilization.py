#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_lef, read_settings

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    """Units, die, rows and the master, place and orientation of every component."""
    design = {"rows": [], "components": []}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            # ROW name site x y orient DO count BY 1 STEP step 0
            design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            match = PLACEMENT.search(line)
            if match is None:
                sys.exit(f"error: component without a place: {line.strip()[:120]}")
            design["components"].append((words[2], float(match.group(2)), float(match.group(3))))
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"error: {path} has no {key}")
    if not design["rows"] or not design["components"]:
        sys.exit(f"error: {path} has no rows or no components")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    lefs.append(os.path.join(platform, f"{settings['sram_master']}.lef"))
    masters = read_lef(lefs)
    design = read_def(options.def_file)
    dbu = design["dbu"]

    # AREAS BY KIND
    areas = {"cells": 0.0, "taps": 0.0, "fill and decap": 0.0, "macros": 0.0}
    for master, _x, _y in design["components"]:
        if master not in masters:
            sys.exit(f"error: {master} has no LEF")
        width, height = masters[master]["size"]
        area = width * height
        if masters[master]["block"]:
            areas["macros"] += area
        elif master.startswith("TAPCELL"):
            areas["taps"] += area
        elif master.startswith(("FILLER", "DECAP")):
            areas["fill and decap"] += area
        else:
            areas["cells"] += area

    # CORE AND ROWS
    die = [value / dbu for value in design["die"]]
    margin = settings["core_margin"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    site_height = min(masters[master]["size"][1] for master, *_ in design["components"]
                      if not masters[master]["block"])
    row_area = sum(count * step / dbu * site_height for _site, _x, _y, count, step in design["rows"])

    print(f"{'kind':<16} {'um2':>10} {'of core':>8}")
    for kind, area in areas.items():
        print(f"{kind:<16} {area:>10.1f} {100.0 * area / core_area:>7.1f}%")
    print(f"{'core':<16} {core_area:>10.1f}")
    print(f"{'rows':<16} {row_area:>10.1f} {100.0 * row_area / core_area:>7.1f}%")
    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"utilization_pct {utilization:.1f} (cells, taps and macros over the core)")

    # ROW FILL
    # Every site of a routed row must hold a cell, a tap or fill, or the wells and implants break there.
    in_row = defaultdict(list)
    for master, x, y in design["components"]:
        if not masters[master]["block"]:
            in_row[y].append((x, x + masters[master]["size"][0] * dbu))
    gaps = []
    for _site, row_x, row_y, count, step in design["rows"]:
        row_end = row_x + count * step
        reached = row_x
        for start, end in sorted(in_row[row_y]):
            if end <= row_x or start >= row_end:
                continue
            if start > reached:
                gaps.append((row_y, reached, start, step))
            reached = max(reached, end)
        if reached < row_end:
            gaps.append((row_y, reached, row_end, step))

    if gaps:
        sites = sum(round((end - start) / step) for _y, start, end, step in gaps)
        print(f"FAIL: {sites} empty sites in {len(gaps)} gaps of the rows")
        for y, start, end, step in gaps[:10]:
            print(f"  row at y {y / dbu:.3f} um: x {start / dbu:.3f} to {end / dbu:.3f} um, "
                  f"{round((end - start) / step)} sites")
        return 1
    print("PASS: every site of the rows is covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
