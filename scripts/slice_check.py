#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_floorplan import read_settings

LANE_REGISTER = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)((?:\[\d+\])+)")


def read_components(path):
    """Lower-left corner and master of each placed component, in um."""
    components = {}
    dbu = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            match = re.search(r"\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match is None:
                raise SystemExit(f"component without a place: {line.strip()[:120]}")
            name = words[1].replace("\\", "")
            components[name] = (words[2], float(match.group(2)) / dbu, float(match.group(3)) / dbu)
    if dbu is None or not components:
        raise SystemExit(f"{path}: no units or no components")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slots", required=True)
    parser.add_argument("--settings", required=True, action="append")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    tolerance = settings["slice_tolerance"]
    groups = set(settings["slice_groups"].split())
    components = read_components(arguments.def_file)

    slots = {}
    with open(arguments.slots) as table:
        header = None
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            slots[row["instance"]] = (int(row["lane"]), row["group"], float(row["x_um"]), float(row["y_um"]))
    if not slots:
        raise SystemExit(f"{arguments.slots}: no slots")

    failures = []
    lanes = {}
    worst = (0.0, None)
    for name, (lane, group, x, y) in slots.items():
        if name not in components:
            failures.append(f"{name} has a slot but is not in the layout")
            continue
        _master, placed_x, placed_y = components[name]
        distance = math.hypot(placed_x - x, placed_y - y)
        lanes.setdefault(lane, []).append(distance)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > tolerance:
            failures.append(f"{name} is {distance:.2f} um from its slot")

    # Every lane register of the layout must have a slot
    for name, (master, _x, _y) in components.items():
        match = LANE_REGISTER.match(name)
        if match and match.group(2) in groups and master.startswith(("SDF", "DFF")) and name not in slots:
            failures.append(f"{name} is a lane register without a slot")

    print("lane  registers  mean_um  worst_um")
    for lane in sorted(lanes):
        distances = lanes[lane]
        print(f"{lane:4d}  {len(distances):9d}  {sum(distances) / len(distances):7.3f}  {max(distances):8.3f}")
    print(f"worst distance {worst[0]:.3f} um ({worst[1]}), tolerance {tolerance} um")
    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"slice check failed: {len(failures)} problems")
        return 1
    print(f"slice check passed: {len(slots)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
