"""Checks of the hand-off views against the routed layout and the block's own timing."""

import argparse
import csv
import os
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"

# sky130 GDS numbers of the routing layers, and the datatypes of drawing, pin and label
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
DEVICE_LAYERS = [(65, 20), (66, 20)]

ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
UNITS = 1000


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def finish(name, faults, summary):
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"check_handoff {name}: {plural(len(faults), 'fault')}")
    print(f"check_handoff {name}: {summary}")


# ports of the netlist, pins of the abstract and the models

def netlist_ports(path, design):
    """{bit name: direction} of the module's ports, buses taken bit by bit."""
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        return None
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M)
    for direction, high, low, names in declarations:
        for name in names.replace(",", " ").split():
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_lef(path, design):
    """Macro of a LEF: size in um, pins {name: {direction, use, shapes [(layer, box)]}} and obstructions."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if macro is None:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1).lower() if use else "signal",
            "shapes": layer_boxes(pin),
        }
    obstructions = []
    for section in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions += layer_boxes(section)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def layer_boxes(text):
    """[(layer, (x0, y0, x1, y1) in database units)] of the LAYER and RECT statements in a LEF section."""
    boxes = []
    layer = None
    for name, rect in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", text):
        if name:
            layer = name
        else:
            x0, y0, x1, y1 = (round(float(value) * UNITS) for value in rect.split())
            boxes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return boxes


def liberty_pins(cell):
    return {name: pin["direction"] for name, pin in cell["pins"].items()}


def compare_ports(label, found, expected, faults):
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label}: port {name} missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            faults.append(f"{label}: {name} is {found[name]}, the netlist has {expected[name]}")


# the routed DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die box and pins {name: {direction, use, special, shapes [(layer, box)]}} of a DEF, with
    the met5 special wires [(net, box)]."""
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(value) for value in re.search(
        r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pin = {"direction": "none", "use": "signal", "special": "SPECIAL" in tokens, "shapes": []}
        ports = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1].lower()
            elif token == "USE":
                pin["use"] = tokens[index + 1].lower()
            elif token == "PORT":
                ports.append({"layers": []})
            elif token == "LAYER":
                if not ports:
                    ports.append({"layers": []})
                corners = [int(value) for value in tokens[index + 2:index + 6]]
                ports[-1]["layers"].append((tokens[index + 1], corners))
                index += 5
            elif token in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    ports.append({"layers": []})
                ports[-1]["at"] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3])
                index += 3
            index += 1
        for port in ports:
            x, y, orientation = port.get("at", (0, 0, "N"))
            for layer, (x0, y0, x1, y1) in port["layers"]:
                corners = [ORIENTATIONS[orientation](x0, y0), ORIENTATIONS[orientation](x1, y1)]
                xs = [x + point[0] for point in corners]
                ys = [y + point[1] for point in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin

    wires = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    net = None
    for line in (special.group(1).splitlines() if special else []):
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(rf"\b{SUPPLY_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(\S+)\s+(\S+)\s*\)", line)
        if wire:
            width, x0, y0 = (int(value) for value in wire.groups()[:3])
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            half = width // 2
            if y0 == y1:
                wires.append((net, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
            else:
                wires.append((net, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
    return {"units": units, "die": die, "pins": pins, "wires": wires}


def edge_of(box, die, tolerance):
    """The outline edge that a pin shape touches: north, south, east, west or None."""
    x0, y0, x1, y1 = die
    if abs(box[1] - y0) <= tolerance:
        return "south"
    if abs(box[3] - y1) <= tolerance:
        return "north"
    if abs(box[0] - x0) <= tolerance:
        return "west"
    if abs(box[2] - x1) <= tolerance:
        return "east"
    return None


def offset(box, other):
    return max(abs(a - b) for a, b in zip(box, other)) / UNITS


def routing_spacing(tech_lef):
    """Minimum spacing of each routing layer in database units, from the technology LEF."""
    with open(tech_lef) as lef:
        text = lef.read()
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        if "ROUTING" not in body:
            continue
        match = (re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
                 or re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+WIDTH\s+0\s+([\d.]+)", body))
        if match:
            spacing[name] = round(float(match.group(1)) * UNITS)
    return spacing


# files and ports

def check_files(args):
    faults = []
    views = sorted(set(args.views))
    for path in views:
        try:
            with open(path, "rb") as view:
                head = view.read(4)
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        if not head:
            faults.append(f"{path}: empty")
        elif path.endswith(".gds") and head != GDS_HEADER:
            faults.append(f"{path}: no GDS header")
        elif path.endswith((".lef", ".lib", ".sdc")):
            with open(path) as view:
                first = view.readline() + view.readline()
            if "Generated by make handoff" not in first:
                faults.append(f"{path}: no header naming make handoff")
    if faults:
        finish("files", faults, "")

    ports = netlist_ports(args.netlist, args.design)
    if not ports:
        sys.exit(f"check_handoff files: no module {args.design} with ports in {args.netlist}")
    power_ports = netlist_ports(args.power_netlist, args.design) or {}
    for name in args.supply:
        if power_ports.get(name) != "inout":
            faults.append(f"{args.power_netlist}: supply port {name} missing")
    compare_ports(args.power_netlist, {name: direction for name, direction in power_ports.items()
                                       if name not in args.supply}, ports, faults)

    abstract = read_lef(args.lef, args.design)
    if abstract is None:
        faults.append(f"{args.lef}: no macro {args.design}")
    else:
        compare_ports(args.lef, {name: pin["direction"] for name, pin in abstract["pins"].items()
                                 if pin["use"] not in ("power", "ground")}, ports, faults)
    for path in args.liberty:
        cell = read_liberty(path, args.design)
        if cell is None:
            faults.append(f"{path}: no cell {args.design}")
            continue
        compare_ports(path, liberty_pins(cell), ports, faults)
        for name in args.supply:
            if name not in cell["pg_pins"]:
                faults.append(f"{path}: supply pin {name} missing")
    finish("files", faults, f"{plural(len(views), 'view')} present, the same {len(ports)} ports in both netlists, "
                            f"the abstract and {plural(len(args.liberty), 'model')}")


# abstract against the DEF

def check_abstract(args):
    import klayout.db as db

    faults = []
    tolerance = round(args.tolerance * UNITS)
    abstract = read_lef(args.lef, args.design)
    if abstract is None:
        finish("abstract", [f"{args.lef}: no macro {args.design}"], "")
    layout = read_def(args.def_file)
    if layout["units"] != UNITS:
        finish("abstract", [f"{args.def_file}: {layout['units']} units a micron, the check takes {UNITS}"], "")
    die = layout["die"]
    width, height = (die[2] - die[0]) / UNITS, (die[3] - die[1]) / UNITS
    if abstract["size"] is None or abs(abstract["size"][0] - width) * UNITS > tolerance \
            or abs(abstract["size"][1] - height) * UNITS > tolerance:
        faults.append(f"{args.lef}: size {abstract['size']} against the DEF's outline {width} by {height} um")

    # signal pins: layer, edge and position
    lef_pins = abstract["pins"]
    signals = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    worst = 0.0
    for name in sorted(signals):
        pin = signals[name]
        if name not in lef_pins:
            faults.append(f"{args.lef}: pin {name} missing")
            continue
        found = lef_pins[name]
        if found["direction"] != pin["direction"]:
            faults.append(f"{args.lef}: pin {name} is {found['direction']}, the DEF has {pin['direction']}")
        if len(found["shapes"]) != len(pin["shapes"]):
            faults.append(f"{args.lef}: pin {name} has {len(found['shapes'])} shapes, the DEF {len(pin['shapes'])}")
            continue
        for (layer, box), (def_layer, def_box) in zip(sorted(found["shapes"]), sorted(pin["shapes"])):
            if layer != def_layer:
                faults.append(f"{args.lef}: pin {name} on {layer}, the DEF has {def_layer}")
                continue
            edge = edge_of(def_box, die, tolerance)
            if edge is None:
                faults.append(f"{args.def_file}: pin {name} does not touch the outline")
            elif edge_of(box, die, tolerance) != edge:
                faults.append(f"{args.lef}: pin {name} is not on the {edge} edge")
            distance = offset(box, def_box)
            worst = max(worst, distance)
            if distance * UNITS > tolerance:
                faults.append(f"{args.lef}: pin {name} off its DEF position by {distance:.3f} um")
    for name in sorted(set(lef_pins) - set(layout["pins"])):
        faults.append(f"{args.lef}: pin {name} is no pin of the DEF")

    # supply pins on met5, where the DEF has them
    supply_boxes = []
    for name in args.supply:
        if name not in lef_pins or lef_pins[name]["use"] not in ("power", "ground"):
            faults.append(f"{args.lef}: supply pin {name} missing")
            continue
        expected = sorted(layout["pins"].get(name, {}).get("shapes", []))
        found = sorted(lef_pins[name]["shapes"])
        if {layer for layer, _ in found} != {SUPPLY_LAYER}:
            faults.append(f"{args.lef}: supply pin {name} on {sorted({layer for layer, _ in found})}, "
                          f"not on {SUPPLY_LAYER} alone")
        if len(found) != len(expected) or any(offset(a[1], b[1]) * UNITS > tolerance for a, b in zip(found, expected)):
            faults.append(f"{args.lef}: supply pin {name} differs from the DEF's")
        supply_boxes += [box for _, box in found]

    # obstructions
    spacing = routing_spacing(args.tech_lef)
    outline = db.Region(db.Box(*die))
    covered = {}
    for layer, box in abstract["obstructions"]:
        covered.setdefault(layer, db.Region()).insert(db.Box(*box))
    for layer in ["li1"] + ROUTING_LAYERS + [SUPPLY_LAYER]:
        covered[layer] = covered.get(layer, db.Region()).merged()

    def first_point(region):
        box = region.bbox()
        return f"({box.left / UNITS:.3f}, {box.bottom / UNITS:.3f})"

    opened = {}
    for layer in ["li1"] + ROUTING_LAYERS:
        pins = db.Region()
        allowed = db.Region()
        for found in lef_pins.values():
            for pin_layer, box in found["shapes"]:
                if pin_layer == layer:
                    pins.insert(db.Box(*box))
                    allowed.insert(db.Box(*box).enlarged(spacing[layer] + tolerance, spacing[layer] + tolerance))
        open_area = outline - covered[layer]
        stray = open_area - allowed
        if not stray.is_empty():
            faults.append(f"{args.lef}: {layer} open over {stray.area() / UNITS ** 2:.3f} um2 away from the pins, "
                          f"first at {first_point(stray)}")
        blocked = pins & covered[layer]
        if not blocked.is_empty():
            faults.append(f"{args.lef}: {layer} obstruction over a pin at {first_point(blocked)}")
        opened[layer] = open_area.area() / UNITS ** 2

    supply = db.Region()
    for box in supply_boxes:
        supply.insert(db.Box(*box))
    drawn = db.Region()
    for _, box in layout["wires"]:
        drawn.insert(db.Box(*box))
    bare = (drawn - supply) - covered[SUPPLY_LAYER]
    if drawn.is_empty():
        faults.append(f"{args.def_file}: no {SUPPLY_LAYER} wires")
    elif not bare.is_empty():
        faults.append(f"{args.lef}: {SUPPLY_LAYER} shapes that are no pins lie open at {first_point(bare)}")
    if not (supply & covered[SUPPLY_LAYER]).is_empty():
        faults.append(f"{args.lef}: {SUPPLY_LAYER} obstruction over a supply pin at "
                      f"{first_point(supply & covered[SUPPLY_LAYER])}")

    finish("abstract", faults,
           f"{plural(len(signals), 'signal pin')} on their DEF layer, edge and position (worst {worst:.3f} um, "
           f"tolerance {args.tolerance} um), supplies {' '.join(args.supply)} on {SUPPLY_LAYER}; "
           f"open area " + ", ".join(f"{layer} {area:.2f} um2" for layer, area in opened.items()) +
           "; every other shape on met5 closed")


# GDS against the DEF

def check_layout(args):
    import klayout.db as db

    faults = []
    tolerance = round(args.tolerance * UNITS)
    layout = read_def(args.def_file)
    gds = db.Layout()
    gds.read(args.gds)
    scale = round(1 / gds.dbu / UNITS) if gds.dbu else 0
    if scale != 1:
        finish("layout", [f"{args.gds}: database unit {gds.dbu} um, the check takes {1 / UNITS}"], "")
    tops = gds.top_cells()
    if [cell.name for cell in tops] != [args.design]:
        finish("layout", [f"{args.gds}: top cells {[cell.name for cell in tops]}, expected {args.design}"], "")
    top = tops[0]

    # SRAM masters from their own layout, not empty
    used = {gds.cell(instance.cell_index).name for instance in top.each_inst()}
    macro_shapes = {}
    for name in args.macro:
        cell = gds.cell(name)
        if cell is None or name not in used:
            faults.append(f"{args.gds}: macro {name} not placed")
            continue
        count = 0
        for number, datatype in DEVICE_LAYERS:
            index = gds.find_layer(number, datatype)
            if index is not None:
                count += sum(gds.cell(child).shapes(index).size() for child in cell.called_cells() + [cell.cell_index()])
        macro_shapes[name] = count
        if count == 0:
            faults.append(f"{args.gds}: macro {name} has no diffusion or poly, it is empty")

    labels = {}
    for layer, number in GDS_LAYERS.items():
        index = gds.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append((layer, shape.text.x, shape.text.y))

    def region(layer, datatype, box):
        """The top cell's own shapes on a layer that touch a box."""
        found = db.Region()
        index = gds.find_layer(GDS_LAYERS[layer], datatype)
        if index is not None:
            for shape in top.shapes(index).each_touching(box):
                if shape.polygon is not None:
                    found.insert(shape.polygon)
        return found

    worst = 0.0
    for name in sorted(layout["pins"]):
        for layer, box in layout["pins"][name]["shapes"]:
            centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            near = [(abs(x - centre[0]) + abs(y - centre[1])) / UNITS
                    for label_layer, x, y in labels.get(name, []) if label_layer == layer]
            if not near or min(near) * UNITS > tolerance:
                faults.append(f"{args.gds}: no label {name} on {layer} ({GDS_LAYERS[layer]}/{LABEL}) at its DEF "
                              f"position ({centre[0] / UNITS:.3f}, {centre[1] / UNITS:.3f})")
                continue
            worst = max(worst, min(near))
            shape = db.Box(*box)
            if not (db.Region(shape) - region(layer, PIN, shape)).is_empty():
                faults.append(f"{args.gds}: pin {name} has no full {layer} pin shape ({GDS_LAYERS[layer]}/{PIN})")
            if not (db.Region(shape) - region(layer, DRAWING, shape)).is_empty():
                faults.append(f"{args.gds}: pin {name} has no {layer} drawing under it ({GDS_LAYERS[layer]}/{DRAWING})")
    for name in sorted(set(labels) - set(layout["pins"])):
        faults.append(f"{args.gds}: label {name} is no pin of the DEF")

    finish("layout", faults,
           f"top cell {args.design}, {plural(len(layout['pins']), 'pin')} labelled on their layer at the DEF "
           f"position (worst {worst:.3f} um, tolerance {args.tolerance} um) with pin and drawing shapes; macros " +
           ", ".join(f"{name} {count} diffusion and poly shapes in its cells" for name, count in macro_shapes.items()))


# timing model against the block's own timing

def read_liberty(path, design):
    """The design's cell: pins {name: {direction, capacitance, timing [groups]}} and supply pins, with tables
    as (indices by variable, values)."""
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*{(.*?)}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*{{', text)
    if start is None:
        return None
    cell_body = group_body(text, start.end())
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{', cell_body):
        body = group_body(cell_body, match.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", body, re.M)
        timing = []
        for group in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
            timing.append(timing_group(group_body(body, group.end()), templates))
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "none",
            "capacitance": float(capacitance.group(1)) if capacitance else None,
            "timing": timing,
        }
    pg_pins = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)', cell_body))
    return {"pins": pins, "pg_pins": pg_pins}


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def timing_group(body, templates):
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
    kind = re.search(r"timing_type\s*:\s*(\w+)", body)
    group = {
        "related": related.group(1) if related else None,
        "type": kind.group(1) if kind else "combinational",
        "early": "sdf_cond" in body,
        "tables": {},
    }
    for table, template in re.findall(r"\b(\w+)\s*\(\s*(\w+)\s*\)\s*{", body):
        if table in ("timing",):
            continue
        table_body = group_body(body, re.search(rf"\b{table}\s*\(\s*{template}\s*\)\s*{{", body).end())
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table_body)]
        axes = [] if template == "scalar" else list(templates[template])
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', table_body):
            axes[int(number) - 1] = (axes[int(number) - 1][0], [float(value) for value in values.split(",")])
        group["tables"][table] = (axes, rows)
    return group


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and at > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - x0) / (x1 - x0)


def evaluate(table, at):
    """A table's value at {variable: value}, linear between its points as STA reads it."""
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], at[axes[0][0]])
    column = [interpolate(axes[1][1], row, at[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, at[axes[0][0]])


def check_model(args):
    name = f"model {os.path.basename(args.liberty)}"
    faults = []
    cell = read_liberty(args.liberty, args.design)
    if cell is None:
        finish(name, [f"{args.liberty}: no cell {args.design}"], "")
    pins = cell["pins"]
    with open(args.sdc) as sdc:
        load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", sdc.read(), re.M)
    if load is None:
        finish(name, [f"{args.sdc}: no set_load on the outputs"], "")
    load = float(load.group(1))
    rows = []
    with open(args.timing) as timing:
        for row in csv.reader(timing, delimiter="\t"):
            if row and not row[0].startswith("#"):
                rows.append(row)
    if not rows:
        finish(name, [f"{args.timing}: no rows"], "")

    def within(model, block):
        return abs(model - block) <= max(args.tolerance_ps / 1000, abs(block) * args.tolerance_pct / 100)

    def groups(port, related, kinds, early=None):
        found = [group for group in pins.get(port, {}).get("timing", [])
                 if group["related"] == related and group["type"] in kinds
                 and (early is None or group["early"] == early)]
        return found

    compared = {}
    worst = {}

    def compare(kind, what, model, block):
        compared[kind] = compared.get(kind, 0) + 1
        difference = model - block
        if abs(difference) > abs(worst.get(kind, 0.0)):
            worst[kind] = difference
        if not within(model, block):
            faults.append(f"{args.liberty}: {what} is {model:.4f} ns in the model, {block:.4f} ns in the block")

    # setup and hold of the clocked inputs, at zero slew on data and clock
    checked = set()
    zero = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    for row in rows:
        if row[0] != "check":
            continue
        _, port, clock, check, transition, value = row[:6]
        checked.add((port, clock, check))
        found = groups(port, clock, {f"{check}_rising"})
        table = f"{transition}_constraint"
        if not found or table not in found[0]["tables"]:
            faults.append(f"{args.liberty}: no {check} arc from {clock} to {port} ({transition})")
            continue
        model = max(evaluate(group["tables"][table], zero) for group in found if table in group["tables"])
        compare("setup and hold", f"{check} of {port} to {clock} ({transition})", model, float(value))
    for port, pin in pins.items():
        for group in pin["timing"]:
            kind = group["type"].replace("_rising", "")
            if kind in ("setup", "hold") and any(row[0] == "check" and row[1] == port for row in rows) \
                    and (port, group["related"], kind) not in checked:
                faults.append(f"{args.liberty}: {kind} arc from {group['related']} to {port}, which the block "
                              f"does not time")

    # clock-to-output of the clocked outputs and the forwarded clock, at zero clock slew and the SDC's load;
    # the model's arcs carry no derate, so they are held to the block's delays without it
    for row in rows:
        if row[0] == "output" and row[3] == "nominal":
            _, port, clock, _, kind, transition, value = row[:7]
            early = kind == "min"
            found = groups(port, clock, {"rising_edge"}, early) or groups(port, clock, {"rising_edge"})
            what = f"{'earliest' if early else 'latest'} {transition} of {port} from {clock}"
        elif row[0] == "clock" and row[2] == "nominal" and row[1] in pins \
                and pins[row[1]]["direction"] == "output":
            _, port, _, kind, transition, value = row[:6]
            early = kind == "min"
            clock = next((group["related"] for group in pins[port]["timing"]), None)
            found = groups(port, clock, {"combinational"}, early) or groups(port, clock, {"combinational"})
            what = f"{'earliest' if early else 'latest'} {transition} of the forwarded clock {port}"
        else:
            continue
        table = f"cell_{transition}"
        if not found or table not in found[0]["tables"]:
            faults.append(f"{args.liberty}: no arc from {clock} to {port} ({transition})")
            continue
        at = {"input_net_transition": 0.0, "total_output_net_capacitance": (pins[port]["capacitance"] or 0.0) + load}
        compare("outputs", what, evaluate(found[0]["tables"][table], at), float(value))

    # insertion delay of each clock tree, without derate
    for row in rows:
        if row[0] != "clock" or row[2] != "nominal" or row[1] not in pins or pins[row[1]]["direction"] != "input":
            continue
        _, port, _, kind, transition, value = row[:6]
        found = groups(port, None, {f"{kind}_clock_tree_path"})
        table = f"cell_{transition}"
        if not found or table not in found[0]["tables"]:
            faults.append(f"{args.liberty}: no {kind}_clock_tree_path on {port} ({transition})")
            continue
        compare("clock trees", f"{kind} insertion delay of {port} ({transition})",
                evaluate(found[0]["tables"][table], {"input_net_transition": 0.0}), float(value))

    for port, pin in pins.items():
        if pin["direction"] == "input" and not pin["capacitance"]:
            faults.append(f"{args.liberty}: input {port} has no capacitance")

    bounded = sorted({row[1] for row in rows if row[0] == "bound"})
    finish(name, faults,
           "; ".join(f"{kind} {compared[kind]} compared, worst {worst.get(kind, 0.0) * 1000:+.1f} ps"
                     for kind in compared) +
           f" (tolerance {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%); {len(bounded)} bounded ports "
           f"not in the model")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="every view present, and the same ports everywhere")
    files.add_argument("--design", required=True)
    files.add_argument("--netlist", required=True)
    files.add_argument("--power-netlist", required=True)
    files.add_argument("--lef", required=True)
    files.add_argument("--liberty", action="append", default=[])
    files.add_argument("--supply", action="append", default=[])
    files.add_argument("views", nargs="+")

    abstract = commands.add_parser("abstract", help="the LEF abstract against the routed DEF")
    abstract.add_argument("--design", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--tech-lef", required=True)
    abstract.add_argument("--supply", action="append", default=[])
    abstract.add_argument("--tolerance", type=float, default=0.005, help="um")

    layout = commands.add_parser("layout", help="the GDS against the routed DEF")
    layout.add_argument("--design", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--macro", action="append", default=[])
    layout.add_argument("--tolerance", type=float, default=0.005, help="um")

    model = commands.add_parser("model", help="a timing model against the block's own timing")
    model.add_argument("--design", required=True)
    model.add_argument("--liberty", required=True)
    model.add_argument("--timing", required=True, help="the block's own timing at the model's corner")
    model.add_argument("--sdc", required=True, help="the constraints the model was written from")
    model.add_argument("--tolerance-ps", type=float, default=5.0)
    model.add_argument("--tolerance-pct", type=float, default=1.0)

    args = parser.parse_args()
    {"files": check_files, "abstract": check_abstract, "layout": check_layout, "model": check_model}[args.command](args)


if __name__ == "__main__":
    main()
