#!/usr/bin/env python3
"""Splices the wiring of the routed nets of a scratch DEF into the DEF that they were cut from."""
import argparse
import re
import sys


def net_entries(lines):
    """Net name to its lines, for the NETS section, with the section's first and last line numbers."""
    entries = {}
    start = end = None
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number
            continue
        if start is None:
            continue
        if line.startswith("END NETS"):
            end = number
            break
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = [number, number]
        if current:
            entries[current][1] = number
            if line.rstrip().endswith(";"):
                current = None
    if start is None or end is None:
        sys.exit("error: no NETS section")
    return entries


def connections(lines):
    head = " ".join(lines).split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose changed nets have no wiring")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    base = open(options.base).read().split("\n")
    routed = open(options.routed).read().split("\n")
    names = [line.strip() for line in open(options.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replace = {}
    for name in names:
        key = name if name in base_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in base_entries or key not in routed_entries:
            sys.exit(f"error: net {name} is missing from one of the DEFs")
        first, last = routed_entries[key]
        new = routed[first:last + 1]
        old = base[base_entries[key][0]:base_entries[key][1] + 1]
        if connections(new) != connections(old):
            sys.exit(f"error: net {name} has other connections in the routed DEF")
        if len(new) < 2 and "ROUTED" not in new[0]:
            sys.exit(f"error: net {name} has no wiring in the routed DEF")
        replace[base_entries[key][0]] = (base_entries[key][1], new)

    out = []
    number = 0
    while number < len(base):
        if number in replace:
            last, new = replace[number]
            out.extend(new)
            number = last + 1
        else:
            out.append(base[number])
            number += 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replace)} nets")


if __name__ == "__main__":
    main()
