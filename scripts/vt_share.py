#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_masters(path):
    """Master of every component in a DEF."""
    masters = []
    inside = False
    declared = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            masters.append(words[2])
    if declared is None or len(masters) != declared:
        sys.exit(f"error: {path}: COMPONENTS declares {declared}, read {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--macro", action="append", default=[])
    options = parser.parse_args()

    flavours = Counter()
    skipped = Counter()
    unknown = Counter()
    for master in read_masters(options.def_file):
        if master in options.macro:
            skipped["macros"] += 1
        elif PHYSICAL.match(master):
            skipped["fill, decap and taps"] += 1
        elif match := FLAVOUR.search(master):
            flavours[match.group(1)] += 1
        else:
            unknown[master] += 1

    if unknown:
        sys.exit(f"error: masters of no known flavour: {', '.join(sorted(unknown)[:5])}")
    cells = sum(flavours.values())
    if not cells:
        sys.exit(f"error: no standard cells in {options.def_file}")

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "SL", "R"):
        print(f"{NAMES[flavour]:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:>6.1f}%")
    print(f"{'all':<8} {cells:>8}")
    print("not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))

    share = 100.0 * flavours["SL"] / cells
    if share > options.max_slvt_pct:
        print(f"FAIL: SLVT share {share:.1f}% is above {options.max_slvt_pct:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}%, at most {options.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
