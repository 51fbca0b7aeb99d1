#!/usr/bin/env python3
"""Copy of a netlist with a stuck value on every sampled pin, selected at run time by the fault index."""
import argparse
import collections
import re
import sys

from netlist_graph import INSTANCE, KEYWORDS, net_name

PIN_CONNECTION = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def escaped(net):
    """A net as Verilog source: escaped names end with a space."""
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def read_sample(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sample", required=True)
    parser.add_argument("--top", default="dfe")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Stuck values by pin: {(instance, pin): {value: index}}
    stuck = collections.defaultdict(dict)
    for row in read_sample(options.sample):
        if row["structure"] == "observable":
            stuck[(row["instance"], row["pin"])][int(row["value"])] = int(row["index"])
    by_instance = collections.defaultdict(dict)
    for (name, pin), values in stuck.items():
        by_instance[name][pin] = values

    with open(options.netlist) as handle:
        text = handle.read()
    header = re.search(rf"^\s*module\s+{re.escape(options.top)}\b[^;]*;", text, re.M)
    if not header:
        sys.exit(f"GRADE FAIL no module {options.top} in {options.netlist}")
    end = text.index("endmodule", header.end())

    statements = text[header.end():end].split(";")
    added = []
    found = set()
    for number, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = net_name(match.group(2))
        if name not in by_instance:
            continue
        for pin, values in by_instance[name].items():
            pattern = re.compile(PIN_CONNECTION.format(pin=re.escape(pin)))
            connection = pattern.search(statement + " ")
            if not connection:
                continue
            net = net_name(connection.group(1))
            site = f"fault_site_{min(values.values())}"
            statement = statement[:connection.start(1)] + site + " " + statement[connection.end(1):]
            # Gates rather than a conditional assignment: the selects settle at time 0, and a gate
            # costs the simulator far less than an expression on every change of the net.
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                source, target = site, escaped(net)
            else:
                source, target = escaped(net), site
            lines = [f" wire {site};\n"]
            if 0 in values:
                lines.append(f" wire {site}_low = fault_index != {values[0]};\n")
            if 1 in values:
                lines.append(f" wire {site}_high = fault_index == {values[1]};\n")
            if 0 in values and 1 in values:
                lines.append(f" wire {site}_kept;\n and ({site}_kept, {source}, {site}_low);\n"
                             f" or ({target}, {site}_kept, {site}_high);\n")
            elif 0 in values:
                lines.append(f" and ({target}, {source}, {site}_low);\n")
            else:
                lines.append(f" or ({target}, {source}, {site}_high);\n")
            added.append("".join(lines))
            found.add((name, pin))
        statements[number] = statement
    missing = sorted(set(stuck) - found)
    if missing:
        for name, pin in missing[:10]:
            print(f"GRADE FAIL sampled pin {name}/{pin} is not in {options.netlist}")
        sys.exit(1)

    selector = [
        "\n // FAULT SELECT\n",
        " // Index 0 selects no fault.\n",
        " integer fault_index = 0;\n",
        " initial begin\n",
        "  if (!$value$plusargs(\"fault=%d\", fault_index))\n",
        "   fault_index = 0;\n",
        " end\n",
    ]
    body = ";".join(statements)
    with open(options.out, "w") as handle:
        handle.write(text[:header.end()] + "".join(selector) + body + "\n // STUCK VALUES\n" + "".join(added) + text[end:])
    print(f"{sum(len(values) for values in stuck.values())} faults on {len(stuck)} pins in {options.out}")


if __name__ == "__main__":
    main()
