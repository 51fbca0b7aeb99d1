#!/usr/bin/env python3
"""Fault simulation of the sampled stuck-at faults on the instrumented netlist, and the coverage report."""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time

from fault_list import capture_gates, live_nets, pin_live, read_masks
from fault_netlist import read_sample
from netlist_graph import Netlist, NetlistError

CURVE = (0, 64, 128, 256, 512, 768, 1024, 2048, 4096)


def bench_args(options, fault, log_dir):
    pattern_dir = os.path.abspath(options.dir)
    args = [f"+fault={fault}", f"+patterns={options.patterns}", f"+shifts={options.shifts}",
            f"+load={pattern_dir}/load.mem", f"+inputs={pattern_dir}/inputs.mem"]
    if fault == 0:
        args.append(f"+strobes={os.path.abspath(options.expected)}")
    else:
        care = os.path.abspath(options.care) if options.care else f"{pattern_dir}/care.mem"
        args += [f"+expected={os.path.abspath(options.expected)}", f"+care={care}",
                 "+first_detection"]
    return args + shlex.split(options.extra)


def run_one(options, fault, timeout):
    log = f"{options.logs}/fault_{fault}.log"
    command = shlex.split(options.command) + bench_args(options, fault, options.logs)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return fault, "timeout", -1, time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    detected = re.search(r"^DETECTED pattern (\d+) shift (\d+) chain (\d+)", text, re.M)
    compared = re.search(r"^UNLOAD COMPARED mismatches (\d+), unknown (\d+)", text, re.M)
    applied = re.search(r"^PATTERNS APPLIED", text, re.M)
    if detected and status == 0:
        return fault, "detected", int(detected.group(1)), seconds
    if status != 0 or not applied:
        return fault, "crash", -1, seconds
    if fault == 0:
        return fault, "fault-free", -1, seconds
    if not compared:
        return fault, "crash", -1, seconds
    if int(compared.group(1)) > 0:
        return fault, "crash", -1, seconds
    return fault, ("possibly detected" if int(compared.group(2)) > 0 else "undetected"), -1, seconds


def run(options):
    os.makedirs(options.logs, exist_ok=True)
    rows = read_sample(options.sample)
    if options.step == "good":
        fault, outcome, _, seconds = run_one(options, 0, options.timeout)
        print(f"fault-free run of {options.patterns} patterns: {outcome}, {seconds:.1f} s")
        with open(f"{options.logs}/fault_free_seconds.txt", "w") as handle:
            handle.write(f"{seconds:.2f}\n")
        if outcome != "fault-free":
            sys.exit(f"GRADE FAIL fault-free run: {outcome} (log {options.logs}/fault_0.log)")
        return

    with open(f"{options.logs}/fault_free_seconds.txt") as handle:
        reference = float(handle.read())
    timeout = options.timeout or 3 * reference + 60
    faults = [int(row["index"]) for row in rows if row["structure"] == "observable"]
    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_one, options, fault, timeout) for fault in faults]
        for future in concurrent.futures.as_completed(futures):
            fault, outcome, pattern, seconds = future.result()
            results[fault] = (outcome, pattern, seconds)
    wall = time.monotonic() - start
    with open(options.results, "w") as handle:
        handle.write("index\toutcome\tpattern\tseconds\n")
        for fault in sorted(results):
            outcome, pattern, seconds = results[fault]
            handle.write(f"{fault}\t{outcome}\t{pattern}\t{seconds:.2f}\n")
    counts = collections.Counter(outcome for outcome, _, _ in results.values())
    cpu = sum(seconds for _, _, seconds in results.values())
    print(f"{len(faults)} faults simulated on {options.jobs} jobs in {wall:.0f} s wall, {cpu:.0f} s of runs "
          f"(fault-free full length {reference:.1f} s): " + ", ".join(f"{count} {name}" for name, count in sorted(counts.items())))


