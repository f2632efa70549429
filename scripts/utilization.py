"""Utilization of a layout: standard cells, taps and macros over the core, fill left out."""

import argparse
import re
import sys


def read_masters(lef_files):
    """Class and area in um2 of every macro in the LEF files, and the height of every site."""
    masters = {}
    sites = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size is not None:
                sites[name] = float(size.group(2))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size is None or kind is None:
                sys.exit(f"utilization: {name} in {path} has no SIZE or CLASS")
            masters[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return masters, sites


def measure(def_file, masters, sites):
    with open(def_file) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        sys.exit(f"utilization: {def_file} has no UNITS")
    scale = float(units.group(1))

    # the core is the box around the rows, the top row's height included
    left = bottom = float("inf")
    right = top = float("-inf")
    rows = 0
    for site, x, y, columns, lines, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        if site not in sites:
            sys.exit(f"utilization: site {site} of {def_file} is in no LEF given")
        x, y = int(x), int(y)
        width = int(columns) * int(step_x) if int(columns) > 1 else int(step_x)
        height = (int(lines) - 1) * int(step_y) + sites[site] * scale
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + width), max(top, y + height)
        rows += 1
    if rows == 0:
        sys.exit(f"utilization: {def_file} has no rows")
    core_area = (right - left) / scale * (top - bottom) / scale

    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if components is None:
        sys.exit(f"utilization: {def_file} has no COMPONENTS")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M):
        if master not in masters:
            sys.exit(f"utilization: {master} of {def_file} is in no LEF given")
        kind, cell_area = masters[master]
        if kind[0] == "BLOCK":
            area["macros"] += cell_area
        elif "WELLTAP" in kind:
            area["taps"] += cell_area
        elif "SPACER" in kind:
            area["fill"] += cell_area
        else:
            area["cells"] += cell_area
        count += 1
    if count != int(components.group(1)):
        sys.exit(f"utilization: {def_file} lists {components.group(1)} components but {count} were read")
    used = area["cells"] + area["taps"] + area["macros"]
    return 100.0 * used / core_area, core_area, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", required=True, help="first placed DEF, held to the target")
    parser.add_argument("--final", help="routed DEF, reported")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    args = parser.parse_args()

    masters, sites = read_masters(args.lef)
    placed, core_area, area = measure(args.placed, masters, sites)
    print(f"core {core_area:.0f} um2")
    print(f"placed: {placed:.2f}%  cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
          f"macros {area['macros']:.0f} um2")
    if args.final:
        final, _, area = measure(args.final, masters, sites)
        print(f"final:  {final:.2f}%  cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
              f"macros {area['macros']:.0f} um2, fill {area['fill']:.0f} um2 left out")
    if abs(placed - args.target) > args.tolerance:
        print(f"utilization: FAIL, placed {placed:.2f}% against {args.target:g}% +- {args.tolerance:g}")
        sys.exit(1)
    print(f"utilization: PASS, placed {placed:.2f}% against {args.target:g}% +- {args.tolerance:g}")


if __name__ == "__main__":
    main()
