#!/usr/bin/env python3
"""Register-to-register distances of the two long broadcasts, from a placed or routed DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGION_SUM = re.compile(r"^g_region\[(\d+)\]\.u_region\.region_sum_q\[(\d+)\]\[(\d+)\]")
PARTIAL = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.partial_q\[(\d+)\]")
DECISION = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.decision_q\[(\d+)\]")
BROADCAST = re.compile(r"^g_region\[(\d+)\]\.u_region\.code_e10_q\[(\d+)\]")


def read_places(path):
    places = {}
    dbu = None
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if dbu is None or not places:
        sys.exit(f"error: no units or no placed components in {path}")
    return {name: (x / dbu, y / dbu) for name, (x, y) in places.items()}


def pairs(places, source, sink, key_source, key_sink):
    """Each source register with the sink register of the same key, by Manhattan distance."""
    sinks = {}
    for name, place in places.items():
        match = sink.match(name)
        if match:
            sinks[key_sink(match)] = (name, place)
    found = []
    for name, place in places.items():
        match = source.match(name)
        if match:
            key = key_source(match)
            if key not in sinks:
                sys.exit(f"error: {name} has no register at the far end ({key})")
            far_name, far_place = sinks[key]
            distance = abs(place[0] - far_place[0]) + abs(place[1] - far_place[1])
            found.append((distance, name, far_name))
    if not found:
        sys.exit("error: no register of the broadcast found")
    return sorted(found, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    places = read_places(options.def_file)

    # Region sum of lane l, bit b in region r, to bit 17r + b of the lane's partial sums
    sums = pairs(places, REGION_SUM, PARTIAL,
                 lambda m: (int(m.group(2)), 17 * int(m.group(1)) + int(m.group(3))),
                 lambda m: (int(m.group(1)), int(m.group(2))))
    # Decision bit b of lane l to its broadcast copy 2l + b in each region
    regions = sorted({int(REGION_SUM.match(name).group(1)) for name in places if REGION_SUM.match(name)})
    decisions = []
    for region in regions:
        decisions += pairs(places, DECISION, BROADCAST,
                           lambda m, r=region: (r, 2 * int(m.group(1)) + int(m.group(2))),
                           lambda m: (int(m.group(1)), int(m.group(2))))
    decisions.sort(reverse=True)

    for label, found in (("region sum to lane", sums), ("decision to tile", decisions)):
        distance, near, far = found[0]
        mean = sum(item[0] for item in found) / len(found)
        print(f"{label}: {len(found)} bits, farthest {distance:.1f} um ({near} to {far}), mean {mean:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
