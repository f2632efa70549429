"""Picture of the spare-cell groups on a placed layout, coloured by unit, with a zoom on one group."""

import argparse
import collections
import re

import congestion_map
from congestion_map import INK, MACRO_EDGE, MACRO_FILL, PAPER, Canvas, blend, fail, label_of, read_core, read_def, read_lef

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
GROUP = re.compile(r"^(spare_(.+)_(\d+))_(\d+)_")
UNIT_COLOURS = [(220, 30, 30), (0, 110, 235), (0, 155, 70), (255, 150, 0), (150, 45, 215), (0, 190, 200),
                (200, 0, 130), (120, 90, 30), (90, 160, 0), (255, 90, 180), (40, 40, 160), (160, 160, 0)]
DENSITY_COLOURS = [(0.0, PAPER), (1.0, (170, 180, 202))]
CELL_FILL, CELL_EDGE = (226, 230, 238), (178, 186, 204)
CORE_EDGE = (110, 110, 110)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--zoom", default="u_dac", help="unit whose first group is shown in the zoom")
    parser.add_argument("--zoom-width", type=float, default=120.0)
    parser.add_argument("--zoom-height", type=float, default=40.0)
    parser.add_argument("--strip", type=float, help="width of the west strip in um, drawn in quarters")
    parser.add_argument("--title")
    args = parser.parse_args()
    congestion_map.PROGRAM = "spare_picture"

    _, masters = read_lef(args.lef)
    units, die, _, components = read_def(args.layout, names=True)
    core = read_core(args.layout)
    for _, master, *_ in components:
        if master not in masters:
            fail(f"master {master} is in no LEF given")

    def box_of(master, x, y, orient):
        _, width, height = masters[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # groups by unit
    groups = collections.defaultdict(list)
    unit_of = {}
    cells, macros = [], []
    for name, master, x, y, orient in components:
        rect = box_of(master, x, y, orient)
        found = GROUP.match(name.replace("\\", ""))
        if found:
            groups[found.group(1)].append((rect, master))
            unit_of[found.group(1)] = found.group(2)
        elif masters[master][0] == "BLOCK":
            macros.append((name, rect))
        elif not PHYSICAL.search(master):
            cells.append(rect)
    if not groups:
        fail(f"{args.layout} holds no spare group")
    unit_names = sorted(set(unit_of.values()))
    colour_of = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(unit_names)}
    counts = collections.Counter(unit_of.values())
    print(f"{len(groups)} groups, {sum(len(members) for members in groups.values())} cells: " +
          ", ".join(f"{unit} {counts[unit]}" for unit in unit_names))

    def extent(members):
        return (min(r[0] for r, _ in members), min(r[1] for r, _ in members),
                max(r[2] for r, _ in members), max(r[3] for r, _ in members))

    zoomed = sorted(group for group in groups if unit_of[group] == args.zoom)
    if not zoomed:
        fail(f"no group of {args.zoom} to zoom on")
    zoom_group = zoomed[0]
    x1, y1, x2, y2 = extent(groups[zoom_group])
    zoom_width, zoom_height = round(args.zoom_width * units), round(args.zoom_height * units)
    zoom_left, zoom_bottom = (x1 + x2 - zoom_width) // 2, (y1 + y2 - zoom_height) // 2
    zoom = (zoom_left, zoom_bottom, zoom_left + zoom_width, zoom_bottom + zoom_height)

    # page
    left, bottom, right, top = die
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
    legend_rows = (len(unit_names) + 5) // 6
    canvas = Canvas(args.width, legend_top + legend_rows * 9 * scale + margin)

    def view(origin_x, origin_y, pixels_per_unit, panel_top, panel_height):
        def place(x1, y1, x2, y2):
            return (margin + round((x1 - origin_x) * pixels_per_unit),
                    panel_top + panel_height - round((y2 - origin_y) * pixels_per_unit),
                    margin + round((x2 - origin_x) * pixels_per_unit),
                    panel_top + panel_height - round((y1 - origin_y) * pixels_per_unit))
        return place

    def clipped(x1, y1, x2, y2, panel):
        return max(x1, panel[0]), max(y1, panel[1]), min(x2, panel[2]), min(y2, panel[3])

    # whole die: cell density, macros, the strip's quarters, and a marker for each group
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
        if args.strip:
            strip_right = core[0] + round(args.strip * units)
            for quarter in range(4):
                quarter_bottom = core[1] + (core[3] - core[1]) * quarter // 4
                quarter_top = core[1] + (core[3] - core[1]) * (quarter + 1) // 4
                canvas.frame(*die_box(core[0], quarter_bottom, strip_right, quarter_top), CORE_EDGE, 1)
                x1, y1, _, _ = die_box(core[0], quarter_bottom, strip_right, quarter_top)
                canvas.text(x1 + scale, y1 + scale, f"LANE {3 - quarter}", scale, CORE_EDGE)
    for group, members in sorted(groups.items()):
        x1, y1, x2, y2 = die_box(*extent(members))
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        half = max(5, (x2 - x1) // 2, (y2 - y1) // 2)
        canvas.fill(x - half - 1, y - half - 1, x + half + 2, y + half + 2, INK)
        canvas.fill(x - half, y - half, x + half + 1, y + half + 1, colour_of[unit_of[group]])
    zoom_frame = die_box(*zoom)
    canvas.frame(zoom_frame[0] - 4, zoom_frame[1] - 4, zoom_frame[2] + 4, zoom_frame[3] + 4, INK, 2)
    if args.title:
        canvas.text(margin, margin, args.title, scale)

    # zoom: every cell, the group's own coloured and named by cell
    zoom_box = view(zoom[0], zoom[1], zoom_scale, zoom_top, zoom_panel_height)
    zoom_panel = zoom_box(*zoom)

    def seen(x1, y1, x2, y2):
        return x1 < zoom[2] and x2 > zoom[0] and y1 < zoom[3] and y2 > zoom[1]

    shown = sum(1 for members in groups.values() if any(seen(*rect) for rect, _ in members))
    canvas.text(margin, zoom_title_top, f"ZOOM, {args.zoom_width:g} X {args.zoom_height:g} UM AROUND "
                f"{label_of(zoom_group)}, {shown} GROUP{'S' if shown > 1 else ''} OF {len(groups[zoom_group])} CELLS", scale)
    for rect in cells:
        if seen(*rect):
            x1, y1, x2, y2 = zoom_box(*rect)
            canvas.fill(*clipped(x1, y1, x2, y2, zoom_panel), CELL_EDGE)
            canvas.fill(*clipped(x1 + 1, y1 + 1, x2 - 1, y2 - 1, zoom_panel), CELL_FILL)
    for name, rect in macros:
        if seen(*rect):
            canvas.fill(*clipped(*zoom_box(*rect), zoom_panel), MACRO_FILL)
    text_scale = max(1, scale - 1)
    for group, members in groups.items():
        for rect, master in members:
            if not seen(*rect):
                continue
            x1, y1, x2, y2 = zoom_box(*rect)
            canvas.fill(*clipped(x1, y1, x2, y2, zoom_panel), INK)
            canvas.fill(*clipped(x1 + 1, y1 + 1, x2 - 1, y2 - 1, zoom_panel), colour_of[unit_of[group]])
            text = re.sub(r"^sky130_fd_sc_hd__", "", master)
            if 4 * text_scale * len(text) < x2 - x1 - 2:
                canvas.text(x1 + 2, (y1 + y2 - 5 * text_scale) // 2, text, text_scale, PAPER)
    canvas.frame(*zoom_panel, INK, 2)

    # legend: units and their group counts
    x, y = margin, legend_top
    for index, unit in enumerate(unit_names):
        if index and index % 6 == 0:
            x, y = margin, y + 9 * scale
        canvas.fill(x, y, x + 7 * scale, y + 7 * scale, INK)
        canvas.fill(x + 1, y + 1, x + 7 * scale - 1, y + 7 * scale - 1, colour_of[unit])
        x = canvas.text(x + 9 * scale, y + scale, f"{label_of(unit)} {counts[unit]}", scale) + 6 * scale
    canvas.save(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
