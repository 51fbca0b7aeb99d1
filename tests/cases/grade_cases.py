#!/usr/bin/env python3
"""Bad inputs of the stuck-at grade: a netlist that differs from the RTL, a sampled pin that the netlist lacks,
the planted faults alone, and a compare that hides every position."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/tests/", 1)[0] + "/scripts")
from fault_list import read_masks  # noqa: E402
from netlist_graph import Netlist  # noqa: E402


def fault_free(options):
    """An inverter in front of a compared flop's D pin becomes a buffer."""
    netlist = Netlist(options.netlist, options.cells, options.stil)
    masked = read_masks(options.masks)
    for name in sorted(netlist.chained - masked):
        driver = netlist.driver.get(netlist.instances[name].pins["D"])
        if driver and netlist.instances[driver[0]].cell_kind == "INV":
            inverter = netlist.instances[driver[0]]
            break
    else:
        sys.exit("no inverter drives the D pin of a compared flop")
    buffer = re.sub(r"^INVx[0-9p]+", "BUFx2", inverter.cell)
    with open(options.netlist) as handle:
        text = handle.read()
    escaped = re.escape(inverter.name if re.fullmatch(r"[\w$]+", inverter.name) else "\\" + inverter.name + " ")
    text, count = re.subn(rf"^(\s*){re.escape(inverter.cell)}(\s+{escaped})", rf"\g<1>{buffer}\g<2>", text, flags=re.M)
    if count != 1:
        sys.exit(f"{inverter.name} found {count} times")
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"{inverter.name} ({inverter.cell}) in front of {name} is now {buffer}")


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [line.split("\t") for line in lines[1:]]


def missing_pin(options):
    header, rows = read_rows(options.sample)
    columns = header.split("\t")
    for row in rows:
        if row[columns.index("structure")] == "observable":
            row[columns.index("instance")] = "missing_cell_of_the_case"
            break
    with open(options.out, "w") as handle:
        handle.write("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")


def planted(options):
    header, rows = read_rows(options.sample)
    source = header.split("\t").index("source")
    kept = [row for row in rows if row[source] == "planted"]
    if not kept:
        sys.exit("the sample has no planted faults")
    with open(options.out, "w") as handle:
        handle.write("\n".join([header] + ["\t".join(row) for row in kept]) + "\n")


def hidden(options):
    with open(options.care) as handle:
        rows = handle.read().split()
    with open(options.out, "w") as handle:
        handle.write("".join("0" * len(row) + "\n" for row in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["fault-free", "missing-pin", "planted", "hidden"])
    parser.add_argument("--netlist")
    parser.add_argument("--cells")
    parser.add_argument("--stil")
    parser.add_argument("--masks")
    parser.add_argument("--sample")
    parser.add_argument("--care")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    {"fault-free": fault_free, "missing-pin": missing_pin, "planted": planted, "hidden": hidden}[options.case](options)


if __name__ == "__main__":
    main()
