#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

# Clock of each port, as in doc/interface.rst; the first match counts
PORT_CLOCKS = [(r"eq_.*", "core_clk"), (r"dec_.*", "core_clk"), (r"ring_in_.*", "ring_clk"),
               (r"ring_out_.*", "ring_clk"), (r"scan_(in|out)\[8\]", "ring_clk"), (r"scan_(in|out)\[[0-7]\]", "core_clk"),
               (r"core_rst_n", "core_clk"), (r"ring_rst_n", "ring_clk")]
CLOCK_PORTS = {"core_clk", "ring_clk"}

# Input checks that the constraints leave out. The reset pins have their hold
# false (an asserted pin has no hold time to meet), and scan_en is held by case
# analysis in both modes, so it has no arc at all.
INPUT_ARCS = {"core_rst_n": {"setup_rising"}, "ring_rst_n": {"setup_rising"}, "scan_en": set()}

# Ports whose values are compared with the block's own timing
COMPARED = r"(eq|dec|ring_in|ring_out)_.*|scan_(in|out)\[\d+\]"


def fail(message):
    sys.exit(f"error: {message}")


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}: character {position} not understood")
        token = match.group(0)
        position = match.end()
        if token.startswith("/*") or token == "\\\n" or token.isspace():
            continue
        tokens.append(token)
    tokens.append(None)
    index = 0

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r} and found {token!r} near {' '.join(map(str, tokens[index - 6:index]))}")
        index += 1
        return token

    def body(group):
        while tokens[index] != "}":
            if tokens[index] is None:
                fail(f"{path}: group {group.kind} has no closing brace")
            name = take()
            if tokens[index] == ":":
                take(":")
                words = []
                while tokens[index] != ";":
                    if tokens[index] in (None, "}", "{"):
                        fail(f"{path}: attribute {name} has no semicolon")
                    words.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(words)
            elif tokens[index] == "(":
                take("(")
                args = []
                while tokens[index] != ")":
                    if tokens[index] is None:
                        fail(f"{path}: {name} has no closing parenthesis")
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[index] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if tokens[index] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                fail(f"{path}: {name} followed by {tokens[index]!r} not understood")

    name = take()
    take("(")
    args = [take().strip('"')]
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    take("}")
    if name != "library":
        fail(f"{path} does not start with a library group")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


