"""Congestion map of a global-routed layout as a PNG, from the router's guides or its congestion report."""

import argparse
import collections
import re
import struct
import sys
import zlib

LAYERS = ["met1", "met2", "met3", "met4"]
RATIO_COLOURS = [(0.0, (15, 25, 90)), (0.4, (20, 150, 70)), (0.7, (240, 220, 30)), (1.0, (215, 25, 25))]
DENSITY_COLOURS = [(0.0, (236, 239, 245)), (1.0, (45, 65, 115))]
OVERFLOW_COLOURS = [(0.0, (255, 90, 0)), (1.0, (220, 0, 220))]
OVERFLOW_ON_RATIO = [(0.0, (0, 225, 255)), (1.0, (255, 255, 255))]
MACRO_FILL, MACRO_EDGE, INK, PAPER = (165, 165, 165), (70, 70, 70), (0, 0, 0), (255, 255, 255)

# 3 x 5 glyphs, one octal digit per row, left column in the high bit
FONT = dict(zip("0123456789ABCDEFGHIJKLMNOPQRSTUVWXYZ .-:/()%_,=+<>?", (
    "75557 26227 71747 71317 55711 74717 74757 71122 75757 75717 25755 65656 34443 65556 74647 74644 34553 "
    "55755 72227 11152 55655 44447 57755 65555 25552 65644 25563 65655 34216 72222 55557 55552 55775 55255 "
    "55222 71247 00000 00002 00700 02020 11244 24442 21112 51245 00007 00024 07070 02720 42124 12421 71302").split()))


# a script that imports the readers puts its own name here
PROGRAM = "congestion_map"


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def lines_of(path):
    try:
        with open(path, errors="replace") as source:
            yield from source
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def blend(stops, value):
    value = min(max(value, 0.0), 1.0)
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(start, end))


def read_lef(paths):
    """Preferred direction of every routing layer, and class and size in um of every macro."""
    directions, masters = {}, {}
    for path in paths:
        layer = macro = None
        for line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = ["", 0.0, 0.0]
            elif words[0] == "END" and len(words) == 2:
                layer = None if words[1] == layer else layer
                macro = None if words[1] == macro else macro
            elif words[0] == "DIRECTION" and layer is not None:
                directions[layer] = words[1]
            elif words[0] == "CLASS" and macro is not None:
                masters[macro][0] = words[1]
            elif words[0] == "SIZE" and macro is not None and len(words) >= 4:
                masters[macro][1:] = float(words[1]), float(words[3])
    return directions, masters


def read_def(path, names=False):
    """Units, die box, tracks and placed components, read up to the end of COMPONENTS.

    A component is (master, x, y, orient), or (name, master, x, y, orient) with names."""
    units, die, tracks, components = 1000, None, collections.defaultdict(list), []
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    inside, statement, ended = False, "", False
    for line in lines_of(path):
        words = line.split()
        if not words:
            continue
        if inside:
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += line
            if ";" in line:
                found = placed.search(statement)
                if found:
                    name, master, x, y, orient = found.groups()
                    component = (master, int(x), int(y), orient)
                    components.append((name, *component) if names else component)
                statement = ""
        elif words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(points) < 4:
                fail(f"DIEAREA of {path} does not parse: {line.strip()}")
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[0] == "TRACKS" and "LAYER" in words:
            spec = (int(words[2]), int(words[4]), int(words[6]))
            for layer in words[words.index("LAYER") + 1:]:
                if layer != ";":
                    tracks[layer, words[1]].append(spec)
        elif words[0] == "COMPONENTS":
            inside = True
    if die is None:
        fail(f"{path} has no DIEAREA")
    if not ended:
        fail(f"{path} has no complete COMPONENTS section")
    return units, die, tracks, components


def read_guide(path):
    """Every net of a guide file with its rectangles."""
    net, rects = None, None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if rects is None and net is None and len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
        elif rects is None and net is not None and words == ["("]:
            rects = []
        elif rects is not None and words == [")"]:
            yield net, rects
            net, rects = None, None
        else:
            try:
                if rects is None or len(words) != 5:
                    raise ValueError
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                if x2 <= x1 or y2 <= y1:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            rects.append((x1, y1, x2, y2, words[4]))
    if net is not None:
        fail(f"{path} ends inside the guide of net {net}")


