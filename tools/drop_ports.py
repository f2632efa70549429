#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist's top module into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    missing = set(args.ports) - set(names)
    if missing:
        sys.exit(f"{args.netlist}: no port {' '.join(sorted(missing))}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in args.ports:
        declaration = re.compile(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(r"wire\g<1>" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as an output")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
