#!/usr/bin/env python3
"""Nets of a flat netlist that carry a given function of its registers, found by bit-parallel simulation."""
import argparse
import gzip
import re
import sys

import numpy as np

WORDS = 64                      # 4,096 vectors
VECTORS = 64 * WORDS


# LIBERTY
def load_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": {}, "sequential": False}
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cells[cell]["sequential"] = True
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """Liberty function to a Python expression over a dict v of packed words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\d", text)
    out = []
    previous = None
    for token in tokens:
        if token == "'":
            out.append("^ONES")
            previous = ")"
            continue
        operand = re.match(r"[A-Za-z_]\w*|\d", token) or token == "("
        if operand and previous is not None and (re.match(r"[A-Za-z_]\w*|\d", previous) or previous == ")"):
            out.append("&")                     # juxtaposition is AND
        if re.match(r"[A-Za-z_]\w*", token):
            out.append(f"v['{token}']")
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZERO")
        elif token in "!":
            out.append("~")
        elif token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        else:
            out.append(token)
        previous = token
    return compile("".join(out), text, "eval")


# NETLIST
def parse_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"error: no module in {path}")
    body = module.group(3)
    inputs = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(1)), int(match.group(2))
            inputs += [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs.append(match.group(3))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = pin.group(2).strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin.group(1)] = net
        instances.append((name.lstrip("\\"), cell, connections))
    return inputs, instances


def def_locations(path):
    places = {}
    dbu = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return places


class Netlist:
    def __init__(self, netlist, liberty):
        self.inputs, self.instances = parse_netlist(netlist)
        self.cells = load_liberty(liberty)
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for index, (name, cell, pins) in enumerate(self.instances):
            info = self.cells.get(cell)
            for pin, net in pins.items():
                if info and pin in info["outputs"] or (info is None and pin in ("Y", "QN", "Q", "GCLK")):
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for cell in {cell for _n, cell, _p in self.instances}:
            info = self.cells.get(cell)
            if info:
                self.functions[cell] = {pin: compile_function(text) for pin, text in info["outputs"].items()}
        self.by_name = {name: index for index, (name, _c, _p) in enumerate(self.instances)}

    def is_source(self, index):
        cell = self.instances[index][1]
        info = self.cells.get(cell)
        return info is None or info["sequential"] or not info["outputs"]

    def simulate(self, sources, rng):
        """sources: net -> packed words; every other source net gets random words."""
        values = {"ONES": np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF)), "ZERO": np.zeros(WORDS, np.uint64)}
        ones = values["ONES"]
        zero = values["ZERO"]
        nets = {}

        def source_value(net):
            if net not in sources:
                sources[net] = rng.integers(0, 2**63, WORDS, dtype=np.uint64) ^ (rng.integers(0, 2, WORDS, dtype=np.uint64) << np.uint64(63))
            return sources[net]

        for net in self.inputs:
            nets[net] = source_value(net)
        order = []
        state = {}
        for start in self.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                index, _pin = self.driver[net]
                if self.is_source(index):
                    continue
                for pin, inet in self.instances[index][2].items():
                    if inet in self.driver and (index, pin) in self.loads.get(inet, []) and not state.get(inet):
                        stack.append((inet, False))
        for net in order:
            index, pin = self.driver[net]
            name, cell, pins = self.instances[index]
            if self.is_source(index):
                if cell.startswith("TIELO"):
                    nets[net] = zero
                elif cell.startswith("TIEHI"):
                    nets[net] = ones
                else:
                    nets[net] = source_value(net)
                continue
            v = {}
            for ipin, inet in pins.items():
                if ipin in self.functions[cell]:
                    continue
                if inet in nets:
                    v[ipin] = nets[inet]
                elif inet in self.driver:
                    sys.exit(f"error: {inet} at {name}/{ipin} is evaluated out of order")
                else:
                    v[ipin] = source_value(inet)
            nets[net] = eval(self.functions[cell][pin], {"ONES": ones, "ZERO": zero}, {"v": v})
        return nets


def pack(bits):
    """Array of 0/1 of length VECTORS to packed words."""
    return np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)


def unpack(words):
    return np.unpackbits(words.view(np.uint8), bitorder="little")


# REVISION 1 TARGETS
def register_index(netlist, pattern):
    found = [index for name, index in netlist.by_name.items() if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"error: {len(found)} registers match {pattern}")
    return found[0]


def register_output(netlist, pattern):
    name, cell, pins = netlist.instances[register_index(netlist, pattern)]
    if "QN" not in pins:
        sys.exit(f"error: {name} has no QN")
    return pins["QN"]


def set_register(netlist, sources, pattern, bits):
    """The register, and every clone of it that repair made, holds bits; its only output QN carries their
    complement."""
    clones = [index for name, index in netlist.by_name.items()
              if re.fullmatch(pattern + r"(_\d+)?", name) and "QN" in netlist.instances[index][2]]
    if not clones:
        sys.exit(f"error: no register matches {pattern}")
    for index in clones:
        sources[netlist.instances[index][2]["QN"]] = pack(1 - bits)


def set_field(netlist, sources, prefix, width, values, first=0):
    for bit in range(width):
        set_register(netlist, sources, rf"{prefix}\[{first + bit}\]\$\w+", (values >> bit) & 1)


def lane_targets(netlist, lane, regions, rng):
    sample = rng.integers(-512, 512, VECTORS)
    offset_sample = (sample + regions * 4096) & 0x1FFFF
    near = rng.integers(-1100, 1100, VECTORS)
    total = np.where(rng.random(VECTORS) < 0.75, (offset_sample - near) & 0xFFFF, rng.integers(0, 65536, VECTORS))
    difference = (offset_sample - total) & 0x1FFFF
    top = difference >> 9
    saturate = ((top != 0) & (top != 0xFF)).astype(np.int64)
    sources = {}
    prefix = rf"g_lane\[{lane}\]\.u_lane"
    set_field(netlist, sources, rf"{prefix}\.sample_delay_q", 10, sample & 0x3FF, first=50)
    set_field(netlist, sources, rf"{prefix}\.sum_q", 16, total, first=4)
    negative = difference >> 16
    positive_overflow = ((negative == 0) & (top != 0)).astype(np.int64)
    negative_overflow = ((negative == 1) & (top != 0xFF)).astype(np.int64)
    return sources, {f"lane{lane}.saturate": saturate,
                     f"lane{lane}.positive_overflow": positive_overflow,
                     f"lane{lane}.negative_overflow": negative_overflow,
                     f"lane{lane}.sign": negative}


def ring_targets(netlist, rng):
    addr = np.where(rng.random(VECTORS) < 0.3, 0, np.where(rng.random(VECTORS) < 0.45, 2, rng.integers(0, 256, VECTORS)))
    valid = (rng.random(VECTORS) < 0.7).astype(np.int64)
    write = (rng.random(VECTORS) < 0.7).astype(np.int64)
    access_write = (rng.random(VECTORS) < 0.5).astype(np.int64)
    step = np.where(rng.random(VECTORS) < 0.5, 7, rng.integers(0, 16, VECTORS))
    wdata = rng.integers(0, 65536, VECTORS)
    pin = (rng.random(VECTORS) < 0.8).astype(np.int64)
    stage = (rng.random(VECTORS) < 0.8).astype(np.int64)
    sources = {}
    set_field(netlist, sources, r"u_ring\.cfg_addr_q", 8, addr)
    set_field(netlist, sources, r"u_ring\.cfg_wdata_q", 16, wdata)
    set_field(netlist, sources, r"u_ring\.step_q", 4, step)
    set_register(netlist, sources, r"u_ring\.cfg_valid_q\$\w+", valid)
    set_register(netlist, sources, r"u_ring\.cfg_write_q\$\w+", write)
    set_register(netlist, sources, r"u_ring\.access_write_q\$\w+", access_write)
    set_register(netlist, sources, r"u_core_reset\.stage_q\[1\]\$\w+", stage)
    sources["core_rst_n"] = pack(pin)
    valid_e8 = (rng.random(VECTORS) < 0.5).astype(np.int64)
    set_register(netlist, sources, r"g_lane\[0\]\.u_lane\.g_valid\.valid_q\[8\]\$\w+", valid_e8)
    token = valid & write
    address_0 = (addr == 0).astype(np.int64)
    address_2 = (addr == 2).astype(np.int64)
    read_done = (1 - access_write) & (step == 7)
    targets = {
        "ring.token": token,
        "ring.address_0": address_0,
        "ring.address_2": address_2,
        "ring.token_address_2": token & address_2,
        "ring.clear": token & address_2 & ((wdata >> 1) & 1),
        "ring.delay_error_clear": token & address_2 & (wdata & 1),
        "ring.read_done": read_done,
        "ring.read_done_address_0": read_done & address_0,
        "ring.read_done_address_2": read_done & address_2,
        "ring.core_reset_n": pin & stage,
        "ring.valid_e8": valid_e8,
        "ring.address_upper_zero": ((addr >> 4) == 0).astype(np.int64),
        "ring.address_low_zero": ((addr & 15) == 0).astype(np.int64),
        "ring.address_0_2_5_6": np.isin(addr, [0, 2, 5, 6]).astype(np.int64),
        "ring.address_0_2": np.isin(addr, [0, 2]).astype(np.int64),
        "ring.address_bit_0": addr & 1,
        "ring.address_bit_1": (addr >> 1) & 1,
    }
    return sources, targets


def matches(netlist, sources, targets, rng):
    nets = netlist.simulate(sources, rng)
    found = {name: [] for name in targets}
    packed = {name: pack(bits) for name, bits in targets.items()}
    inverted = {name: ~words for name, words in packed.items()}
    for net, words in nets.items():
        if net in ("ONES", "ZERO"):
            continue
        for name in targets:
            if np.array_equal(words, packed[name]):
                found[name].append((net, 1))
            elif np.array_equal(words, inverted[name]):
                found[name].append((net, 0))
    return found


def find_all(netlist, places, regions, seed):
    """Rows (function, net, polarity, driver, cell, pin, loads, x, y) of every net found."""
    rng = np.random.default_rng(seed)
    rows = []
    runs = [lane_targets(netlist, lane, regions, rng) for lane in range(6)] + [ring_targets(netlist, rng)]
    for sources, targets in runs:
        for name, bits in targets.items():
            ones = int(bits.sum())
            if ones < VECTORS // 16 or ones > VECTORS - VECTORS // 16:
                sys.exit(f"error: the stimulus of {name} is unbalanced ({ones} of {VECTORS})")
        # a second run with other random values at the free sources must give the same nets
        first = matches(netlist, dict(sources), targets, rng)
        second = matches(netlist, dict(sources), targets, np.random.default_rng(seed + 1000))
        for name in targets:
            for net, polarity in first[name]:
                if (net, polarity) not in second[name]:
                    continue
                index, pin = netlist.driver[net]
                driver, cell, _pins = netlist.instances[index]
                x, y = places.get(driver, (float("nan"), float("nan")))
                loads = len(netlist.loads.get(net, []))
                rows.append((name, net, "true" if polarity else "inverted", driver, cell, pin, loads, x, y))
            if not any(row[0] == name for row in rows):
                rows.append((name, "-", "none", "-", "-", "-", 0, float("nan"), float("nan")))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--regions", type=int, required=True)
    parser.add_argument("--out", required=True, help="table of the nets found for each function")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.lib)
    missing = sorted({cell for _n, cell, _p in netlist.instances if cell not in netlist.cells and not re.match(r"fakeram|FILLER|TAPCELL|DECAP", cell)})
    if missing:
        sys.exit(f"error: no Liberty function for {', '.join(missing)}")
    places = def_locations(options.def_file)
    rows = find_all(netlist, places, options.regions, options.seed)
    with open(options.out, "w") as handle:
        handle.write("function\tnet\tpolarity\tdriver\tcell\tpin\tloads\tx_um\ty_um\n")
        for row in rows:
            handle.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.2f}" for item in row) + "\n")
    for row in rows:
        print(f"{row[0]:28} {row[2]:8} {row[1]:30} {row[4]:24} loads {row[6]:3} at ({row[7]:.1f}, {row[8]:.1f})")


if __name__ == "__main__":
    main()
