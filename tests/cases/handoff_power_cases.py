#!/usr/bin/env python3
# Bad inputs of the power report check: copies of the hand-off report, each breaking the rule in its name.
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--branch", default="u_gate_rls.u_icg")
    options = parser.parse_args()
    lines = open(options.report).read().splitlines(keepends=True)
    os.makedirs(options.out, exist_ok=True)
    rows = [index for index, line in enumerate(lines) if line.split()[:1] == [options.branch]]
    if len(rows) != 1:
        sys.exit(f"{options.report}: {len(rows)} rows of branch {options.branch}")
    row = rows[0]

    # The branch of one root gate left out
    cases = {"branch": lines[:row] + lines[row + 1:]}

    # One more milliwatt in the registers of that branch at full load, with the sums left as they were
    values = lines[row].split()
    changed = f"{float(values[5]) + 1.0:.4f}"
    cases["sum"] = lines[:row] + [lines[row].replace(f" {values[5]} ", f" {changed.rjust(len(values[5]))} ", 1)] + \
        lines[row + 1:]

    for rule, case in cases.items():
        if case == lines:
            sys.exit(f"the {rule} case changed nothing")
        with open(os.path.join(options.out, f"handoff_power_{rule}.rpt"), "w") as handle:
            handle.writelines(case)
        print(f"handoff_power_{rule}.rpt")


if __name__ == "__main__":
    main()
