#!/usr/bin/env python3
# Bad inputs of the Liberty check: copies of a hand-off timing view, each breaking the rule in its name.
import argparse
import os
import re
import sys


def closing_brace(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the view")


def pin_span(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"no pin {name} in the view")
    return start, closing_brace(text, start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stem", required=True, help="name of the written files, before the rule")
    parser.add_argument("--cell", default="dfe", help="the macro's cell in the view")
    options = parser.parse_args()
    text = open(options.liberty).read()
    os.makedirs(options.out, exist_ok=True)
    cases = {}

    # The cell area of the timing model in place of the die
    cell = text.index(f'cell ("{options.cell}")')
    area = re.compile(r"area : ([\d.]+);")
    found = area.search(text, cell)
    cases["area"] = text[:found.start()] + f"area : {float(found.group(1)) * 0.58:.3f};" + text[found.end():]

    # eq_valid without its hold check
    start, end = pin_span(text, "eq_valid")
    pin = text[start:end]
    for timing in re.finditer(r"timing\(\) \{", pin):
        stop = closing_brace(pin, timing.start())
        if "timing_type : hold_rising;" in pin[timing.start():stop]:
            cases["arcs"] = text[:start] + pin[:timing.start()] + pin[stop:] + text[end:]
            break
    else:
        sys.exit("eq_valid has no hold check")

    # eq_valid without the wire of its net
    match = re.search(r"\n(\s*)capacitance : ([\d.]+);", pin)
    cases["capacitance"] = (text[:start] + pin[:match.start()] +
                            f"\n{match.group(1)}capacitance : {float(match.group(2)) * 0.5:.4f};" +
                            pin[match.end():] + text[end:])

    # dec_valid 20 ps later from the clock, as a clock driver counted into the arc would make it
    start, end = pin_span(text, "dec_valid")
    pin = text[start:end]
    for timing in re.finditer(r"timing\(\) \{", pin):
        stop = closing_brace(pin, timing.start())
        group = pin[timing.start():stop]
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
            table = re.search(r"cell_rise\(\w+\) \{\s*values\((.*?)\);", group, re.S)
            later = re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group(0)) + 20:g}", table.group(1))
            group = group[:table.start(1)] + later + group[table.end(1):]
            cases["values"] = text[:start] + pin[:timing.start()] + group + pin[stop:] + text[end:]
            break
    else:
        sys.exit("dec_valid has no late rising_edge arc")

    for rule, case in cases.items():
        if case == text:
            sys.exit(f"the {rule} case changed nothing")
        with open(os.path.join(options.out, f"{options.stem}_{rule}.lib"), "w") as handle:
            handle.write(case)
        print(f"{options.stem}_{rule}.lib")


if __name__ == "__main__":
    main()
