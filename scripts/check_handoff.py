"""Hand-off views: every file present and not empty, and the abstract's and models' pins equal to the netlist's ports."""

import argparse
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"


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


def lef_pins(path, design):
    """Outline, signal pins {name: direction} and supply pins {name: use} of the macro."""
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if macro is None:
        return None, {}, {}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    outline = (float(size.group(1)), float(size.group(2))) if size else None
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1).lower() if use else "signal"
        if use in ("power", "ground"):
            supplies[name] = use
        else:
            signals[name] = direction.group(1).lower() if direction else "none"
    return outline, signals, supplies


def liberty_pins(path, design):
    """Signal pins {name: direction} and supply pins of the model's cell."""
    with open(path) as liberty:
        text = liberty.read()
    start = re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)\s*{{', text)
    if start is None:
        return None, set()
    body = text[start.end():]
    signals = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*{\s*direction\s*:\s*(\w+)', body):
        signals[name] = direction
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")]+)"?\s*\)', body))
    return signals, supplies


def def_outline(path):
    """Outline in um from the DEF's header."""
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    return None


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def compare(label, found, expected, faults):
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label}: port {name} missing")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label}: pin {name} is no port of the netlist")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            faults.append(f"{label}: {name} is {found[name]}, the netlist has {expected[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--supply", action="append", default=[])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    faults = []
    for path in sorted(set(args.views + [args.netlist, args.lef] + args.liberty)):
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
    if faults:
        sys.exit("\n".join(faults + [f"check_handoff: {plural(len(faults), 'fault')}"]))

    ports = netlist_ports(args.netlist, args.design)
    if not ports:
        sys.exit(f"check_handoff: no module {args.design} with ports in {args.netlist}")

    outline, signals, supplies = lef_pins(args.lef, args.design)
    if outline is None:
        faults.append(f"{args.lef}: no macro {args.design} with a SIZE")
    compare(args.lef, signals, ports, faults)
    for name in args.supply:
        if name not in supplies:
            faults.append(f"{args.lef}: supply pin {name} missing")
    if args.def_file and outline is not None:
        die = def_outline(args.def_file)
        if die is None or any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
            faults.append(f"{args.lef}: size {outline} against the DEF's outline {die}")

    for path in args.liberty:
        pins, pg_pins = liberty_pins(path, args.design)
        if pins is None:
            faults.append(f"{path}: no cell {args.design}")
            continue
        compare(path, pins, ports, faults)
        for name in args.supply:
            if name not in pg_pins:
                faults.append(f"{path}: supply pin {name} missing")

    for fault in faults:
        print(fault)
    views = len(set(args.views + [args.netlist, args.lef] + args.liberty))
    if faults:
        sys.exit(f"check_handoff: {plural(len(faults), 'fault')} in {plural(views, 'view')}")
    print(f"check_handoff: {plural(views, 'view')}, the same {len(ports)} ports in the netlist, the abstract and "
          f"{plural(len(args.liberty), 'model')}, supplies {' '.join(args.supply)}, "
          f"outline {outline[0]:.2f} by {outline[1]:.2f} um")


if __name__ == "__main__":
    main()
