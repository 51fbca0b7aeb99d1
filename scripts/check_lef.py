#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Planned edge of each port, in the order of doc/floorplan.rst
EDGES = [("eq_*", "west"), ("dec_*", "east"), ("ring_*", "north"),
         ("core_clk", "south"), ("core_rst_n", "south"), ("scan_*", "south")]
HALVES = [("ring_in_*", "west"), ("ring_out_*", "east")]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    sys.exit(f"error: {message}")


def setting(path, name):
    for line in open(path):
        match = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
        if match:
            return match.group(1)
    fail(f"{path} sets no {name}")


def supply_layer(path):
    for line in open(path):
        match = re.match(r"\s*define_pdn_grid\s+-name\s+core\b.*-pins\s+(\{[^}]*\}|\S+)", line)
        if match:
            layers = match.group(1).strip("{}").split()
            if len(layers) != 1:
                fail(f"{path}: the core grid has pins on {layers}, not on one layer")
            return layers[0]
    fail(f"{path} defines no core grid with -pins")


def to_dbu(value):
    return round(float(value) * 1000)


# LEF

def read_lef(path, macro):
    tokens = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        tokens += [(word, number) for word in line.replace(";", " ; ").split()]
    position = 0

    def statement():
        nonlocal position
        words = []
        while position < len(tokens):
            word, number = tokens[position]
            position += 1
            if word == ";":
                return words, number
            words.append(word)
            if len(words) == 1 and word in ("PORT", "OBS"):
                return words, number
            if words[0] in ("MACRO", "PIN", "END") and len(words) == 2:
                return words, number
            if words == ["END"] and position < len(tokens) and tokens[position][1] != number:
                return words, number
        return words, None

    result = {"size": None, "pins": {}, "obs": {}}
    while position < len(tokens):
        words, number = statement()
        if words[:2] == ["MACRO", macro]:
            break
    else:
        fail(f"{path} has no MACRO {macro}")

    while True:
        words, number = statement()
        if number is None:
            fail(f"{path}: MACRO {macro} has no END")
        keyword = words[0]
        if words == ["END", macro]:
            return result
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: SIZE not understood")
            result["size"] = (to_dbu(words[1]), to_dbu(words[3]))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            if keyword == "ORIGIN" and (to_dbu(words[1]), to_dbu(words[2])) != (0, 0):
                fail(f"{path}:{number}: ORIGIN is not 0 0")
        elif keyword == "PIN":
            name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            result["pins"][name] = pin
            while True:
                words, number = statement()
                if words == ["END", name]:
                    break
                if number is None:
                    fail(f"{path}: PIN {name} has no END")
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                    pass
                elif words == ["PORT"]:
                    read_shapes(statement, pin["shapes"], path, f"PIN {name}")
                else:
                    fail(f"{path}:{number}: PIN {name}: {' '.join(words)} not understood")
        elif words == ["OBS"]:
            shapes = []
            read_shapes(statement, shapes, path, "OBS")
            for layer, rect in shapes:
                result["obs"].setdefault(layer, []).append(rect)
        else:
            fail(f"{path}:{number}: {' '.join(words)} not understood")