class Table:
    AXES = {"related_pin_transition": "clock_slew", "input_net_transition": "clock_slew",
            "constrained_pin_transition": "data_slew", "total_output_net_capacitance": "load"}

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            self.axes, self.indices = [], []
        elif template is None:
            fail(f"table {group.kind} uses an unknown template {group.args}")
        else:
            self.axes, self.indices = [], []
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                if variable not in self.AXES:
                    fail(f"template {group.args[0]}: variable {variable} not understood")
                self.axes.append(self.AXES[variable])
                index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
                if index is None:
                    fail(f"template {group.args[0]} has no index_{number}")
                self.indices.append(numbers(index))
        rows = group.attributes.get("values")
        if rows is None:
            fail(f"table {group.kind} has no values")
        if len(self.axes) == 2:
            self.values = [numbers([row]) for row in rows]
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
                fail(f"table {group.kind}: values do not match its indices")
        else:
            self.values = numbers(rows)

    def at(self, point):
        def locate(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

        if not self.axes:
            return self.values[0]
        coordinates = [point[axis] for axis in self.axes]
        if len(self.axes) == 1:
            low, high, share = locate(self.indices[0], coordinates[0])
            return self.values[low] + share * (self.values[high] - self.values[low])
        low1, high1, share1 = locate(self.indices[0], coordinates[0])
        low2, high2, share2 = locate(self.indices[1], coordinates[1])
        lower = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        upper = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return lower + share1 * (upper - lower)


def liberty_cell(path, cell_name):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path}: units {library.attributes.get('time_unit')} and "
             f"{library.attributes.get('capacitive_load_unit')} not understood; ps and fF are read")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        fail(f"{path} has {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = {}
    for pin in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        pins[pin.args[0]] = pin
    return library, cell, pins, templates


def expected_clock(port):
    for pattern, clock in PORT_CLOCKS:
        if re.fullmatch(pattern, port):
            return clock
    return None


# DEF

def def_die_and_ports(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    area = (x2 - x1) * (y2 - y1) / int(units.group(1)) ** 2
    ports = {}
    for name, special, direction in re.findall(r"^\s*- (\S+) \+ NET \S+( \+ SPECIAL)?.*?\+ DIRECTION (\w+)",
                                               section.group(1), re.M):
        if not special:
            ports[name] = direction.lower()
    return area, ports


def constraint_derates(path):
    derates = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail(f"{path}: no design-wide early and late cell derates")
    return derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, help="name of the corner in the block timing")
    parser.add_argument("--timing", required=True, help="the block's own port timing, from check_liberty.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints, for their cell derates")
    parser.add_argument("--cell", default="dfe")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--cap-tolerance-ff", type=float, default=0.01)
    options = parser.parse_args()

    die_area, ports = def_die_and_ports(options.def_file)
    derates = constraint_derates(options.sdc)
    _library, cell, pins, templates = liberty_cell(options.liberty, options.cell)
    faults = []

    # AREA
    area = float(cell.attributes.get("area", "nan"))
    if not abs(area - die_area) <= 0.01:
        faults.append(f"area: {area} um2 in the model, {die_area:.3f} um2 of die")

    # PINS AND ARCS
    timings = {}
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"pins: port {name} has no pin in the model")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"pins: pin {name} is no port of the layout")
    for name in sorted(set(ports) & set(pins)):
        pin = pins[name]
        direction = pin.attributes.get("direction")
        if direction != ports[name]:
            faults.append(f"pins: {name} is {direction} in the model and {ports[name]} in the layout")
        groups = pin.find("timing")
        arcs = {(group.attributes.get("related_pin"), group.attributes.get("timing_type")) for group in groups}
        for group in groups:
            key = (name, group.attributes.get("related_pin"), group.attributes.get("timing_type"),
                   "early" if "sdf_cond" in group.attributes else "late")
            if key in timings:
                faults.append(f"arcs: {name} has two {key[3]} {key[2]} groups from {key[1]}")
            timings[key] = group
        if name in CLOCK_PORTS:
            if pin.attributes.get("clock") != "true":
                faults.append(f"arcs: clock {name} is not a clock pin")
            continue
        clock = expected_clock(name)
        if direction == "input":
            wanted = INPUT_ARCS.get(name, {"setup_rising", "hold_rising"})
            found = {kind for related, kind in arcs if related == clock}
            for kind in sorted(wanted - found):
                faults.append(f"arcs: input {name} has no {kind} arc to {clock}")
            unexpected = {(related, kind) for related, kind in arcs if related != clock or kind not in wanted}
        else:
            if (clock, "rising_edge") not in arcs:
                faults.append(f"arcs: output {name} has no rising_edge arc from {clock}")
            unexpected = {(related, kind) for related, kind in arcs if (related, kind) != (clock, "rising_edge")}
        for related, kind in sorted(unexpected, key=str):
            faults.append(f"arcs: {name} has an unexpected {kind} arc from {related}")

    # VALUES
    rows = [row for row in csv.DictReader(open(options.timing), delimiter="\t")]
    rows = [row for row in rows if row["corner"] == options.corner]
    if not rows:
        fail(f"{options.timing} has no rows for corner {options.corner}")
    compared = 0
    worst = (0.0, None)
    covered = set()
    for row in rows:
        name, quantity = row["port"], row["quantity"]
        point = {"clock_slew": float(row["clock_slew_ps"]), "data_slew": float(row["data_slew_ps"])}
        block = float(row["value"])
        pin = pins.get(name)
        if pin is None:
            continue
        if quantity == "capacitance":
            if float(row["load_ff"]) != 0:
                continue
            model = float(pin.attributes.get("capacitance", "nan"))
            if not abs(model - block) <= max(options.cap_tolerance_ff, options.tolerance_pct / 100 * abs(block)):
                faults.append(f"capacitance: {name} {model:.4f} fF in the model, {block:.4f} fF in the layout")
            continue
        if row["clock"] != expected_clock(name) or not re.fullmatch(COMPARED, name):
            continue
        kind, side, scale = {"setup": ("setup_rising", "late", 1.0), "hold": ("hold_rising", "late", 1.0),
                             "late": ("rising_edge", "late", derates["late"]),
                             "early": ("rising_edge", "early", derates["early"])}[quantity]
        group = timings.get((name, row["clock"], kind, side))
        if group is None:
            label = f"{side} {kind}" if kind == "rising_edge" else kind
            faults.append(f"values: {name} has no {label} arc from {row['clock']} to compare")
            continue
        table_name = (f"{row['edge']}_constraint" if kind != "rising_edge" else f"cell_{row['edge']}")
        tables = group.find(table_name)
        if len(tables) != 1:
            faults.append(f"values: {name} {kind} has {len(tables)} {table_name} tables")
            continue
        point["load"] = float(row["load_ff"]) + float(pin.attributes.get("capacitance", "nan"))
        model = scale * Table(tables[0], templates).at(point)
        difference = model - block
        limit = max(options.tolerance_ps, options.tolerance_pct / 100 * abs(block))
        compared += 1
        covered.add(name)
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{name} {quantity} {row['edge']} at {row['clock_slew_ps']} ps, {row['load_ff']} fF")
        if not abs(difference) <= limit:
            faults.append(f"values: {name} {quantity} {row['edge']} at {row['clock_slew_ps']} ps and "
                          f"{row['load_ff']} fF: {model:.2f} ps in the model, {block:.2f} ps in the layout")
    missing = sorted(name for name in ports if re.fullmatch(COMPARED, name) and name not in covered)
    for name in missing:
        faults.append(f"values: no path of {name} in the block timing to compare")

    print(f"{options.liberty}: cell {options.cell}, {len(pins)} pins, area {area} um2; "
          f"{compared} values of {len(covered)} ports compared at {options.corner}, "
          f"delay arcs times {derates['late']} late and {derates['early']} early; "
          f"largest difference {worst[0]:+.2f} ps ({worst[1]})")
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {len(faults)} faults in {options.liberty}")
        return 1
    print(f"PASS: {options.liberty} agrees with the layout at {options.corner} within "
          f"{options.tolerance_ps:g} ps or {options.tolerance_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
