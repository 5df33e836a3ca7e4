#!/usr/bin/env python3
"""Hold the block's LEF abstract, as the router read it back, to the routed database and the pin plan."""

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict

# Pin edges of the specification (Floorplan, Pins), first match wins
SPECIFIED_EDGES = [
    ("clk_sym", "south"),
    ("rst_sym_n", "south"),
    ("in_*", "west"),
    ("out_*", "east"),
    ("seed_*", "east"),
    ("clk_rpt", "north"),
    ("rst_rpt_n", "north"),
    ("rpt_*", "north"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
# The symbol clock and its reset enter at the west end of the south edge, west of every SRAM.
WEST_END_PINS = ["clk_sym", "rst_sym_n"]
# Coordinates are written to the nanometre
TOLERANCE = 0.0005


def read_figures(path):
    figures = defaultdict(list)
    with open(path) as file:
        for line in file:
            words = line.split()
            if words:
                figures[words[0]].append(words[1:])
    return figures


def pins(figures):
    """{name: (direction, use, [(layer, box)])}"""
    found = {}
    for name, direction, use, layer, *box in figures["pin"]:
        entry = found.setdefault(name, (direction, use, []))
        entry[2].append((layer, tuple(float(value) for value in box)))
    return found


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def edge_of(box, width, height):
    x_low, y_low, x_high, y_high = box
    edges = []
    if abs(x_low) <= TOLERANCE:
        edges.append("west")
    if abs(x_high - width) <= TOLERANCE:
        edges.append("east")
    if abs(y_low) <= TOLERANCE:
        edges.append("south")
    if abs(y_high - height) <= TOLERANCE:
        edges.append("north")
    return edges


def specified_edge(name):
    for pattern, edge in SPECIFIED_EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def merged_length(intervals):
    total = 0.0
    reach = None
    for low, high in sorted(intervals):
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="figures of the abstract as read back")
    parser.add_argument("--layout", required=True, help="figures of the routed database")
    parser.add_argument("--horizontal-layer", required=True, help="pin layer of the west and east edges")
    parser.add_argument("--vertical-layer", required=True, help="pin layer of the south and north edges")
    args = parser.parse_args()

    abstract = read_figures(args.abstract)
    layout = read_figures(args.layout)
    faults = []

    # Outline
    outline = tuple(float(value) for value in layout["outline"][0])
    read_outline = tuple(float(value) for value in abstract["outline"][0])
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    if not same_box(outline, read_outline):
        faults.append(f"outline {read_outline} in the abstract, {outline} in the database")
    if abstract["class"] != [["BLOCK"]]:
        faults.append(f"class {abstract['class']}, not BLOCK")
    print(f"abstract: outline {read_outline[2]:.3f} x {read_outline[3]:.3f} um, database {width:.3f} x {height:.3f} um")

    # Pins against the database
    layout_pins = pins(layout)
    abstract_pins = pins(abstract)
    for name in sorted(set(layout_pins) | set(abstract_pins)):
        if name not in abstract_pins:
            faults.append(f"pin {name} of the database is missing from the abstract")
            continue
        if name not in layout_pins:
            faults.append(f"pin {name} of the abstract is not in the database")
            continue
        direction, use, shapes = layout_pins[name]
        read_direction, read_use, read_shapes = abstract_pins[name]
        if (direction, use) != (read_direction, read_use):
            faults.append(f"pin {name}: {read_direction} {read_use} in the abstract, {direction} {use} in the database")
        unmatched = list(read_shapes)
        for layer, box in shapes:
            match = next((shape for shape in unmatched if shape[0] == layer and same_box(shape[1], box)), None)
            if match is None:
                faults.append(f"pin {name}: shape {layer} {box} of the database is not in the abstract")
            else:
                unmatched.remove(match)
        for layer, box in unmatched:
            faults.append(f"pin {name}: shape {layer} {box} of the abstract is not in the database")

    # Signal pins on their specified edges and layers
    macros = [tuple(float(value) for value in words[1:]) for words in layout["macro"]]
    west_of_macros = min((box[0] for box in macros), default=width)
    per_edge = Counter()
    for name, (direction, use, shapes) in sorted(abstract_pins.items()):
        if use in ("power", "ground"):
            continue
        wanted = specified_edge(name)
        if wanted is None:
            faults.append(f"pin {name} has no specified edge")
            continue
        wanted_layer = args.horizontal_layer if wanted in ("west", "east") else args.vertical_layer
        for layer, box in shapes:
            edges = edge_of(box, width, height)
            per_edge[(wanted, layer)] += 1
            if wanted not in edges:
                faults.append(f"pin {name} on {edges or 'no edge'}, specified {wanted}")
            if layer != wanted_layer:
                faults.append(f"pin {name} on {layer}, the {wanted} edge takes {wanted_layer}")
            if name in WEST_END_PINS and box[2] > west_of_macros:
                faults.append(f"pin {name} at x {box[0]:.3f} um, east of the first SRAM at {west_of_macros:.3f} um")
    for (edge, layer), count in sorted(per_edge.items()):
        print(f"abstract: {count} signal pins on the {edge} edge, {layer}")

    # Supply pins
    supply = {name: entry for name, entry in abstract_pins.items() if entry[1] in ("power", "ground")}
    supply_layers = {layer for _, _, shapes in supply.values() for layer, _ in shapes}
    if len(supply) < 2 or len(supply_layers) != 1:
        faults.append(f"supply pins {sorted(supply)} on layers {sorted(supply_layers)}, "
                      "expected power and ground on one layer")
    for name, (_, use, shapes) in sorted(supply.items()):
        lengths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        widths = sorted({round(box[3] - box[1], 3) for _, box in shapes})
        print(f"abstract: {name} ({use}) {len(shapes)} straps on {', '.join(sorted(supply_layers))}, "
              f"{'/'.join(map(str, widths))} um wide, {'/'.join(map(str, lengths))} um long")

    # Obstructions
    # Every layer that the block uses is closed, but for the supply straps'
    # rows on their own layer, which stay open from edge to edge.
    obstructions = defaultdict(list)
    for layer, *box in abstract["obstruction"]:
        obstructions[layer].append(tuple(float(value) for value in box))
    used = [layer for layer in layout["used"][0] if layer.startswith("met")] if layout["used"] else []
    strap_rows = [(box[1], box[3]) for _, _, shapes in supply.values() for _, box in shapes]
    for layer in used:
        boxes = obstructions.get(layer, [])
        if layer in supply_layers:
            open_rows = [(box[1], box[3]) for box in boxes]
            if any(box[0] > TOLERANCE or abs(box[2] - width) > TOLERANCE for box in boxes):
                faults.append(f"obstruction on {layer} that does not span the die")
            overlap = sum(max(0.0, min(high, strap_high) - max(low, strap_low))
                          for low, high in open_rows for strap_low, strap_high in strap_rows)
            covered = merged_length(open_rows) + merged_length(strap_rows)
            if overlap > TOLERANCE:
                faults.append(f"obstruction on {layer} over the supply straps ({overlap:.3f} um of rows)")
            if abs(covered - height) > TOLERANCE:
                faults.append(f"{layer}: obstruction and straps cover {covered:.3f} of {height:.3f} um")
            print(f"abstract: {layer} closed but for {len(strap_rows)} strap rows of "
                  f"{merged_length(strap_rows):.3f} um in all")
        else:
            spans = any(same_box(box, outline) for box in boxes)
            if not spans:
                faults.append(f"{layer} is used in the block but not closed over the whole die")
            else:
                print(f"abstract: {layer} closed over the whole die")

    for fault in faults:
        print(f"abstract: FAIL {fault}")
    print(f"abstract check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