def read_report(path):
    """Overflowed gcells of a congestion report: direction, capacity, usage, overflow and box in um."""
    entries, entry = [], None
    for number, line in enumerate(lines_of(path), 1):
        kind = re.match(r"\s*violation type:\s*(\w+) congestion", line)
        comment = re.match(r"\s*comment:\s*capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if kind:
            if entry is not None:
                fail(f"{path} line {number}: entry before it has no comment or bbox")
            entry = [kind.group(1)]
        elif comment and entry is not None and len(entry) == 1:
            entry += [int(value) for value in comment.groups()]
        elif box and entry is not None and len(entry) == 4:
            entries.append(entry + [[float(value) for value in box.groups()]])
            entry = None
    if entry is not None:
        fail(f"{path} ends inside an entry")
    if not entries:
        fail(f"{path} holds no congestion entries")
    return entries


def track_count(specs, low, high):
    """Tracks of a layer with their coordinate in [low, high)."""
    total = 0
    for start, count, step in specs:
        first = max(0, -((start - low) // step))
        last = min(count, -((start - high) // step))
        total += max(0, last - first)
    return total


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(PAPER * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            at = 3 * (y * self.width + x0)
            self.pixels[at:at + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, thickness):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, words, scale, colour=INK):
        for char in words.upper():
            for row, bits in enumerate(FONT.get(char, FONT["?"])):
                for column in range(3):
                    if int(bits) & (4 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 4 * scale
        return x

    def save(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\0" + self.pixels[y * stride:(y + 1) * stride] for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
        png += chunk(b"IEND", b"")
        try:
            with open(path, "wb") as target:
                target.write(png)
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")



def label_of(name):
    return re.sub(r"\$_.*", "", name).replace("\\", "").replace("[", "(").replace("]", ")")


def read_core(path):
    """Box around the placement rows of a DEF, or None without rows."""
    rows = []
    for line in lines_of(path):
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

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guide")
    parser.add_argument("--congestion-report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title")
    args = parser.parse_args()
    if not args.guide and not args.congestion_report:
        fail("give --guide, --congestion-report or both")

    directions, masters = read_lef(args.lef)
    units, die, tracks, components = read_def(args.layout)
    report = read_report(args.congestion_report) if args.congestion_report else None

    # gcell size from the most common rectangle side
    sides = collections.Counter()
    nets = rect_count = 0
    if args.guide:
        for _, rects in read_guide(args.guide):
            nets += 1
            rect_count += len(rects)
            for x1, y1, x2, y2, _ in rects:
                sides[x2 - x1] += 1
                sides[y2 - y1] += 1
        if nets == 0:
            fail(f"{args.guide} holds no nets")
    else:
        for *_, (x1, y1, x2, y2) in report:
            sides[round((x2 - x1) * units)] += 1
            sides[round((y2 - y1) * units)] += 1
    size = sides.most_common(1)[0][0]
    left, bottom, right, top = die
    columns, rows = max(1, (right - left) // size), max(1, (top - bottom) // size)

    def column_of(x):
        return min(columns - 1, max(0, (x - left) // size))

    def row_of(y):
        return min(rows - 1, max(0, (y - bottom) // size))

    # the last row and column run on to the die edge, as the router's own grid does
    def span(index, count, origin, end):
        return origin + index * size, end if index == count - 1 else origin + (index + 1) * size

    # component boxes
    macros, cells = [], []
    for master, x, y, orient in components:
        if master not in masters:
            fail(f"master {master} of {args.layout} is in no LEF given")
        kind, width, height = masters[master]
        width, height = round(width * units), round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        (macros if kind == "BLOCK" else cells).append((x, y, x + width, y + height))
    covered = set()
    for x1, y1, x2, y2 in macros:
        for row in range(rows):
            low, high = span(row, rows, bottom, top)
            if y1 <= (low + high) / 2 < y2:
                for column in range(columns):
                    low, high = span(column, columns, left, right)
                    if x1 <= (low + high) / 2 < x2:
                        covered.add(row * columns + column)
    open_cells = [index for index in range(rows * columns) if index not in covered]
    if not open_cells:
        fail(f"macros of {args.layout} cover every gcell")

    # guide demand over track capacity, or placement density
    value = [0.0] * (rows * columns)
    worst_layer = [""] * (rows * columns)
    if args.guide:
        demand = [[0] * (rows * columns) for _ in LAYERS]
        capacity = []
        for layer in LAYERS:
            if layer not in directions:
                fail(f"no LEF given has the direction of {layer}")
            horizontal = directions[layer] == "HORIZONTAL"
            specs = tracks.get((layer, "Y" if horizontal else "X"))
            if not specs:
                fail(f"{args.layout} has no preferred-direction TRACKS for {layer}")
            if horizontal:
                capacity.append([track_count(specs, *span(index, rows, bottom, top)) for index in range(rows)])
            else:
                capacity.append([track_count(specs, *span(index, columns, left, right)) for index in range(columns)])
        # A wire uses a track on each gcell edge that it crosses along the
        # layer's direction, as the router counts it; a guide box within one
        # gcell is pin access or a via and crosses no edge.
        for net, rects in read_guide(args.guide):
            used = set()
            for x1, y1, x2, y2, layer in rects:
                if layer not in LAYERS:
                    continue
                if (x1 - left) % size or (y1 - bottom) % size:
                    fail(f"guide of net {net} has a rectangle off the {size / units:g} um gcell grid")
                plane = LAYERS.index(layer)
                if directions[layer] == "HORIZONTAL":
                    row = row_of(y1)
                    for column in range(column_of(x1), column_of(x2 - 1)):
                        used.add((plane, row * columns + column))
                else:
                    column = column_of(x1)
                    for row in range(row_of(y1), row_of(y2 - 1)):
                        used.add((plane, row * columns + column))
            for plane, index in used:
                demand[plane][index] += 1
        for index in range(rows * columns):
            row, column = divmod(index, columns)
            for plane, layer in enumerate(LAYERS):
                horizontal = directions[layer] == "HORIZONTAL"
                tracks_here = capacity[plane][row if horizontal else column]
                before = index - 1 if horizontal else index - columns
                neighbour = demand[plane][before] if (column if horizontal else row) > 0 else 0
                count = max(demand[plane][index], neighbour)
                ratio = count / tracks_here if tracks_here else (float(count) if count else 0.0)
                if ratio > value[index]:
                    value[index], worst_layer[index] = ratio, f"{layer} ({count} wires, {tracks_here} tracks)"
    else:
        for x1, y1, x2, y2 in cells:
            for row in range(row_of(y1), row_of(y2 - 1) + 1):
                low, high = span(row, rows, bottom, top)
                height = min(y2, high) - max(y1, low)
                for column in range(column_of(x1), column_of(x2 - 1) + 1):
                    start, end = span(column, columns, left, right)
                    value[row * columns + column] += height * (min(x2, end) - max(x1, start))
        for index in range(rows * columns):
            row, column = divmod(index, columns)
            (x1, x2), (y1, y2) = span(column, columns, left, right), span(row, rows, bottom, top)
            value[index] /= (x2 - x1) * (y2 - y1)

    # overflow per gcell from the report
    overflow = collections.Counter()
    if report:
        for _, _, _, over, (x1, y1, x2, y2) in report:
            overflow[row_of(round((y1 + y2) / 2 * units)) * columns + column_of(round((x1 + x2) / 2 * units))] += over

    # summary
    def where(index):
        row, column = divmod(index, columns)
        (x1, x2), (y1, y2) = span(column, columns, left, right), span(row, rows, bottom, top)
        return f"({(x1 + x2) / 2 / units:.1f}, {(y1 + y2) / 2 / units:.1f}) um"

    print(f"gcell {size / units:g} um, grid {columns} x {rows}, {len(covered)} gcells under "
          f"{len(macros)} macros left out of the shares below")
    worst = max(open_cells, key=lambda index: value[index])
    name = "edge crossings over tracks, highest of met1..met4" if args.guide else "placement density"
    if args.guide:
        print(f"guide: {nets} nets, {rect_count} rectangles")
    for limit in (0.8, 1.0):
        share = sum(1 for index in open_cells if value[index] > limit) / len(open_cells)
        print(f"{name} over {limit:.1f}: {100 * share:.2f}% of {len(open_cells)} gcells")
    print(f"worst gcell {where(worst)}: {name} {value[worst]:.2f}"
          + (f" on {worst_layer[worst]}" if args.guide else ""))
    if report:
        kind, capacity_worst, usage, over, _ = max(report, key=lambda entry: entry[3])[:5]
        hot = max(overflow, key=overflow.get)
        print(f"report: {len(report)} entries on {len(overflow)} gcells, total overflow {sum(overflow.values())}, "
              f"worst gcell {where(hot)} overflow {overflow[hot]} (both directions), largest entry {kind.lower()} "
              f"usage {usage} of {capacity_worst}")

    # drawing
    margin = max(12, args.width // 80)
    scale = max(2, args.width // 500)
    span_x = (args.width - 2 * margin) / (right - left)
    map_height = round((top - bottom) * span_x)
    map_top = margin + (7 * scale if args.title else 0)
    legend_top = map_top + map_height + margin
    canvas = Canvas(args.width, legend_top + 8 * scale + margin)

    def box(x1, y1, x2, y2):
        return (margin + round((x1 - left) * span_x), map_top + map_height - round((y2 - bottom) * span_x),
                margin + round((x2 - left) * span_x), map_top + map_height - round((y1 - bottom) * span_x))

    colours, hot_colours = (RATIO_COLOURS, OVERFLOW_ON_RATIO) if args.guide else (DENSITY_COLOURS, OVERFLOW_COLOURS)
    for index in range(rows * columns):
        row, column = divmod(index, columns)
        (x1, x2), (y1, y2) = span(column, columns, left, right), span(row, rows, bottom, top)
        canvas.fill(*box(x1, y1, x2, y2), blend(colours, value[index]))
    for rect in macros:
        canvas.fill(*box(*rect), MACRO_FILL)
        canvas.frame(*box(*rect), MACRO_EDGE, 2)
    peak = max(overflow.values(), default=1)
    for index, over in overflow.items():
        row, column = divmod(index, columns)
        (x1, x2), (y1, y2) = span(column, columns, left, right), span(row, rows, bottom, top)
        canvas.fill(*box(x1, y1, x2, y2), blend(hot_colours, (over - 1) / max(1, peak - 1)))
    canvas.frame(*box(left, bottom, right, top), INK, 2)
    if args.title:
        canvas.text(margin, margin, args.title, scale)

    # legend
    bar = args.width // 5
    label = "WIRES/TRACKS, MET1-MET4 0" if args.guide else "CELL DENSITY 0"
    x = canvas.text(margin, legend_top + scale, label, scale) + scale
    for step in range(bar):
        canvas.fill(x + step, legend_top, x + step + 1, legend_top + 7 * scale, blend(colours, step / (bar - 1)))
    canvas.frame(x - 1, legend_top - 1, x + bar + 1, legend_top + 7 * scale + 1, INK, 1)
    x = canvas.text(x + bar + scale * 2, legend_top + scale, "1.0+" if args.guide else "1.0", scale) + scale * 6
    canvas.fill(x, legend_top, x + 7 * scale, legend_top + 7 * scale, MACRO_FILL)
    canvas.frame(x, legend_top, x + 7 * scale, legend_top + 7 * scale, MACRO_EDGE, 2)
    x = canvas.text(x + 9 * scale, legend_top + scale, "MACRO", scale) + scale * 6
    if report:
        x = canvas.text(x, legend_top + scale, "REPORT OVERFLOW 1", scale) + scale
        for step in range(bar // 2):
            canvas.fill(x + step, legend_top, x + step + 1, legend_top + 7 * scale,
                        blend(hot_colours, step / (bar // 2 - 1)))
        canvas.frame(x - 1, legend_top - 1, x + bar // 2 + 1, legend_top + 7 * scale + 1, INK, 1)
        canvas.text(x + bar // 2 + scale * 2, legend_top + scale, str(peak), scale)
    canvas.save(args.output)
    print(f"wrote {args.output} ({canvas.width} x {canvas.height} px)")


if __name__ == "__main__":
    main()
