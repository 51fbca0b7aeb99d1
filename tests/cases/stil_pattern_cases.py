#!/usr/bin/env python3
"""Bad STIL pattern files: a bit of the delivered file flipped, or a set written with another pattern count."""
import argparse
import os
import re
import subprocess
import sys

WRITER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "stil_patterns.py")
SOURCE = re.compile(r"scripts/stil_patterns\.py, (\d+) patterns, stimulus sha256 [0-9a-f]{64}")


def flip(options, parameter, signal, codes):
    with open(options.source) as handle:
        text = handle.read()
    source = SOURCE.search(text)
    if not source:
        sys.exit(f"no pattern count in {options.source}")
    pattern = int(source.group(1)) // 2 + 1
    call = text.find(f'"pattern {pattern}": Call "load_unload"')
    start = text.find(f'"{parameter}" =', call)
    end = text.find(";", start)
    if call < 0 or start < 0 or end < 0:
        sys.exit(f"no {parameter} in pattern {pattern} of {options.source}")

    # The first value of the kind asked for, counted over the parameter's values
    data_start = start + len(parameter) + 4
    value = 0
    for position in range(data_start, end):
        character = text[position]
        if character in codes:
            break
        if not character.isspace():
            value += 1
    else:
        sys.exit(f"no {' or '.join(codes)} in {parameter} of pattern {pattern}")
    changed = codes[1 - codes.index(character)]
    with open(options.out, "w") as handle:
        handle.write(text[:position] + changed + text[position + 1:])
    print(f"{parameter} of pattern {pattern}: value {value} (shift {value // 9}, {signal}[{value % 9}]) "
          f"{character} to {changed}")


def other_count(options, with_digest):
    with open(options.digests) as handle:
        counts = {int(line.split("\t")[0]) for line in handle if line.strip()}
    choices = [count for count in range(1, options.patterns) if (count in counts) == with_digest]
    if not choices:
        sys.exit(f"no count below {options.patterns} {'with' if with_digest else 'without'} a digest")
    subprocess.run([sys.executable, WRITER, "write", "--description", options.description, "--dir", options.dir,
                    "--patterns", str(max(choices)), "--out", options.out], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["unload", "load", "count", "prefix"])
    parser.add_argument("--source")
    parser.add_argument("--description")
    parser.add_argument("--dir")
    parser.add_argument("--patterns", type=int)
    parser.add_argument("--digests")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.case == "unload":
        flip(options, "scan_outputs", "scan_out", "HL")
    elif options.case == "load":
        flip(options, "scan_inputs", "scan_in", "01")
    else:
        # count: the largest count below the graded one with no digest; prefix: the largest with one
        other_count(options, options.case == "prefix")


if __name__ == "__main__":
    main()
