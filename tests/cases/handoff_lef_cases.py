#!/usr/bin/env python3
# Bad inputs of the LEF check: copies of the hand-off LEF, each breaking the rule in its name.
import argparse
import os
import re
import sys


def block(text, start_pattern, name):
    start = re.search(start_pattern, text, re.M)
    if not start:
        sys.exit(f"no {name} in the LEF")
    end = text.index(f"END {name}\n", start.end()) if name != "OBS" else text.index("\n  END\n", start.end())
    return start.start(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.lef).read()
    os.makedirs(options.out, exist_ok=True)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    cases = {}

    # The die one site column wider than the layout's
    cases["size"] = text.replace(size.group(0), f"SIZE {width + 0.054:g} BY {height:g} ;")

    # eq_valid on the north edge, on the layer of that edge
    start, end = block(text, r"^  PIN eq_valid$", "eq_valid")
    pin = re.sub(r"LAYER \S+ ;\s*RECT [^;]+;",
                 f"LAYER M5 ;\n        RECT  20.016 {height - 0.084:.3f} 20.04 {height:g} ;", text[start:end], count=1)
    cases["edge"] = text[:start] + pin + text[end:]

    # VDD on M7
    start, end = block(text, r"^  PIN VDD$", "VDD")
    cases["supply"] = text[:start] + re.sub(r"LAYER \S+ ;", "LAYER M7 ;", text[start:end]) + text[end:]

    # The M3 obstruction cut back to the west half of the block
    start, end = block(text, r"^  OBS$", "OBS")
    obstructions = re.sub(r"(LAYER M3 ;\n)((?:\s*RECT [^;]+;\n)+)",
                          lambda match: f"{match.group(1)}     RECT  0 0 {width / 2:g} {height:g} ;\n", text[start:end])
    if obstructions == text[start:end]:
        sys.exit("no M3 obstruction in the LEF")
    cases["obstruction"] = text[:start] + obstructions + text[end:]

    for rule, case in cases.items():
        if case == text:
            sys.exit(f"the {rule} case changed nothing")
        with open(os.path.join(options.out, f"handoff_lef_{rule}.lef"), "w") as handle:
            handle.write(case)
        print(f"handoff_lef_{rule}.lef")


if __name__ == "__main__":
    main()
