"""Holds the spare-cell groups of a DEF to the group list: complete, fixed, tied and open, off chains and clocks."""

import argparse
import collections
import json
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
GROUP_NET = re.compile(r"^(spare_\S+)_tie$")
HIGH_NET = re.compile(r"^(spare_\S+)_tie_high$")


def fail(message):
    sys.exit(f"check_spares: {message}")


def statements(path, section):
    """The statements of one DEF section, each up to its semicolon."""
    inside, statement, ended = False, "", False
    try:
        with open(path, errors="replace") as source:
            for line in source:
                words = line.split()
                if not inside:
                    inside = bool(words) and words[0] == section
                    continue
                if words[:2] == ["END", section]:
                    ended = True
                    break
                statement += line
                if ";" in line:
                    yield statement.strip()
                    statement = ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not ended:
        fail(f"{path} has no complete {section} section")


def plain(name):
    return name.replace("\\", "")


def read_layout(path):
    components = {}
    for text in statements(path, "COMPONENTS"):
        found = COMPONENT.match(text)
        if not found:
            fail(f"{path}: component does not parse: {text[:80]}")
        name, master, rest = found.groups()
        status = STATUS.search(rest)
        components[plain(name)] = (master, status.groups() if status else None)
    nets = {}
    for text in statements(path, "NETS"):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: net does not parse: {text[:80]}")
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        head = text.split("+")[0]
        nets[plain(words[1])] = ([(plain(inst), pin) for inst, pin in CONNECTION.findall(head)],
                                 use.group(1) if use else "SIGNAL")
    return components, nets


def read_pins(paths, wanted):
    """Direction of every pin of the wanted masters."""
    pins = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1] if words[1] in wanted else None
                if macro:
                    pins[macro] = {}
            elif macro and words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                pins[macro][pin] = words[1]
            elif macro and pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
    missing = sorted(set(wanted) - set(pins))
    if missing:
        fail(f"no LEF gives {', '.join(missing)}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--placed", help="DEF whose spare cells the layout must hold in the same places")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="the group's cells, tie cell aside, space-separated")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--tie-pin", required=True)
    parser.add_argument("--tie-high", default="", help="cell:pin inputs on the tie cell's other output")
    parser.add_argument("--tie-high-pin", default="HI")
    args = parser.parse_args()
    high_pins = set(args.tie_high.split())

    wanted = args.cells.split() + [args.tie]
    pins = read_pins(args.lef, set(wanted))
    components, nets = read_layout(args.layout)
    on_net = {}
    for net, (connections, use) in nets.items():
        for inst, pin in connections:
            on_net[inst, pin] = net
    try:
        with open(args.chains) as chain_file:
            chained = {plain(element["cell"]) for chain in json.load(chain_file)["chains"]
                       for element in chain["elements"] if "cell" in element}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chains of {args.chains}: {error}")

    problems = []
    spares = {name for name in components if name.startswith("spare_")}
    groups = collections.defaultdict(list)
    for net, (connections, use) in nets.items():
        found = GROUP_NET.match(net)
        if not found:
            high = HIGH_NET.match(net)
            if high:
                drivers = [(inst, pin) for inst, pin in connections
                           if pins.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]
                if len(drivers) != 1 or components[drivers[0][0]][0] != args.tie or drivers[0][1] != args.tie_high_pin:
                    problems.append(f"{net} is driven by {drivers or 'nothing'}, not by one {args.tie}/{args.tie_high_pin}")
                for inst, pin in connections:
                    if not inst.startswith(high.group(1) + "_"):
                        problems.append(f"{inst}, which is no spare of {high.group(1)}, is on {net}")
            continue
        group = found.group(1)
        members = {inst for inst, _ in connections} | {inst for inst, _ in nets.get(net + "_high", ([], ""))[0]}
        groups[group] = sorted(members)
        drivers = [(inst, pin) for inst, pin in connections
                   if pins.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]
        if use == "CLOCK":
            problems.append(f"{net} is a clock net")
        if len(drivers) != 1 or components[drivers[0][0]][0] != args.tie or drivers[0][1] != args.tie_pin:
            problems.append(f"{net} is driven by {drivers or 'nothing'}, not by one {args.tie}/{args.tie_pin}")
        masters = sorted(components[inst][0] for inst in members if inst in components)
        if masters != sorted(wanted):
            problems.append(f"{group} holds {len(masters)} cells, not the {len(wanted)} of the list: "
                            f"{', '.join(sorted((collections.Counter(wanted) - collections.Counter(masters)).elements())) or 'none'} "
                            f"missing")
        for inst in members:
            if not inst.startswith(group + "_"):
                problems.append(f"{inst}, which is no spare of {group}, is on {net}")
    grouped = {inst for members in groups.values() for inst in members}
    for name in sorted(spares - grouped):
        problems.append(f"{name} is in no group")

    for name in sorted(spares):
        master, status = components[name]
        if master not in pins:
            problems.append(f"{name} is a {master}, which the group list lacks")
            continue
        if not status or status[0] != "FIXED":
            problems.append(f"{name} is {status[0] if status else 'without status'}, not FIXED")
        for pin, direction in pins[master].items():
            net = on_net.get((name, pin))
            short = master.replace("sky130_fd_sc_hd__", "")
            pattern = HIGH_NET if f"{short}:{pin}" in high_pins else GROUP_NET
            if direction == "INPUT" and not (net and pattern.match(net) and name.startswith(pattern.match(net).group(1) + "_")):
                problems.append(f"{name}/{pin} is on {net or 'no net'}, not its group's tie net")
            if direction == "OUTPUT" and net and not (master == args.tie and pin in (args.tie_pin, args.tie_high_pin)):
                problems.append(f"{name}/{pin} drives {net}")
            if net and nets[net][1] == "CLOCK":
                problems.append(f"{name}/{pin} is on the clock net {net}")
        if name in chained:
            problems.append(f"{name} is on a scan chain")

    if args.placed:
        placed, _ = read_layout(args.placed)
        before = {name: place for name, place in placed.items() if name.startswith("spare_")}
        if not before:
            problems.append(f"{args.placed} holds no spare cell")
        for name, place in sorted(before.items()):
            if components.get(name) != place:
                problems.append(f"{name} is {components.get(name, 'gone')}, was {place}")
        for name in sorted(spares - set(before)):
            problems.append(f"{name} was not in {args.placed}")

    by_unit = collections.Counter(re.sub(r"_\d+$", "", group[len("spare_"):]) for group in groups)
    if not groups:
        problems.append(f"{args.layout} holds no spare group")

    print(f"spare groups: {len(groups)}, cells {len(spares)}; " +
          ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"spares: FAIL, {len(problems)} problems")
        sys.exit(1)
    high_text = f", {' '.join(sorted(high_pins))} to {args.tie_high_pin}" if high_pins else ""
    print(f"spares: PASS, every group of {len(wanted)} cells complete and FIXED, inputs tied to its "
          f"{args.tie}/{args.tie_pin}{high_text}, outputs open, on no chain and no clock net"
          + (f", all in their places of {args.placed}" if args.placed else ""))


if __name__ == "__main__":
    main()
