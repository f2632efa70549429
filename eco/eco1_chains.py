#!/usr/bin/env python3
"""Scan chains of the changed layout: the released chains with each new flop
ahead of the flop that the edit stitched it before."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="released scan_chains.json")
    parser.add_argument("--insertions", required=True, help="NEW SUCCESSOR DISTANCE a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    description = json.load(open(arguments.chains))
    inserted = 0
    for line in open(arguments.insertions):
        if not line.strip():
            continue
        new, successor = line.split()[:2]
        new = new.strip("{}")
        successor = successor.strip("{}")
        found = []
        for chain in description["chains"]:
            for index, element in enumerate(chain["elements"]):
                if element.get("cell") == successor:
                    found.append((chain, index))
        if len(found) != 1:
            raise SystemExit(f"chains: {successor} is in {len(found)} chains")
        chain, index = found[0]
        element = dict(chain["elements"][index])
        element["cell"] = re.sub(r"([][])", r"\\\1", new)
        chain["elements"].insert(index, element)
        chain["length"] += 1
        inserted += 1
    if inserted == 0:
        raise SystemExit("chains: no insertions listed")
    with open(arguments.output, "w") as output:
        json.dump(description, output, indent=1)
        output.write("\n")
    print(f"chains: {inserted} flops inserted")


if __name__ == "__main__":
    main()
