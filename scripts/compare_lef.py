#!/usr/bin/env python3
import argparse
import itertools
import re
import sys

BLOCK_START = re.compile(r"^\s*(PIN|OBS|MACRO)\b\s*(\S*)")


def fail(message):
    sys.exit(f"error: {message}")


# The writer's comment line names its version, so lines that start with # are left out. Every other line
# is held to the reference, and each difference is named by the pin or obstruction block it falls in.
def body(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    kept = []
    block = "header"
    for number, line in enumerate(lines, 1):
        start = BLOCK_START.match(line)
        if start:
            block = f"{start.group(1)} {start.group(2)}".strip()
        if not line.startswith("#"):
            kept.append((number, block, line))
    if not any(line.startswith("MACRO ") for _, _, line in kept):
        fail(f"{path} holds no MACRO")
    return kept, len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the new revision")
    parser.add_argument("--reference", required=True, help="abstract of the revision it must equal")
    options = parser.parse_args()

    new, new_comments = body(options.lef)
    old, old_comments = body(options.reference)
    faults = []
    for (old_line, new_line) in itertools.zip_longest(old, new):
        if old_line is None or new_line is None:
            shorter = options.reference if old_line is None else options.lef
            faults.append(f"length: {shorter} ends first")
            break
        if old_line[2] != new_line[2]:
            faults.append(f"line {new_line[0]} ({new_line[1]}): {old_line[2].strip()!r} became {new_line[2].strip()!r}")
            if len(faults) == 10:
                break

    with open(options.lef, "rb") as handle_new, open(options.reference, "rb") as handle_old:
        same_bytes = handle_new.read() == handle_old.read()
    print(f"{options.lef}: {len(new)} lines compared with {options.reference}, "
          f"{new_comments} and {old_comments} comment lines left out, "
          f"{'the same byte for byte' if same_bytes else 'not the same byte for byte'}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"LEF FAIL: {options.lef} differs from {options.reference}")
        return 1
    print(f"LEF PASS: {options.lef} equals {options.reference} but for comment lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
