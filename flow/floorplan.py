#!/usr/bin/env python3
"""Outline, macro slots and pin plan of aldan_scp, written as Tcl for the floorplan stage."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
LOCKUP_CELL = "sky130_fd_sc_hd__dlxtn_1"

# pins sit on the routing tracks of their layer
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}


def setting(name, kind=float):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: setting {name} is not in the environment")
    return kind(value)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_netlist(path, top):
    """Instance masters and port bits of the top module."""
    masters = {}
    ports = []
    in_top = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.+?);")
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                direction, _, msb, lsb, names = match.groups()
                for name in (n.strip() for n in names.split(",")):
                    if msb is None:
                        ports.append((name, direction))
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
                continue
            match = instance.match(line)
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        sys.exit(f"floorplan.py: no cells of module {top} in {path}")
    return masters, ports


def scan_twin(master):
    match = re.match(r"sky130_fd_sc_hd__(e?)(df\w+)_(\d+)$", master)
    if not match:
        return None
    enable, function, drive = match.groups()
    return f"sky130_fd_sc_hd__s{enable}{function}_{drive}"


def snap_down(value, step, offset=0.0):
    return math.floor((value - offset) / step + 1e-9) * step + offset


def snap_up(value, step, offset=0.0):
    return math.ceil((value - offset) / step - 1e-9) * step + offset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="aldan_scp")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    masters, ports = read_netlist(args.netlist, args.top)

    # cell and macro area, flops as their scan twins
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for master, count in masters.items():
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("sky130_sram_"):
            macro_area += count * width * height
            macros[master] = count
            continue
        twin = scan_twin(master)
        if twin:
            width, height = sizes[twin]
        cell_area += count * width * height
    chains = setting("SCAN_CHAINS", int)
    cell_area += chains * sizes[LOCKUP_CELL][0] * sizes[LOCKUP_CELL][1]

    # taps on the free rows, one per tap pitch of each row
    utilization = setting("CORE_UTILIZATION") / 100.0
    halo = setting("MACRO_HALO")
    blocked = sum(
        count * (sizes[m][0] + 2 * halo) * (sizes[m][1] + 2 * halo) for m, count in macros.items())
    tap_pitch = 2 * setting("TAP_DISTANCE")
    tap_area = sizes[TAP_CELL][0] * sizes[TAP_CELL][1]
    core_area = (cell_area + macro_area) / utilization
    for _ in range(20):
        taps = max(core_area - blocked, 0.0) / (ROW_HEIGHT * tap_pitch)
        core_area = (cell_area + macro_area + taps * tap_area) / utilization

    # 2:1 core on whole rows and sites, until the outline is fixed at RTL freeze
    aspect = setting("CORE_ASPECT_RATIO")
    core_height = round(math.sqrt(core_area * aspect) / ROW_HEIGHT) * ROW_HEIGHT
    core_width = round(core_area / core_height / SITE_WIDTH) * SITE_WIDTH
    fixed_core = os.environ.get("FIXED_CORE", "").split()
    if fixed_core:
        core_width, core_height = (float(size) for size in fixed_core)
        if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6 or \
                abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
            sys.exit(f"floorplan.py: fixed core {core_width} x {core_height} is not on whole sites and rows")
        taps = max(core_width * core_height - blocked, 0.0) / (ROW_HEIGHT * tap_pitch)
    margin_x = round(setting("CORE_MARGIN") / SITE_WIDTH) * SITE_WIDTH
    margin_y = round(setting("CORE_MARGIN") / ROW_HEIGHT) * ROW_HEIGHT
    x0, y0 = margin_x, margin_y
    x1, y1 = x0 + core_width, y0 + core_height
    die_width, die_height = x1 + margin_x, y1 + margin_y

    # macro slots; a slot's top edge lies on the SRAM routing grid
    grid = setting("SRAM_ROW_GRID")
    grid_offset = setting("SRAM_ROW_OFFSET")
    strip = setting("WEST_STRIP")
    channel = setting("TRIM_CHANNEL")
    keepout = setting("EDGE_KEEPOUT")
    trim = "sky130_sram_1kbyte_1rw1r_32x256_8"
    line = "sky130_sram_2kbyte_1rw1r_32x512_8"
    table = "sky130_sram_1kbyte_1rw1r_8x1024_8"
    trim_width, trim_height = sizes[trim]
    line_width, line_height = sizes[line]
    table_width, table_height = sizes[table]
    middle = (y0 + y1) / 2

    west_x = snap_up(x0 + strip + setting("TRIM_SEAM"), SITE_WIDTH)
    east_x = snap_up(west_x + trim_width + channel, SITE_WIDTH)
    lower_top = snap_down(middle - channel / 2, grid, grid_offset)
    upper_top = snap_up(lower_top + channel + trim_height, grid, grid_offset)
    lower_y = lower_top - trim_height
    upper_y = upper_top - trim_height
    trim_east = east_x + trim_width

    north_top = snap_down(y1 - keepout, grid, grid_offset)
    south_top = snap_up(y0 + keepout + line_height, grid, grid_offset)
    line_x = snap_up(trim_east + setting("MACRO_GAP"), SITE_WIDTH)
    table_x = snap_down(x1 - keepout - table_width, SITE_WIDTH)
    # the coefficient SRAM midway between the trims and the east edge, or right
    # under the notch line where the height leaves no room beside it
    coef_slot = os.environ.get("COEF_SLOT", "")
    if coef_slot == "centre":
        coef_x = snap_down((trim_east + x1 - line_width) / 2, SITE_WIDTH)
    elif coef_slot == "line":
        coef_x = line_x
    else:
        sys.exit(f"floorplan.py: COEF_SLOT is centre or line, not '{coef_slot}'")
    if table_x - (line_x + line_width) < channel:
        sys.exit(f"floorplan.py: {table_x - line_x - line_width:.2f} um between the notch line and the gain table")

    # write ports face the lanes, read ports face the channel or the core
    slots = {
        "trim0": (west_x, upper_y, "MX"),
        "trim1": (east_x, upper_y, "MX"),
        "trim2": (east_x, lower_y, "R0"),
        "trim3": (west_x, lower_y, "R0"),
        "line": (line_x, north_top - line_height, setting("LINE_ORIENT", str)),
        "coef": (coef_x, south_top - line_height, "R0"),
        "table": (table_x, north_top - table_height, "MX"),
    }

    # soft blockages over the channels inside the trim block
    blockages = [
        (west_x + trim_width, upper_y, east_x, upper_top),
        (west_x + trim_width, lower_y, east_x, lower_top),
        (west_x, lower_top, trim_east, upper_y),
    ]

    # more soft blockages where the outline is tight: the notch line's and the
    # coefficient SRAM's channels to the core edge, and the gap between the trim
    # block and those two SRAMs beside them
    line_y = north_top - line_height
    coef_top = south_top
    extra = {
        "line-edge": (line_x, north_top, line_x + line_width, y1),
        "coef-edge": (coef_x, y0, coef_x + line_width, coef_top - line_height),
        "gap-north": (trim_east, line_y, line_x, y1),
        "gap-south": (trim_east, y0, coef_x, coef_top),
    }
    for name in os.environ.get("CHANNEL_BLOCKAGES", "").split():
        if name not in extra:
            sys.exit(f"floorplan.py: CHANNEL_BLOCKAGES names {' '.join(extra)}, not {name}")
        blockages.append(extra[name])

    # pins by interface
    names = [name for name, _ in ports]
    pin_plan = []

    def bits(base):
        pattern = re.compile(rf"^{re.escape(base)}(\[(\d+)\])?$")
        found = [(int(m.group(2)) if m.group(2) else -1, n) for n in names if (m := pattern.match(n))]
        return [n for _, n in sorted(found)]

    def place_row(pins, edge, centre, pitch_tracks):
        layer = "met3" if edge in ("west", "east") else "met2"
        offset, pitch = TRACKS[layer]
        step = pitch * pitch_tracks
        start = centre - step * (len(pins) - 1) / 2
        for index, pin in enumerate(pins):
            position = snap_down(start + index * step, pitch, offset)
            x, y = {"west": (0.0, position), "east": (die_width, position),
                    "north": (position, die_height), "south": (position, 0.0)}[edge]
            pin_plan.append((pin, layer, x, y))

    pitch_tracks = setting("PIN_PITCH_TRACKS", int)
    for lane in range(4):
        group = (bits(f"lane_rst_n{lane}") + bits(f"lane_marker{lane}") + bits(f"lane_valid{lane}")
                 + bits(f"lane_data{lane}")[:11:-1] + bits(f"lane_clk{lane}") + bits(f"lane_data{lane}")[11::-1])
        place_row(group, "west", die_height * (7 - 2 * lane) / 8, pitch_tracks)
    dac = bits("dac_data")
    place_row(dac[14:] + bits("dac_fclk") + dac[:14], "east", middle, pitch_tracks)
    register = (bits("rev_sync") + bits("reg_req") + bits("reg_write") + bits("reg_ack") + bits("reg_addr")
                + bits("reg_wdata") + bits("reg_rdata"))
    place_row(register, "north", (line_x + line_width + table_x) / 2, pitch_tracks)
    place_row(bits("core_clk"), "south", die_width / 2, 1)
    test = bits("core_rst_n") + bits("test_mode") + bits("scan_en") + bits("scan_in")
    place_row(test, "south", die_width / 2 - 20 - pitch_tracks * 0.46 * len(test) / 2, pitch_tracks)
    place_row(bits("scan_out"), "south", die_width / 2 + 20 + pitch_tracks * 0.46 * 4, pitch_tracks)

    placed = {pin for pin, *_ in pin_plan}
    missing = [n for n in names if n not in placed]
    if missing:
        sys.exit(f"floorplan.py: no edge for ports {' '.join(missing)}")

    with open(args.output, "w") as out:
        out.write("# written by flow/floorplan.py\n")
        out.write(f"# cells {cell_area:.0f} um2 with scan, taps {taps * tap_area:.0f} um2, "
                  f"macros {macro_area:.0f} um2\n")
        out.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")
        for role, (x, y, orient) in slots.items():
            out.write(f"set macro_slot({role}) {{{x:.3f} {y:.3f} {orient}}}\n")
        out.write("set channel_blockages {\n")
        for box in blockages:
            out.write("  {" + " ".join(f"{v:.3f}" for v in box) + "}\n")
        out.write("}\nset pin_plan {\n")
        for pin, layer, x, y in pin_plan:
            out.write(f"  {{{{{pin}}} {layer} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")

    print(f"core {core_width:.2f} x {core_height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
    print(f"cells {cell_area / 1e6:.3f} mm2 with scan, taps {taps * tap_area / 1e6:.3f} mm2, "
          f"macros {macro_area / 1e6:.3f} mm2, utilization {100 * (cell_area + macro_area + taps * tap_area) / (core_width * core_height):.1f}%")


if __name__ == "__main__":
    main()
