#!/usr/bin/env python3
# Bad input of the idle power check: the idle activity with every core_clk tree net, gated branches
# included, toggling with the clock pin as if no gate had closed.
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.vcd) as vcd, open(options.out, "w") as out:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = "".join(header)
        dut = text.index("$scope module dut")
        top = text[:text.index("$scope module", dut + 1)]
        names = dict(re.findall(r"\$var\s+\S+\s+1\s+(\S+)\s+(\S+)\s+\$end", top))
        clock = next((code for code, name in names.items() if name == "core_clk"), None)
        tree = {code for code, name in names.items()
                if re.match(r"(clknet_|sram_clock)", name) and "ring_clk" not in name}
        if clock is None or not tree:
            sys.exit(f"error: no core_clk or no clock tree nets in {options.vcd}")
        out.write(text)

        for line in vcd:
            if line[0] in "01xXzZ" and line[1:].strip() in tree:
                continue
            out.write(line)
            if line[0] in "01xXzZ" and line[1:].strip() == clock:
                out.writelines(f"{line[0]}{code}\n" for code in tree)
    print(f"{len(tree)} clock tree nets follow core_clk")


if __name__ == "__main__":
    main()
