#!/usr/bin/env python3
"""Stuck-at fault list of a netlist, a seeded sample of it, and the structural class of each sampled fault."""
import argparse
import collections
import random
import re
import sys

from netlist_graph import Netlist, NetlistError, cell_kind, chain_paths

SCAN_PATH_CELLS = re.compile(r"(BUF|HB|INV|CKINV)")


def read_masks(path):
    masked = set()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                masked.add(line.split("\t")[0])
    return masked


def outside_reason(netlist, name):
    """Why an instance's pins stay off the list, or None."""
    instance = netlist.instances[name]
    if instance.is_sram:
        return "SRAM macro pins (memory test is out of scope)"
    if name in netlist.unused_spares:
        return "unused spare cell"
    if name in netlist.spare_ties:
        return "tie cell that feeds only unused spare cells"
    return None


def fault_list(netlist):
    """Every (instance, pin, value) of the standard cells, and the pins counted apart."""
    faults = []
    outside = collections.Counter()
    for name in netlist.order:
        instance = netlist.instances[name]
        reason = outside_reason(netlist, name)
        if reason:
            outside[reason] += 2 * netlist.pin_bits(name)
            continue
        for pin in instance.model_pins:
            for value in (0, 1):
                faults.append((name, pin, value))
    return faults, outside


# STRUCTURAL CLASS
# A fault counts as observable where its effect can reach a compared position: the D pin of a chained
# flop that is not masked, the SI, SE or CLK pin of any chained flop (the shift path), or scan_out. The
# trace runs backwards from those pins through combinational cells and clock gates; flops, SRAMs and
# output ports end it. A clock gate's enable acts only in the capture, where shifting holds the gate
# open, so it counts only where the gate clocks a flop that is not masked. Faults that no such path
# leaves are classed here and not simulated.
def capture_gates(netlist, masked):
    """Clock gates whose gated clock reaches a chained flop that is not masked."""
    gates = set()
    for name, instance in netlist.instances.items():
        if not instance.is_clock_gate:
            continue
        queue = collections.deque([instance.pins.get("GCLK")])
        seen = set(queue)
        while queue and name not in gates:
            net = queue.popleft()
            for load, pin in netlist.loads.get(net, []):
                cell = netlist.instances[load]
                if cell.is_flop and pin == "CLK" and load in netlist.chained and load not in masked:
                    gates.add(name)
                    break
                if cell.is_clock_gate and pin == "CLK" or re.match(r"(BUF|HB|INV|CKINV)", cell.cell_kind):
                    out = cell.pins.get("GCLK" if cell.is_clock_gate else "Y")
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
    return gates


def live_nets(netlist, masked, excluded_pins=()):
    live = set()
    queue = collections.deque()
    enabling = capture_gates(netlist, masked)

    def mark(net):
        if net is not None and net not in live:
            live.add(net)
            queue.append(net)

    for port in netlist.output_ports:
        if port.startswith("scan_out"):
            mark(port)
    for name in netlist.chained:
        instance = netlist.instances[name]
        for pin in ("D", "SI", "SE", "CLK"):
            if pin == "D" and name in masked:
                continue
            if (instance.cell_kind, pin) in excluded_pins:
                continue
            mark(instance.pins.get(pin))
    while queue:
        net = queue.popleft()
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name, _ = driver
        instance = netlist.instances[name]
        if instance.is_flop or instance.is_sram:
            continue
        for pin in instance.inputs():
            if instance.is_clock_gate and pin == "ENA" and name not in enabling:
                continue
            if (instance.cell_kind, pin) not in excluded_pins:
                mark(instance.pins.get(pin))
    return live


def pin_live(netlist, masked, live, name, pin, enabling, value=None):
    """Whether a fault on the pin can reach a compared position. A test enable stuck at 1 acts only in
    the capture, where the shift already holds it at 1, so it counts as an enable does."""
    instance = netlist.instances[name]
    if pin in instance.outputs():
        return instance.pins.get(pin) in live
    if instance.is_sram:
        return False
    if instance.is_clock_gate and (pin == "ENA" or (pin == "SE" and value == 1)) and name not in enabling:
        return False
    if instance.is_flop:
        if name not in netlist.chained:
            return False
        return (pin != "D" and not (pin == "SE" and value == 1)) or name not in masked
    return any(instance.pins.get(output) in live for output in instance.outputs())


