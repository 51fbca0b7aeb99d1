#!/usr/bin/env python3
"""Graded scan patterns as a STIL pattern file beside the scan description, written and read back."""
import argparse
import os
import re
import sys

from pattern_test import CAPTURE_INPUTS, stimulus_digest
from stil import StilError, Description, expand_data, parse

LINE_SHIFTS = 10
SOURCE = re.compile(r"scripts/stil_patterns\.py, (\d+) patterns, stimulus sha256 ([0-9a-f]{64})")
UNLOAD_CODES = {"0": "L", "1": "H", "x": "X"}
UNLOAD_BITS = {"L": "0", "H": "1", "X": "x"}
PARAMETERS = {"load_unload": ("scan_inputs", "scan_outputs"), "capture": ("capture_inputs",)}
CODES = {"scan_inputs": "01", "scan_outputs": "HLX", "capture_inputs": "01"}


def fail(message):
    print(f"PATTERN FAIL {message}")
    sys.exit(1)


def parameters_of(steps):
    found = set()
    for kind, body in steps:
        if kind == "Shift":
            found |= parameters_of(body)
        else:
            found |= {signal for signal, code in body.items() if code == "#"}
    return found


def read_description(path):
    """The description, checked for what the pattern file relies on, and the shift count of a load."""
    try:
        with open(path) as handle:
            description = Description(handle.read())
    except (OSError, StilError) as error:
        fail(f"{path}: {error}")
    chains = len(description.chains)
    for chain in description.chains.values():
        index = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        if not index or chain["ScanOut"] != f"scan_out[{index.group(1)}]":
            fail(f"{path}: chain {chain['name']} runs from {chain['ScanIn']} to {chain['ScanOut']}")
    for group, prefix in (("scan_inputs", "scan_in"), ("scan_outputs", "scan_out")):
        if description.groups.get(group) != [f"{prefix}[{index}]" for index in range(chains)]:
            fail(f"{path}: group {group} is not {prefix}[0] to {prefix}[{chains - 1}] in order")
    if len(description.groups.get("capture_inputs", [])) != CAPTURE_INPUTS:
        fail(f"{path}: group capture_inputs does not hold {CAPTURE_INPUTS} signals")
    if "tester" not in description.tables or "test_setup" not in description.procedures:
        fail(f"{path}: no WaveformTable tester or macro test_setup")
    for procedure, groups in PARAMETERS.items():
        if procedure not in description.procedures:
            fail(f"{path}: no procedure {procedure}")
        wanted = {signal for group in groups for signal in description.groups[group]}
        if parameters_of(description.procedures[procedure]) != wanted:
            fail(f"{path}: procedure {procedure} does not take exactly {' and '.join(groups)}")
    if not any(kind == "Shift" for kind, _ in description.procedures["load_unload"]):
        fail(f"{path}: procedure load_unload has no Shift")
    return description, max(len(chain["cells"]) for chain in description.chains.values())


