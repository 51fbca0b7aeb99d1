"""Bad case for the chain rules on a routed layout: the scan input of one spare flop is moved from its tie
net onto the first link of a chain, so that the chain forks and the spare joins it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    spare = re.search(r"\( (spare_\w+) SI \)", text)
    if not spare:
        sys.exit("no spare flop with a scan input in the DEF")
    pin = spare.group(0)
    text = text.replace(" " + pin, "", 1)
    link = re.search(r"\n    - \S+ [^\n]*\( \S+ QN \)[^\n]*\( \S+ SI \)", text)
    if not link:
        sys.exit("no chain link in the DEF")
    text = text[:link.end()] + " " + pin + text[link.end():]
    open(arguments.out, "w").write(text)
    print(f"{spare.group(1)} SI moved onto the link at line {text[:link.start()].count(chr(10)) + 2}")


if __name__ == "__main__":
    main()