def read_shapes(statement, shapes, path, where):
    layer = None
    while True:
        words, number = statement()
        if number is None:
            fail(f"{path}: {where} has no END")
        if words == ["END"]:
            return
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [value for value in words[1:] if value != "MASK"]
            if len(values) != 4 or layer is None:
                fail(f"{path}:{number}: {where}: RECT not understood")
            x1, y1, x2, y2 = (to_dbu(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] == "WIDTH":
            pass
        else:
            fail(f"{path}:{number}: {where}: {' '.join(words)} not understood (only LAYER and RECT are read)")


# DEF

def read_def(path):
    die = None
    units = None
    pins = {}
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if match:
        die = tuple(int(value) for value in match.groups())
    if units is None or die is None:
        fail(f"{path}: no UNITS or no rectangular DIEAREA")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    scale = 1000 / units
    for entry in section.group(1).split(" ;")[:-1]:
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        if not name:
            fail(f"{path}: PINS entry not understood: {entry[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if rects and not place:
                fail(f"{path}: pin {name.group(1)} has shapes but no placement")
            if not rects:
                continue
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                fail(f"{path}: pin {name.group(1)} has orientation {orientation}; only N is read")
            for layer, x1, y1, x2, y2 in rects:
                corners = ((x + int(x1), die[0]), (y + int(y1), die[1]), (x + int(x2), die[0]), (y + int(y2), die[1]))
                shapes.append((layer, tuple(round((value - origin) * scale) for value, origin in corners)))
        pins[name.group(1)] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    width, height = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    return (width, height), pins


# COVER

def uncovered(area, rects, allowed):
    """Pieces of area that no rect covers and no allowed rect excuses, as (x1, y1, x2, y2)."""
    left, bottom, right, top = area
    xs = sorted({left, right} | {value for rect in rects + allowed for value in (rect[0], rect[2])
                                 if left < value < right})
    pieces = []

    def intervals(boxes, x1, x2):
        spans = sorted((max(box[1], bottom), min(box[3], top)) for box in boxes
                       if box[0] <= x1 and box[2] >= x2 and box[3] > bottom and box[1] < top)
        merged = []
        for low, high in spans:
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        return merged

    def complement(spans):
        gaps, at = [], bottom
        for low, high in spans:
            if low > at:
                gaps.append((at, low))
            at = max(at, high)
        if at < top:
            gaps.append((at, top))
        return gaps

    for x1, x2 in zip(xs, xs[1:]):
        covered = intervals(rects, x1, x2) + intervals(allowed, x1, x2)
        covered.sort()
        for low, high in complement(covered):
            pieces.append((x1, low, x2, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die and the ports")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdn", required=True, help="the grid script, for the layer of the supply pins")
    parser.add_argument("--macro", default="dfe")
    parser.add_argument("--pin-clearance", type=float, default=0.2,
                        help="um around a pin's shape where its own layer may be left open")
    options = parser.parse_args()

    horizontal = setting(options.settings, "pin_layer_horizontal")
    vertical = setting(options.settings, "pin_layer_vertical")
    highest = setting(options.settings, "route_signal_layers").split("-")[-1]
    if not re.fullmatch(r"M\d+", highest):
        fail(f"route_signal_layers ends in {highest}, not a metal layer")
    blocked_layers = [f"M{index}" for index in range(1, int(highest[1:]) + 1)]
    planned_supply = supply_layer(options.pdn)
    planned_layer = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}

    die, def_pins = read_def(options.def_file)
    lef = read_lef(options.lef, options.macro)
    faults = []

    # SIZE
    if lef["size"] is None:
        faults.append("size: the macro has no SIZE")
    elif lef["size"] != die:
        faults.append(f"size: SIZE {lef['size'][0] / 1000} BY {lef['size'][1] / 1000} differs from the DEF die "
                      f"{die[0] / 1000} x {die[1] / 1000} um")
    width, height = die

    # PORTS
    lef_pins, def_names = lef["pins"], set(def_pins)
    for name in sorted(def_names - set(lef_pins)):
        faults.append(f"ports: {name} is a port of the DEF and no pin of the LEF")
    for name in sorted(set(lef_pins) - def_names):
        faults.append(f"ports: {name} is a pin of the LEF and no port of the DEF")
    for name in sorted(def_names & set(lef_pins)):
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            faults.append(f"ports: {name} is {lef_pins[name]['direction']} in the LEF and "
                          f"{def_pins[name]['direction']} in the DEF")
        if sorted(lef_pins[name]["shapes"]) != sorted(def_pins[name]["shapes"]):
            faults.append(f"ports: the shapes of {name} differ from those of the DEF")

    # SIGNAL PINS
    signals = 0
    for name, pin in sorted(lef_pins.items()):
        if name in SUPPLIES:
            continue
        signals += 1
        edges = [edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern)]
        if not edges:
            faults.append(f"edge: {name} has no planned edge")
            continue
        edge, layer = edges[0], planned_layer[edges[0]]
        if not pin["shapes"]:
            faults.append(f"edge: {name} has no shape")
            continue
        layers = {shape_layer for shape_layer, _rect in pin["shapes"]}
        if layers != {layer}:
            faults.append(f"layer: {name} is on {', '.join(sorted(layers))}, planned on {layer}")
        touching = {"west": lambda rect: rect[0] == 0, "east": lambda rect: rect[2] == width,
                    "south": lambda rect: rect[1] == 0, "north": lambda rect: rect[3] == height}[edge]
        if not any(touching(rect) for _layer, rect in pin["shapes"]):
            faults.append(f"edge: {name} does not reach the {edge} edge")
        for pattern, half in HALVES:
            if fnmatch.fnmatchcase(name, pattern):
                centre = sum(rect[0] + rect[2] for _layer, rect in pin["shapes"]) / (2 * len(pin["shapes"]))
                if (centre < width / 2) != (half == "west"):
                    faults.append(f"edge: {name} lies in the wrong half of the {edge} edge, planned in the {half} half")

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"supply: no pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"supply: {name} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _rect in pin["shapes"]}
        if layers != {planned_supply}:
            faults.append(f"supply: {name} is on {', '.join(sorted(layers)) or 'no layer'}, planned on {planned_supply}")

    # OBSTRUCTIONS
    clearance = to_dbu(options.pin_clearance)
    covered_layers = []
    for layer in blocked_layers:
        allowed = [(rect[0] - clearance, rect[1] - clearance, rect[2] + clearance, rect[3] + clearance)
                   for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        gaps = uncovered((0, 0, width, height), lef["obs"].get(layer, []), allowed)
        if gaps:
            area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in gaps) / 1e6
            x1, y1, x2, y2 = max(gaps, key=lambda gap: (gap[2] - gap[0]) * (gap[3] - gap[1]))
            faults.append(f"obstruction: {layer} leaves {area:.3f} um2 open away from pins, in {len(gaps)} pieces; "
                          f"largest ({x1 / 1000} {y1 / 1000}) ({x2 / 1000} {y2 / 1000})")
        else:
            covered_layers.append(layer)

    print(f"{options.lef}: macro {options.macro} {width / 1000} x {height / 1000} um, {signals} signal pins, "
          f"supplies on {planned_supply}, obstructions close {', '.join(covered_layers) or 'no layer'}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {len(faults)} faults in {options.lef}")
        return 1
    print(f"PASS: {options.lef} matches the die, the pin plan and the obstruction rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
