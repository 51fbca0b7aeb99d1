#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def fail(message):
    sys.exit(f"error: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the copy's earlier sign-off run")
    parser.add_argument("--gds", required=True, help="the copy's GDS as the top reads it")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{args.report} cannot be read: {error}")

    # The run must have judged this very GDS file.
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{args.report} lists no inputs")
    digest = sha256(args.gds)
    same = sorted(path for path, value in inputs.items() if value == digest)
    if not same:
        fail(f"{args.report} names no input equal to {args.gds} (sha256 {digest[:12]})")

    # Both deck checks must have run in it and passed.
    checks = report.get("checks")
    if not isinstance(checks, dict):
        fail(f"{args.report} has no checks")
    for name in ("drc", "lvs"):
        check = checks.get(name)
        if not isinstance(check, dict) or "status" not in check:
            fail(f"{args.report} has no {name} check")
        if check["status"] != "pass":
            fail(f"{name} did not pass in {args.report}: {check['status']}")

    print(f"COPY REPORT PASS {args.report}: drc and lvs passed on {same[0]}, equal to {args.gds} "
          f"(sha256 {digest[:12]}), verdict {report.get('verdict')}")


if __name__ == "__main__":
    main()
