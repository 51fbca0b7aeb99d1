#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

PIN_START = re.compile(r"^  PIN (\S+)$")


def fail(message):
    sys.exit(f"error: {message}")


# The writer's comment line names its version and is left out. The rest is cut into the lines outside the
# pins, obstructions included, and one block for each pin, so that pins written in another order compare
# equal.
def sections(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle.read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    outside, pins, order = [], {}, []
    pin = None
    for number, line in enumerate(lines, 1):
        start = PIN_START.match(line)
        if pin is None and start:
            pin = start.group(1)
            if pin in pins:
                fail(f"{path}: pin {pin} is written twice")
            order.append(pin)
            pins[pin] = [line]
        elif pin is not None:
            pins[pin].append(line)
            if line == f"  END {pin}":
                pin = None
        else:
            outside.append(line)
    if pin is not None:
        fail(f"{path}: pin {pin} has no END")
    if not any(line.startswith("MACRO ") for line in outside):
        fail(f"{path} holds no MACRO")
    return outside, pins, order


def changes(old, new):
    for line in difflib.unified_diff(old, new, lineterm="", n=0):
        if line.startswith(("-", "+")) and not line.startswith(("---", "+++")):
            yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the new revision")
    parser.add_argument("--reference", required=True, help="abstract of the revision it must equal")
    options = parser.parse_args()

    old_outside, old_pins, old_order = sections(options.reference)
    new_outside, new_pins, new_order = sections(options.lef)
    faults = []
    for pin in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {pin}: only in {options.reference}")
    for pin in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {pin}: only in {options.lef}")
    for pin in old_order:
        if pin in new_pins:
            faults += [f"pin {pin}: {line}" for line in changes(old_pins[pin], new_pins[pin])]
    faults += [f"outside the pins: {line}" for line in changes(old_outside, new_outside)]

    with open(options.lef, "rb") as handle_new, open(options.reference, "rb") as handle_old:
        same_bytes = handle_new.read() == handle_old.read()
    moved = [pin for index, pin in enumerate(new_order) if index >= len(old_order) or old_order[index] != pin]
    print(f"{options.lef} against {options.reference}: {len(new_pins)} and {len(old_pins)} pins, "
          f"{'the same byte for byte' if same_bytes else 'not the same byte for byte'}, "
          f"{'pins in the same order' if not moved else 'pins in another order, from ' + moved[0]}")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"LEF FAIL: {options.lef} differs from {options.reference} in {len(faults)} lines")
        return 1
    print(f"LEF PASS: {options.lef} equals {options.reference} pin by pin, obstructions and outline included, "
          f"but for the comment line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
