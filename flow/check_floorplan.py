#!/usr/bin/env python3
"""Holds the placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

TRIM = "sky130_sram_1kbyte_1rw1r_32x256_8"
LINE = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = "sky130_sram_1kbyte_1rw1r_8x1024_8"
ROLES = {
    "trim0": (TRIM, r"^u_lane0[./]u_trim[./]u_ram$"),
    "trim1": (TRIM, r"^u_lane1[./]u_trim[./]u_ram$"),
    "trim2": (TRIM, r"^u_lane2[./]u_trim[./]u_ram$"),
    "trim3": (TRIM, r"^u_lane3[./]u_trim[./]u_ram$"),
    "line": (LINE, r"^u_notch[./]u_line[./]u_ram$"),
    "coef": (LINE, r"^u_eq[./]u_coef[./]u_ram$"),
    "table": (TABLE, r"^u_gain[./]u_table[./]u_ram$"),
}

# the edge of every port, by name
PIN_SIDES = [
    (r"^lane_(clk|data|valid|marker|rst_n)[0-3]", "west"),
    (r"^dac_(data|fclk)", "east"),
    (r"^(reg_|rev_sync)", "north"),
    (r"^(core_clk|core_rst_n|test_mode|scan_en|scan_in|scan_out)", "south"),
]
ROW_HEIGHT = 2.72
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
PIN_LAYERS = {"met2", "met3"}
BUFFER = re.compile(r"__(clk)?(buf|inv)_\d+$|__dlygate|__dlymetal")
CLOCK_PASS = re.compile(r"__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_\d+$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as make_file:
            for line in make_file:
                match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(\S.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and pins (direction, use, shapes) of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                    macro = pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        status = location = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
        design["components"][name] = {"master": words[2], "status": status, "location": location,
                                      "orient": orient}
    elif section == "PINS":
        ports = []
        layer = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                ports.append((layer, int(words[index + 2]), int(words[index + 3])))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin_direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        design["pins"][name] = {"ports": ports, "use": use, "direction": pin_direction}
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections


def transform(point, origin, orient, size):
    x, y = point
    width, height = size
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    raise ValueError(f"orientation {orient}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="make files of settings, a later one over an earlier one")
    parser.add_argument("--lef", action="append", default=[], help="SRAM LEFs as the layout read them")
    parser.add_argument("--cell-lef", help="default: the kit's, from PDK_ROOT")
    parser.add_argument("--chains", help="chain description written by stitching")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        cell_lef = args.cell_lef or os.path.join(
            os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
        masters = read_lef([cell_lef] + args.lef)
        design = read_def(args.def_path)
        checks(report, settings, masters, design, args.chains)
    except (OSError, KeyError, ValueError, IndexError) as error:
        report.check("inputs", False, f"cannot be read: {error!r}")
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


def checks(report, settings, masters, design, chain_path):
    units = design["units"]
    die = [v / units for v in design["die"]]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] * r[4] for r in rows) / units,
            max(r[1] + (r[3] - 1) * r[5] for r in rows) / units + ROW_HEIGHT)
    components = design["components"]

    # utilization on the placed database
    areas = defaultdict(float)
    unplaced = []
    for name, component in components.items():
        master = masters[component["master"]]
        width, height = master["size"]
        kind = "macro" if master["class"].startswith("BLOCK") else (
            "tap" if "WELLTAP" in master["class"] else (
                "fill" if "SPACER" in master["class"] or "decap" in component["master"] else "cell"))
        areas[kind] += width * height
        if component["status"] in (None, "UNPLACED"):
            unplaced.append(name)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (areas["cell"] + areas["tap"] + areas["macro"]) / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= 2.0,
                 f"{utilization:.2f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, target {target:g} +-2")
    report.check("outline", abs((core[2] - core[0]) / (core[3] - core[1]) - 2.0) < 0.02,
                 f"core aspect {(core[2] - core[0]) / (core[3] - core[1]):.3f}, long side east-west at 2:1")
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {' '.join(unplaced[:5])}")

    # macros by role
    boxes = {}
    for role, (master_name, pattern) in ROLES.items():
        found = [n for n, c in components.items() if c["master"] == master_name and re.match(pattern, n)]
        report.check(f"macro {role}", len(found) == 1, f"{' '.join(found) or 'missing'}")
        if len(found) != 1:
            continue
        component = components[found[0]]
        width, height = masters[master_name]["size"]
        x, y = (v / units for v in component["location"])
        boxes[role] = {"box": (x, y, x + width, y + height), "orient": component["orient"],
                       "master": master_name, "name": found[0]}
    if len(boxes) != len(ROLES):
        return
    macro_count = sum(1 for c in components.values() if masters[c["master"]]["class"].startswith("BLOCK"))
    report.check("macro count", macro_count == len(ROLES), f"{macro_count} macros")

    def gap(first, second):
        a, b = boxes[first]["box"], boxes[second]["box"]
        return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])

    channel = float(settings["TRIM_CHANNEL"])
    roles = list(boxes)
    for i, first in enumerate(roles):
        for second in roles[i + 1:]:
            report.check(f"channel {first}-{second}", gap(first, second) >= channel - 1e-6,
                         f"{gap(first, second):.2f} um, at least {channel:g}")

    for role, macro in boxes.items():
        box = macro["box"]
        report.check(f"inside core {role}", box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2]
                     and box[3] <= core[3], f"{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")
        grid = float(settings["SRAM_ROW_GRID"])
        offset = float(settings["SRAM_ROW_OFFSET"])
        residue = (box[3] - offset) % grid
        report.check(f"routing grid {role}", min(residue, grid - residue) < 0.01,
                     f"top edge {box[3]:.3f} um, {offset:g} above a multiple of {grid:g}")

    # ports facing the core edge keep their distance
    keepout = float(settings["EDGE_KEEPOUT"])
    port_sides = {}
    for role, macro in boxes.items():
        box = macro["box"]
        size = masters[macro["master"]]["size"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        points = defaultdict(list)
        for pin_name, pin in masters[macro["master"]]["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                points[re.sub(r"\[\d+\]$", "", pin_name)].append(
                    transform(((x0 + x1) / 2, (y0 + y1) / 2), box[:2], macro["orient"], size))
        sides = set()
        for group in points.values():
            for x, y in group:
                distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
                sides.add(min(distances, key=distances.get))
        room = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        tight = {side: room[side] for side in sides if room[side] < keepout - 1e-6}
        report.check(f"keep-out {role}", not tight,
                     f"ports on {'/'.join(sorted(sides))}, nearest core edge {min(room[s] for s in sides):.2f} um, "
                     f"at least {keepout:g}")
        port_sides[role] = {name: (sum(p[1] for p in group) / len(group)) - centre[1]
                            for name, group in points.items()}

    # orientation: trim write ports face their lane, read ports the channel
    trim_middle = sum((boxes[r]["box"][1] + boxes[r]["box"][3]) / 2 for r in ("trim0", "trim1", "trim2", "trim3")) / 4
    strip = float(settings["WEST_STRIP"])
    corners = {"trim0": ("north", "west"), "trim1": ("north", "east"), "trim2": ("south", "east"),
               "trim3": ("south", "west")}
    trim_centre_x = sum((boxes[r]["box"][0] + boxes[r]["box"][2]) / 2 for r in corners) / 4
    for role, (row, column) in corners.items():
        box = boxes[role]["box"]
        upper = (box[1] + box[3]) / 2 > trim_middle
        eastern = (box[0] + box[2]) / 2 > trim_centre_x
        read_towards_channel = port_sides[role]["dout1"] < 0 if upper else port_sides[role]["dout1"] > 0
        write_towards_lane = port_sides[role]["din0"] > 0 if upper else port_sides[role]["din0"] < 0
        report.check(f"orientation {role}", read_towards_channel and write_towards_lane
                     and upper == (row == "north") and eastern == (column == "east"),
                     f"{boxes[role]['orient']} in the {'north' if upper else 'south'}-{'east' if eastern else 'west'}"
                     f" of the trim block, read port towards the channel, write port towards the lane")
    west_edge = min(boxes[r]["box"][0] for r in corners)
    report.check("west strip", west_edge - core[0] >= strip - 1e-6,
                 f"trim block starts {west_edge - core[0]:.2f} um from the west core edge, strip {strip:g}")
    for role, edge in (("line", "north"), ("table", "north"), ("coef", "south")):
        box = boxes[role]["box"]
        room = core[3] - box[3] if edge == "north" else box[1] - core[1]
        read_inwards = port_sides[role]["dout1"] < 0 if edge == "north" else port_sides[role]["dout1"] > 0
        report.check(f"orientation {role}", read_inwards and room < keepout + 2 * float(settings["SRAM_ROW_GRID"]),
                     f"{boxes[role]['orient']} against the {edge} edge ({room:.2f} um), read port towards the core")
    report.check("gain north-east", boxes["table"]["box"][0] > boxes["line"]["box"][2],
                 "the gain SRAM lies east of the notch line SRAM")

    # the band between the notch line and the coefficient SRAM, each with its
    # edge channel, and the coefficient SRAM's slot
    line_box, coef_box = boxes["line"]["box"], boxes["coef"]["box"]
    band = line_box[1] - coef_box[3]
    report.check("middle band", band >= float(settings["MIDDLE_BAND"]) - 1e-6,
                 f"{band:.2f} um between the coefficient SRAM and the notch line, at least {settings['MIDDLE_BAND']}")
    slot = settings["COEF_SLOT"]
    if slot == "line":
        placed = abs(coef_box[0] - line_box[0]) < 1.0
        where = "under the notch line"
    else:
        placed = abs((coef_box[0] + coef_box[2]) / 2 - (boxes["trim1"]["box"][2] + core[2]) / 2) < 1.0
        where = "midway between the trims and the east core edge"
    report.check("coefficient slot", slot in ("line", "centre") and placed,
                 f"x {coef_box[0]:.2f} um, {where} (COEF_SLOT {slot})")

    # pins by interface
    wrong = []
    layers = set()
    side_of = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"]:
            wrong.append(f"{name} unplaced")
            continue
        layer, x, y = pin["ports"][0]
        layers.add(layer)
        x, y = x / units, y / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        side_of[name] = (side, x, y)
        expected = [s for pattern, s in PIN_SIDES if re.match(pattern, name)]
        if not expected or expected[0] != side:
            wrong.append(f"{name} on the {side} edge, expected {expected[0] if expected else 'none'}")
    report.check("pin sides", not wrong and side_of, f"{len(side_of)} signal pins; {'; '.join(wrong[:6]) or 'all on their edges'}")
    report.check("pin layers", layers <= PIN_LAYERS, f"signal pins on {' '.join(sorted(layers))}")
    height = die[3] - die[1]
    for lane in range(4):
        ys = [y for n, (s, x, y) in side_of.items() if re.match(rf"^lane_(clk|data|valid|marker|rst_n){lane}", n)]
        middle = die[3] - height * (2 * lane + 1) / 8
        centre = sum(ys) / len(ys) if ys else float("nan")
        report.check(f"lane {lane} pins", bool(ys) and abs(centre - middle) < height / 32,
                     f"{len(ys)} pins centred at y {centre:.1f} um, middle of its quarter {middle:.1f}")
    clock = side_of.get("core_clk")
    report.check("core_clk pin", clock is not None and abs(clock[1] - (die[0] + die[2]) / 2) < 5,
                 f"at x {clock[1] if clock else float('nan'):.2f} um, middle of the south edge {(die[0] + die[2]) / 2:.2f}")
    supply = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = sorted({("north" if y / units > (die[1] + die[3]) / 2 else "south", layer)
                                   for layer, x, y in pin["ports"]})
    report.check("supply pins", all(supply.get(n) == [("north", "met5"), ("south", "met5")] for n in ("vccd1", "vssd1")),
                 f"{supply}")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", top in SIGNAL_LAYERS and settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"signals on {settings.get('MIN_ROUTING_LAYER')} to {top}, at most met4")

    check_chains(report, settings, masters, design, chain_path)


def check_chains(report, settings, masters, design, chain_path):
    components = design["components"]
    pins = design["pins"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(pins[pin]["direction"], "")
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        return next(((i, p) for i, p in design["nets"].get(net, []) if direction(i, p) == "OUTPUT"), None)

    def loads(net):
        return [(i, p) for i, p in design["nets"].get(net, []) if direction(i, p) == "INPUT"]

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return f"undriven {net}"
            instance, pin = source
            if instance == "PIN":
                return pin
            master = components[instance]["master"]
            if not CLOCK_PASS.search(master):
                return instance
            net = pin_net.get((instance, "CLK" if "dlclkp" in master else "A"))
        return "too deep"

    # The spare flops (spare_*) have every input tied for a later metal-only
    # change, so they stay off the chains.
    scan_flops = {n for n, c in components.items()
                  if "SCD" in masters[c["master"]]["pins"] and not n.startswith("spare_")}
    trees = {}

    def tree(instance):
        if instance not in trees:
            master = masters[components[instance]["master"]]
            clock_pin = "CLK_N" if "CLK_N" in master["pins"] else "CLK"
            trees[instance] = clock_root(pin_net.get((instance, clock_pin)))
        return trees[instance]

    def edge(instance):
        return "fall" if "CLK_N" in masters[components[instance]["master"]]["pins"] else "rise"

    def scan_only(instance, pin):
        """A load that only carries the chain: a scan input, or buffers to a scan output."""
        if instance == "PIN":
            return pin.startswith("scan_out")
        master = components[instance]["master"]
        if pin == "SCD" or ("__dlxt" in master and pin == "D"):
            return True
        if not BUFFER.search(master):
            return False
        out = pin_net.get((instance, "Y" if "inv" in master else "X"))
        return bool(out) and all(scan_only(i, p) for i, p in loads(out))

    def is_first_stage(instance):
        q_net = pin_net.get((instance, "Q"))
        sinks = [(i, p) for i, p in loads(q_net) if not scan_only(i, p)] if q_net else []
        if len(sinks) != 1 or sinks[0][1] != "D" or sinks[0][0] not in scan_flops:
            return False
        if tree(sinks[0][0]) != tree(instance):
            return False
        net = pin_net.get((instance, "D"))
        for _ in range(16):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return True
            master = components[source[0]]["master"]
            if "__conb_" in master:
                return True
            if source[0] in scan_flops:
                return tree(source[0]) != tree(instance)
            if not BUFFER.search(master):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    def next_element(net, out_port):
        """The next scan pin after a net, through buffers only."""
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for instance, pin in loads(current):
                    if instance == "PIN":
                        if pin == out_port:
                            return ("end", None)
                        continue
                    master = components[instance]["master"]
                    if pin == "SCD":
                        return ("flop", instance)
                    if "__dlxt" in master and pin == "D":
                        return ("lockup", instance)
                    if BUFFER.search(master):
                        following.append(pin_net.get((instance, "Y" if "__inv" in master or "__clkinv" in master else "X")))
            frontier = [n for n in following if n]
            if not frontier:
                break
        return (None, None)

    count = int(settings["SCAN_CHAINS"])
    in_nets = {pin: net for (instance, pin), net in pin_net.items() if instance == "PIN"}
    chains = []
    problems = []
    lockup_count = 0
    for k in range(count):
        net = in_nets.get(f"scan_in[{k}]")
        chain = []
        previous = None
        latched = False
        ended = False
        while net and len(chain) <= len(scan_flops):
            kind, instance = next_element(net, f"scan_out[{k}]")
            if kind == "end":
                ended = True
                break
            if kind == "lockup":
                latched = True
                lockup_count += 1
                net = pin_net.get((instance, "Q"))
                continue
            if kind != "flop":
                break
            if previous is not None and edge(previous) == "rise" and edge(instance) == "fall":
                problems.append(f"chain {k} passes from a rising to a falling edge at {instance}")
            elif previous is not None and tree(instance) != tree(previous) and not latched \
                    and edge(instance) == edge(previous):
                problems.append(f"chain {k} passes from {tree(previous)} to {tree(instance)} without a lock-up latch")
            chain.append(instance)
            previous = instance
            latched = False
            net = pin_net.get((instance, "Q"))
        if not ended:
            problems.append(f"chain {k} does not reach scan_out[{k}] after {len(chain)} flops")
        elif chain and is_first_stage(chain[-1]):
            problems.append(f"chain {k} ends on the synchronizer first stage {chain[-1]}")
        chains.append(chain)

    seen = set()
    repeated = 0
    for chain in chains:
        repeated += len(seen & set(chain))
        seen.update(chain)
    lengths = [len(c) for c in chains]
    mean = sum(lengths) / len(lengths) if lengths else 0
    report.check("scan chains", not problems and len(chains) == count,
                 f"{count} chains traced, {lockup_count} lock-up latches; {'; '.join(problems[:4]) or 'each from scan_in to scan_out'}")
    report.check("scan balance", mean > 0 and all(abs(n - mean) <= 0.05 * mean for n in lengths),
                 f"lengths {' '.join(map(str, lengths))}, mean {mean:.1f}, within 5%")
    report.check("scan coverage", seen == scan_flops and not repeated,
                 f"{len(seen)} of {len(scan_flops)} scan flops on a chain, {repeated} repeated")
    if chain_path:
        with open(chain_path) as chain_file:
            described = json.load(chain_file)["chains"]
        listed = [[e["cell"] for e in c["elements"] if "cell" in e] for c in described]
        report.check("chain description", listed == chains, "the chain file lists the traced order")


if __name__ == "__main__":
    sys.exit(main())
