#!/usr/bin/env python3
import argparse
import csv
import datetime
import json
import os
import re
import sys

WINDOWS = ("full", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
BRANCH_PARTS = {"tree": "Clock", "registers": "Sequential", "sram": "Macro"}
SUM_TOLERANCE_MW = 0.001


def fail(message):
    sys.exit(f"error: {message}")


# REPORT

def read_window(stem, window, min_annotated_pct):
    try:
        groups = json.load(open(f"{stem}.groups.json"))
        branches = list(csv.DictReader(open(f"{stem}.branches.tsv"), delimiter="\t"))
        activity = list(csv.DictReader(open(f"{stem}.activity.tsv"), delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(f"the {window} power run left no readable results: {error}")
    if not set(GROUPS) | {"Total"} <= set(groups):
        fail(f"{stem}.groups.json lacks groups {sorted(set(GROUPS) | {'Total'} - set(groups))}")
    if len(activity) != 1:
        fail(f"{stem}.activity.tsv has {len(activity)} rows")
    annotated, unannotated = int(activity[0]["annotated"]), int(activity[0]["unannotated"])
    share = 100.0 * annotated / (annotated + unannotated)
    if share < min_annotated_pct:
        fail(f"the {window} activity covers {share:.1f}% of the pins, below {min_annotated_pct:g}%")
    part_of_group = {group: part for part, group in BRANCH_PARTS.items()}
    parts = {}
    for row in branches:
        entry = parts.setdefault(row["branch"], {part: [0, 0.0] for part in BRANCH_PARTS})
        part = part_of_group.get(row["group"])
        if part is None:
            fail(f"{stem}.branches.tsv: group {row['group']} of branch {row['branch']} not understood")
        entry[part][0] += int(row["cells"])
        entry[part][1] += 1000.0 * float(row["total_w"])
    return {"groups": {name: 1000.0 * groups[name]["total"] for name in list(GROUPS) + ["Total"]},
            "branches": parts, "annotated_pct": share}


def window_bounds(log):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    try:
        return {window: (figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]) for window in WINDOWS}
    except KeyError as missing:
        fail(f"{log} prints no FIGURE {missing}")


def branch_order(name):
    return (name.count(".") == 0, name)


def write_report(options):
    runs = {window: read_window(os.path.join(options.run_dir, window), window, options.min_annotated_pct)
            for window in WINDOWS}
    bounds = window_bounds(options.sim_log)
    layout_date = datetime.datetime.fromtimestamp(os.path.getmtime(options.layout), datetime.timezone.utc)
    lines = [
        f"{options.design} power at the typical corner (TT)",
        "",
        f"layout       {options.layout}, {layout_date:%Y-%m-%d %H:%M} UTC",
        f"parasitics   {options.spef}",
        f"activity     workload run on the routed netlist: full load {bounds['full'][0]:.1f} to "
        f"{bounds['full'][1]:.1f} ns, idle {bounds['idle'][0]:.1f} to {bounds['idle'][1]:.1f} ns",
        f"annotated    full {runs['full']['annotated_pct']:.1f}% of the pins, idle {runs['idle']['annotated_pct']:.1f}%",
        "The SRAM power rests on its typical-only view, so Macro and the sram columns are estimates.",
        "",
        "GROUPS (mW)",
        f"{'group':<34}{'full':>10}{'idle':>10}",
    ]
    for name in list(GROUPS) + ["Total"]:
        lines.append(f"{name:<34}{runs['full']['groups'][name]:>10.4f}{runs['idle']['groups'][name]:>10.4f}")

    names = sorted(set(runs["full"]["branches"]) | set(runs["idle"]["branches"]), key=branch_order)
    # Six decimals, so that the 127 branches of a design with leaf gates still add up to the groups
    # within the check's tolerance once printed.
    lines += ["", "BRANCHES (mW; a clock gate's branch holds the gate, its tree and what it clocks, up to the "
              "next gate; a clock's own name stands for its free branch)",
              f"{'branch':<34}{'clk_cells':>10}{'registers':>10}{'srams':>6}" +
              "".join(f"{window + '_' + part:>16}" for window in WINDOWS for part in BRANCH_PARTS)]
    totals = {(window, part): 0.0 for window in WINDOWS for part in BRANCH_PARTS}
    count_totals = [0, 0, 0]
    for name in names:
        entries = {window: runs[window]["branches"].get(name, {part: [0, 0.0] for part in BRANCH_PARTS})
                   for window in WINDOWS}
        counts = [entries["full"][part][0] for part in BRANCH_PARTS]
        count_totals = [total + count for total, count in zip(count_totals, counts)]
        values = []
        for window in WINDOWS:
            for part in BRANCH_PARTS:
                values.append(entries[window][part][1])
                totals[(window, part)] += entries[window][part][1]
        lines.append(f"{name:<34}{counts[0]:>10}{counts[1]:>10}{counts[2]:>6}" +
                     "".join(f"{value:>16.6f}" for value in values))
    lines.append(f"{'Sum':<34}{count_totals[0]:>10}{count_totals[1]:>10}{count_totals[2]:>6}" +
                 "".join(f"{totals[(window, part)]:>16.6f}" for window in WINDOWS for part in BRANCH_PARTS))

    cells = {window: runs[window]["groups"]["Total"] - runs[window]["groups"]["Macro"] - runs[window]["groups"]["Pad"]
             for window in WINDOWS}
    lines += ["", "RATIO (idle against full load, %)", f"{'ratio':<34}{'idle/full':>10}",
              f"{'standard_cells':<34}{100.0 * cells['idle'] / cells['full']:>10.2f}",
              f"{'block':<34}{100.0 * runs['idle']['groups']['Total'] / runs['full']['groups']['Total']:>10.2f}"]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {options.out}")
    return 0


# CHECK

def read_report(path):
    sections = {}
    current = None
    for number, line in enumerate(open(path), 1):
        heading = re.match(r"([A-Z]+) \(", line)
        if heading:
            current = heading.group(1)
            sections[current] = {"rows": {}, "header": None}
            continue
        if current is None or not line.strip():
            continue
        words = line.split()
        if sections[current]["header"] is None:
            sections[current]["header"] = words
            continue
        try:
            values = [float(word) for word in words[1:]]
        except ValueError:
            fail(f"{path}:{number}: row not understood: {line.rstrip()}")
        if words[0] in sections[current]["rows"]:
            fail(f"{path}:{number}: {words[0]} appears twice in {current}")
        sections[current]["rows"][words[0]] = values
    return sections


def expected_branches(netlist, sdc):
    gates = set()
    for match in re.finditer(r"^\s*(ICG\w*)\s+(\\?\S+)\s*\(", open(netlist).read(), re.M):
        gates.add(match.group(2).lstrip("\\"))
    clocks = set(re.findall(r"^\s*create_clock\b.*\[get_ports \{?(\w+)\}?\]", open(sdc).read(), re.M))
    if not gates or not clocks:
        fail(f"no root clock gates in {netlist} or no clock ports in {sdc}")
    # Spare flops have their clock tied low and form a row of their own.
    if re.search(r"^\s*SDFH\w*\s+spare_\w+\s*\(", open(netlist).read(), re.M):
        clocks.add("spare_flops_tied")
    return gates | clocks


def check_report(options):
    sections = read_report(options.check)
    faults = []
    for name in ("GROUPS", "BRANCHES", "RATIO"):
        if name not in sections:
            faults.append(f"section: no {name} section")
    if faults:
        return finish(options.check, faults)
    groups, branches, ratio = (sections[name]["rows"] for name in ("GROUPS", "BRANCHES", "RATIO"))

    for name in list(GROUPS) + ["Total"]:
        if name not in groups or len(groups[name]) != 2:
            faults.append(f"group: {name} missing or without both windows")
    wanted = expected_branches(options.netlist, options.sdc)
    for name in sorted(wanted - set(branches)):
        faults.append(f"branch: {name} missing")
    for name in sorted(set(branches) - wanted - {"Sum"}):
        faults.append(f"branch: {name} is no root clock gate or clock of the design")
    if "Sum" not in branches:
        faults.append("branch: no Sum row")
    if faults:
        return finish(options.check, faults)

    columns = [(window, part) for window in WINDOWS for part in BRANCH_PARTS]
    for row in list(branches.values()):
        if len(row) != 3 + len(columns):
            faults.append(f"branch: a row has {len(row)} values, not {3 + len(columns)}")
            return finish(options.check, faults)
    for index, (window, part) in enumerate(columns):
        column = sum(row[3 + index] for name, row in branches.items() if name != "Sum")
        stated = branches["Sum"][3 + index]
        group = groups[BRANCH_PARTS[part]][WINDOWS.index(window)]
        if abs(column - stated) > SUM_TOLERANCE_MW:
            faults.append(f"sum: {window} {part} branches add up to {column:.4f} mW, the Sum row says {stated:.4f}")
        if abs(column - group) > SUM_TOLERANCE_MW:
            faults.append(f"sum: {window} {part} branches add up to {column:.4f} mW, "
                          f"group {BRANCH_PARTS[part]} is {group:.4f}")
    for index, window in enumerate(WINDOWS):
        parts = sum(groups[name][index] for name in GROUPS)
        if abs(parts - groups["Total"][index]) > SUM_TOLERANCE_MW:
            faults.append(f"sum: {window} groups add up to {parts:.4f} mW, Total is {groups['Total'][index]:.4f}")
    cells = [groups["Total"][index] - groups["Macro"][index] - groups["Pad"][index] for index in range(2)]
    expected = {"standard_cells": 100.0 * cells[1] / cells[0],
                "block": 100.0 * groups["Total"][1] / groups["Total"][0]}
    for name, value in expected.items():
        if name not in ratio:
            faults.append(f"ratio: no {name} ratio")
        elif abs(ratio[name][0] - value) > 0.01:
            faults.append(f"ratio: {name} is {ratio[name][0]:.2f}%, the groups give {value:.2f}%")
    print(f"{options.check}: {len(groups)} groups, {len(branches) - 1} branches, idle "
          f"{expected['standard_cells']:.2f}% of full load in the standard cells")
    return finish(options.check, faults)


def finish(path, faults):
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {len(faults)} faults in {path}")
        return 1
    print(f"PASS: {path} has every group and branch, and its totals add up")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", help="folder of the power runs of both windows")
    parser.add_argument("--sim-log", help="log of the workload run with its window figures")
    parser.add_argument("--layout", help="the routed database the power runs read")
    parser.add_argument("--spef", help="the parasitics the power runs read")
    parser.add_argument("--out", help="report to write")
    parser.add_argument("--design", default="dfe", help="name of the macro that the report is for")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--check", help="report to read back")
    parser.add_argument("--netlist", help="netlist, for the root clock gates")
    parser.add_argument("--sdc", help="constraints, for the clocks")
    options = parser.parse_args()
    if options.check:
        if not (options.netlist and options.sdc):
            fail("--check needs --netlist and --sdc")
        return check_report(options)
    if not all((options.run_dir, options.sim_log, options.layout, options.spef, options.out)):
        fail("a report needs --run-dir, --sim-log, --layout, --spef and --out")
    return write_report(options)


if __name__ == "__main__":
    sys.exit(main())
