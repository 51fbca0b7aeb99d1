#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Values that the RTL leaves open need golden_x: dont_care, which the verdict then names
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}
REFUSED = {"z", "latch", "async", "stop"}


# The reference has no scan outputs, so they become inner wires of the candidate.
def strip_scan_outputs(text, port, top):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"make_job: no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"make_job: the netlist has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"make_job: found {count} declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--job-dir", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remove-port", default="scan_out")
    parser.add_argument("--top", default="dfe", help="top module of the netlist")
    args = parser.parse_args()

    job_dir = pathlib.Path(args.job_dir).resolve()
    inputs = job_dir / "in"

    open_values = []
    refused = []
    for line in pathlib.Path(args.findings).read_text().splitlines():
        kind = line.split()[0] if line.split() else ""
        if kind in OPEN_VALUES:
            open_values.append(line)
        elif kind in REFUSED:
            refused.append(line)
    if refused:
        print("make_job: the reference has findings that this job does not cover:", file=sys.stderr)
        print("\n".join(refused[:20]), file=sys.stderr)
        sys.exit(1)
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"make_job: golden_x {golden_x} for: {line}")

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_scan_outputs(netlist, args.remove_port, args.top))

    template = (pathlib.Path(__file__).parent / "job.template.yaml").read_text()
    libraries = "[" + ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.lib) + "]"
    job = (template.replace("@LIBERTY_FILES@", libraries)
           .replace("@BUDGET_WALL_S@", str(args.budget))
           .replace("@THREADS@", str(args.threads))
           .replace("@GOLDEN_X@", golden_x)
           .replace("@NETLIST_TOP@", args.top))
    if "@" in job:
        sys.exit("make_job: the template has a field left")
    (job_dir / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
