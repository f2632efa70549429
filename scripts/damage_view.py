"""Damaged copies of the hand-off views, each of which one check of the views must refuse."""

import argparse
import re
import sys


def lef_pin(source, target):
    with open(source) as lef:
        text = lef.read()
    pin = re.search(r"^\s*PIN core_clk\s*$.*?^\s*END core_clk\s*$", text, re.M | re.S)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT {x0 + 0.1:.3f} {y0:.3f} {x1 + 0.1:.3f} {y1:.3f} ;"
    start = pin.start() + rect.start()
    text = text[:start] + moved + text[pin.start() + rect.end():]
    with open(target, "w") as lef:
        lef.write(text)
    return f"core_clk moved from x {x0:.3f} to {x0 + 0.1:.3f} um"


def gds_label(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    removed = 0
    for index in layout.layer_indexes():
        doomed = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text_string == "dac_fclk"]
        for shape in doomed:
            top.shapes(index).erase(shape)
            removed += 1
    if removed == 0:
        sys.exit(f"damage_view: no label dac_fclk in {source}")
    layout.write(target)
    return f"{removed} label dac_fclk removed"


def liberty_arc(source, target):
    with open(source) as liberty:
        text = liberty.read()
    pin = text.index('pin("rev_sync")')
    check = text.index("timing_type : setup_rising;", pin)
    values = text.index('values("', check) + len('values("')
    end = re.match(r"[-\d.eE+]+", text[values:]).end()
    old = float(text[values:values + end])
    text = text[:values] + f"{old + 0.05:.5f}" + text[values + end:]
    with open(target, "w") as liberty:
        liberty.write(text)
    return f"setup of rev_sync from {old:.5f} to {old + 0.05:.5f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["lef-pin", "gds-label", "liberty-arc"])
    parser.add_argument("source")
    parser.add_argument("target", help="may be the source itself")
    args = parser.parse_args()
    done = {"lef-pin": lef_pin, "gds-label": gds_label, "liberty-arc": liberty_arc}[args.damage](args.source,
                                                                                                 args.target)
    print(f"damage_view {args.damage}: {done} in {args.target}")


if __name__ == "__main__":
    main()
