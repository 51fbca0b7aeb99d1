#!/usr/bin/env python3
"""Random scan patterns for a netlist, with the expected response taken from the RTL by the scan description."""
import argparse
import collections
import hashlib
import random
import re
import sys

from scan_chains import OUTPUT_PINS, read_netlist
from stil import Description, StilError

CAPTURE_INPUTS = 72
FLAT_WIDTH = 4096
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
RTL_PATH = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")
SYNCHRONIZER_LAST = re.compile(r"^u_(core|ring)_reset\.stage_q\[1\]$")
ONE_HOT = re.compile(r"^(.*\.(pop_slot_q|push_slot_q|base_slot_q))\[\d+\]$")
SYMBOL_SELECT = re.compile(r"^(.*)\.(plus_one_q|minus_one_q|plus_three_q|minus_three_q)\[(\d+)\]$")
RELEASED_SHARE = 0.875
STATE_CELLS = ("SDFH", "ICG", "fakeram", "TIE", "DECAP", "FILLER", "TAP")


def read_description(path):
    try:
        with open(path) as handle:
            description = Description(handle.read())
    except (OSError, StilError) as error:
        sys.exit(f"PATTERN FAIL {path}: {error}")
    chains = []
    for chain in description.chains.values():
        match = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        if not match:
            sys.exit(f"PATTERN FAIL chain {chain['name']} starts at {chain['ScanIn']}")
        chains.append((int(match.group(1)), chain))
    chains.sort(key=lambda item: item[0])
    expected = ["core_rst_n", "ring_rst_n", "eq_valid"] + [f"eq_sample[{bit}]" for bit in range(60)] + \
        ["ring_in_valid"] + [f"ring_in_data[{bit}]" for bit in range(8)]
    if description.groups.get("capture_inputs") != expected:
        sys.exit("PATTERN FAIL the description's capture inputs are not the resets, eq_* and ring_in_* in order")
    if [index for index, _ in chains] != list(range(len(chains))):
        sys.exit("PATTERN FAIL the chains do not start at scan_in[0] upwards")
    return [chain for _, chain in chains]


def cell_table(chains):
    """(chain, position, cell name, polarity, chain inversion) for every cell, chain by chain."""
    table = []
    for index, chain in enumerate(chains):
        for position, (name, _, polarity) in enumerate(chain["cells"]):
            table.append((index, position, name, polarity, chain["ScanInversion"]))
    return table


def rtl_path(name):
    register = REGISTER_SUFFIX.sub("", name)
    if register == name or not RTL_PATH.match(register):
        sys.exit(f"PATTERN FAIL cell {name} names no register of the RTL")
    return register


