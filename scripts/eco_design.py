#!/usr/bin/env python3
"""Design description of a patched copy: the files of the copy, the rest as in the original."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the patched copy, in the copy")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--views", action="store_true",
                        help="the description of a renamed macro's views, which has no bench")
    options = parser.parse_args()

    design = json.load(open(options.design))

    def moved(path):
        copied = os.path.join(options.copy, path)
        if not os.path.isfile(copied):
            sys.exit(f"error: {path} is not in the copy {options.copy}")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [os.path.join(options.copy, path) for path in design.get("inc", [])]
    bench = design.get("bench")
    if options.views:
        if bench is not None:
            sys.exit(f"error: {options.design} has a bench, so it is no description of the views")
    else:
        if not isinstance(bench, dict):
            sys.exit(f"error: {options.design} has no bench")
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [os.path.join(options.copy, path) for path in bench.get("inc", [])]
    design["model"] = moved(design["model"])
    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
