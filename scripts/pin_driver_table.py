"""Output transition of candidate SRAM pin drivers at a given load, from the cells' Liberty tables."""

import argparse
import re
import sys


def block_at(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path):
        with open(path) as liberty:
            self.text = liberty.read()
        self.path = path
        header = self.text[:self.text.index("cell (")]
        self.thresholds = {}
        for edge in ("rise", "fall"):
            lower = re.search(rf"slew_lower_threshold_pct_{edge}\s*:\s*([\d.]+)", header)
            upper = re.search(rf"slew_upper_threshold_pct_{edge}\s*:\s*([\d.]+)", header)
            if lower is None or upper is None:
                sys.exit(f"pin driver table: no {edge} slew thresholds in {path}")
            self.thresholds[edge] = (float(lower.group(1)), float(upper.group(1)))
        derate = re.search(r"slew_derate_from_library\s*:\s*([\d.]+)", header)
        if derate is not None and float(derate.group(1)) != 1.0:
            sys.exit(f"pin driver table: {path} has a slew derate")
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", header, re.S):
            self.templates[name] = dict(re.findall(r"(variable_\d)\s*:\s*\"?(\w+)", body))

    def span(self, edge):
        lower, upper = self.thresholds[edge]
        return (upper - lower) / 100.0

    def cell(self, name):
        match = re.search(rf"cell\s*\(\s*\"{re.escape(name)}\"\s*\)", self.text)
        if match is None:
            sys.exit(f"pin driver table: no cell {name} in {self.path}")
        return block_at(self.text, match.end())

    def input_capacitance(self, name):
        body = self.cell(name)
        for pin, pin_body in pins(body):
            if re.search(r"direction\s*:\s*\"?input", pin_body):
                return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_body).group(1))
        sys.exit(f"pin driver table: {name} has no input pin")

    def transitions(self, name):
        """The output's transition tables from its first input, by edge."""
        body = self.cell(name)
        for pin, pin_body in pins(body):
            if not re.search(r"direction\s*:\s*\"?output", pin_body):
                continue
            tables = {}
            for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
                arc = block_at(pin_body, timing.end())
                for edge in ("rise", "fall"):
                    match = re.search(rf"{edge}_transition\s*\(\s*\"?(\w+)\"?\s*\)", arc)
                    if match is None:
                        continue
                    template = self.templates.get(match.group(1), {})
                    if template.get("variable_1") != "input_net_transition" or \
                            template.get("variable_2") != "total_output_net_capacitance":
                        sys.exit(f"pin driver table: {name} uses table {match.group(1)} of another shape")
                    table = block_at(arc, match.end())
                    index_1 = numbers(re.search(r"index_1\s*\((.*?)\)", table, re.S).group(1))
                    index_2 = numbers(re.search(r"index_2\s*\((.*?)\)", table, re.S).group(1))
                    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
                    if len(values) != len(index_1) * len(index_2):
                        sys.exit(f"pin driver table: {name} {edge}_transition has {len(values)} values")
                    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
                    tables.setdefault(edge, (index_1, index_2, rows))
            if set(tables) != {"rise", "fall"}:
                sys.exit(f"pin driver table: {name} has no rise and fall transition tables")
            return tables
        sys.exit(f"pin driver table: {name} has no output pin")


def pins(body):
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        yield match.group(1), block_at(body, match.end())


def bracket(index, value):
    """Lower position of the pair of points used for value, extrapolating past the ends."""
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def lookup(table, slew, load):
    """Bilinear lookup, as a timer does, with linear extrapolation."""
    index_1, index_2, rows = table
    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x = (slew - index_1[row]) / (index_1[row + 1] - index_1[row])
    y = (load - index_2[column]) / (index_2[column + 1] - index_2[column])
    near = rows[row][column] + y * (rows[row][column + 1] - rows[row][column])
    far = rows[row + 1][column] + y * (rows[row + 1][column + 1] - rows[row + 1][column])
    return near + x * (far - near)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--view-thresholds", default="10,90", help="the SRAM view's slew thresholds in percent")
    parser.add_argument("--limit", type=float, default=0.04, help="the SRAM pins' limit in the view's terms, ns")
    parser.add_argument("--load", action="append", required=True, metavar="LABEL=PF")
    parser.add_argument("--input-slew", type=float, help="ns, the tables' smallest by default")
    parser.add_argument("--pre-driver", action="append", default=[], metavar="CELL",
                        help="also give each inverting cell fed by this cell through a short wire")
    parser.add_argument("--pre-driver-wire", type=float, default=0.002, help="pF between the two stages")
    parser.add_argument("--pre-driver-input", type=float, default=0.16, help="ns at the pre-driver's input")
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()

    lower, upper = (float(value) for value in arguments.view_thresholds.split(","))
    view_span = (upper - lower) / 100.0
    loads = [(label, float(value)) for label, value in (item.split("=") for item in arguments.load)]
    libraries = [(corner, Library(path)) for corner, path in (item.split("=") for item in arguments.liberty)]

    for corner, library in libraries:
        # The view's terms assume a linear edge: a 20-80% slew times 0.8/0.6.
        to_view = {edge: view_span / library.span(edge) for edge in ("rise", "fall")}
        cell_limit = min(arguments.limit / to_view[edge] for edge in ("rise", "fall"))
        print(f"{corner}: {library.path}")
        print(f"limit {arguments.limit:.3f} ns ({lower:g}-{upper:g}%), {cell_limit:.4f} ns in the cells' terms")
        for label, load in loads:
            print(f"load {label}: {load * 1000:.2f} fF")
        chains = [(cell, None) for cell in arguments.cells]
        chains += [(cell, pre) for pre in arguments.pre_driver for cell in arguments.cells
                   if re.search(r"__(clk)?inv_", cell)]
        header = f"{'driver':<34} {'input ns':>8}"
        for label, _ in loads:
            header += f" {label + ' cells':>12} {label + ' view':>12}"
        print(header)
        for cell, pre in chains:
            tables = library.transitions(cell)
            if pre is None:
                name = cell.replace("sky130_fd_sc_hd__", "")
                slews = {}
                for edge in ("rise", "fall"):
                    index_1 = tables[edge][0]
                    slews[edge] = arguments.input_slew if arguments.input_slew is not None else index_1[0]
            else:
                name = f"{pre.replace('sky130_fd_sc_hd__', '')} > {cell.replace('sky130_fd_sc_hd__', '')}"
                pre_tables = library.transitions(pre)
                pre_load = library.input_capacitance(cell) + arguments.pre_driver_wire
                # an output rise of the inverter follows a fall at its input
                slews = {}
                for edge, input_edge in (("rise", "fall"), ("fall", "rise")):
                    slews[edge] = lookup(pre_tables[input_edge], arguments.pre_driver_input, pre_load)
            worst_input = max(slews.values())
            line = f"{name:<34} {worst_input:>8.4f}"
            for label, load in loads:
                worst = max(lookup(tables[edge], slews[edge], load) for edge in ("rise", "fall"))
                worst_view = max(lookup(tables[edge], slews[edge], load) * to_view[edge] for edge in ("rise", "fall"))
                line += f" {worst:>12.4f} {worst_view:>12.4f}"
            print(line)
        print()


if __name__ == "__main__":
    main()
