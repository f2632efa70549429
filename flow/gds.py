"""GDS of the routed layout: the DEF streamed with the kit's LEFs, cells and SRAMs from their own GDS."""

import argparse
import os
import sys

import klayout.db as db

# sky130 GDS layers by number: routing metals, their pin datatype and their
# drawing datatype, and the device layers that only a cell's own GDS has
METALS = [67, 68, 69, 70, 71, 72]
VIA_CUTS = [(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
DEVICE_LAYERS = [(64, 20), (65, 20), (66, 20)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Every path is made absolute: LEF paths relative to the DEF's folder lose
    # the vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.read_lef_with_def = False
    # Every macro from its GDS. With the default mode the SRAMs came from their
    # LEF abstracts and the cells from their GDS.
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: {len(top)} top cells in {args.def_file}")
    top = top[0]

    # cells and SRAMs must come from their GDS, not from their LEF abstracts
    device_layers = [layout.find_layer(number, datatype) for number, datatype in DEVICE_LAYERS]
    device_layers = [index for index in device_layers if index is not None]
    used = set()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("sky130_"):
            used.add(instance.cell_index)
    abstract = []
    for index in sorted(used):
        cell = layout.cell(index)
        if not any(not cell.begin_shapes_rec(layer).at_end() for layer in device_layers):
            abstract.append(cell.name)
    if abstract:
        sys.exit(f"gds: {len(abstract)} masters without a layout of their own, such as {abstract[:5]}")

    cuts = 0
    for number, datatype in VIA_CUTS:
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            iterator = top.begin_shapes_rec(layer)
            while not iterator.at_end():
                cuts += 1
                iterator.next()
    if cuts == 0:
        sys.exit("gds: no via cuts in the routed layout")

    # Port shapes go on the drawing datatype too, or the deck and the wires of a
    # level above see no metal under them.
    copied = 0
    for number in METALS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        missing = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)
        copied += missing.count()
    layout.write(args.output)
    print(f"gds: {args.output}, top cell {top.name}, {len(used)} masters, {cuts} via cuts, "
          f"{copied} port shapes copied to drawing")


if __name__ == "__main__":
    main()
