"""Figures of the integration notes from a build, printed as the notes' RST tables."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import read_def, read_liberty  # noqa: E402

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "dac_fclk"]
GROUPS = [
    ("lane 0", r"lane_[a-z_]+0(\[\d+\])?"), ("lane 1", r"lane_[a-z_]+1(\[\d+\])?"),
    ("lane 2", r"lane_[a-z_]+2(\[\d+\])?"), ("lane 3", r"lane_[a-z_]+3(\[\d+\])?"),
    ("DAC", r"dac_\w+(\[\d+\])?"), ("register port", r"reg_\w+(\[\d+\])?"), ("rev_sync", r"rev_sync"),
    ("clock and reset", r"core_(clk|rst_n)"), ("test", r"(test_mode|scan_\w+)(\[\d+\])?"),
]
WANTED = [
    "bench_min_latency_cycles", "bench_max_latency_cycles", "bench_max_latency_spread_cycles",
    "bench_min_port_latency_best_cycles", "bench_max_port_latency_cycles", "bench_dac_samples_per_cycle",
    "setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_mv", "ir_drop_pct",
]
BOUNDS = [
    ("register port inputs to their first flop", r"reg_(req|write|addr|wdata)"),
    ("reg_ack and reg_rdata from their flop's clock pin", r"reg_(ack|rdata)"),
    ("resets to their synchronizers", r"(core|lane)_rst_n\d?"),
    ("scan_in in func mode", r"scan_in"),
    ("scan_out in func mode", r"scan_out"),
]


def table(header, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, source, body):
    print(f"{title}\n{'-' * len(title)}\n\nFrom {source}.\n\n{body}\n")


def group_of(name):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return "other"


def pins(layout, capacitance):
    die = layout["die"]
    found = {}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        layer, box = pin["shapes"][0]
        if box[1] == die[1]:
            edge, along = "south", (box[0] + box[2]) / 2
        elif box[3] == die[3]:
            edge, along = "north", (box[0] + box[2]) / 2
        elif box[0] == die[0]:
            edge, along = "west", (box[1] + box[3]) / 2
        else:
            edge, along = "east", (box[1] + box[3]) / 2
        size = f"{(box[2] - box[0]) / 1000:.2f} x {(box[3] - box[1]) / 1000:.2f}"
        entry = found.setdefault(group_of(name), {"edge": edge, "layer": layer, "size": size, "at": [], "count": 0})
        entry["at"].append(along / 1000)
        entry["count"] += 1
    rows = []
    for group, _ in GROUPS:
        if group in found:
            entry = found[group]
            axis = "x" if entry["edge"] in ("north", "south") else "y"
            rows.append([group, entry["edge"], entry["layer"], entry["count"], entry["size"],
                         f"{axis} {min(entry['at']):.2f} to {max(entry['at']):.2f}"])
    clocks = []
    for name in CLOCKS:
        if name in layout["pins"]:
            layer, box = layout["pins"][name]["shapes"][0]
            clocks.append([name, layer, f"({(box[0] + box[2]) / 2000:.2f}, {(box[1] + box[3]) / 2000:.2f})"])
    if capacitance:
        for row in clocks:
            row.append("output" if layout["pins"][row[0]]["direction"] == "output"
                       else f"{capacitance[row[0]] * 1000:.1f}")
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    return width, height, rows, clocks


def supplies(layout):
    rows = []
    for name, pin in sorted(layout["pins"].items()):
        if not pin["special"]:
            continue
        for layer, box in pin["shapes"]:
            rows.append([name, pin["use"], layer, f"{(box[1] + box[3]) / 2000:.2f}", f"{(box[3] - box[1]) / 1000:.2f}",
                         f"{box[0] / 1000:.2f} to {box[2] / 1000:.2f}"])
    return rows


def timing_rows(folder):
    rows = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"timing_{corner}.tsv")
        if os.path.exists(path):
            with open(path) as timing:
                rows[corner] = [row for row in csv.reader(timing, delimiter="\t") if row and row[0] != "#"
                                and not row[0].startswith("#")]
    return rows


def clock_table(rows, derate):
    """Earliest to latest rising edge at the sinks of each clock, by corner."""
    lines = []
    for clock in CLOCKS:
        line = [clock, "port" if clock == "dac_fclk" else ""]
        for corner in CORNERS:
            values = {row[3]: row for row in rows.get(corner, [])
                      if row[0] == "clock" and row[1] == clock and row[2] == derate and row[4] == "rise"}
            if "min" not in values or "max" not in values:
                line.append("not run")
                continue
            early, late = float(values["min"][5]), float(values["max"][5])
            line.append(f"{early:.2f}" if early == late else f"{early:.2f} to {late:.2f}")
            if not line[1]:
                line[1] = values["min"][6]
        lines.append(line)
    return lines


def dac_window(rows, period, output_max, output_min, setup_uncertainty, hold_uncertainty):
    lines = []
    for corner in CORNERS:
        data = [row for row in rows.get(corner, []) if row[0] == "output" and row[1].startswith("dac_data")
                and row[3] == "derated"]
        clock = {(row[3], row[4]): float(row[5]) for row in rows.get(corner, [])
                 if row[0] == "clock" and row[1] == "dac_fclk" and row[2] == "derated"}
        if not data or not clock:
            lines.append([corner, "not run", "", "", ""])
            continue
        latest = max(float(row[6]) for row in data if row[4] == "max")
        earliest = min(float(row[6]) for row in data if row[4] == "min")
        fclk_early = clock[("min", "rise")]
        fclk_late = clock[("max", "rise")]
        setup = period + fclk_early - output_max - setup_uncertainty - latest
        hold = earliest - fclk_late + output_min - hold_uncertainty
        lines.append([corner, f"{fclk_early:.2f} to {fclk_late:.2f}", f"{earliest:.2f} to {latest:.2f}",
                      f"{setup:+.2f}", f"{hold:+.2f}"])
    return lines


def requirement_table(rows):
    """Worst setup and hold requirement at the pins of each clocked input group, by corner."""
    lines = []
    for group, _ in GROUPS:
        line = [group]
        for corner in CORNERS:
            found = {}
            for row in rows.get(corner, []):
                if row[0] == "check" and group_of(row[1]) == group:
                    found[row[3]] = max(found.get(row[3], -1e9), float(row[5]))
            line.append(f"{found['setup']:.2f} / {found['hold']:.2f}" if len(found) == 2 else "")
        if any(line[1:]):
            lines.append(line)
    return lines


def bound_table(rows):
    lines = []
    for label, pattern in BOUNDS:
        line = [label]
        for corner in CORNERS:
            values = [float(row[3]) for row in rows.get(corner, [])
                      if row[0] == "bound" and re.fullmatch(pattern + r"(\[\d+\])?", row[1])]
            line.append(f"{max(values):.2f}" if values else "none")
        lines.append(line)
    return lines


def capacitance_table(cell):
    found = {}
    for name, pin in cell["pins"].items():
        if pin["direction"] == "input" and pin["capacitance"] and name not in CLOCKS:
            found.setdefault(group_of(name), []).append(pin["capacitance"] * 1000)
    return [[group, len(values), f"{min(values):.1f} to {max(values):.1f}"]
            for group, _ in GROUPS if group in found for values in [found[group]]]


def gray_table(log):
    rows = []
    with open(log) as report:
        for line in report:
            match = re.match(r"(u_lane\d)\s+(write pointer|read pointer|PRBS count)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\w+)",
                             line)
            if match:
                rows.append(list(match.groups()))
    return rows


def report_figures(path):
    with open(path) as report:
        data = json.load(report)
    current = all(os.path.exists(name) and hashlib.sha256(open(name, "rb").read()).hexdigest() == digest
                  for name, digest in data.get("inputs", {}).items())
    return data, current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="aldan_scp")
    parser.add_argument("--view", help="file name of the views, default: the design's")
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--layout-reports", default="build/layout/reports")
    parser.add_argument("--scan-chains", default="build/layout/scan_chains.json")
    parser.add_argument("--signoff", default="build/signoff/aldan_scp/report.json")
    parser.add_argument("--bench", default="build/signoff/bench/report.json")
    parser.add_argument("--sdc", default="build/handoff/run/model.sdc")
    args = parser.parse_args()
    view = args.view or args.design

    liberty = os.path.join(args.handoff, f"{view}_ss_100C_1v60.lib")
    cell = read_liberty(liberty, args.design) if os.path.exists(liberty) else None
    capacitance = {name: pin["capacitance"] for name, pin in cell["pins"].items()} if cell else None
    layout = read_def(args.def_file)
    width, height, pin_rows, clock_pins = pins(layout, capacitance)
    section("Outline and pins", args.def_file + (f" and {liberty}" if cell else ""),
            f"Outline {width:.2f} by {height:.2f} um.\n\n" +
            table(["Group", "Edge", "Layer", "Pins", "Size (um)", "Centres (um)"], pin_rows) + "\n\n" +
            table(["Clock pin", "Layer", "Centre (um)"] + (["Capacitance, ss (fF)"] if cell else []), clock_pins))
    section("Supply pins", args.def_file,
            table(["Pin", "Use", "Layer", "Centre line y (um)", "Width (um)", "Extent x (um)"], supplies(layout)))

    run = os.path.join(args.handoff, "run")
    rows = timing_rows(run)
    source = f"{run}/timing_CORNER.tsv, the block's own timing of make handoff"
    header = ["Clock", "Sinks"] + CORNERS
    section("Insertion delay without derate, ns", source, table(header, clock_table(rows, "nominal")))
    section("Insertion delay with the 5% derate, ns", source, table(header, clock_table(rows, "derated")))

    section("Setup and hold at the pins, worst of each group, ns", source + ", without the clock uncertainty",
            table(["Inputs"] + CORNERS, requirement_table(rows)))

    with open(args.sdc) as sdc:
        text = sdc.read()
    period = float(re.search(r"create_clock -name core_clk -period ([\d.]+)", text).group(1))
    output_max = float(re.search(r"set_output_delay -clock dac_fclk -max ([-\d.]+)", text).group(1))
    output_min = float(re.search(r"set_output_delay -clock dac_fclk -min ([-\d.]+)", text).group(1))
    setup_uncertainty = float(re.search(r"set_clock_uncertainty -setup ([\d.]+)", text).group(1))
    hold_uncertainty = float(re.search(r"set_clock_uncertainty -hold ([\d.]+)", text).group(1))
    section("DAC window at the pins, ns", source + f", against {output_max} ns max and {-output_min} ns hold",
            table(["Corner", "dac_fclk", "dac_data", "Setup slack", "Hold slack"],
                  dac_window(rows, period, output_max, output_min, setup_uncertainty, hold_uncertainty)))
    section("Internal delay of the bounded ports, worst, ns", source,
            table(["Ports"] + CORNERS, bound_table(rows)))

    if cell:
        section("Input capacitance at ss_100C_1v60 but the clock pins, fF", liberty,
                table(["Group", "Pins", "Capacitance"], capacitance_table(cell)))

    checks = os.path.join(run, "checks.log")
    if os.path.exists(checks):
        lines = [line.rstrip() for line in open(checks) if line.startswith("check_handoff")]
        section("Checks of the views", f"{checks}, make handoff", "::\n\n" + "\n".join("   " + line for line in lines))

    gray = os.path.join(args.layout_reports, "gray_crossings.log")
    if os.path.exists(gray):
        section("Gray crossings at ss_100C_1v60, ns", f"{gray}, make gray-crossings",
                table(["Lane", "Bus", "Bits", "Max delay", "Spread", "Result"], gray_table(gray)))
    else:
        print(f"No {gray}: run make gray-crossings.\n")

    with open(args.scan_chains) as chains:
        chains = json.load(chains)["chains"]
    lengths = sorted({chain["length"] for chain in chains})
    section("Scan chains", args.scan_chains,
            f"{len(chains)} chains, {' or '.join(str(length) for length in lengths)} flops each, "
            f"{chains[0]['scan_in']} to {chains[0]['scan_out']} and so on.")

    eco = os.path.join(args.layout_reports, "10_eco.txt")
    if os.path.exists(eco):
        scenes = [line.split() for line in open(eco) if re.match(r"(func|shift|capture)_(ss|ff)\s", line)]
        section("Slack by mode and corner, ns", f"{eco}, the flow's last report",
                table(["Scene", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"], scenes))

    for label, path in [("Bench figures", args.bench), ("Sign-off figures", args.signoff)]:
        if not os.path.exists(path):
            print(f"{label}: no {path} in this build.\n")
            continue
        data, current = report_figures(path)
        figures = data.get("figures", {})
        wanted = [name for name in WANTED if name in figures]
        section(label, f"{path}, verdict {data.get('verdict')}, inputs "
                       f"{'equal to' if current else 'not equal to'} this checkout",
                table(["Figure", "Value"], [[name, f"{figures[name]:g}"] for name in wanted]))

    references = []
    for mode in ["func", "shift", "capture"]:
        path = os.path.join(args.handoff, f"{view}_{mode}.sdc")
        if os.path.exists(path):
            found = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", open(path).read())))
            references.append([mode, ", ".join(found) or "none"])
    section("Reference pins of the budgets at the mean arrival", f"{args.handoff}/{view}_MODE.sdc",
            table(["Mode", "Pin"], references))


if __name__ == "__main__":
    main()
