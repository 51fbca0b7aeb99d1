#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from types import SimpleNamespace

from idle_power import TIMESCALES, read_figures, run_power

GROUPS = ("sequential", "combinational", "clock")
ROOT_GATE = re.compile(r"(g_region\[\d+\]\.u_gate_region|u_gate_lanes|u_gate_rls)\.u_icg$")
UNITS = [
    (re.compile(r"g_region\[(\d+)\]\.u_region\."), "region {}"),
    (re.compile(r"g_lane\[\d+\]\.u_lane\."), "lanes"),
    (re.compile(r"u_input\."), "input stage"),
    (re.compile(r"u_output\."), "output stage"),
    (re.compile(r"u_rls\."), "tracker"),
    (re.compile(r"u_ring\."), "ring node"),
    (re.compile(r"u_(core|ring)_reset\."), "reset synchronizers"),
    (re.compile(r"spare_"), "spare cells"),
]
PORT_UNITS = [(re.compile(r"dec_"), "output stage"), (re.compile(r"ring_out_"), "ring node"),
              (re.compile(r"scan_out\["), "scan paths")]
SCAN_PINS = {"SE", "SI"}
# The instance sums and the report's own group sums differ by float rounding alone, about 0.1 uW.
GROUP_TOLERANCE_MW = 0.001
CLOCK_ROWS = ["clock above root gates", "root gates", "clock below root gates", "leaf gates",
              "clock below leaf gates"]
FIXED_ROWS = ["lanes", "input stage", "output stage", "tracker", "ring node", "reset synchronizers", "spare cells",
              "scan paths"]


class BreakdownError(Exception):
    pass


def unit_of(name):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups()[:1])
    return None


def register_group(name):
    """RTL register group of a flop: bit indices stripped, generate indices as [*]."""
    parts = re.sub(r"\$_\w*$", "", name).split(".")
    parts[:-1] = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    return ".".join(parts)


# PER-INSTANCE REPORT

def read_instances(path):
    report = {"design": {}, "ports": {}, "instances": {}, "no_library": {}}
    instance = None
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if end is not None:
                    raise BreakdownError("text after the end line")
                if kind == "instance" and len(fields) == 8:
                    name, cell, group = fields[1:4]
                    if group not in GROUPS + ("macro",) or name in report["instances"]:
                        raise BreakdownError(f"group {group} or a repeated instance")
                    internal, switching, leakage, total = (float(value) for value in fields[4:8])
                    instance = {"name": name, "cell": cell, "group": group, "internal": internal,
                                "switching": switching, "leakage": leakage, "total": total, "pins": []}
                    report["instances"][name] = instance
                elif kind == "pin" and len(fields) == 6:
                    if instance is None or fields[1] != instance["name"]:
                        raise BreakdownError("pin outside its instance")
                    if fields[3] not in ("input", "output", "other"):
                        raise BreakdownError(f"pin direction {fields[3]}")
                    instance["pins"].append((fields[2], fields[3], fields[4], fields[5] == "1"))
                elif kind == "port" and len(fields) == 4:
                    report["ports"][fields[1]] = (fields[2], fields[3])
                elif kind == "design" and len(fields) == 6:
                    report["design"][fields[1]] = [float(value) for value in fields[2:6]]
                elif kind == "nolibrary" and len(fields) == 3:
                    report["no_library"][fields[1]] = int(fields[2])
                elif kind == "end" and len(fields) == 4:
                    end = [int(value) for value in fields[1:4]]
                else:
                    raise BreakdownError("line not understood")
            except (BreakdownError, ValueError) as error:
                raise BreakdownError(f"{path}:{number}: {error}: {line[:100]!r}") from None
    if end is None:
        raise BreakdownError(f"{path} has no end line, so the per-instance report was cut off")
    pins = sum(len(instance["pins"]) for instance in report["instances"].values())
    if end != [len(report["instances"]), pins, len(report["ports"])]:
        raise BreakdownError(f"{path}: the end line counts {end} instances, pins and ports, the report holds "
                             f"{[len(report['instances']), pins, len(report['ports'])]}")
    if set(report["design"]) != {"total", "sequential", "combinational", "clock", "macro", "pad"}:
        raise BreakdownError(f"{path}: design groups {sorted(report['design'])}")
    return report


