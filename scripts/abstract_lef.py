"""Abstract of the routed block for the top: the written abstract's pins with obstructions that leave only the pins open."""

import argparse
import re
import sys

import klayout.db as db

UNITS = 1000
CLOSED_LAYERS = ["nwell", "pwell", "li1"]
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"


def microns(value):
    return round(float(value) * UNITS)


def layer_spacing(tech_lef):
    """Minimum spacing of each routing layer in database units."""
    spacing = {}
    with open(tech_lef) as lef:
        text = lef.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+WIDTH\s+0\s+([\d.]+)", body)
        if plain or table:
            spacing[name] = microns((plain or table).group(1))
    return spacing


def supply_shapes(def_file, layer):
    """Rectangles of the special nets' wires on one layer, by net."""
    shapes = {}
    net = None
    with open(def_file) as layout:
        inside = False
        for line in layout:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            wire = re.search(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not wire:
                continue
            width, x0, y0 = (int(value) for value in wire.groups()[:3])
            x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
            y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
            half = width // 2
            if y0 == y1:
                box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            shapes.setdefault(net, db.Region()).insert(box)
    return shapes


def macro_pins(text, design):
    """Outline, {layer: Region} of signal pins and {net: Region} of supply pins on each layer."""
    macro = re.search(rf"^MACRO\s+{design}\s*$(.*?)^END\s+{design}\s*$", text, re.M | re.S)
    if macro is None:
        sys.exit(f"abstract: no macro {design}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    outline = db.Box(0, 0, microns(size.group(1)), microns(size.group(2)))
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        supply = use is not None and use.group(1) in ("POWER", "GROUND")
        layer = None
        for token in re.findall(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", body):
            if token[0]:
                layer = token[0]
                continue
            box = db.Box(*(microns(value) for value in token[1].split()))
            if supply:
                supplies.setdefault(layer, {}).setdefault(name, db.Region()).insert(box)
            else:
                signals.setdefault(layer, db.Region()).insert(box)
    return outline, signals, supplies


def enlarged(region, distance):
    """Each rectangle of a region grown by a distance on every side."""
    grown = db.Region()
    for polygon in region.each():
        grown.insert(polygon.bbox().enlarged(distance, distance))
    return grown


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region().each():
        if not polygon.is_box():
            sys.exit(f"abstract: obstruction piece {polygon} is no rectangle")
        boxes.append(polygon.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--written", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.written) as written:
        text = written.read()
    outline, signals, supplies = macro_pins(text, args.design)
    spacing = layer_spacing(args.tech_lef)
    whole = db.Region(outline)

    # Each signal pin stays open with a border of its layer's spacing, so the
    # top's wire can land on it from outside. Only the pin's own wire lies
    # within that border, since the block's DRC holds every other shape a
    # spacing away.
    obstructions = {layer: whole.dup() for layer in CLOSED_LAYERS}
    for layer in ROUTING_LAYERS:
        opening = enlarged(signals.get(layer, db.Region()), spacing[layer]) & whole
        obstructions[layer] = whole - opening

    # met5 is closed but for the supply pins and the strips that lead from a
    # pin's end or side straight to the outline without passing another shape.
    drawn = db.Region()
    for region in supply_shapes(args.def_file, SUPPLY_LAYER).values():
        drawn += region
    pins = db.Region()
    for region in supplies.get(SUPPLY_LAYER, {}).values():
        pins += region
    if pins.is_empty():
        sys.exit(f"abstract: no supply pins on {SUPPLY_LAYER}")
    opening = pins.dup()
    for pin in pins.each():
        box = pin.bbox()
        leads = [
            db.Box(outline.left, box.bottom, box.left, box.top),
            db.Box(box.right, box.bottom, outline.right, box.top),
            db.Box(box.left, outline.bottom, box.right, box.bottom),
            db.Box(box.left, box.top, box.right, outline.top),
        ]
        for lead in leads:
            if lead.width() <= 0 or lead.height() <= 0:
                continue
            if (db.Region(lead) & enlarged(drawn - db.Region(box), spacing[SUPPLY_LAYER])).is_empty():
                opening.insert(lead)
    obstructions[SUPPLY_LAYER] = whole - opening

    lines = ["  OBS"]
    for layer in CLOSED_LAYERS + ROUTING_LAYERS + [SUPPLY_LAYER]:
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(obstructions[layer]):
            lines.append(f"      RECT {box.left / UNITS:.3f} {box.bottom / UNITS:.3f} "
                         f"{box.right / UNITS:.3f} {box.top / UNITS:.3f} ;")
    lines.append("  END")
    body, count = re.subn(r"^  OBS\s*$.*?^  END\s*$", lambda match: "\n".join(lines), text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"abstract: {count} obstruction sections in {args.written}, expected one")

    # The writer's own first line names it and its build, so it gives way to ours.
    body = re.sub(r"\A#[^\n]*\n", "", body)
    header = f"# Generated by make handoff: abstract of {args.design} from the routed layout. Do not edit.\n"
    with open(args.output, "w") as output:
        output.write(header + body)
    counts = ", ".join(f"{layer} {len(rectangles(obstructions[layer]))}" for layer in ROUTING_LAYERS + [SUPPLY_LAYER])
    print(f"abstract: {args.output}, obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