# MASKS
# Flops whose captured value the RTL cannot know, found in the netlist: the SRAM read data reaches them
# through logic, or the enable of their clock gate, and on ring_clk those that capture such a flop.
def masks(netlist, names, chain_clocks):
    instances, driver = read_netlist(netlist)
    loads = collections.defaultdict(list)
    by_name = {}
    for cell, name, pins in instances:
        by_name[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((cell, name.lstrip("\\"), pin))

    def clocked_below(net, found, depth=0):
        for cell, name, pin in loads[net]:
            if cell.startswith("SDFH") and pin == "CLK":
                found.add(name)
            elif cell.startswith("ICG") and pin == "CLK":
                clocked_below(by_name[name][1]["GCLK"], found, depth + 1)
            elif re.match(r"(BUF|HB|CKINV|INV)", cell) and pin == "A" and depth < 64:
                clocked_below(by_name[name][1]["Y"], found, depth + 1)
        return found

    def reached(start_nets):
        flops = set()
        seen = set(start_nets)
        queue = collections.deque(start_nets)
        while queue:
            net = queue.popleft()
            for cell, name, pin in loads[net]:
                if cell.startswith("SDFH"):
                    if pin == "D":
                        flops.add(name)
                elif cell.startswith("ICG"):
                    if pin == "ENA":
                        flops |= clocked_below(by_name[name][1]["GCLK"], set())
                elif not cell.startswith(STATE_CELLS):
                    for output, out_net in by_name[name][1].items():
                        if output in OUTPUT_PINS and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
        return flops

    # The SRAM's read data is connected as one concatenation, which the instance reader does not split.
    with open(netlist) as handle:
        text = handle.read()
    sram_nets = []
    for body in re.findall(r"fakeram\w*\s+\S+\s*\(\s*\.rd_out\(\{([^}]*)\}\)", text):
        sram_nets += [net.strip() for net in body.split(",")]
    if not sram_nets:
        sys.exit(f"PATTERN FAIL no SRAM read data in {netlist}")
    read_data = reached(sram_nets) & set(names)
    core_masked = {name for name in read_data if chain_clocks[name] == "core_clk"}
    ring_masked = {name for name in read_data if chain_clocks[name] == "ring_clk"}
    # The ring capture follows the core capture, so it sees what the masked core flops captured.
    outputs = [by_name[name][1]["QN"] for name in core_masked]
    later = {name for name in reached(outputs) if chain_clocks.get(name) == "ring_clk"} - ring_masked
    classes = {}
    for name in core_masked | ring_masked:
        classes[name] = "SRAM read data"
    for name in later:
        classes[name] = "ring capture of a masked core flop"
    return classes


def pattern_source(seed, index):
    """Each pattern is drawn from the seed and its own index, so a shorter set is a prefix of a longer one."""
    return random.Random(f"dfe scan patterns {seed} {index}")


def bits_of(value, count):
    return [(value >> bit) & 1 for bit in range(count)]


# WEIGHTED PATTERNS
# Uniform bits leave three kinds of state in conditions that the logic never meets: a reset synchronizer's
# last stage, which gates the reset with its pin, holds the domain in reset in half of the captures; a
# one-hot slot register with several bits set ORs several queue entries together; and a window symbol
# with several of its four selects set ORs several products. Weighted patterns load the synchronizers
# released in 7 patterns of 8, each slot register with one bit, and each symbol with at most one select.
def weight_groups(paths):
    released = [cell for cell, path in enumerate(paths) if SYNCHRONIZER_LAST.match(path)]
    if len(released) != 2:
        sys.exit(f"PATTERN FAIL {len(released)} last synchronizer stages found, 2 expected")
    one_hot = collections.defaultdict(list)
    selects = collections.defaultdict(list)
    for cell, path in enumerate(paths):
        match = ONE_HOT.match(path)
        if match:
            one_hot[match.group(1)].append(cell)
        match = SYMBOL_SELECT.match(path)
        if match:
            selects[(match.group(1), int(match.group(3)))].append(cell)
    if not one_hot or not selects or any(len(cells) != 4 for cells in selects.values()):
        sys.exit("PATTERN FAIL the slot registers or the four selects of each window symbol are not all described")
    return released, [one_hot[key] for key in sorted(one_hot)], [selects[key] for key in sorted(selects)]


def weigh(state, groups, source):
    released, one_hot, selects = groups
    for cell in released:
        state[cell] = int(source.random() < RELEASED_SHARE)
    for cells in one_hot:
        chosen = source.randrange(len(cells))
        for position, cell in enumerate(cells):
            state[cell] = int(position == chosen)
    for cells in selects:
        chosen = source.randrange(len(cells) + 1)
        for position, cell in enumerate(cells):
            state[cell] = int(position + 1 == chosen)


def prepare(options):
    chains = read_description(options.stil)
    table = cell_table(chains)
    names = [name for _, _, name, _, _ in table]
    if len(set(names)) != len(names):
        sys.exit("PATTERN FAIL a cell is described twice")
    chain_clocks = {name: chains[index]["ScanMasterClock"][0] for index, _, name, _, _ in table}
    paths = [rtl_path(name) for name in names]
    classes = masks(options.netlist, names, chain_clocks)
    shifts = max(len(chain["cells"]) for chain in chains)
    positions = {}
    for cell, (index, position, _, polarity, _) in enumerate(table):
        positions[(index, position)] = (cell, polarity)
    padding = sum(shifts - len(chain["cells"]) for chain in chains)
    groups = weight_groups(paths) if options.weighted else None

    # Pattern 0 is the chain flush: 0011 repeated on every scan input, unloaded with no capture. Patterns
    # 1 to N take random states and capture inputs, in the order of the description's group: core_rst_n,
    # ring_rst_n, then the functional inputs. Each reset is asserted in one pattern of eight, so that its
    # synchronizer sees both values.
    states = []
    inputs = []
    loads = []
    for pattern in range(options.patterns + 1):
        if pattern == 0:
            flush = [(shift >> 1) & 1 for shift in range(shifts)]
            state = [flush[shifts - 1 - position] ^ polarity for _, position, _, polarity, _ in table]
            pad_bits = [flush[shift] for index in range(len(chains))
                        for shift in range(shifts) if (index, shifts - 1 - shift) not in positions]
            values = [1, 1] + [0] * (CAPTURE_INPUTS - 2)
        else:
            source = pattern_source(options.seed, pattern)
            state = bits_of(source.getrandbits(len(table)), len(table))
            pad_bits = bits_of(source.getrandbits(padding), padding) if padding else []
            resets = [int(pattern % 8 != 3), int(pattern % 8 != 6)]
            values = resets + bits_of(source.getrandbits(CAPTURE_INPUTS - 2), CAPTURE_INPUTS - 2)
            if options.weighted:
                weigh(state, groups, source)
        # A bit shifted in at step t of L ends in position L - 1 - t; shorter chains take padding first.
        pads = iter(pad_bits)
        columns = [[0] * len(chains) for _ in range(shifts)]
        for index in range(len(chains)):
            for shift in range(shifts):
                entry = positions.get((index, shifts - 1 - shift))
                if entry is None:
                    columns[shift][index] = next(pads)
                else:
                    cell, polarity = entry
                    columns[shift][index] = state[cell] ^ polarity
        states.append(state)
        inputs.append(values)
        loads.append(["".join(str(bit) for bit in reversed(column)) for column in columns])
    # The last load only unloads the last pattern.
    loads.append(["0" * len(chains)] * shifts)

    # Positions compared at unload: every cell that is not masked, padding never.
    care = []
    for shift in range(shifts):
        bits = []
        for index, chain in enumerate(chains):
            position = len(chain["cells"]) - 1 - shift
            name = chain["cells"][position][0] if position >= 0 else None
            bits.append(int(name is not None and name not in classes))
        care.append("".join(str(bit) for bit in reversed(bits)))

    with open(f"{options.dir}/load.mem", "w") as handle:
        for load in loads:
            handle.write("\n".join(load) + "\n")
    with open(f"{options.dir}/inputs.mem", "w") as handle:
        for values in inputs:
            handle.write("".join(str(bit) for bit in reversed(values)) + "\n")
    with open(f"{options.dir}/state.mem", "w") as handle:
        for state in states:
            handle.write("".join(str(bit) for bit in reversed(state)) + "\n")
    with open(f"{options.dir}/care.mem", "w") as handle:
        handle.write("\n".join(care) + "\n")
    with open(f"{options.dir}/masks.tsv", "w") as handle:
        for name in sorted(classes):
            handle.write(f"{name}\t{classes[name]}\n")
    with open(f"{options.dir}/shifts.txt", "w") as handle:
        handle.write(f"{shifts}\n")
    with open(f"{options.dir}/digests.tsv", "w") as handle:
        for count in sorted(set(range(64, options.patterns + 1, 64)) | {options.patterns}):
            handle.write(f"{count}\t{stimulus_digest(loads[:count + 1], inputs[1:count + 1])}\n")
    write_rtl_bench(f"{options.dir}/dfe_pattern_rtl_tb.sv", paths, options.patterns + 1, options.stil)
    counts = collections.Counter(classes.values())
    print(f"chain flush and {options.patterns} patterns of {shifts} shifts for {len(table)} cells on {len(chains)} "
          "chains; masked " + (", ".join(f"{count} ({reason})" for reason, count in sorted(counts.items())) or "none"))


def stimulus_digest(loads, inputs):
    """SHA-256 of what the tester applies: each load's scan input vectors and each capture's inputs."""
    digest = hashlib.sha256()
    for load in loads:
        digest.update(("\n".join(load) + "\n").encode())
    for values in inputs:
        digest.update(("".join(str(bit) for bit in reversed(values)) + "\n").encode())
    return digest.hexdigest()


def write_rtl_bench(path, paths, patterns, stil):
    cells = len(paths)
    lines = [
        f"// Expected responses of the pattern test: the RTL's registers by the names of {stil.split('/')[-1]}.",
        "`timescale 1ns / 1ps",
        "",
        "module dfe_pattern_rtl_tb;",
        "",
        f"  localparam int CELLS = {cells};",
        f"  localparam int PATTERNS = {patterns};",
        "",
        "  logic core_clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic core_rst_n = 1'b1;",
        "  logic ring_rst_n = 1'b1;",
        "  logic eq_valid = 1'b0;",
        "  logic [59:0] eq_sample = '0;",
        "  logic ring_in_valid = 1'b0;",
        "  logic [7:0] ring_in_data = '0;",
        "  wire [8:0] scan_out;",
        "  wire dec_valid;",
        "  wire [11:0] dec_decision;",
        "  wire [59:0] dec_sample;",
        "  wire ring_out_valid;",
        "  wire [7:0] ring_out_data;",
        "",
        "  dfe dut (",
        "    .core_clk      (core_clk),",
        "    .core_rst_n    (core_rst_n),",
        "    .ring_clk      (ring_clk),",
        "    .ring_rst_n    (ring_rst_n),",
        "    .scan_en       (scan_en),",
        "    .scan_in       (9'd0),",
        "    .scan_out      (scan_out),",
        "    .eq_valid      (eq_valid),",
        "    .eq_sample     (eq_sample),",
        "    .dec_valid     (dec_valid),",
        "    .dec_decision  (dec_decision),",
        "    .dec_sample    (dec_sample),",
        "    .ring_in_valid (ring_in_valid),",
        "    .ring_in_data  (ring_in_data),",
        "    .ring_out_valid(ring_out_valid),",
        "    .ring_out_data (ring_out_data)",
        "  );",
        "",
        "  logic [CELLS-1:0] state [PATTERNS];",
        f"  logic [{CAPTURE_INPUTS - 1}:0] input_values [PATTERNS];",
        "  logic [CELLS-1:0] response;",
        "",
        f"  logic [{FLAT_WIDTH - 1}:0] flat;",
        "  int offset;",
        "",
        "  task automatic deposit(input logic [CELLS-1:0] value);",
    ]
    # A netlist names a register bit by its declared index in a vector, or by its index in the flattened
    # variable where the packed part has two dimensions, after any unpacked indices. Each variable is read
    # into a wide vector, changed bit by bit and written back whole.
    variables = collections.defaultdict(list)
    for cell, register in enumerate(paths):
        match = re.fullmatch(r"(.*)\[(\d+)\]", register)
        if match:
            variables[match.group(1)].append((cell, int(match.group(2))))
        else:
            variables[register].append((cell, None))
    for variable, bits in variables.items():
        if len(bits) > 1 and any(bit is None for _, bit in bits):
            sys.exit(f"PATTERN FAIL {variable} is named both whole and by bit")
        if any(bit is not None and bit >= FLAT_WIDTH for _, bit in bits):
            sys.exit(f"PATTERN FAIL {variable} is wider than {FLAT_WIDTH} bits")
    for variable, bits in variables.items():
        if bits[0][1] is None:
            lines.append(f"    dut.{variable} = value[{bits[0][0]}];")
            continue
        lines.append(f"    flat = dut.{variable};")
        lines.append(f"    offset = $dimensions(dut.{variable}) == 1 ? $right(dut.{variable}) : 0;")
        lines += [f"    flat[{bit} - offset] = value[{cell}];" for cell, bit in bits]
        lines.append(f"    dut.{variable} = flat;")
    lines += ["  endtask", "", "  task automatic sample();"]
    for variable, bits in variables.items():
        if bits[0][1] is None:
            lines.append(f"    response[{bits[0][0]}] = dut.{variable};")
            continue
        lines.append(f"    flat = dut.{variable};")
        lines.append(f"    offset = $dimensions(dut.{variable}) == 1 ? $right(dut.{variable}) : 0;")
        lines += [f"    response[{cell}] = flat[{bit} - offset];" for cell, bit in bits]
    lines += [
        "  endtask",
        "",
        "  task automatic tester_period(input bit core_pulse, input bit ring_pulse);",
        "    #8.0;",
        "    core_clk = core_pulse;",
        "    ring_clk = ring_pulse;",
        "    #1.5;",
        "    core_clk = 1'b0;",
        "    ring_clk = 1'b0;",
        "    #0.5;",
        "  endtask",
        "",
        "  initial begin",
        "    automatic int responses;",
        "    string state_file;",
        "    string input_file;",
        "    string response_file;",
        "    if (!$value$plusargs(\"state=%s\", state_file) || !$value$plusargs(\"inputs=%s\", input_file)",
        "        || !$value$plusargs(\"responses=%s\", response_file))",
        "      $fatal(1, \"PATTERN FAIL no state, input or response file\");",
        "    $readmemb(state_file, state);",
        "    $readmemb(input_file, input_values);",
        "    responses = $fopen(response_file, \"w\");",
        "    for (int pattern = 0; pattern < PATTERNS; pattern++) begin",
        "      scan_en = 1'b1;",
        "      core_rst_n = 1'b1;",
        "      ring_rst_n = 1'b1;",
        "      #5.0;",
        "      deposit(state[pattern]);",
        "      #5.0;",
        "      // pattern 0 is the chain flush, unloaded as loaded",
        "      if (pattern > 0) begin",
        "        scan_en = 1'b0;",
        "        {ring_in_data, ring_in_valid, eq_sample, eq_valid, ring_rst_n, core_rst_n} = input_values[pattern];",
        "        tester_period(1'b0, 1'b0);",
        "        tester_period(1'b1, 1'b0);",
        "        tester_period(1'b0, 1'b1);",
        "      end",
        "      sample();",
        "      $fwrite(responses, \"%b\\n\", response);",
        "    end",
        "    $fclose(responses);",
        "    $display(\"RESPONSES WRITTEN %0d patterns\", PATTERNS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def compare(options):
    chains = read_description(options.stil)
    table = cell_table(chains)
    with open(f"{options.dir}/shifts.txt") as handle:
        shifts = int(handle.read())
    classes = {}
    with open(f"{options.dir}/masks.tsv") as handle:
        for line in handle:
            name, reason = line.rstrip("\n").split("\t")
            classes[name] = reason

    def read_lines(path, width, count):
        try:
            with open(path) as handle:
                rows = handle.read().split()
        except OSError as error:
            sys.exit(f"PATTERN FAIL {error}")
        if len(rows) != count or any(len(row) != width for row in rows):
            sys.exit(f"PATTERN FAIL {path}: {len(rows)} lines, {count} lines of {width} characters expected")
        return rows

    applied = options.patterns + 1
    strobes = read_lines(options.strobes, len(chains), applied * shifts)
    responses = read_lines(options.responses, len(table), applied)
    lengths = [len(chain["cells"]) for chain in chains]

    mismatches = []
    unknown = 0
    values = collections.defaultdict(set)
    compared = 0
    for pattern in range(applied):
        response = responses[pattern][::-1]
        for cell, (index, position, name, polarity, inversion) in enumerate(table):
            if name in classes:
                continue
            shift = lengths[index] - 1 - position
            seen = strobes[pattern * shifts + shift][len(chains) - 1 - index]
            expected_state = response[cell]
            compared += 1
            if expected_state not in "01":
                unknown += 1
                mismatches.append((pattern, index, position, name, seen, f"RTL {expected_state}"))
                continue
            expected = str(int(expected_state) ^ polarity ^ inversion)
            values[name].add(seen)
            if seen != expected:
                mismatches.append((pattern, index, position, name, seen, expected))

    # The RTL's unload in the order of the strobes, x where no position is compared
    expected_rows = [["x"] * len(chains) for _ in range(applied * shifts)]
    for pattern in range(applied):
        response = responses[pattern][::-1]
        for cell, (index, position, name, polarity, inversion) in enumerate(table):
            if name not in classes and response[cell] in "01":
                row = expected_rows[pattern * shifts + lengths[index] - 1 - position]
                row[len(chains) - 1 - index] = str(int(response[cell]) ^ polarity ^ inversion)
    with open(f"{options.dir}/expected.mem", "w") as handle:
        handle.write("".join("".join(row) + "\n" for row in expected_rows))

    positions = len(table) - len(classes)
    one_valued = [name for _, _, name, _, _ in table if name not in classes and not {"0", "1"} <= values[name]]
    counts = collections.Counter(classes.values())
    print(f"chain flush and {options.patterns} patterns, positions {len(table)}, compared {positions}, masked {len(classes)}"
          + "".join(f", {count} {reason}" for reason, count in sorted(counts.items())))
    print(f"bits compared {compared}, mismatches {len(mismatches)} ({unknown} with an unknown RTL value), "
          f"positions not unloaded at both 0 and 1: {len(one_valued)}")
    for pattern, index, position, name, seen, expected in mismatches[:20]:
        print(f"mismatch: pattern {pattern}, chain {index} cell {position} ({name}): unloaded {seen}, expected {expected}")
    for name in one_valued[:20]:
        print(f"one value: {name} unloaded only as {''.join(sorted(values[name])) or 'nothing comparable'}")
    if mismatches or one_valued or positions == 0:
        print("PATTERN FAIL")
        sys.exit(1)
    print(f"PATTERN PASS chain flush and {options.patterns} patterns, {positions} positions each unloaded at 0 and 1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare"])
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--weighted", action="store_true", help="weighted patterns, as WEIGHTED PATTERNS describes")
    parser.add_argument("--strobes")
    parser.add_argument("--responses")
    options = parser.parse_args()
    if options.patterns < 1:
        sys.exit("PATTERN FAIL no patterns")
    if options.step == "prepare":
        if not options.netlist:
            sys.exit("PATTERN FAIL no netlist")
        prepare(options)
    else:
        if not options.strobes or not options.responses:
            sys.exit("PATTERN FAIL no strobes or responses")
        compare(options)


if __name__ == "__main__":
    main()