def read_rows(path, width, codes, count=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    if not text.endswith("\n"):
        text += "\n"
    rows = text.split("\n")[:-1]
    if not re.fullmatch(f"(?:[{codes}]{{{width}}}\n)*", text):
        number, row = next((number, row) for number, row in enumerate(rows, 1)
                           if len(row) != width or set(row) - set(codes))
        fail(f"{path} line {number}: {row!r} is not {width} characters of {codes}")
    if count is not None and len(rows) != count:
        fail(f"{path}: {len(rows)} lines, {count} expected")
    return rows


def read_digests(path):
    digests = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.fullmatch(r"(\d+)\t([0-9a-f]{64})", line.rstrip("\n"))
                if not match:
                    fail(f"{path} line {number}: cannot read {line.rstrip()!r}")
                digests[int(match.group(1))] = match.group(2)
    except OSError as error:
        fail(str(error))
    return digests


def assignment(name, data, width):
    lines = [data[start:start + width] for start in range(0, len(data), width)]
    return f'    "{name}" =\n' + "\n".join(f"      {line}" for line in lines) + ";\n"


# WRITE
def write(options):
    description, shifts = read_description(options.description)
    chains = len(description.chains)
    directory = options.dir
    try:
        with open(f"{directory}/shifts.txt") as handle:
            written_shifts = int(handle.read())
    except (OSError, ValueError) as error:
        fail(f"{directory}/shifts.txt: {error}")
    if written_shifts != shifts:
        fail(f"{directory} has {written_shifts} shifts a load, the longest chain of {options.description} {shifts}")

    inputs = read_rows(f"{directory}/inputs.mem", CAPTURE_INPUTS, "01")
    patterns = len(inputs) - 1
    count = options.patterns
    if not 1 <= count <= patterns:
        fail(f"{directory} holds {patterns} patterns, {count} asked for")
    loads = read_rows(f"{directory}/load.mem", chains, "01", (patterns + 2) * shifts)
    expected = read_rows(f"{directory}/expected.mem", chains, "01x", (patterns + 1) * shifts)
    care = read_rows(f"{directory}/care.mem", chains, "01", shifts)

    load_rows = [loads[load * shifts:(load + 1) * shifts] for load in range(count + 1)]
    digest = stimulus_digest(load_rows, [[int(bit) for bit in reversed(row)] for row in inputs[1:count + 1]])
    known = read_digests(f"{directory}/digests.tsv").get(count)
    if known is not None and known != digest:
        fail(f"{directory}: stimulus sha256 {digest} of {count} patterns, {known} in digests.tsv")

    # The pattern test's files put chain 8 first and the STIL groups scan_in[0], so each shift is reversed.
    def load_data(load):
        return "".join(row[::-1] for row in load_rows[load])

    unload_codes = str.maketrans(UNLOAD_CODES)
    uncompared = [position for position, bit in enumerate("".join(row[::-1] for row in care)) if bit == "0"]

    def unload_data(pattern):
        data = list("".join(row[::-1] for row in expected[pattern * shifts:(pattern + 1) * shifts])
                    .translate(unload_codes))
        for position in uncompared:
            data[position] = "X"
        return "".join(data)

    view = os.path.basename(options.out)
    view = view[:-len("_patterns.stil")] if view.endswith("_patterns.stil") else os.path.splitext(view)[0]
    width = LINE_SHIFTS * chains
    with open(options.out, "w") as handle:
        handle.write("STIL 1.0;\n\n")
        handle.write(f'Header {{\n  Title "{view} scan patterns";\n'
                     f'  Source "scripts/stil_patterns.py, {count} patterns, stimulus sha256 {digest}";\n}}\n\n')
        handle.write(f'Include "{os.path.basename(options.description)}";\n\n')
        handle.write(f'PatternBurst "{view}_burst" {{\n  PatList {{ "{view}_patterns"; }}\n}}\n\n')
        handle.write(f'PatternExec {{\n  PatternBurst "{view}_burst";\n}}\n\n')
        handle.write(f'Pattern "{view}_patterns" {{\n  W "tester";\n  Macro "test_setup";\n')
        handle.write('  "flush": Call "load_unload" {\n' + assignment("scan_inputs", load_data(0), width) + "  }\n")
        for pattern in range(1, count + 1):
            handle.write(f'  "pattern {pattern}": Call "load_unload" {{\n'
                         + assignment("scan_outputs", unload_data(pattern - 1), width)
                         + assignment("scan_inputs", load_data(pattern), width) + "  }\n")
            handle.write(f'  "capture {pattern}": Call "capture" {{ "capture_inputs" = {inputs[pattern][::-1]}; }}\n')
        handle.write('  "last unload": Call "load_unload" {\n'
                     + assignment("scan_outputs", unload_data(count), width) + "  }\n}\n")
    print(f"{options.out}: chain flush and {count} patterns of {shifts} shifts, stimulus sha256 {digest}")


# READ
def label_of(words):
    if len(words) > 2 and words[1] == ":":
        return words[0], words[2:]
    if len(words) > 1 and len(words[0]) > 1 and words[0].endswith(":"):
        return words[0][:-1], words[1:]
    return None, words


def read_pattern_block(statements, path):
    """The Calls of the Pattern block after its W and Macro, as (procedure, parameters, line)."""
    calls = []
    labels = set()
    opening = []
    for statement in statements:
        label, words = label_of(statement.words)
        if label is not None:
            if label in labels:
                fail(f"{path} line {statement.line}: label {label} used twice")
            labels.add(label)
        if words in (["W", "tester"], ["Macro", "test_setup"]) and statement.block is None:
            if calls:
                fail(f"{path} line {statement.line}: {' '.join(words)} after the first Call")
            opening.append(words[0])
        elif len(words) == 2 and words[0] == "Call" and statement.block is not None:
            parameters = {}
            for entry in statement.block:
                if len(entry.words) < 3 or entry.words[1] != "=" or entry.block is not None:
                    fail(f"{path} line {entry.line}: cannot read {' '.join(entry.words)[:60]}")
                if entry.words[0] in parameters:
                    fail(f"{path} line {entry.line}: {entry.words[0]} given twice")
                try:
                    parameters[entry.words[0]] = expand_data(entry.words[2:], entry.line)
                except StilError as error:
                    fail(f"{path}: {error}")
            calls.append((words[1], parameters, statement.line))
        else:
            fail(f"{path} line {statement.line}: cannot read {' '.join(statement.words)[:60]} in the Pattern block")
    if opening != ["W", "Macro"]:
        fail(f"{path}: the Pattern block does not start with W \"tester\" and Macro \"test_setup\"")
    return calls


def read(options):
    description, shifts = read_description(options.description)
    chains = len(description.chains)
    path = options.patterns_file
    try:
        with open(path) as handle:
            statements = parse(handle.read())
    except (OSError, StilError) as error:
        fail(f"{path}: {error}")
    if not statements or statements[0].words != ["STIL", "1.0"] or statements[0].block is not None:
        fail(f"{path} does not start with 'STIL 1.0;'")

    # TOP LEVEL
    top = {}
    for statement in statements[1:]:
        keyword = statement.words[0]
        shape = (len(statement.words), statement.block is not None)
        if (keyword, shape) not in {("Header", (1, True)), ("Include", (2, False)), ("PatternBurst", (2, True)),
                                    ("PatternExec", (1, True)), ("Pattern", (2, True))}:
            fail(f"{path} line {statement.line}: cannot read {' '.join(statement.words)[:60]}")
        if keyword in top:
            fail(f"{path} line {statement.line}: second {keyword}")
        top[keyword] = statement
    for keyword in ("Header", "Include", "PatternBurst", "PatternExec", "Pattern"):
        if keyword not in top:
            fail(f"{path}: no {keyword}")
    included = top["Include"].words[1]
    if included != os.path.basename(options.description):
        fail(f"{path} includes {included}, not {os.path.basename(options.description)}")

    header_source = None
    for entry in top["Header"].block:
        if entry.block is not None or len(entry.words) != 2 or entry.words[0] not in ("Title", "Source"):
            fail(f"{path} line {entry.line}: cannot read {' '.join(entry.words)[:60]} in the Header")
        if entry.words[0] == "Source" and SOURCE.fullmatch(entry.words[1]):
            header_source = SOURCE.fullmatch(entry.words[1])
    if header_source is None:
        fail(f"{path}: no Source line with the pattern count and stimulus digest in the Header")

    pattern_name = top["Pattern"].words[1]
    burst_name = top["PatternBurst"].words[1]
    burst = top["PatternBurst"].block
    if len(burst) != 1 or burst[0].words != ["PatList"] or burst[0].block is None \
            or [entry.words for entry in burst[0].block] != [[pattern_name]] or burst[0].block[0].block is not None:
        fail(f"{path} line {top['PatternBurst'].line}: PatternBurst {burst_name} does not list exactly {pattern_name}")
    execution = top["PatternExec"].block
    if len(execution) != 1 or execution[0].words != ["PatternBurst", burst_name] or execution[0].block is not None:
        fail(f"{path} line {top['PatternExec'].line}: PatternExec does not run exactly PatternBurst {burst_name}")

    # CALL SEQUENCE
    calls = read_pattern_block(top["Pattern"].block, path)
    if len(calls) < 4 or len(calls) % 2:
        fail(f"{path}: {len(calls)} Calls do not make a flush, patterns and a last unload")
    count = (len(calls) - 2) // 2
    sequence = [("load_unload", {"scan_inputs"})] \
        + [("load_unload", {"scan_outputs", "scan_inputs"}), ("capture", {"capture_inputs"})] * count \
        + [("load_unload", {"scan_outputs"})]
    widths = {"scan_inputs": shifts * chains, "scan_outputs": shifts * chains, "capture_inputs": CAPTURE_INPUTS}
    for (procedure, parameters, line), (wanted, names) in zip(calls, sequence):
        if procedure != wanted or set(parameters) != names:
            fail(f"{path} line {line}: Call {procedure} with {', '.join(sorted(parameters)) or 'nothing'}, "
                 f"Call {wanted} with {', '.join(sorted(names))} expected")
        for name, data in parameters.items():
            if len(data) != widths[name]:
                fail(f"{path} line {line}: {name} holds {len(data)} values, {widths[name]} expected")
            wrong = "".join(sorted(set(data) - set(CODES[name])))
            if wrong:
                fail(f"{path} line {line}: {name} holds {wrong[:10]}, which is not one of {CODES[name]}")

    # FILES IN THE ORDER OF THE PATTERN TEST
    loads = [[data[shift * chains:(shift + 1) * chains][::-1] for shift in range(shifts)]
             for procedure, parameters, _ in calls for name, data in parameters.items() if name == "scan_inputs"]
    loads.append(["0" * chains] * shifts)
    resets = set(description.groups.get("resets", []))
    flush_inputs = "".join("1" if signal in resets else "0" for signal in description.groups["capture_inputs"])
    inputs = [flush_inputs[::-1]] + [parameters["capture_inputs"][::-1] for procedure, parameters, _ in calls
                                     if procedure == "capture"]
    unload_bits = str.maketrans(UNLOAD_BITS)
    unloads = [[data[shift * chains:(shift + 1) * chains][::-1].translate(unload_bits)
                for shift in range(shifts)]
               for _, parameters, _ in calls for name, data in parameters.items() if name == "scan_outputs"]
    care = ["".join("1" if any(unload[shift][chain] != "x" for unload in unloads) else "0" for chain in range(chains))
            for shift in range(shifts)]

    # DIGEST AND COUNT
    digest = stimulus_digest(loads[:count + 1], [[int(bit) for bit in reversed(row)] for row in inputs[1:]])
    failures = []
    if options.digests:
        known = read_digests(options.digests).get(count)
        if known is None:
            failures.append(f"no digest for {count} patterns in {options.digests}")
        elif known != digest:
            failures.append(f"stimulus sha256 {digest} of {count} patterns differs from {known} in {options.digests}")
    if (int(header_source.group(1)), header_source.group(2)) != (count, digest):
        failures.append(f"{path} holds {count} patterns with stimulus sha256 {digest}, its Header says "
                        f"{header_source.group(1)} patterns with {header_source.group(2)}")
    if options.patterns is not None and count != options.patterns:
        failures.append(f"{path} holds {count} patterns, {options.patterns} wanted")
    for failure in failures:
        print(f"PATTERN FAIL {failure}")
    if failures:
        sys.exit(1)

    os.makedirs(options.dir, exist_ok=True)
    for name, rows in (("load.mem", [row for load in loads for row in load]), ("inputs.mem", inputs),
                       ("expected.mem", [row for unload in unloads for row in unload]), ("care.mem", care),
                       ("shifts.txt", [str(shifts)])):
        with open(f"{options.dir}/{name}", "w") as handle:
            handle.write("\n".join(rows) + "\n")
    print(f"{path}: chain flush and {count} patterns of {shifts} shifts, stimulus sha256 {digest}"
          + (f", as in {options.digests}" if options.digests else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["write", "read"])
    parser.add_argument("--description", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--patterns", type=int)
    parser.add_argument("--out")
    parser.add_argument("--patterns-file")
    parser.add_argument("--digests")
    options = parser.parse_args()
    if options.step == "write":
        if not options.out or options.patterns is None:
            fail("write needs --out and --patterns")
        write(options)
    else:
        if not options.patterns_file:
            fail("read needs --patterns-file")
        read(options)


if __name__ == "__main__":
    main()
