"""Picture of a functional change on the layout: the changed cells of one routed DEF against another."""

import argparse
import collections
import re

import congestion_map
from congestion_map import INK, MACRO_EDGE, MACRO_FILL, PAPER, Canvas, blend, fail, read_def, read_lef

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
FLOP = re.compile(r"__(s|e|se)?df")
BUFFER = re.compile(r"__(clk)?buf_\d+$")
TAP_NAME = re.compile(r"^eco\d+_tap_\d+$")
CONE_NAME = re.compile(r"^eco\d+_")
MUX_NAME = re.compile(r"_scan_mux_")

KINDS = ["repeater", "tap", "logic", "flop", "master"]
LABELS = {
    "logic": "NEW LOGIC, SCAN MUX",
    "flop": "NEW FLOP",
    "tap": "NET TAP",
    "repeater": "REPEATER",
    "master": "RESIZED OR SWAPPED",
}
COLOURS = {
    "logic": (220, 30, 30),
    "flop": (150, 45, 215),
    "tap": (0, 155, 70),
    "repeater": (255, 150, 0),
    "master": (0, 110, 235),
}
MOVED_COLOUR = (0, 200, 220)
DENSITY_COLOURS = [(0.0, PAPER), (1.0, (170, 180, 202))]
CELL_FILL, CELL_EDGE = (226, 230, 238), (178, 186, 204)
ZOOM_EDGE = (20, 20, 20)
CORE_EDGE = (110, 110, 110)
ZOOM_PAD = 10


def kind_of(name, master):
    if TAP_NAME.match(name):
        return "tap"
    if FLOP.search(master):
        return "flop"
    if BUFFER.search(master) and not CONE_NAME.match(name):
        return "repeater"
    return "logic"


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def label_of(name):
    return re.sub(r"\$_.*", "", name).replace("\\", "").replace("[", "(").replace("]", ")")


