#!/usr/bin/env python3
"""Bench runs of a design description as NAME:PLUSARGS words (commas for spaces), named by their test."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--skip", nargs="*", default=[], help="tests to leave out")
    parser.add_argument("--only", nargs="*", default=[], help="tests to keep, all if none")
    options = parser.parse_args()

    runs = []
    for entry in json.load(open(options.design))["bench"]["plusargs"]:
        words = entry.split()
        if not words or not words[0].startswith("+test="):
            sys.exit(f"error: bench entry '{entry}' of {options.design} does not start with +test=")
        name = words[0][len("+test="):]
        if name in options.skip or (options.only and name not in options.only):
            continue
        runs.append(f"{name}:{','.join(words)}")
    if not runs:
        sys.exit(f"error: no bench run of {options.design} is left")
    print(" ".join(runs))


if __name__ == "__main__":
    main()
