#!/usr/bin/env python3
"""Power of a sign-off run by unit and kind, with the load share of each register group and SRAM."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("clock network", "registers", "logic", "SRAM")
CELL_KINDS = (
    ("SRAM", re.compile(r"sky130_sram_\w+")),
    ("clock network", re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|s?dlclkp)_\d+")),
    ("registers", re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+")),
    ("logic", re.compile(r"sky130_fd_sc_hd__\w+")),
)
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df[a-z]+)_\d+")
ENABLE_FLOP = re.compile(r"sky130_fd_sc_hd__s?edf[a-z]+_\d+")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_PORT = "clk_sym"
TOLERANCE_MW = 0.01


class TableError(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise TableError(f"missing power table {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise TableError(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        try:
            watts = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed power value in '{line}'")
        if not all(math.isfinite(value) for value in watts.values()):
            raise TableError(f"{path}:{number}: power value is not finite")
        rows.append((fields[index["instance"]], fields[index["cell"]], watts))
    if not rows:
        raise TableError(f"{path} holds no instances")
    return rows


def read_activity(path):
    """{pin: (toggles per second, probability of 1)} from sign-off's annotation script, whose
    settings end where the loop that applies them begins."""
    if not path.is_file():
        raise TableError(f"missing activity file {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise TableError(f"{path}:{number}: unparsed line '{line[:80]}'")
        name = match.group(1).replace("\\", "")
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed activity in '{line[:80]}'")
    if CLOCK_PORT not in activity or activity[CLOCK_PORT][0] <= 0:
        raise TableError(f"{path}: no activity of the clock port {CLOCK_PORT}")
    return activity


def kind_of(cell):
    for kind, pattern in CELL_KINDS:
        if pattern.fullmatch(cell):
            return kind
    raise TableError(f"no kind for the cell {cell}")


def part_of(instance, kind):
    if "." in instance:
        return instance.split(".", 1)[0]
    return "clock tree outside the units" if kind == "clock network" else "unnamed"


def group_of(instance):
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def summarize(rows, activity):
    edges_per_second = activity[CLOCK_PORT][0]
    cycle_rate = edges_per_second / 2.0

    by_part = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    for instance, cell, watts in rows:
        kind = kind_of(cell)
        by_part[part_of(instance, kind)][kind] += 1e3 * watts["total_w"]

    groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "clocked": 0.0, "loads": 0.0, "changes": 0.0,
                                  "enable": 0})
    flops = {"all": 0, "gated": 0, "enable": 0, "enable ungated": 0}
    missing = []
    for instance, cell, watts in rows:
        if not FLOP.fullmatch(cell):
            continue
        clock = activity.get(instance + ".CLK")
        if clock is None:
            missing.append(instance + ".CLK")
            continue
        clocked = clock[0] / edges_per_second
        gated = clocked < 0.99
        enable = bool(ENABLE_FLOP.fullmatch(cell))
        if enable:
            pin = activity.get(instance + ".DE")
            if pin is None:
                missing.append(instance + ".DE")
                continue
            loads = clocked * pin[1]
        else:
            loads = clocked
        output = activity.get(instance + ".Q", (0.0, 0.0))
        group = groups[group_of(instance)]
        group["flops"] += 1
        group["mw"] += 1e3 * watts["total_w"]
        group["clocked"] += clocked
        group["loads"] += loads
        group["changes"] += output[0] / cycle_rate
        group["enable"] += enable
        flops["all"] += 1
        flops["gated"] += gated
        flops["enable"] += enable
        flops["enable ungated"] += enable and not gated
    if missing:
        raise TableError(f"no activity for {len(missing)} register pins, such as {missing[0]}")

    srams = []
    for instance, cell, watts in rows:
        if kind_of(cell) != "SRAM":
            continue
        clock = activity.get(instance + ".clk0")
        select = activity.get(instance + ".csb0")
        if clock is None or select is None:
            raise TableError(f"no activity for the clock or select of {instance}")
        srams.append((instance, 1e3 * watts["total_w"], clock[0] / edges_per_second, 1.0 - select[1]))

    total = 1e3 * math.fsum(watts["total_w"] for _, _, watts in rows)
    parts_total = math.fsum(sum(kinds.values()) for kinds in by_part.values())
    if abs(parts_total - total) > TOLERANCE_MW:
        raise TableError(f"the parts add up to {parts_total:.3f} mW, the table to {total:.3f} mW")
    return by_part, groups, flops, srams, total, cycle_rate


def render(source, by_part, groups, flops, srams, total, cycle_rate, top):
    lines = [f"Power by unit and kind, {source}, mW (Liberty power; the assumed SRAM power is not included)", ""]
    width = max(len(part) for part in by_part)
    lines.append(f"{'part':<{width}}  " + "  ".join(f"{kind:>13}" for kind in KINDS) + f"  {'total':>9}")
    for part, kinds in sorted(by_part.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"{part:<{width}}  " + "  ".join(f"{kinds[kind]:13.3f}" for kind in KINDS)
                     + f"  {sum(kinds.values()):9.3f}")
    lines.append(f"{'total':<{width}}  " + "  ".join(
        f"{math.fsum(kinds[kind] for kinds in by_part.values()):13.3f}" for kind in KINDS) + f"  {total:9.3f}")
    lines.append("")

    lines.append(f"Registers: {flops['all']} flip-flops, {flops['gated']} behind a clock gate, "
                 f"{flops['enable']} with an enable pin, {flops['enable ungated']} of those on the free clock")
    lines.append(f"Clock of the workload: {cycle_rate / 1e6:.3f} MHz")
    lines.append("")
    lines.append(f"Largest register groups (clocked: share of cycles with a clock edge at the flop; loads: share "
                 f"of cycles in which it takes new data; changes: output toggles per flop and cycle)")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["mw"])[:top]
    width = max(len(name) for name, _ in ranked)
    lines.append(f"{'group':<{width}}  {'flops':>5}  {'mW':>7}  {'clocked':>7}  {'loads':>6}  {'changes':>7}")
    for name, group in ranked:
        count = group["flops"]
        lines.append(f"{name:<{width}}  {count:5d}  {group['mw']:7.3f}  {group['clocked'] / count:7.3f}  "
                     f"{group['loads'] / count:6.3f}  {group['changes'] / count:7.3f}")
    lines.append("")

    lines.append("SRAMs (clock: share of clock edges that reach clk0; selected: share of cycles with csb0 low)")
    width = max(len(name) for name, *_ in srams)
    lines.append(f"{'macro':<{width}}  {'mW':>6}  {'clock':>6}  {'selected':>8}")
    for name, milliwatts, clocked, selected in srams:
        lines.append(f"{name:<{width}}  {milliwatts:6.3f}  {clocked:6.3f}  {selected:8.3f}")
    lines.append("")
    lines.append("Estimates: the SRAM view is typical only and charges every clk0 edge alike, and the activity "
                 "comes from a simulation without cell delays, so glitches are left out.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder with power/ and activity/")
    parser.add_argument("--top", type=int, default=30, help="register groups listed")
    parser.add_argument("--out", type=Path, help="file for the table, besides standard output")
    args = parser.parse_args()
    try:
        rows = read_instances(args.run / "power" / "instances.tsv")
        activity = read_activity(args.run / "activity" / "activity.tcl")
        text = render(args.run, *summarize(rows, activity), args.top)
    except TableError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