def net_loads(report):
    loads = defaultdict(list)
    for name, (direction, net) in report["ports"].items():
        if net == "-" or direction in ("input", "power", "ground"):
            continue
        if direction != "output":
            raise BreakdownError(f"port {name} has direction {direction}")
        loads[net].append(("port", name, False))
    for name, instance in report["instances"].items():
        for pin, direction, net, clock in instance["pins"]:
            if net == "-" or direction == "output":
                continue
            if direction != "input":
                raise BreakdownError(f"{name} pin {pin} is neither input nor output")
            loads[net].append((name, pin, clock))
    return loads


# CLOCK TREE

def walk_clock_tree(report, loads):
    """Row of every clock-network cell and the gates above every register."""
    instances = report["instances"]
    clock_ports = [name for name, (direction, net) in report["ports"].items()
                   if direction == "input" and any(clock for _inst, _pin, clock in loads.get(net, []))]
    rows = {}
    places = {}
    sinks = {}
    for port in sorted(clock_ports):
        start = (port, None, None)
        pending = [(report["ports"][port][1], start)]
        while pending:
            net, place = pending.pop()
            tree, root, leaf = place
            for name, pin, clock in loads.get(net, []):
                if name == "port" or not clock:
                    continue
                instance = instances[name]
                if instance["group"] == "clock":
                    if instance["cell"].startswith("ICG"):
                        if ROOT_GATE.match(name):
                            if root or leaf or tree != "core_clk":
                                raise BreakdownError(f"root gate {name} sits below another gate or off core_clk")
                            row, below = "root gates", (tree, name, None)
                        else:
                            row, below = "leaf gates", (tree, root, name)
                    else:
                        if leaf:
                            row = "clock below leaf gates"
                        elif root:
                            row = "clock below root gates"
                        elif tree == "core_clk":
                            row = "clock above root gates"
                        else:
                            row = f"{tree} tree"
                        below = place
                    if name in rows:
                        if places[name] != place:
                            raise BreakdownError(f"clock cell {name} is reached from {places[name]} and {place}")
                        continue
                    rows[name] = row
                    places[name] = place
                    pending += [(net_out, below) for _pin, direction, net_out, _clock in instance["pins"]
                                if direction == "output" and net_out != "-"]
                elif instance["group"] in ("sequential", "macro"):
                    if sinks.get(name, place) != place:
                        raise BreakdownError(f"register {name} is clocked from {sinks[name]} and {place}")
                    sinks[name] = place
    missed = [name for name, instance in instances.items() if instance["group"] == "clock" and name not in rows]
    if missed:
        raise BreakdownError(f"{len(missed)} clock-network cells are not reached from the clock ports "
                             f"{clock_ports}, such as {missed[:5]}")
    return rows, places, sinks


# COMBINATIONAL CELLS

def endpoint_unit(name, instance):
    if instance["group"] == "clock" and ROOT_GATE.match(name):
        # The idle controller in the input stage drives the root gates' enables.
        return "input stage"
    return unit_of(name)


