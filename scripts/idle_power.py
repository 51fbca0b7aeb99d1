#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

from scan_chains import read_netlist

WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
TIMESCALES = {"1 ps": 1e-3, "1ps": 1e-3, "1 ns": 1.0, "1ns": 1.0, "1 fs": 1e-6, "1fs": 1e-6}


def read_figures(log):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if not any("BENCH PASS" == line.strip() for line in open(log)):
        sys.exit(f"error: {log} has no BENCH PASS; the workload run failed")
    for names in WINDOWS.values():
        for name in names:
            if name not in figures:
                sys.exit(f"error: {log} prints no FIGURE {name}")
    return figures


def pin_header(header, netlist):
    """The dump's header with every net also declared at each cell pin on it, the names that power analysis reads."""
    variables = re.findall(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end", header)
    if not variables:
        sys.exit("error: no variables in the dump")
    net_id = {name: code for width, code, name in variables if width == "1"}
    instances, _driver = read_netlist(netlist)
    lines = []
    declared = 0
    for _cell, name, pins in instances:
        connected = [(pin, net_id[net]) for pin, net in pins.items() if net in net_id]
        if not connected:
            continue
        instance = name.lstrip("\\")
        lines.append(f"$scope module {instance} $end\n")
        lines += [f"$var wire 1 {code} {pin} $end\n" for pin, code in connected]
        lines.append("$upscope $end\n")
        declared += len(connected)
    end = header.index("$upscope")
    return header[:end] + "".join(lines) + header[end:], declared


def split_vcd(path, windows, out_dir, netlist):
    """Write one VCD per window, each starting at 0 with the values held at the window's start."""
    header = []
    with open(path) as vcd:
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"error: {path} has no $enddefinitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(.*?)\s*\$end", text, re.S)
        if match is None or match.group(1) not in TIMESCALES:
            sys.exit(f"error: {path}: timescale {match.group(1) if match else 'missing'} not understood")
        ns_per_tick = TIMESCALES[match.group(1)]
        text, declared = pin_header(text, netlist)
        print(f"{declared} cell pins declared on the nets of the dump")

        bounds = sorted((round(start / ns_per_tick), round(end / ns_per_tick), name)
                        for name, (start, end) in windows.items())
        state = {}
        outputs = {}
        time = 0
        pending = list(bounds)
        active = []

        def store(line):
            if line[0] in "01xXzZ":
                state[line[1:].strip()] = line
            elif line[0] in "bBrR":
                state[line.split()[1]] = line

        for line in vcd:
            if not line.strip():
                continue
            if line[0] == "#":
                time = int(line[1:])
                for start, end, name in list(active):
                    if time >= end:
                        outputs[name].write(f"#{end - start}\n")
                        outputs[name].close()
                        active.remove((start, end, name))
                while pending and time > pending[0][0]:
                    start, end, name = pending.pop(0)
                    handle = open(os.path.join(out_dir, f"{name}.vcd"), "w")
                    handle.write(text)
                    handle.write("#0\n$dumpvars\n")
                    handle.writelines(state[key] for key in state)
                    handle.write("$end\n")
                    outputs[name] = handle
                    active.append((start, end, name))
                for start, _end, name in active:
                    outputs[name].write(f"#{time - start}\n")
                continue
            if line.startswith("$"):
                continue
            store(line)
            for _start, _end, name in active:
                outputs[name].write(line)

    if pending or active:
        sys.exit(f"error: {path} ends at {time} ticks, before the windows {[w[2] for w in pending + active]} close")


def run_power(name, vcd, options, out_dir):
    env = dict(os.environ, POWER_DEF=options.def_file, POWER_SDC=options.sdc, POWER_SPEF=options.spef or "",
               POWER_VCD=vcd, POWER_SCOPE=options.scope, POWER_REPORT=os.path.join(out_dir, f"{name}.rpt"))
    log = os.path.join(out_dir, f"{name}.log")
    with open(log, "w") as handle:
        status = subprocess.run(options.sta + [options.script], env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    if status:
        sys.exit(f"error: power of the {name} window failed (exit {status}), see {log}")
    with open(os.path.join(out_dir, f"{name}.rpt.json")) as handle:
        groups = json.load(handle)
    counts = {}
    for line in open(log):
        match = re.match(r"(vcd|unannotated)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if set(counts) != {"vcd", "unannotated"} or not {"Total", "Macro", "Pad", "Clock"} <= set(groups):
        sys.exit(f"error: the {name} run gave no annotation count or no power groups, see {log}")
    milliwatts = {group: 1000.0 * groups[group]["total"] for group in groups}
    return {"cells_mw": milliwatts["Total"] - milliwatts["Macro"] - milliwatts["Pad"],
            "clock_mw": milliwatts["Clock"], "macro_mw": milliwatts["Macro"], "total_mw": milliwatts["Total"],
            "annotated_pct": 100.0 * counts["vcd"] / (counts["vcd"] + counts["unannotated"])}


def check_layout_files(netlist, def_file):
    """The netlist and the DEF must come from one run of the flow."""
    instances, _drivers = read_netlist(netlist)
    declared = None
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            break
    if declared != len(instances):
        sys.exit(f"error: {netlist} has {len(instances)} instances and {def_file} {declared} components")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the workload run with its FIGURE lines")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--idle-vcd", help="activity of the idle window to use in place of the run's own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", required=True, help="the simulated netlist, for the pins on each net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without them, placement estimates")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", default="dfe_tb/dut")
    parser.add_argument("--script", default="scripts/idle_power.tcl")
    parser.add_argument("--sta", default="openroad -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    options = parser.parse_args()
    options.sta = options.sta.split()
    os.makedirs(options.out, exist_ok=True)

    check_layout_files(options.netlist, options.def_file)
    figures = read_figures(options.log)
    windows = {name: (figures[start], figures[end]) for name, (start, end) in WINDOWS.items()}
    for name, (start, end) in windows.items():
        print(f"{name} window {start:.1f} to {end:.1f} ns")
    split_vcd(options.vcd, windows, options.out, options.netlist)

    idle_vcd = options.idle_vcd or os.path.join(options.out, "idle.vcd")
    power = {"full": run_power("full", os.path.join(options.out, "full.vcd"), options, options.out),
             "idle": run_power("idle", idle_vcd, options, options.out)}

    print(f"{'window':<8} {'cells_mw':>9} {'clock_mw':>9} {'macro_mw':>9} {'total_mw':>9} {'annotated':>10}")
    for name, values in power.items():
        print(f"{name:<8} {values['cells_mw']:>9.3f} {values['clock_mw']:>9.3f} {values['macro_mw']:>9.3f} "
              f"{values['total_mw']:>9.3f} {values['annotated_pct']:>9.1f}%")

    for name, values in power.items():
        if values["annotated_pct"] < options.min_annotated_pct:
            print(f"FAIL: the {name} activity covers {values['annotated_pct']:.1f}% of the pins, "
                  f"below {options.min_annotated_pct:g}%")
            return 1
    if power["full"]["cells_mw"] <= 0:
        print("FAIL: no standard-cell power at full load")
        return 1

    ratio = 100.0 * power["idle"]["cells_mw"] / power["full"]["cells_mw"]
    print(f"idle_power_pct {ratio:.2f} (standard cells, idle against full load)")
    if ratio > options.max_pct:
        print(f"FAIL: idle power is {ratio:.1f}% of full load, above {options.max_pct:g}%")
        return 1
    print(f"PASS: idle power is {ratio:.1f}% of full load, at most {options.max_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
