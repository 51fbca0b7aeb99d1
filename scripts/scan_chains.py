#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the driver of each net."""
    with open(path) as handle:
        text = handle.read()
    module = text.split("endmodule")[0]
    instances = []
    driver = {}
    for statement in module.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append((cell, name.strip(), pins))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name.strip(), pins)
    return instances, driver


def trace(chain, driver):
    """Flops and inversions from scan_out[chain] back to scan_in[chain]."""
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == source:
            return list(reversed(flops)), inversions
        if net not in driver:
            raise ValueError(f"chain {chain}: net {net} has no driver and is not {source}")
        cell, name, pins = driver[net]
        if cell.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {name} ({cell}) drives {net}, which is neither a scan flop nor a buffer")
    raise ValueError(f"chain {chain}: no end after 100000 steps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--args", help="plusargs file for the shift testbench")
    options = parser.parse_args()

    instances, driver = read_netlist(options.netlist)
    # A spare flop has every input tied low and stays off the chains.
    def tied_low(net):
        return net in driver and driver[net][0].startswith("TIELO")

    spares = {name for cell, name, pins in instances if cell.startswith("SDFH") and name.startswith("spare_")
              and all(tied_low(pins.get(pin)) for pin in ("D", "SI", "SE", "CLK"))}
    scan_flops = {name for cell, name, _ in instances if cell.startswith("SDFH") and name not in spares}
    print(f"{len(spares)} spare flops off the chains, inputs tied low")
    if not scan_flops:
        sys.exit(f"error: no scan flops in {options.netlist}")

    seen = {}
    lines = []
    failed = False
    for chain in range(options.chains):
        try:
            flops, inversions = trace(chain, driver)
        except ValueError as error:
            print(f"error: {error}")
            failed = True
            continue
        for flop in flops:
            if flop in seen:
                print(f"error: {flop} is on chains {seen[flop]} and {chain}")
                failed = True
            seen[flop] = chain
        invert = inversions % 2
        print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, scan_out {'inverted' if invert else 'true'}")
        lines += [f"+length{chain}={len(flops)}", f"+invert{chain}={invert}"]

    off_chain = scan_flops - seen.keys()
    if off_chain:
        print(f"error: {len(off_chain)} scan flops on no chain, e.g. {sorted(off_chain)[:3]}")
        failed = True
    print(f"{len(seen)} of {len(scan_flops)} scan flops on {options.chains} chains")
    if failed:
        sys.exit(1)
    if options.args:
        with open(options.args, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
