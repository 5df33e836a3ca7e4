#!/usr/bin/env python3
"""Cells and area of each unit in a flat netlist written with the units' paths in its names."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as text:
            for line in text:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    if not areas:
        sys.exit("unit_cells: no cell areas in the Liberty files")
    return areas


def instances(path, module=None):
    """(cell, instance) pairs of one module, or of the first module when none is named."""
    found = []
    current = None
    with open(path) as text:
        for line in text:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                continue
            if line.strip().startswith("endmodule"):
                if found and module is None:
                    break
                current = None
                continue
            if current is None or (module is not None and current != module):
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat netlist")
    parser.add_argument("--hierarchy", required=True, help="the same netlist with the units kept as modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    units = {}
    for cell, name in instances(args.hierarchy, args.top):
        if cell not in areas:
            units[name] = re.sub(r"\$\d+$", "", cell)
    if not units:
        sys.exit("unit_cells: the hierarchical netlist keeps no unit")

    cells = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    unknown = set()
    for cell, name in instances(args.flat, args.top):
        if cell not in areas:
            unknown.add(cell)
            continue
        owner = next((path for path in units if name.startswith(path + ".")), None)
        unit = f"{units[owner]} ({owner})" if owner else f"{args.top} (top)"
        if areas[cell] > 10000:
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas[cell]
    if unknown:
        sys.exit(f"unit_cells: cells without Liberty: {' '.join(sorted(unknown))}")

    width = max(len(unit) for unit in cells)
    print(f"{'unit':<{width}}  {'cells':>7}  {'area um2':>10}  macros")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:<{width}}  {cells[unit]:>7}  {area[unit]:>10.0f}  {macros.get(unit, 0)}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(area.values()):>10.0f}  {sum(macros.values())}")


if __name__ == "__main__":
    main()
