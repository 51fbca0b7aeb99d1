#!/usr/bin/env python3
# The abstract with core_clk 0.096 um east of its place, for the check that a revision's LEF is unchanged.
import argparse
import re
import sys

SHIFT_UM = 0.096


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.lef).read()

    start = re.search(r"^  PIN core_clk$", text, re.M)
    if not start:
        sys.exit("no core_clk in the LEF")
    end = text.index("END core_clk\n", start.end())

    def moved(match):
        left, bottom, right, top = (float(value) for value in match.group(1).split())
        return f"RECT  {left + SHIFT_UM:g} {bottom:g} {right + SHIFT_UM:g} {top:g} ;"

    pin, count = re.subn(r"RECT\s+([\d.\s]+?)\s*;", moved, text[start.start():end])
    if count == 0:
        sys.exit("core_clk has no RECT in the LEF")
    with open(options.out, "w") as handle:
        handle.write(text[:start.start()] + pin + text[end:])


if __name__ == "__main__":
    main()