def dead_end(netlist, masked, name, pin):
    """What the forward cone of a fault that is not observable reaches."""
    instance = netlist.instances[name]
    reached = set()
    seen = set()
    queue = collections.deque()
    if pin in instance.outputs():
        if instance.pins.get(pin) is None:
            return "output pin not connected"
        queue.append(instance.pins[pin])
    else:
        queue.append(None)
        seen_load = (name, pin)
    while queue:
        net = queue.popleft()
        loads = netlist.loads.get(net, []) if net is not None else [seen_load]
        if net is not None and net in netlist.output_ports:
            reached.add("output port that the protocol does not strobe")
        for load_name, load_pin in loads:
            load = netlist.instances[load_name]
            if load.is_sram:
                reached.add("SRAM input")
            elif load.is_flop:
                if load_name not in netlist.chained:
                    reached.add("spare flop")
                elif load_pin in ("D", "SE"):
                    reached.add(f"{load_pin} pin of a masked flop")
                else:
                    reached.add("clock of masked flops only")
            else:
                for output in load.outputs():
                    out_net = load.pins.get(output)
                    if out_net is not None and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
    if not reached:
        return "no load"
    return " and ".join(sorted(reached))


def scan_path_pins(netlist):
    """Pins on the hop from a chained flop's QN, through buffers and inverters, to the next SI."""
    pins = set()
    for path in chain_paths(netlist):
        for name, pin in path:
            pins.add((name, pin))
    return pins


def clock_path_plants(netlist):
    """A chained flop's CLK pin and the output of a buffer on its clock path, for the planted faults."""
    flops = sorted(netlist.chained)
    flop = flops[len(flops) // 2]
    plants = [(flop, "CLK", 0), (flop, "CLK", 1)]
    net = netlist.instances[flop].pins["CLK"]
    buffer = None
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            break
        name, _ = driver
        instance = netlist.instances[name]
        if instance.cell_kind.startswith(("BUF", "CKBUF", "HB")):
            buffer = name
            break
        net = instance.pins.get("CLK", instance.pins.get("A"))
    if buffer is None:
        # a placed netlist has no tree yet: the root gate of the flop stands in
        net = netlist.instances[flop].pins["CLK"]
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"GRADE FAIL no driver on the clock of {flop}")
        buffer = driver[0]
    output = netlist.instances[buffer].outputs()[0]
    plants += [(buffer, output, 0), (buffer, output, 1)]
    hop = sorted(netlist.chained)[len(flops) // 3]
    plants += [(hop, "SI", 0), (hop, "SI", 1)]
    return plants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for the pin directions")
    parser.add_argument("--stil", required=True, help="scan description")
    parser.add_argument("--masks", required=True, help="masked flops of the pattern set")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--sample", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for counts.tsv and sample.tsv")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist, options.cells, options.stil)
    except NetlistError as error:
        sys.exit(f"GRADE FAIL {error}")
    masked = read_masks(options.masks)
    unknown = masked - netlist.chained
    if unknown:
        sys.exit(f"GRADE FAIL masked flops not on a chain: {sorted(unknown)[:3]}")
    faults, outside = fault_list(netlist)
    if options.sample > len(faults):
        sys.exit(f"GRADE FAIL a sample of {options.sample} from a list of {len(faults)}")

    by_kind = collections.Counter(cell_kind(netlist.instances[name].cell) for name, _, _ in faults)
    with open(f"{options.out}/counts.tsv", "w") as handle:
        handle.write("kind\tfaults\n")
        for kind, count in sorted(by_kind.items(), key=lambda item: (-item[1], item[0])):
            handle.write(f"{kind}\t{count}\n")
        handle.write(f"total\t{len(faults)}\n")
        for reason, count in sorted(outside.items()):
            handle.write(f"outside: {reason}\t{count}\n")

    generator = random.Random(options.seed)
    sample = sorted(generator.sample(range(len(faults)), options.sample))
    live = live_nets(netlist, masked)
    enabling = capture_gates(netlist, masked)
    hop_pins = scan_path_pins(netlist)
    plants = clock_path_plants(netlist)
    rows = [(faults[index], "sample") for index in sample] + [(fault, "planted") for fault in plants]
    with open(f"{options.out}/sample.tsv", "w") as handle:
        handle.write("index\tinstance\tkind\tpin\tvalue\tnet\tsource\tscan_path\tstructure\n")
        for number, ((name, pin, value), source) in enumerate(rows, start=1):
            instance = netlist.instances[name]
            observable = pin_live(netlist, masked, live, name, pin, enabling, value)
            structure = "observable" if observable else "unobservable: " + dead_end(netlist, masked, name, pin)
            net = instance.pins.get(pin) or "-"
            handle.write(f"{number}\t{name}\t{instance.cell_kind}\t{pin}\t{value}\t{net}\t{source}\t"
                         f"{int((name, pin) in hop_pins)}\t{structure}\n")
    simulated = sum(1 for (name, pin, value), _ in rows if pin_live(netlist, masked, live, name, pin, enabling, value))
    print(f"fault list {len(faults)} ({len(by_kind)} kinds), outside "
          + ", ".join(f"{count} {reason}" for reason, count in sorted(outside.items())))
    print(f"sample {options.sample} of seed {options.seed}, planted {len(plants)}; {simulated} to simulate, "
          f"{len(rows) - simulated} unobservable by the trace")


if __name__ == "__main__":
    main()
