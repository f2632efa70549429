"""Power of the routed block by unit, register group and SRAM, from sign-off's figures per instance."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("clock", "sequential", "combinational", "macro")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL"}
PHYSICAL_ROW = "fill, tap, decap, antenna"
UNATTRIBUTED = "unattributed"
TOP = "top"

# Mux selects are not on the clock path, so the trace back from the clock pins
# stops there (the lanes' clock muxes select with test_mode).
SELECT_PINS = {"S", "S0", "S1"}


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


class Cell:
    def __init__(self):
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.memory = False


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        for line_number, line in enumerate(read_file(path).splitlines(), 1):
            match = header.match(line)
            if match:
                group, argument = match.group(1), match.group(2).replace('"', "").strip()
                stack.append((group, argument))
                if len(stack) == 2 and group == "cell":
                    cell = cells.setdefault(argument, Cell())
                elif len(stack) == 3 and cell is not None and group in ("ff", "latch", "statetable"):
                    cell.sequential = True
                elif len(stack) == 3 and cell is not None and group == "memory":
                    cell.memory = True
                extra_opens = line.count("{") - 1
            else:
                extra_opens = line.count("{")
                match = attribute.match(line)
                if match and cell is not None and len(stack) >= 3 and stack[1][0] == "cell":
                    name, value = match.group(1), match.group(2).strip()
                    pin = stack[2]
                    inner = len(stack) == 3 or (len(stack) == 4 and stack[3][0] == "pin")
                    if pin[0] in ("pin", "bus") and inner:
                        for pin_name in pin[1].split(","):
                            if name == "direction":
                                cell.directions[pin_name.strip()] = value
                            elif name == "clock" and value == "true":
                                cell.clock_pins.add(pin_name.strip())
                elif match and cell is not None and len(stack) == 2:
                    cell.clock_gate |= match.group(1) == "clock_gating_integrated_cell"
            stack.extend([("", "")] * extra_opens)
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"{path}:{line_number}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
        if stack:
            fail(f"{path}: unbalanced braces at the end")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_file(path), re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if kind is not None:
                classes[name] = kind.group(1).split()
    return classes


# netlist

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_]+|\d+)|(?P<symbol>[()\[\]{},;.:=#])",
    re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_file(path)
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.error(position, "unexpected character")
            position = match.end()
            kind = match.lastgroup
            if kind is None:
                continue
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            self.error(position, "unexpected character")
        self.index = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.error(token[2], f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            self.error(token[2], f"expected a name, found '{token[1]}'")
        return token[1]

    def take_number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.error(token[2], f"expected an index, found '{token[1]}'")
        return int(token[1])

    def parse(self):
        self.take("module")
        self.module = self.take_name()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                self.error(position, f"unexpected '{value}'")

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take_name()
            if bits is not None:
                self.vectors[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                break

    def expression(self):
        """Net names of a connection, most significant first; constants give None."""
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.take()
                if separator[1] == "}":
                    return nets
                if separator[1] != ",":
                    self.error(separator[2], f"unexpected '{separator[1]}' in a concatenation")
        if value == ")":
            return []
        if kind == "number":
            self.take()
            return [None]
        name = self.take_name()
        if self.peek()[1] != "[":
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in reversed(self.vectors[name])]
            return [name]
        self.take("[")
        high = self.take_number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assignment(self):
        position = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error(position, "assignment of unequal widths")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.error(self.peek()[2], "parameters on an instance of a flat netlist")
        name = self.take_name()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins.append((pin, self.expression()))
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(self.tokens[self.index - 1][2], f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def read_instances(path):
    text = read_file(path)
    rows = {}
    reader = csv.reader(text.splitlines(), delimiter="\t")
    header = next(reader, None)
    if header is None:
        fail(f"{path} is empty")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    positions = [header.index(column) for column in COLUMNS]
    for line_number, fields in enumerate(reader, 2):
        if len(fields) != len(header):
            fail(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}")
        instance, cell, *figures = (fields[position] for position in positions)
        if not instance or not cell:
            fail(f"{path}:{line_number}: no instance or cell name")
        values = []
        for column, figure in zip(COLUMNS[2:], figures):
            try:
                value = float(figure)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                fail(f"{path}:{line_number}: {column} of {instance} is '{figure}'")
            values.append(value)
        if instance in rows:
            fail(f"{path}:{line_number}: {instance} appears twice")
        rows[instance] = (cell, values[-1])
    if not rows:
        fail(f"{path} has no instances")
    return rows


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else TOP


def register_group(instance):
    name = re.sub(r"\$_\w*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


def majority(counts):
    return min(counts, key=lambda unit: (-counts[unit], unit))


def breakdown(arguments):
    rows = read_instances(arguments.instances)
    liberty = read_liberty(arguments.liberty)
    lef_classes = read_lef_classes(arguments.lef)
    netlist = Netlist(arguments.netlist)

    limits = tomllib.loads(read_file(arguments.limits))
    macro_figures = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_figures, dict) or not macro_figures:
        fail(f"{arguments.limits} has no [power] macro_mw table")
    report = json.loads(read_file(arguments.report))
    signoff_total = report.get("figures", {}).get("power_mw")
    if not isinstance(signoff_total, (int, float)):
        fail(f"{arguments.report} has no figure power_mw")

    # kinds of instance
    kinds = {}
    for instance, (cell, _) in rows.items():
        classes = lef_classes.get(cell, [])
        library_cell = liberty.get(cell)
        drives = library_cell is not None and "output" in library_cell.directions.values()
        if len(classes) == 2 and classes[0] == "CORE" and classes[1] in PHYSICAL_CLASSES and not drives:
            kinds[instance] = "physical"
            continue
        if library_cell is None:
            fail(f"no Liberty view has cell {cell} of {instance}")
        if instance not in netlist.instances:
            fail(f"{instance} ({cell}) is not in {arguments.netlist}")
        if netlist.instances[instance][0] != cell:
            fail(f"{instance} is {cell} in {arguments.instances} but {netlist.instances[instance][0]} in the netlist")
        if cell in macro_figures:
            kinds[instance] = "macro"
        elif library_cell.memory:
            fail(f"{instance} is a memory ({cell}) without a [power] macro_mw figure")
        elif library_cell.clock_gate:
            kinds[instance] = "clock"
        elif library_cell.sequential:
            kinds[instance] = "sequential"
        else:
            kinds[instance] = "combinational"
    for instance, (cell, _) in netlist.instances.items():
        if instance not in rows:
            fail(f"{instance} ({cell}) of the netlist has no row in {arguments.instances}")

    # connectivity
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for instance, (cell, pins) in netlist.instances.items():
        if kinds[instance] == "physical":
            continue
        directions = liberty[cell].directions
        for pin, nets in pins:
            if pin not in directions:
                fail(f"pin {pin} of {instance} is not in the Liberty view of {cell}")
            for net in nets:
                if net is None:
                    continue
                net = netlist.net(net)
                if directions[pin] == "input":
                    loads[net].append((instance, pin))
                    inputs[instance].append((pin, net))
                else:
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {instance}")
                    drivers[net] = instance
                    outputs[instance].append(net)

    def endpoint(instance):
        return kinds[instance] in ("sequential", "macro")

    # clock network, back from every clock pin to the registers, memories and ports
    clock_cells = set()
    pending = [net for instance, pins in inputs.items() for pin, net in pins
               if pin in liberty[rows[instance][0]].clock_pins]
    seen_nets = set()
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        driver = drivers.get(net)
        if driver is None or endpoint(driver):
            continue
        clock_cells.add(driver)
        library_cell = liberty[rows[driver][0]]
        for pin, source in inputs[driver]:
            if library_cell.clock_gate and pin not in library_cell.clock_pins:
                continue
            if pin not in SELECT_PINS:
                pending.append(source)

    # A clock that leaves by an output port (dac_fclk) passes buffers that reach
    # no clock pin, so buffers and inverters on a clock net join the network too.
    pending = sorted(clock_cells)
    while pending:
        for net in outputs[pending.pop()]:
            for load, _ in loads[net]:
                if load not in clock_cells and not endpoint(load) and len(inputs[load]) == 1:
                    clock_cells.add(load)
                    pending.append(load)
    for instance in clock_cells:
        kinds[instance] = "clock"

    # units of the registers and memories by name
    units = {instance: unit_of(instance) for instance, kind in kinds.items() if endpoint(instance)}

    # Clock cells take the unit of most of the clock pins they reach.
    sink_counts = {}
    for start in sorted(clock_cells):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in sink_counts:
                continue
            following = [(load, pin) for net in outputs[instance] for load, pin in loads[net]]
            if not expanded:
                stack.append((instance, True))
                stack.extend((load, False) for load, _ in following
                             if load in clock_cells and load not in sink_counts)
                continue
            counts = collections.Counter()
            for load, pin in following:
                if endpoint(load) and pin in liberty[rows[load][0]].clock_pins:
                    counts[units[load]] += 1
                elif load in clock_cells:
                    counts.update(sink_counts.get(load, {}))
            sink_counts[instance] = counts

    shared = collections.Counter()
    for instance in sorted(clock_cells):
        counts = sink_counts[instance]
        if counts:
            units[instance] = majority(counts)
            if len(counts) > 1:
                shared["clock"] += 1
                shared["clock_mw"] += rows[instance][1] * 1e3

    # Combinational cells take the unit of most of the registers they reach
    # first, going forward level by level.
    output_ports = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.vectors.get(port, [None]):
                output_ports[port if bit is None else f"{port}[{bit}]"] = port

    def reach(instance):
        frontier = [instance]
        visited = {instance}
        reached = set()
        ports = set()
        while frontier and not reached:
            following = []
            for cell in frontier:
                for net in outputs[cell]:
                    if net in output_ports:
                        ports.add(output_ports[net])
                    for load, _ in loads[net]:
                        if load in visited:
                            continue
                        visited.add(load)
                        if endpoint(load):
                            reached.add(load)
                        else:
                            following.append(load)
            frontier = following
        return reached, ports

    unattributed = {}
    for instance, kind in kinds.items():
        if kind not in ("combinational", "clock") or instance in units:
            continue
        reached, ports = reach(instance)
        if kind == "combinational" and reached:
            counts = collections.Counter(units[load] for load in reached)
            units[instance] = majority(counts)
            if len(counts) > 1:
                shared["combinational"] += 1
                shared["combinational_mw"] += rows[instance][1] * 1e3
        else:
            unattributed[instance] = ports

    # tables
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for instance, (cell, total) in rows.items():
        kind = kinds[instance]
        if kind == "physical":
            unit = PHYSICAL_ROW
            kind = "combinational"
        else:
            unit = units.get(instance, UNATTRIBUTED)
        by_unit[unit][kind] += total * 1e3
        by_unit[unit]["cells"] += 1

    groups = collections.defaultdict(lambda: [0, 0.0])
    for instance, kind in kinds.items():
        if kind == "sequential":
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += rows[instance][1] * 1e3

    srams = sorted((instance, rows[instance][0], rows[instance][1] * 1e3, float(macro_figures[rows[instance][0]]))
                   for instance, kind in kinds.items() if kind == "macro")
    instance_total = sum(total for _, total in rows.values()) * 1e3
    fixed_total = sum(fixed for *_, fixed in srams)
    if abs(instance_total + fixed_total - signoff_total) > arguments.tolerance:
        fail(f"instances {instance_total:.3f} mW and the SRAMs' fixed {fixed_total:.3f} mW make "
             f"{instance_total + fixed_total:.3f} mW, but {arguments.report} gives power_mw {signoff_total:.3f}")
    unattributed = sorted(((instance, rows[instance][0], rows[instance][1] * 1e3, ports)
                           for instance, ports in unattributed.items()), key=lambda item: (-item[2], item[0]))
    return by_unit, groups, srams, unattributed, instance_total, fixed_total, signoff_total, shared, report["figures"]


def write(arguments, by_unit, groups, srams, unattributed, instance_total, fixed_total, signoff_total, shared, figures):
    table = []
    order = sorted((unit for unit in by_unit if unit not in (UNATTRIBUTED, PHYSICAL_ROW, TOP)))
    order += [unit for unit in (TOP, UNATTRIBUTED, PHYSICAL_ROW) if unit in by_unit]
    total = collections.Counter()
    for unit in order:
        total.update(by_unit[unit])
    if UNATTRIBUTED not in by_unit:
        order.insert(order.index(PHYSICAL_ROW) if PHYSICAL_ROW in order else len(order), UNATTRIBUTED)

    print("Power by unit (mW), from sign-off's power figures per instance")
    print()
    line = "{:<26} {:>9} {:>11} {:>14} {:>9} {:>9} {:>8}"
    print(line.format("unit", "clock", "sequential", "combinational", "macro", "total", "cells"))
    for unit in order + ["total"]:
        counts = total if unit == "total" else by_unit.get(unit, collections.Counter())
        values = [counts[kind] for kind in KINDS]
        print(line.format(unit, *(f"{value:.3f}" for value in values), f"{sum(values):.3f}", int(counts["cells"])))
        table.append(("unit", unit, *values, sum(values), int(counts["cells"])))
    print()
    print("Registers and SRAMs are placed in units by name (the first level of the hierarchy, top for")
    print("the top level's own). A combinational cell goes to the unit that holds most of the registers")
    print("and SRAMs it reaches first, going forward level by level through combinational and clock")
    print("cells, and a clock cell to the unit that holds most of the clock pins below it. Ties go to the")
    print("first unit by name. Fill, tap, decap and antenna cells count as combinational in their own row.")
    print(f"Cells reaching more than one unit: {shared['combinational']} combinational "
          f"({shared['combinational_mw']:.3f} mW) and {shared['clock']} clock ({shared['clock_mw']:.3f} mW).")
    print()

    to_ports = [item for item in unattributed if item[3]]
    print(f"Unattributed cells: {len(unattributed)}, {sum(item[2] for item in unattributed):.3f} mW, of which "
          f"{len(to_ports)} ({sum(item[2] for item in to_ports):.3f} mW) reach output ports")
    print(f"({', '.join(sorted(set().union(*(item[3] for item in to_ports))))}) and the rest nothing.")
    print()
    line = "{:<28} {:<32} {:>9}  {}"
    print(line.format("instance", "cell", "mW", "reaches"))
    for instance, cell, power, ports in unattributed[:arguments.unattributed]:
        print(line.format(instance, cell, f"{power:.4f}", ", ".join(sorted(ports)) or "nothing"))
    print()

    print(f"Register groups by power, top {arguments.groups} of {len(groups)} (mW)")
    print()
    line = "{:<56} {:>7} {:>9}"
    print(line.format("register", "flops", "mW"))
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    for index, (name, (count, power)) in enumerate(ranked):
        if index < arguments.groups:
            print(line.format(name, count, f"{power:.3f}"))
        table.append(("group", name, 0.0, power, 0.0, 0.0, power, count))
    print()

    print("SRAMs (mW)")
    print()
    line = "{:<24} {:<36} {:>10} {:>8} {:>9}"
    print(line.format("instance", "cell", "instance", "fixed", "total"))
    for instance, cell, power, fixed in srams:
        print(line.format(instance, cell, f"{power:.3f}", f"{fixed:.3f}", f"{power + fixed:.3f}"))
        table.append(("sram", instance, 0.0, 0.0, 0.0, power, power, 1))
    print(line.format("total", "", f"{sum(power for _, _, power, _ in srams):.3f}", f"{fixed_total:.3f}",
                      f"{sum(power + fixed for _, _, power, fixed in srams):.3f}"))
    print()

    print(f"Instances {instance_total:.3f} mW and the SRAMs' fixed figure {fixed_total:.3f} mW make "
          f"{instance_total + fixed_total:.3f} mW, sign-off's power_mw is {signoff_total:.3f} mW "
          f"(within {arguments.tolerance} mW).")
    named = [(name, figures.get(f"{name}_power_mw")) for name in KINDS]
    split = ", ".join(f"{name} {value:.3f}" for name, value in named if isinstance(value, (int, float)))
    print(f"Sign-off's own split (mW): {split}, macro with the fixed figure.")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("table", "name", "clock_mw", "sequential_mw", "combinational_mw", "macro_mw", "total_mw",
                             "count"))
            for row in table:
                writer.writerow(row[:2] + tuple(f"{value:.6f}" for value in row[2:7]) + row[7:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits file with the [power] macro_mw table")
    parser.add_argument("--netlist", required=True, help="flat netlist of the routed layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty views of the cells and SRAMs")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the classes of fill and taps")
    parser.add_argument("--groups", type=int, default=40, help="register groups shown")
    parser.add_argument("--unattributed", type=int, default=10, help="unattributed cells shown")
    parser.add_argument("--tolerance", type=float, default=0.1, help="mW between the total and power_mw")
    parser.add_argument("--csv", help="all rows of the three tables as CSV")
    arguments = parser.parse_args()
    write(arguments, *breakdown(arguments))


if __name__ == "__main__":
    main()
