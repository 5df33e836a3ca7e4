#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' and the SRAM's own layouts, in KLayout."""

import argparse
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) are copied to drawing (20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere then loses its vias with no more than a warning. The LEFs
    # are named here with their full paths instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions would land on a layer of their own.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells of the DEF are abstracts: their shapes give way to the layouts.
    # The vias that the DEF reader made stay.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            abstracts.add(cell.name)
    for gds in args.gds:
        layout.read(gds)

    missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first {missing[0]}")

    # Pins
    copied = 0
    for name, number in PIN_LAYERS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    output.write(args.out)
    print(f"gds: {args.out}, {len(abstracts)} cells from their layouts, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
