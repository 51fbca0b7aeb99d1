#!/usr/bin/env python3
# Bad input of the hand-off netlist check: the buffer that drives one output port turned into an
# inverter, or the inverter into a buffer.
import argparse
import re
import sys

SWAP = {"BUF": "INV", "INV": "BUF"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="dec_valid")
    options = parser.parse_args()
    text = open(options.netlist).read()

    pins = list(re.finditer(r"\.\w+\(" + re.escape(options.port) + r"\)", text))
    if len(pins) != 1:
        sys.exit(f"{options.port}: {len(pins)} cell pins on the port net, not one driver")
    start = text.rfind(";", 0, pins[0].start()) + 1
    cell = re.match(r"\s*(BUF|INV)(x\w+)\s+(\S+)\s*\(", text[start:])
    if not cell:
        sys.exit(f"{options.port} is driven by {text[start:pins[0].start()].split()[0]}, neither a buffer nor an inverter")
    master = SWAP[cell.group(1)] + cell.group(2)
    text = text[:start + cell.start(1)] + master + text[start + cell.end(2):]
    open(options.out, "w").write(text)
    print(f"{options.out}: {cell.group(3)} driving {options.port} is now {master}")


if __name__ == "__main__":
    main()