def attribute_logic(report, loads):
    """Unit of each combinational cell, by the units of the registers its output reaches."""
    instances = report["instances"]
    logic = [name for name, instance in instances.items() if instance["group"] == "combinational"]
    owners = {}
    owner_units = []
    direct = {}
    scan = {}
    successors = {}
    for name in logic:
        reached = set()
        to_scan = False
        following = set()
        for _pin, direction, net, _clock in instances[name]["pins"]:
            if direction != "output" or net == "-":
                continue
            for load, pin, clock in loads.get(net, []):
                if load == "port":
                    unit = next((unit for pattern, unit in PORT_UNITS if pattern.match(pin)), None)
                    if unit is None:
                        raise BreakdownError(f"{name} reaches the output port {pin}, which belongs to no unit")
                    if unit == "scan paths":
                        to_scan = True
                        continue
                    key = ("port", pin)
                elif instances[load]["group"] == "combinational":
                    following.add(load)
                    continue
                elif pin in SCAN_PINS:
                    to_scan = True
                    continue
                elif clock:
                    continue
                else:
                    unit = endpoint_unit(load, instances[load])
                    if unit is None:
                        raise BreakdownError(f"{name} reaches {load} pin {pin}, which belongs to no unit")
                    key = ("cell", load)
                if key not in owners:
                    owners[key] = len(owner_units)
                    owner_units.append(unit)
                reached.add(owners[key])
        direct[name] = reached
        scan[name] = to_scan
        successors[name] = following

    # topological order, last cells first
    waiting = {name: 0 for name in logic}
    for name in logic:
        for following in successors[name]:
            waiting[following] += 1
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for following in successors[name]:
            waiting[following] -= 1
            if waiting[following] == 0:
                ready.append(following)
    if len(order) != len(logic):
        looped = [name for name in logic if waiting[name] > 0]
        raise BreakdownError(f"combinational loop through {len(looped)} cells, such as {looped[:5]}")

    masks = {}
    unit_masks = defaultdict(int)
    for index, unit in enumerate(owner_units):
        unit_masks[unit] |= 1 << index
    for name in reversed(order):
        mask = 0
        for index in direct[name]:
            mask |= 1 << index
        for following in successors[name]:
            mask |= masks[following]
            scan[name] = scan[name] or scan[following]
        masks[name] = mask

    units = {}
    split = set()
    for name in logic:
        named = unit_of(name)
        if named == "spare cells":
            units[name] = named
        elif masks[name]:
            counts = {unit: (masks[name] & mask).bit_count() for unit, mask in unit_masks.items()}
            # a tie goes to the first unit by name
            units[name] = max(sorted(counts), key=lambda unit: counts[unit])
            if sum(1 for count in counts.values() if count) > 1:
                split.add(name)
        elif scan[name]:
            units[name] = "scan paths"
        else:
            units[name] = "unattributed"
    return units, split


# ENABLE DUTY

def read_vcd_header(handle):
    tokens = []
    for line in handle:
        tokens += line.split()
        if "$enddefinitions" in line:
            break
    else:
        raise BreakdownError("the dump has no $enddefinitions")
    header = " ".join(tokens)
    match = re.search(r"\$timescale\s+(.*?)\s*\$end", header)
    if match is None or match.group(1) not in TIMESCALES:
        raise BreakdownError(f"timescale {match.group(1) if match else 'missing'} not understood")
    scopes = []
    variables = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            scopes.append(tokens[index + 2])
            index += 4
        elif token == "$upscope":
            scopes.pop()
            index += 2
        elif token == "$var":
            end = tokens.index("$end", index)
            variables["/".join(scopes + [tokens[index + 4]])] = (int(tokens[index + 2]), tokens[index + 3])
            index = end + 1
        else:
            index += 1
    return variables, TIMESCALES[match.group(1)]