# REPORT
def wilson(detected, total):
    """95% score interval of a proportion."""
    if total == 0:
        return 0.0, 0.0
    z = 1.959964
    p = detected / total
    centre = (p + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(p * (1 - p) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return centre - half, centre + half


def unit_prefix(name):
    return re.sub(r"\[\d+\]$", "", name.split(".")[0]) if "." in name else None


def unit_of(netlist, name):
    """The unit of a named cell by its instance prefix; a cell that synthesis or the layout named takes the unit
    of the first named cell that its outputs reach, and clock tree cells are counted apart."""
    if unit_prefix(name):
        return unit_prefix(name)
    instance = netlist.instances[name]
    nets = [instance.pins.get(pin) for pin in instance.outputs() if instance.pins.get(pin)]
    if any(net.startswith("clknet") for net in nets) or instance.is_clock_gate:
        return "clock tree"
    seen = set(nets)
    queue = collections.deque(nets)
    while queue:
        net = queue.popleft()
        if net in netlist.output_ports:
            return "ports"
        for load, _ in netlist.loads.get(net, []):
            if unit_prefix(load):
                return unit_prefix(load)
            for pin in netlist.instances[load].outputs():
                out = netlist.instances[load].pins.get(pin)
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return "no load"


class Classifier:
    """Traces an undetected fault in the netlist to the reason it was missed."""

    def __init__(self, netlist, masked):
        self.netlist = netlist
        self.masked = masked
        self.live_without_enables = live_nets(netlist, masked, excluded_pins=self.pins_of("ICG", ("ENA",)))
        self.live_without_tests = live_nets(netlist, masked, excluded_pins=self.pins_of("SDFH", ("SE",))
                                            | self.pins_of("ICG", ("SE",)))
        self.live = live_nets(netlist, masked)
        self.enabling = capture_gates(netlist, masked)
        self.test_nets = self.fanout_buffers("scan_en")
        self.reset_cells, self.reset_nets = self.reset_network()

    def pins_of(self, kind, pins):
        return {(instance.cell_kind, pin) for instance in self.netlist.instances.values()
                if instance.cell_kind == kind for pin in pins}

    def fanout_buffers(self, port):
        nets = {port}
        queue = collections.deque([port])
        while queue:
            net = queue.popleft()
            for name, _ in self.netlist.loads.get(net, []):
                instance = self.netlist.instances[name]
                if re.match(r"(BUF|HB|INV)", instance.cell_kind):
                    out = instance.pins.get("Y")
                    if out and out not in nets:
                        nets.add(out)
                        queue.append(out)
        return nets

    def reset_network(self):
        """The synchronizers' stages, the gate that joins each with its reset pin, and that gate's buffers."""
        cells = {name for name in self.netlist.instances if re.match(r"u_(core|ring)_reset\.", name)}
        nets = set()
        for name in list(cells):
            instance = self.netlist.instances[name]
            for load, _ in self.netlist.loads.get(instance.pins.get("QN"), []):
                if not self.netlist.instances[load].is_flop:
                    cells.add(load)
                    for pin in self.netlist.instances[load].outputs():
                        nets |= self.fanout_buffers(self.netlist.instances[load].pins.get(pin))
        return cells, nets

    def reached_registers(self, name, pin):
        """The register families that a fault's effect reaches first, for the breakdown of the rest."""
        instance = self.netlist.instances[name]
        if pin not in instance.outputs() and (instance.is_flop or instance.is_clock_gate):
            starts = [(name, pin)]
            nets = []
        else:
            starts = []
            nets = [instance.pins.get(output) for output in instance.outputs() if instance.pins.get(output)]
        families = set()
        seen = set(nets)
        pending = collections.deque(starts)
        for net in nets:
            pending.extend(self.netlist.loads.get(net, []))
        while pending:
            load, load_pin = pending.popleft()
            cell = self.netlist.instances[load]
            if cell.is_flop or cell.is_sram or cell.is_clock_gate:
                family = re.sub(r"\[\d+\]", "", load.split("$")[0])
                families.add(family + (" enable" if cell.is_clock_gate and load_pin == "ENA" else ""))
                continue
            for output in cell.outputs():
                net = cell.pins.get(output)
                if net and net not in seen:
                    seen.add(net)
                    pending.extend(self.netlist.loads.get(net, []))
        ordered = sorted(families)
        return ", ".join(ordered[:3]) + (f" and {len(ordered) - 3} more" if len(ordered) > 3 else "")

    def live_pin(self, live, name, pin):
        instance = self.netlist.instances[name]
        if pin in instance.outputs():
            return instance.pins.get(pin) in live
        if instance.is_flop or instance.is_sram:
            return True
        return any(instance.pins.get(output) in live for output in instance.outputs())

    def classify(self, row):
        structure = row["structure"]
        if structure.startswith("unobservable"):
            if "SRAM" in structure or "masked" in structure:
                return "behind masked flops or into the SRAMs"
            if "output port" in structure:
                return "logic between the last flops and the output ports"
            return "structurally unobservable"
        name, pin = row["instance"], row["pin"]
        instance = self.netlist.instances[name]
        if not pin_live(self.netlist, self.masked, self.live, name, pin, self.enabling, int(row["value"])):
            return "behind masked flops or into the SRAMs"
        net = instance.pins.get(pin)
        driver = self.netlist.driver.get(net)
        if instance.cell_kind.startswith("TIE") or (driver and self.netlist.instances[driver[0]].cell_kind.startswith("TIE")):
            return "inputs held by ties"
        if pin == "SE" or net in self.test_nets or not self.live_pin(self.live_without_tests, name, pin):
            return "scan_en and the other test controls"
        if (instance.is_clock_gate and pin == "ENA") or not self.live_pin(self.live_without_enables, name, pin):
            return "clock gate enables"
        if name in self.reset_cells or net in self.reset_nets:
            return "reset synchronizers and their gates"
        return "the rest"


def report(options):
    rows = read_sample(options.sample)
    results = {}
    with open(options.results) as handle:
        handle.readline()
        for line in handle:
            index, outcome, pattern, seconds = line.rstrip("\n").split("\t")
            results[int(index)] = (outcome, int(pattern), float(seconds))
    failures = []
    for row in rows:
        index = int(row["index"])
        if row["structure"] == "observable" and index not in results:
            failures.append(f"fault {index} has no result")
    for index, (outcome, _, _) in sorted(results.items()):
        if outcome in ("crash", "timeout"):
            failures.append(f"fault {index}: the run ended in a {outcome} (log fault_{index}.log)")

    sample = [row for row in rows if row["source"] == "sample"]
    planted = [row for row in rows if row["source"] == "planted"]
    if not sample:
        failures.append("no sampled faults")
    for row in planted:
        outcome, pattern, _ = results.get(int(row["index"]), ("not run", -1, 0))
        if outcome != "detected" or pattern != 0:
            failures.append(f"planted fault {row['index']} ({row['instance']}/{row['pin']} stuck at {row['value']}): "
                            f"{outcome}{f' at pattern {pattern}' if pattern >= 0 else ''}, not by the chain flush")
    for row in sample + planted:
        outcome = results.get(int(row["index"]), ("unobservable", -1, 0))[0]
        if row["scan_path"] == "1" and outcome != "detected":
            failures.append(f"scan path fault {row['index']} ({row['instance']}/{row['pin']} stuck at "
                            f"{row['value']}) {outcome}")

    netlist = Netlist(options.netlist, options.cells, options.stil)
    classifier = Classifier(netlist, read_masks(options.masks))
    total = len(sample)
    detected_at = []
    possible = 0
    classes = collections.defaultdict(list)
    units = collections.defaultdict(lambda: [0, 0])
    for row in sample:
        outcome, pattern, _ = results.get(int(row["index"]), ("unobservable", -1, 0))
        unit = unit_of(netlist, row["instance"])
        units[unit][1] += 1
        if outcome == "detected":
            detected_at.append(pattern)
            units[unit][0] += 1
            continue
        if outcome == "possibly detected":
            possible += 1
        classes[classifier.classify(row)].append(row)

    lines = [f"sample {total} faults, planted {len(planted)}, patterns {options.patterns} (and the chain flush)"]
    detected = len(detected_at)
    total = max(total, 1)
    low, high = wilson(detected, total)
    lines.append(f"coverage {100 * detected / total:.2f}% ({detected} of {total}), 95% interval "
                 f"{100 * low:.2f} to {100 * high:.2f}%; possibly detected {possible}")
    lines.append("curve: patterns, detected, coverage")
    for step in CURVE:
        if step > options.patterns:
            break
        count = sum(1 for pattern in detected_at if pattern <= step)
        label = "flush" if step == 0 else str(step)
        lines.append(f"  {label:>6} {count:6d} {100 * count / total:7.2f}%")
    lines.append("undetected by class: count, example")
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        example = members[0]
        lines.append(f"  {len(members):5d}  {name}: {example['instance']}/{example['pin']} stuck at {example['value']}")
    rest = collections.Counter(classifier.reached_registers(row["instance"], row["pin"]) for row in classes.get("the rest", []))
    if rest:
        lines.append("the rest by the registers that the fault reaches first: count, registers")
        for families, count in rest.most_common(12):
            lines.append(f"  {count:5d}  {families}")
    lines.append("coverage by unit: detected of sampled")
    for unit, (found, count) in sorted(units.items()):
        count = max(count, 1)
        lines.append(f"  {unit:42s} {found:5d} of {count:5d}  {100 * found / count:6.2f}%")
    for failure in failures:
        lines.append(f"GRADE FAIL {failure}")
    lines.append("GRADE FAIL" if failures else f"GRADE PASS coverage {100 * detected / total:.2f}%")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["good", "faults", "report"])
    parser.add_argument("--sample", required=True)
    parser.add_argument("--dir", help="pattern folder")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--shifts", type=int)
    parser.add_argument("--expected", help="fault-free unload, written by the good step")
    parser.add_argument("--command", help="simulation command of the instrumented netlist and the bench")
    parser.add_argument("--care", help="positions compared, in place of the pattern folder's")
    parser.add_argument("--extra", default="", help="more plusargs for every run")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--timeout", type=float, default=0)
    parser.add_argument("--logs")
    parser.add_argument("--results")
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--stil")
    parser.add_argument("--masks")
    parser.add_argument("--report")
    options = parser.parse_args()
    if options.dir and not options.shifts:
        with open(f"{options.dir}/shifts.txt") as handle:
            options.shifts = int(handle.read())
    if options.step == "report":
        try:
            report(options)
        except (OSError, NetlistError) as error:
            sys.exit(f"GRADE FAIL {error}")
    else:
        if not options.command or not options.dir or not options.expected or not options.logs:
            sys.exit("GRADE FAIL a run needs --command, --dir, --expected and --logs")
        if options.step == "good" and not options.timeout:
            options.timeout = 7200
        run(options)


if __name__ == "__main__":
    main()