def read_core(path):
    """Box around the placement rows of a DEF, or None without rows."""
    rows = []
    for line in congestion_map.lines_of(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            break
        if words[:1] == ["ROW"] and len(words) >= 12 and words[6] == "DO":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
    if not rows:
        return None
    heights = sorted({y for _, y, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    return min(x for x, _, _ in rows), heights[0], max(end for *_, end in rows), heights[-1] + pitch


def load(path):
    units, die, _, components = read_def(path, names=True)
    if not components:
        fail(f"{path} has no placed components")
    placed = {}
    for name, master, x, y, orient in components:
        placed[name] = (master, x, y, orient)
    return units, die, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--zoom-width", type=float, default=480.0)
    parser.add_argument("--zoom-height", type=float, default=200.0)
    parser.add_argument("--title")
    args = parser.parse_args()
    congestion_map.PROGRAM = "eco_picture"

    _, masters = read_lef(args.lef)
    units, die, released = load(args.released)
    changed_units, changed_die, changed = load(args.changed)
    core = read_core(args.changed)
    if changed_units != units:
        fail(f"{args.released} and {args.changed} have different units")
    for master, *_ in list(released.values()) + list(changed.values()):
        if master not in masters:
            fail(f"master {master} is in no LEF given")

    def box_of(master, x, y, orient):
        _, width, height = masters[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # comparison
    added, removed, swapped, moved = [], [], [], []
    physical = collections.Counter()
    for name, (master, x, y, orient) in changed.items():
        before = released.get(name)
        if before is None:
            if PHYSICAL.search(master):
                physical["added"] += 1
            else:
                added.append(name)
            continue
        if before[0] != master:
            if PHYSICAL.search(master) or PHYSICAL.search(before[0]):
                physical["master changed"] += 1
            else:
                swapped.append(name)
        if before[1:] != (x, y, orient):
            if PHYSICAL.search(master):
                physical["moved"] += 1
            else:
                moved.append(name)
    for name, (master, *_) in released.items():
        if name not in changed:
            if PHYSICAL.search(master):
                physical["removed"] += 1
            else:
                removed.append(name)
    if not (added or removed or swapped or moved):
        fail(f"no cell of {args.changed} differs from {args.released}")

    # summary
    kinds = {name: kind_of(name, changed[name][0]) for name in added}
    kinds.update((name, "master") for name in swapped)
    counts = collections.Counter(kinds.values())
    muxes = sum(1 for name in added if kinds[name] == "logic" and MUX_NAME.search(name))
    resized = sum(1 for name in swapped if function_of(released[name][0]) == function_of(changed[name][0]))
    print(f"components: released {len(released)}, changed {len(changed)}")
    print(f"added {len(added)}: logic {counts['logic'] - muxes}, scan multiplexers {muxes}, flops {counts['flop']}, "
          f"net taps {counts['tap']}, repeaters {counts['repeater']}")
    print(f"removed {len(removed)}, master changed {len(swapped)} (resized {resized}, swapped "
          f"{len(swapped) - resized}), moved {len(moved)}")
    for name in swapped:
        print(f"  {name}: {released[name][0]} -> {changed[name][0]}")
    for name in removed + moved:
        print(f"  {'removed' if name in removed else 'moved'}: {name} {released[name][0]}")
    print("fill, decap and well taps, not drawn: " + ", ".join(
        f"{what} {physical[what]}" for what in ("added", "removed", "master changed", "moved")))
    if changed_die != die:
        print(f"die differs: released {die}, changed {changed_die}")

    # marked cells, changed layout unless removed
    marks = [(kinds[name], box_of(*changed[name]), name) for name in added + swapped]
    marks += [("moved", box_of(*changed[name]), name) for name in moved if name not in swapped]
    marks += [("removed", box_of(*released[name]), name) for name in removed]
    marks.sort(key=lambda mark: KINDS.index(mark[0]) if mark[0] in KINDS else len(KINDS))

    # Zoom window holding the most marked cells. The search uses a window
    # smaller by a pad on each side, so no marked cell or its name sits on
    # the edge of the zoom.
    zoom_width, zoom_height = round(args.zoom_width * units), round(args.zoom_height * units)
    pad = round(ZOOM_PAD * units)
    centres = [((x1 + x2) // 2, (y1 + y2) // 2) for _, (x1, y1, x2, y2), _ in marks]
    best = []
    for left_edge, _ in centres:
        for _, bottom_edge in centres:
            inside = [(x, y) for x, y in centres if left_edge <= x <= left_edge + zoom_width - 2 * pad
                      and bottom_edge <= y <= bottom_edge + zoom_height - 2 * pad]
            if len(inside) > len(best):
                best = inside
    left, bottom, right, top = changed_die
    middle_x = (min(x for x, _ in best) + max(x for x, _ in best)) // 2
    middle_y = (min(y for _, y in best) + max(y for _, y in best)) // 2
    zoom_left = min(max(left, middle_x - zoom_width // 2), right - zoom_width)
    zoom_bottom = min(max(bottom, middle_y - zoom_height // 2), top - zoom_height)
    zoom = (zoom_left, zoom_bottom, zoom_left + zoom_width, zoom_bottom + zoom_height)

    def seen(x1, y1, x2, y2):
        return x1 < zoom[2] and x2 > zoom[0] and y1 < zoom[3] and y2 > zoom[1]

    shown = sum(1 for _, rect, _ in marks if seen(*rect))
    print(f"zoom ({zoom[0] / units:.1f}, {zoom[1] / units:.1f}) to ({zoom[2] / units:.1f}, {zoom[3] / units:.1f}) um: "
          f"{shown} of {len(marks)} marked cells")

    # page
    margin = max(12, args.width // 80)
    scale = max(2, args.width // 500)
    panel_width = args.width - 2 * margin
    die_scale = panel_width / (right - left)
    die_height = round((top - bottom) * die_scale)
    zoom_scale = panel_width / zoom_width
    zoom_panel_height = round(zoom_height * zoom_scale)
    die_top = margin + (7 * scale if args.title else 0)
    zoom_title_top = die_top + die_height + margin
    zoom_top = zoom_title_top + 7 * scale
    legend_top = zoom_top + zoom_panel_height + margin
    canvas = Canvas(args.width, legend_top + 2 * 9 * scale + margin)

    def view(origin_x, origin_y, pixels_per_unit, panel_top, panel_height):
        def place(x1, y1, x2, y2):
            return (margin + round((x1 - origin_x) * pixels_per_unit),
                    panel_top + panel_height - round((y2 - origin_y) * pixels_per_unit),
                    margin + round((x2 - origin_x) * pixels_per_unit),
                    panel_top + panel_height - round((y1 - origin_y) * pixels_per_unit))
        return place

    def clipped(x1, y1, x2, y2, panel):
        return max(x1, panel[0]), max(y1, panel[1]), min(x2, panel[2]), min(y2, panel[3])

    def marker(x1, y1, x2, y2, colour, least, panel):
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        half = least // 2
        x1, y1, x2, y2 = min(x1, x - half), min(y1, y - half), max(x2, x + half + 1), max(y2, y + half + 1)
        if colour is None:
            canvas.frame(*clipped(x1, y1, x2, y2, panel), INK, 2)
            return
        canvas.fill(*clipped(x1 - 1, y1 - 1, x2 + 1, y2 + 1, panel), INK)
        canvas.fill(*clipped(x1, y1, x2, y2, panel), colour)

    def colour_of(kind):
        return COLOURS.get(kind, MOVED_COLOUR if kind == "moved" else None)

    cells = [box_of(*place) for place in changed.values()
             if not PHYSICAL.search(place[0]) and masters[place[0]][0] != "BLOCK"]
    macros = [(name, box_of(*place)) for name, place in changed.items() if masters[place[0]][0] == "BLOCK"]

    # whole die: cell density in bins of a few pixels
    die_box = view(left, bottom, die_scale, die_top, die_height)
    die_panel = die_box(left, bottom, right, top)
    step = 4 / die_scale
    columns, rows = int((right - left) / step) + 1, int((top - bottom) / step) + 1
    area = [0.0] * (columns * rows)
    for x1, y1, x2, y2 in cells:
        for row in range(int((y1 - bottom) / step), int((y2 - 1 - bottom) / step) + 1):
            height = min(y2, bottom + (row + 1) * step) - max(y1, bottom + row * step)
            for column in range(int((x1 - left) / step), int((x2 - 1 - left) / step) + 1):
                width = min(x2, left + (column + 1) * step) - max(x1, left + column * step)
                area[row * columns + column] += width * height
    for index, value in enumerate(area):
        if value:
            row, column = divmod(index, columns)
            x1, y1 = left + column * step, bottom + row * step
            canvas.fill(*clipped(*die_box(x1, y1, x1 + step, y1 + step), die_panel),
                        blend(DENSITY_COLOURS, value / (step * step)))
    for name, rect in macros:
        x1, y1, x2, y2 = die_box(*rect)
        canvas.fill(x1, y1, x2, y2, MACRO_FILL)
        canvas.frame(x1, y1, x2, y2, MACRO_EDGE, 2)
        text = label_of(name)
        canvas.text((x1 + x2 - 4 * scale * len(text)) // 2, (y1 + y2 - 5 * scale) // 2, text, scale)
    canvas.frame(*die_panel, INK, 2)
    if core:
        canvas.frame(*die_box(*core), CORE_EDGE, 1)
    for kind, rect, _ in marks:
        marker(*die_box(*rect), colour_of(kind), 9, die_panel)
    zoom_frame = die_box(*zoom)
    canvas.frame(zoom_frame[0] - 3, zoom_frame[1] - 3, zoom_frame[2] + 3, zoom_frame[3] + 3, ZOOM_EDGE, 2)
    canvas.text(zoom_frame[0] - 3, zoom_frame[3] + 3 + scale, "ZOOM BELOW", scale)
    if args.title:
        canvas.text(margin, margin, args.title, scale)

    # zoom: every cell drawn, changed cells named
    zoom_box = view(zoom[0], zoom[1], zoom_scale, zoom_top, zoom_panel_height)
    zoom_panel = zoom_box(*zoom)
    canvas.text(margin, zoom_title_top, f"ZOOM, {args.zoom_width:g} X {args.zoom_height:g} UM FROM "
                f"({zoom[0] / units:.0f}, {zoom[1] / units:.0f}), {shown} OF {len(marks)} CHANGED CELLS", scale)

    for rect in cells:
        if seen(*rect):
            x1, y1, x2, y2 = zoom_box(*rect)
            canvas.fill(*clipped(x1, y1, x2, y2, zoom_panel), CELL_EDGE)
            canvas.fill(*clipped(x1 + 1, y1 + 1, x2 - 1, y2 - 1, zoom_panel), CELL_FILL)
    for name, rect in macros:
        if seen(*rect):
            canvas.fill(*clipped(*zoom_box(*rect), zoom_panel), MACRO_FILL)
            canvas.frame(*clipped(*zoom_box(*rect), zoom_panel), MACRO_EDGE, 2)
    for kind, rect, _ in marks:
        if seen(*rect):
            marker(*zoom_box(*rect), colour_of(kind), 5, zoom_panel)
    taken = []
    text_scale = max(1, scale - 1)
    for kind, rect, name in marks:
        if kind in ("repeater", "tap") or not seen(*rect):
            continue
        x1, y1, x2, y2 = zoom_box(*rect)
        text = label_of(name)
        width, height = 4 * text_scale * len(text) + 2 * text_scale, 7 * text_scale
        x = x2 + 3 if x2 + 3 + width <= zoom_panel[2] else x1 - 3 - width
        y = (y1 + y2 - height) // 2
        for shift in [0, 1, -1, 2, -2, 3, -3, 4, -4]:
            spot = (x, y + shift * (height + 1), x + width, y + shift * (height + 1) + height)
            if all(spot[2] <= other[0] or spot[0] >= other[2] or spot[3] <= other[1] or spot[1] >= other[3]
                   for other in taken):
                break
        taken.append(spot)
        canvas.fill(*clipped(*spot, zoom_panel), PAPER)
        canvas.frame(*clipped(*spot, zoom_panel), COLOURS.get(kind, INK), 1)
        canvas.text(spot[0] + text_scale + 1, spot[1] + text_scale, text, text_scale)
    canvas.frame(*zoom_panel, INK, 2)

    # legend
    x, y = margin, legend_top
    for kind in reversed(KINDS):
        canvas.fill(x, y, x + 7 * scale, y + 7 * scale, INK)
        canvas.fill(x + 1, y + 1, x + 7 * scale - 1, y + 7 * scale - 1, COLOURS[kind])
        x = canvas.text(x + 9 * scale, y + scale, f"{LABELS[kind]} {counts[kind]}", scale) + 6 * scale
    canvas.fill(x, y, x + 7 * scale, y + 7 * scale, MACRO_FILL)
    canvas.frame(x, y, x + 7 * scale, y + 7 * scale, MACRO_EDGE, 2)
    x = canvas.text(x + 9 * scale, y + scale, "SRAM", scale) + 6 * scale
    canvas.frame(x, y, x + 7 * scale, y + 7 * scale, CORE_EDGE, 1)
    x = canvas.text(x + 9 * scale, y + scale, "CORE", scale) + 6 * scale
    if moved:
        canvas.fill(x, y, x + 7 * scale, y + 7 * scale, INK)
        canvas.fill(x + 1, y + 1, x + 7 * scale - 1, y + 7 * scale - 1, MOVED_COLOUR)
        x = canvas.text(x + 9 * scale, y + scale, "MOVED", scale) + 6 * scale
    if removed:
        canvas.frame(x, y, x + 7 * scale, y + 7 * scale, INK, 2)
        canvas.text(x + 9 * scale, y + scale, "REMOVED", scale)
    canvas.text(margin, y + 9 * scale + scale,
                f"ADDED {len(added)}, REMOVED {len(removed)}, MASTER CHANGED {len(swapped)}, MOVED {len(moved)}. "
                f"FILL AND DECAP NOT DRAWN: {physical['added']} ADDED, {physical['removed']} REMOVED. "
                "SHADING: CELL DENSITY", scale)
    canvas.save(args.output)
    print(f"wrote {args.output} ({canvas.width} x {canvas.height} px)")


if __name__ == "__main__":
    main()