def enable_duty(vcd, scope, clock_port, gates):
    """Share of clock_port rising edges at which each gate's enable net was 1 just before the edge."""
    with open(vcd) as handle:
        variables, ns_per_tick = read_vcd_header(handle)
        clock = variables.get(f"{scope}/{clock_port}")
        if clock is None or clock[0] != 1:
            raise BreakdownError(f"{vcd} has no one-bit {scope}/{clock_port}")
        codes = {}
        for gate, (pin, net) in gates.items():
            found = variables.get(f"{scope}/{gate}/{pin}") or variables.get(f"{scope}/{net}")
            if found is None or found[0] != 1:
                raise BreakdownError(f"{vcd} holds neither {gate}/{pin} nor the net {net}")
            codes.setdefault(found[1], []).append(gate)

        clock_code = clock[1]
        now = {code: "x" for code in codes}
        before = dict(now)
        changed = dict.fromkeys(codes, -1)
        clock_value = "x"
        ones = Counter()
        unknown = Counter()
        edges = 0
        time = 0
        for line in handle:
            first = line[:1]
            if first == "#":
                time = int(line[1:])
            elif first in "01xXzZ":
                code = line[1:].rstrip("\n")
                if code == clock_code:
                    if first == "1" and clock_value == "0" and time > 0:
                        edges += 1
                        for enable in codes:
                            value = before[enable] if changed[enable] == time else now[enable]
                            if value == "1":
                                ones[enable] += 1
                            elif value != "0":
                                unknown[enable] += 1
                    clock_value = first
                elif code in codes:
                    if changed[code] != time:
                        before[code] = now[code]
                        changed[code] = time
                    now[code] = first
            elif first not in "bBrR$\n":
                raise BreakdownError(f"{vcd}: line not understood at time {time}: {line[:60]!r}")
    if edges == 0:
        raise BreakdownError(f"{vcd} has no rising edge of {clock_port}")
    duty = {}
    for code, names in codes.items():
        if unknown[code]:
            raise BreakdownError(f"the enable of {names[0]} is unknown at {unknown[code]} of {edges} edges")
        for gate in names:
            duty[gate] = ones[code] / edges
    return duty, edges, time * ns_per_tick


# REPORT

def powers(cells):
    row = {group: 0.0 for group in GROUPS}
    for instance in cells:
        row[instance["group"]] += 1000.0 * instance["total"]
    row["total"] = sum(row[group] for group in GROUPS)
    row["cells"] = len(cells)
    return row


def check_totals(report, rows, check, tolerance):
    design = {group: 1000.0 * values[3] for group, values in report["design"].items()}
    summed = {group: sum(row[group] for name, row in rows.items() if name != "regions, sum") for group in GROUPS}
    summed["total"] = sum(summed[group] for group in GROUPS)
    expected = {group: 1000.0 * check[group.capitalize()]["total"] for group in GROUPS}
    expected["total"] = 1000.0 * (check["Total"]["total"] - check["Macro"]["total"] - check["Pad"]["total"])
    design["total"] = sum(design[group] for group in GROUPS)
    problems = []
    for group in GROUPS + ("total",):
        if abs(summed[group] - design[group]) > GROUP_TOLERANCE_MW:
            problems.append(f"{group}: units {summed[group]:.4f} mW, the run's own report {design[group]:.4f} mW")
        if abs(summed[group] - expected[group]) > tolerance:
            problems.append(f"{group}: units {summed[group]:.4f} mW, the check {expected[group]:.4f} mW")
    if problems:
        raise BreakdownError("totals differ: " + "; ".join(problems))
    return summed, expected


