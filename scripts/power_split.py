#!/usr/bin/env python3
"""Splits the sign-off power table of the workload into clock network, registers, logic, SRAMs and leakage."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01

# Groups by cell name, first match wins. Anything outside the standard cells
# and the SRAM fails, so that a new macro is never counted as logic.
#   SRAMs: sky130_sram_*
#   clock network: clkbuf, clkinv, clkinvlp, clkdlybuf4s* and the clock gates dlclkp, sdlclkp
#   registers: every flip-flop (df*, edf*, sdf*, sedf*) and latch (dlx*, dlr*)
#   combinational logic: every other sky130_fd_sc_hd cell, with buffers, delay
#     gates, ties, antenna diodes, taps and fill
# The resizer also takes clkbuf and clkinv for repair buffers on data nets, and
# synthesis takes clkinv for some inverters. They count as clock network here,
# so this group comes out slightly larger than the timer's own clock group.
RULES = (
    ("SRAMs", re.compile(r"sky130_sram_\w+")),
    ("clock network", re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|s?dlclkp)_\d+")),
    ("registers", re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+")),
    ("combinational logic", re.compile(r"sky130_fd_sc_hd__\w+")),
)
GROUPS = ("clock network", "registers", "combinational logic", "SRAMs")


class SplitError(Exception):
    pass


def classify(cell):
    for group, pattern in RULES:
        if pattern.fullmatch(cell):
            return group
    return None


def read_table(path):
    if not path.is_file():
        raise SplitError(f"missing power table {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise SplitError(f"{path} is empty")

    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise SplitError(f"{path}: no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SplitError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        instance, cell = fields[index["instance"]], fields[index["cell"]]
        if not instance or not cell:
            raise SplitError(f"{path}:{number}: no instance or cell name")
        if instance in seen:
            raise SplitError(f"{path}:{number}: instance {instance} appears twice")
        seen.add(instance)
        try:
            watts = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            raise SplitError(f"{path}:{number}: unparsed power value in '{line}'")
        if not all(math.isfinite(value) for value in watts.values()):
            raise SplitError(f"{path}:{number}: power value is not a finite number in '{line}'")
        rows.append((instance, cell, watts))

    if not rows:
        raise SplitError(f"{path} has a header but no instances")
    return rows


def read_assumed(limits):
    """power.macro_mw of the sign-off limits, {cell: mW per copy}."""
    if not limits.is_file():
        raise SplitError(f"missing limits file {limits}")
    try:
        settings = tomllib.loads(limits.read_text())
    except tomllib.TOMLDecodeError as error:
        raise SplitError(f"{limits}: {error}")
    assumed = settings.get("power", {}).get("macro_mw", {})
    for cell, milliwatts in assumed.items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise SplitError(f"{limits}: power.macro_mw.{cell} must be a power above zero")
    return assumed


def split(rows, assumed):
    active = {group: [] for group in GROUPS}
    unknown = set()
    for _, cell, watts in rows:
        group = classify(cell)
        if group is None:
            unknown.add(cell)
            continue
        active[group].append(watts["internal_w"] + watts["switching_w"])
    if unknown:
        raise SplitError(f"no group for the cells {', '.join(sorted(unknown))}")

    milliwatts = {group: 1e3 * math.fsum(values) for group, values in active.items()}
    milliwatts["leakage"] = 1e3 * math.fsum(watts["leakage_w"] for _, _, watts in rows)
    table_mw = 1e3 * math.fsum(watts["total_w"] for _, _, watts in rows)
    groups_mw = math.fsum(milliwatts.values())
    if abs(groups_mw - table_mw) > TOLERANCE_MW:
        raise SplitError(f"the groups add up to {groups_mw:.3f} mW, the table's total is {table_mw:.3f} mW")

    # Sign-off adds power.macro_mw to each copy of the macro on top of its Liberty power.
    extra = []
    for cell, per_copy in sorted(assumed.items()):
        copies = sum(1 for _, name, _ in rows if name == cell)
        if not copies:
            raise SplitError(f"power.macro_mw names {cell}, which the table does not hold")
        extra.append((f"SRAMs, assumed ({copies} x {per_copy:g} mW)", copies * per_copy))
    return milliwatts, table_mw, extra


def render(table, milliwatts, table_mw, extra, limits):
    total_mw = table_mw + sum(value for _, value in extra)
    named = [(group, milliwatts[group]) for group in GROUPS[:-1]]
    named += [("SRAMs (Liberty)", milliwatts["SRAMs"])] + extra + [("leakage", milliwatts["leakage"])]
    width = max(len(name) for name, _ in named)

    lines = [f"Power split of {table}", "", f"{'group':<{width}}  {'mW':>9}  {'share':>7}"]
    for name, value in named:
        lines.append(f"{name:<{width}}  {value:9.3f}  {100 * value / total_mw:6.1f} %")
    lines.append(f"{'total':<{width}}  {total_mw:9.3f}  {100.0:6.1f} %")
    lines.append("")

    lines.append("Every group but leakage is internal plus switching power.")
    lines.append(f"The table's total is {table_mw:.3f} mW, and the groups add up to it within {TOLERANCE_MW} mW.")
    if limits is None:
        lines.append("No assumed SRAM power was added (no limits file given).")
    elif not extra:
        lines.append(f"{limits} sets no power.macro_mw, so no assumed SRAM power was added.")
    else:
        lines.append(f"The assumed SRAM power is power.macro_mw of {limits}, as sign-off adds it.")
    lines.append("Estimates: the SRAM has a typical-only model, and the activity comes from a simulation "
                 "without cell delays, so glitches are left out.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="instances.tsv of a sign-off power run")
    parser.add_argument("--limits", type=Path, help="sign-off limits with power.macro_mw")
    parser.add_argument("--out", type=Path, help="file for the split, besides standard output")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        assumed = read_assumed(args.limits) if args.limits else {}
        text = render(args.table, *split(rows, assumed), args.limits)
    except SplitError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