def write_text(path, result, top_groups):
    lines = [f"Full-load power of {result['design']}, standard cells at the typical corner (mW)",
             f"window {result['window_ns'][0]:.1f} to {result['window_ns'][1]:.1f} ns, "
             f"{result['core_clk_edges']} core_clk edges, {result['stage']} layout", ""]
    lines.append(f"{'unit':<28} {'cells':>7} {'sequential':>11} {'combinational':>14} {'clock':>8} {'total':>8}")
    for name, row in result["units"].items():
        lines.append(f"{name:<28} {row['cells']:>7} {row['sequential']:>11.3f} {row['combinational']:>14.3f} "
                     f"{row['clock']:>8.3f} {row['total']:>8.3f}")
    summed, expected = result["totals"], result["check_totals"]
    lines.append(f"{'total':<28} {result['cells']:>7} {summed['sequential']:>11.3f} "
                 f"{summed['combinational']:>14.3f} {summed['clock']:>8.3f} {summed['total']:>8.3f}")
    lines.append(f"{'check-idle-power':<28} {'':>7} {expected['sequential']:>11.3f} "
                 f"{expected['combinational']:>14.3f} {expected['clock']:>8.3f} {expected['total']:>8.3f}")
    lines.append(f"SRAM macros, typical view only (estimate, not in the totals): {result['macro_mw']:.3f} mW")
    lines.append(f"combinational cells whose endpoints lie in more than one unit: {result['split_cells']}, "
                 f"{result['split_mw']:.3f} mW")
    lines.append("")

    groups = sorted(result["groups"].items(), key=lambda item: -item[1]["sequential"])
    lines.append(f"Register groups, {min(top_groups, len(groups))} of {len(groups)} by sequential power")
    lines.append(f"{'group':<52} {'flops':>6} {'sequential':>11} {'per flop uW':>12}  gate")
    for name, group in groups[:top_groups]:
        gates = ", ".join(group["gates"])
        lines.append(f"{name:<52} {group['flops']:>6} {group['sequential']:>11.3f} "
                     f"{1000.0 * group['sequential'] / group['flops']:>12.3f}  {gates}")
    lines.append("")

    lines.append("Root clock gates (tree: clock cells down to the next gates or flops)")
    lines.append(f"{'gate':<36} {'flops':>6} {'enable duty':>12} {'gate mW':>8} {'tree mW':>8} {'flops mW':>9}")
    for name, gate in result["gates"].items():
        if gate["kind"] == "root":
            lines.append(f"{name:<36} {gate['flops']:>6} {gate['duty']:>12.3f} {gate['gate_mw']:>8.3f} "
                         f"{gate['tree_mw']:>8.3f} {gate['flops_mw']:>9.3f}")
    leaf = [gate for gate in result["gates"].values() if gate["kind"] == "leaf"]
    lines.append("")
    if not leaf:
        lines.append("Leaf clock gates: none in this netlist")
    else:
        lines.append("Leaf clock gates by generalized name (tree mW includes the gates)")
        lines.append(f"{'gate':<52} {'gates':>5} {'flops':>6} {'duty mean':>9} {'min':>6} {'max':>6} "
                     f"{'tree mW':>8} {'flops mW':>9}  groups")
        classes = defaultdict(list)
        for gate in leaf:
            classes[gate["class"]].append(gate)
        for name in sorted(classes):
            members = classes[name]
            duties = [gate["duty"] for gate in members]
            behind = sorted({group for gate in members for group in gate["groups"]})
            lines.append(f"{name:<52} {len(members):>5} {sum(gate['flops'] for gate in members):>6} "
                         f"{sum(duties) / len(duties):>9.3f} {min(duties):>6.3f} {max(duties):>6.3f} "
                         f"{sum(gate['gate_mw'] + gate['tree_mw'] for gate in members):>8.3f} "
                         f"{sum(gate['flops_mw'] for gate in members):>9.3f}  {', '.join(behind)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines)


def breakdown(report, options, figures):
    instances = report["instances"]
    loads = net_loads(report)
    clock_rows, places, sinks = walk_clock_tree(report, loads)
    logic_units, split = attribute_logic(report, loads)

    # ROWS
    members = defaultdict(list)
    macro = 0.0
    for name, instance in instances.items():
        group = instance["group"]
        if group == "macro":
            macro += 1000.0 * instance["total"]
            continue
        if group == "clock":
            row = clock_rows[name]
        elif group == "combinational":
            row = logic_units[name]
        else:
            row = unit_of(name)
            if row is None:
                raise BreakdownError(f"register {name} ({instance['cell']}) belongs to no unit")
        members[row].append(instance)

    regions = sorted((row for row in members if row.startswith("region ")), key=lambda row: int(row.split()[1]))
    extra_trees = sorted(row for row in members if row.endswith(" tree"))
    order = regions + ["regions, sum"] + FIXED_ROWS + CLOCK_ROWS + extra_trees + ["unattributed"]
    members["regions, sum"] = [instance for row in regions for instance in members[row]]
    unknown = set(members) - set(order)
    if unknown:
        raise BreakdownError(f"rows without a place in the table: {sorted(unknown)}")
    rows = {row: powers(members[row]) for row in order}
    unattributed = rows["unattributed"]
    if unattributed["total"] > options.max_unattributed_mw:
        names = [instance["name"] for instance in members["unattributed"]][:5]
        raise BreakdownError(f"{unattributed['cells']} cells reach no register or port and draw "
                             f"{unattributed['total']:.4f} mW, above {options.max_unattributed_mw} mW, such as {names}")

    with open(os.path.join(options.power_dir, "full.rpt.json")) as handle:
        check = json.load(handle)
    summed, expected = check_totals(report, rows, check, options.tolerance_mw)

    # REGISTER GROUPS
    registers = {name: instance for name, instance in instances.items()
                 if instance["group"] == "sequential" and unit_of(name) != "spare cells"}
    if options.registers:
        listed = set()
        with open(options.registers) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 3 or fields[1] != "kept":
                    continue
                listed.add(fields[2])
        missing = sorted(set(registers) - listed)
        if missing:
            raise BreakdownError(f"{len(missing)} flops of the netlist are not kept registers of "
                                 f"{options.registers}, such as {missing[:5]}")
    gate_of = {}
    for name in registers:
        if name not in sinks:
            raise BreakdownError(f"flop {name} is not reached from a clock port")
        _tree, root, leaf = sinks[name]
        gate_of[name] = leaf or root or sinks[name][0]
    groups = {}
    for name, instance in registers.items():
        group = groups.setdefault(register_group(name), {"unit": unit_of(name), "flops": 0, "sequential": 0.0,
                                                         "gates": set()})
        group["flops"] += 1
        group["sequential"] += 1000.0 * instance["total"]
        group["gates"].add(register_group(gate_of[name]) if gate_of[name] in instances else gate_of[name])
    for group in groups.values():
        group["gates"] = sorted(group["gates"])

    # CLOCK GATES
    gates = {}
    for name, instance in instances.items():
        if instance["group"] != "clock" or not instance["cell"].startswith("ICG"):
            continue
        enable = [net for pin, direction, net, _clock in instance["pins"] if pin == "ENA"]
        if len(enable) != 1 or enable[0] == "-":
            raise BreakdownError(f"clock gate {name} has no enable net")
        gates[name] = {"kind": "root" if ROOT_GATE.match(name) else "leaf", "class": register_group(name),
                       "unit": "clock" if ROOT_GATE.match(name) else unit_of(name), "enable_net": enable[0],
                       "gate_mw": 1000.0 * instance["total"], "tree_mw": 0.0, "flops": 0, "flops_mw": 0.0,
                       "groups": Counter()}
    for name, (_tree, root, leaf) in places.items():
        nearest = leaf or root
        if nearest and name not in gates:
            gates[nearest]["tree_mw"] += 1000.0 * instances[name]["total"]
    for name, (_tree, root, leaf) in sinks.items():
        if name not in registers:
            continue
        for gate in {root, leaf} - {None}:
            gates[gate]["flops"] += 1
            gates[gate]["flops_mw"] += 1000.0 * instances[name]["total"]
            gates[gate]["groups"][register_group(name)] += 1
    for gate in gates.values():
        if gate["kind"] == "leaf" and gate["flops"] == 0:
            raise BreakdownError(f"a leaf gate of {gate['class']} clocks no flop")
    duty, edges, window_ns = enable_duty(os.path.join(options.power_dir, "full.vcd"), options.scope,
                                         options.clock_port,
                                         {name: ("ENA", gate["enable_net"]) for name, gate in gates.items()})
    if abs(window_ns - (figures["full_end_ns"] - figures["full_start_ns"])) > 1.0:
        raise BreakdownError(f"full.vcd covers {window_ns:.1f} ns, the full window of the run "
                             f"{figures['full_end_ns'] - figures['full_start_ns']:.1f} ns")
    for name, gate in gates.items():
        gate["duty"] = duty[name]
        gate["groups"] = dict(gate["groups"])
    gates = dict(sorted(gates.items(), key=lambda item: (item[1]["kind"] != "root", item[0])))

    return {
        "design": options.design, "power_dir": os.path.abspath(options.power_dir), "stage": options.stage,
        "window_ns": [figures["full_start_ns"], figures["full_end_ns"]], "core_clk_edges": edges,
        "cells": sum(row["cells"] for name, row in rows.items() if name != "regions, sum"),
        "units": rows, "totals": summed, "check_totals": expected, "macro_mw": macro,
        "split_cells": len(split), "split_mw": sum(1000.0 * instances[name]["total"] for name in split),
        "cells_without_power": report["no_library"],
        "groups": dict(sorted(groups.items())), "gates": gates,
    }


def check_stage(log):
    """Layout stage that the check read, from its log."""
    with open(log) as handle:
        for line in handle:
            match = re.search(r"Reading DEF file: \S*/(\w+)\.def\s*$", line)
            if match:
                return match.group(1)
    print(f"error: {log} names no DEF file", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="folder of a finished check-idle-power run")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--registers", help="register list of synthesis, to hold the flop names to")
    parser.add_argument("--out", help="folder for breakdown.json and breakdown.txt; the run's folder by default")
    parser.add_argument("--instances", help="a saved per-instance report to read in place of a new run")
    parser.add_argument("--design", default="dfe")
    parser.add_argument("--scope", default="dfe_tb/dut")
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "power_breakdown.tcl"))
    parser.add_argument("--sta", default="openroad -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--max-unattributed-mw", type=float, default=0.01)
    parser.add_argument("--top-groups", type=int, default=30)
    options = parser.parse_args()
    options.out = options.out or options.power_dir
    layout = os.path.join(options.power_dir, "layout")
    needed = [os.path.join(options.power_dir, name) for name in ("full.vcd", "full.rpt.json", "full.log", "sim.log")]
    missing = [path for path in needed if not os.path.exists(path)]
    if not missing:
        options.stage = check_stage(os.path.join(options.power_dir, "full.log"))
        needed = [os.path.join(layout, options.stage + suffix)
                  for suffix in ([".def", ".spef"] if options.stage == "6_final" else [".def"])]
        missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        print(f"error: missing {', '.join(missing)}; run check-idle-power first", file=sys.stderr)
        return 1
    os.makedirs(options.out, exist_ok=True)
    figures = read_figures(os.path.join(options.power_dir, "sim.log"))

    try:
        if options.instances:
            report = read_instances(options.instances)
        else:
            dump = os.path.join(options.out, "breakdown.instances.tsv")
            if os.path.exists(dump):
                os.remove(dump)
            os.environ["POWER_INSTANCES"] = os.path.abspath(dump)
            run = SimpleNamespace(def_file=os.path.join(layout, options.stage + ".def"), sdc=options.sdc,
                                  spef=os.path.join(layout, "6_final.spef") if options.stage == "6_final" else None,
                                  scope=options.scope, sta=options.sta.split(), script=options.script)
            annotation = run_power("breakdown", os.path.join(options.power_dir, "full.vcd"), run, options.out)
            counts = {}
            with open(os.path.join(options.power_dir, "full.log")) as handle:
                for line in handle:
                    match = re.match(r"(vcd|unannotated)\s+(\d+)\s*$", line)
                    if match:
                        counts[match.group(1)] = int(match.group(2))
            if len(counts) != 2:
                raise BreakdownError("the check's full.log gives no annotation counts")
            check_pct = 100.0 * counts["vcd"] / (counts["vcd"] + counts["unannotated"])
            if abs(annotation["annotated_pct"] - check_pct) > 1e-9:
                raise BreakdownError(f"{annotation['annotated_pct']:.3f}% of the pins annotated, the check had "
                                     f"{check_pct:.3f}%, so the runs did not read the same activity")
            report = read_instances(dump)
        result = breakdown(report, options, figures)
        result["annotated_pct"] = None if options.instances else annotation["annotated_pct"]
    except BreakdownError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(options.out, "breakdown.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(write_text(os.path.join(options.out, "breakdown.txt"), result, options.top_groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
