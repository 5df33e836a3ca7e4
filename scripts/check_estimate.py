#!/usr/bin/env python3
"""Judges the figures of check_estimate.tcl, and fits per-layer wire values to the extraction on request."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOTAL_LIMIT = 0.08
NET_LIMIT = 0.15
NET_SHARE = 0.90
DELAY_LIMIT = 0.05
PATH_COUNT = 200
LAYERS = ["met1", "met2", "met3", "met4"]


class CheckError(Exception):
    pass


def read_table(path, columns, names):
    """Rows of a tab-separated file whose first NAMES columns are text and the rest numbers."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(columns):
                    raise ValueError
                rows.append(fields[:names] + [float(value) for value in fields[names:]])
            except ValueError:
                raise CheckError(f"{path}:{number}: unread line {fields}")
    return rows


def read_nets(folder):
    """Long nets with the wire capacitance estimated and extracted, and the pins' own capacitance."""
    rows = read_table(folder / "nets.tsv", ["net", "length_um", "estimated_ff", "extracted_ff", "pins_ff"], 1)
    if not rows:
        raise CheckError("no long nets in nets.tsv")
    for name, _, _, extracted, _ in rows:
        if extracted <= 0:
            raise CheckError(f"net {name} has no extracted capacitance")
    return rows


def read_paths(folder):
    columns = ["startpoint", "endpoint", "estimated_delay_ns", "extracted_delay_ns",
               "estimated_slack_ns", "extracted_slack_ns"]
    rows = read_table(folder / "paths.tsv", columns, 2)
    if len(rows) != PATH_COUNT:
        raise CheckError(f"paths.tsv holds {len(rows)} paths, expected {PATH_COUNT}")
    for start, end, _, extracted, _, _ in rows:
        if extracted <= 0:
            raise CheckError(f"path {start} to {end} has no extracted delay")
    return rows


def capacitance_figures(nets, pins=False):
    """Error of the total and share of nets within NET_LIMIT, on the wire capacitance as extracted.

    The pins' capacitance comes from Liberty and is the same on both sides, so pins=True, which
    adds it to both, is printed for comparison but never judged."""
    def load(row, column):
        return row[column] + (row[4] if pins else 0.0)

    estimated = sum(load(row, 2) for row in nets)
    extracted = sum(load(row, 3) for row in nets)
    close = sum(1 for row in nets if abs(load(row, 2) - load(row, 3)) <= NET_LIMIT * load(row, 3))
    return (estimated - extracted) / extracted, close / len(nets)


def judge(folder):
    nets = read_nets(folder)
    paths = read_paths(folder)
    total, share = capacitance_figures(nets)
    errors = [(row[2] - row[3]) / row[3] for row in paths]
    worst = max(range(len(paths)), key=lambda index: abs(errors[index]))
    inside = sum(1 for error in errors if abs(error) <= DELAY_LIMIT)

    results = [
        ("estimate_total_cap", f"{100 * total:+.1f}%", f"{100 * TOTAL_LIMIT:.0f}%", abs(total) <= TOTAL_LIMIT),
        ("estimate_net_cap", f"{100 * share:.1f}%", f"{100 * NET_SHARE:.0f}%", share >= NET_SHARE),
        ("estimate_path_delay", f"{100 * errors[worst]:+.1f}%", f"{100 * DELAY_LIMIT:.0f}%", inside == len(paths)),
    ]
    load_total, load_share = capacitance_figures(nets, pins=True)
    print(f"estimate: {len(nets)} nets over 100 um, wires estimated {sum(row[2] for row in nets) / 1e3:.1f} pF, "
          f"extracted {sum(row[3] for row in nets) / 1e3:.1f} pF, pins {sum(row[4] for row in nets) / 1e3:.1f} pF")
    print(f"estimate: wires and pins, not judged: total {100 * load_total:+.1f}%, "
          f"nets within {100 * NET_LIMIT:.0f}% {100 * load_share:.1f}%")
    print(f"estimate: wire capacitance total {100 * total:+.1f}%, limit {100 * TOTAL_LIMIT:.0f}%, "
          f"{'PASS' if results[0][3] else 'FAIL'}")
    print(f"estimate: wire capacitance of nets within {100 * NET_LIMIT:.0f}% {100 * share:.1f}%, "
          f"at least {100 * NET_SHARE:.0f}%, {'PASS' if results[1][3] else 'FAIL'}")
    print(f"estimate: {inside} of {len(paths)} paths within {100 * DELAY_LIMIT:.0f}% of the extracted delay, worst "
          f"{100 * errors[worst]:+.1f}% ({paths[worst][0]} to {paths[worst][1]}, {paths[worst][2]:.3f} against "
          f"{paths[worst][3]:.3f} ns), {'PASS' if results[2][3] else 'FAIL'}")
    with (folder / "estimate.txt").open("w") as handle:
        for name, figure, limit, passed in results:
            handle.write(f"{name} {figure} {limit} {'PASS' if passed else 'FAIL'}\n")
    return all(result[3] for result in results)


def read_layer_values(path, corner):
    values = {}
    text = path.read_text() if path.is_file() else ""
    for layer in LAYERS:
        match = re.search(rf"^set kit_layer_rc\({corner},{layer}\) \{{(\S+) (\S+)\}}", text, re.M)
        if not match:
            raise CheckError(f"no values of {layer} at {corner} in {path}")
        values[layer] = (float(match.group(1)), float(match.group(2)))
    return values


def read_route_lengths(path):
    """Global and detailed route lengths by layer (um) and via counts, by net."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    lengths = {"grt:": {}, "drt:": {}}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl #pins #vias"):
        raise CheckError(f"{path}: unexpected header")
    columns = lines[0].split()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(columns) or fields[0] not in lengths:
            raise CheckError(f"{path}:{number}: unread line")
        row = dict(zip(columns, fields))
        lengths[fields[0]][fields[1]] = [float(row[f"{layer}_wl"]) for layer in LAYERS] + [float(row["#vias"])]
    return lengths["grt:"], lengths["drt:"]


def read_spef_resistance(path):
    """Total resistance (ohm) of each net in a SPEF file."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    names = {}
    resistance = {}
    unit = None
    net = None
    section = None
    with path.open() as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*R_UNIT":
                unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = names.get(fields[1], fields[1])
                resistance[net] = 0.0
                section = None
            elif head in ("*CONN", "*CAP"):
                section = None
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                net = None
                section = None
            elif section == "map" and len(fields) == 2 and head.startswith("*"):
                names[head] = fields[1]
            elif section == "res" and net is not None:
                if len(fields) != 4:
                    raise CheckError(f"{path}: unread resistor line {line.strip()}")
                resistance[net] += float(fields[3])
    if unit is None or not resistance:
        raise CheckError(f"{path}: no resistance unit or no nets")
    # SPEF escapes the dots of flat names, the database does not
    return {name.replace("\\", ""): value * unit for name, value in resistance.items()}


def fit(folder, values_path, corner, spef_path):
    """Per-layer values that bring the estimate onto the extraction, over the long nets.

    Capacitance: the estimate of each net is split over the layers in proportion to its global-route
    length times the layer's present value, and one factor per layer is fitted to the extracted
    capacitance by least squares on the relative error. Resistance: the extracted resistance of each
    net is fitted on its detailed-route length by layer and its via count, also on the relative error.
    """
    import numpy

    values = read_layer_values(values_path, corner)
    nets = read_nets(folder)
    global_lengths, detailed_lengths = read_route_lengths(folder / "route_lengths.csv")
    resistance = read_spef_resistance(spef_path)

    names = [row[0] for row in nets if row[0] in global_lengths and row[0] in detailed_lengths]
    if len(names) < len(nets) * 0.99:
        raise CheckError(f"route lengths for only {len(names)} of {len(nets)} nets")
    by_name = {row[0]: row for row in nets}
    estimated = numpy.array([by_name[name][2] for name in names])
    extracted = numpy.array([by_name[name][3] for name in names])
    capacitance = numpy.array([values[layer][1] for layer in LAYERS])
    shares = numpy.array([global_lengths[name][:4] for name in names]) * capacitance
    shares /= shares.sum(axis=1, keepdims=True)
    parts = estimated[:, None] * shares
    factors, *_ = numpy.linalg.lstsq(parts / extracted[:, None], numpy.ones(len(names)), rcond=None)
    refitted = parts @ factors
    before = capacitance_figures(nets)
    after = capacitance_figures([[name, 0.0, value, by_name[name][3], by_name[name][4]]
                                 for name, value in zip(names, refitted)])

    wired = [name for name in names if resistance.get(name.replace("\\", ""), 0.0) > 0]
    if len(wired) < len(names) * 0.99:
        raise CheckError(f"extracted resistance for only {len(wired)} of {len(names)} nets")
    lengths = numpy.array([detailed_lengths[name] for name in wired])
    ohms = numpy.array([resistance[name.replace("\\", "")] for name in wired])
    per_um, *_ = numpy.linalg.lstsq(lengths / ohms[:, None], numpy.ones(len(wired)), rcond=None)

    print(f"fit: {len(names)} nets over 100 um, corner {corner}")
    print("fit: layer  R ohm/um now -> fit  factor   C fF/um now -> fit  factor")
    for index, layer in enumerate(LAYERS):
        resistance_now = values[layer][0] * 1e3
        capacitance_now = values[layer][1] * 1e3
        print(f"fit: {layer}   {resistance_now:7.4f} -> {per_um[index]:7.4f}  {per_um[index] / resistance_now:.3f}"
              f"    {capacitance_now:7.4f} -> {capacitance_now * factors[index]:7.4f}  {factors[index]:.3f}")
    print(f"fit: {per_um[4]:.1f} ohm a via on average")
    print(f"fit: wire capacitance total {100 * before[0]:+.1f}% -> {100 * after[0]:+.1f}%, "
          f"nets within {100 * NET_LIMIT:.0f}% {100 * before[1]:.1f}% -> {100 * after[1]:.1f}% (linear prediction)")


def self_test():
    """Judges two made-up tables. Wires 5% high must pass. Half the wires 20% high and half 5% low
    must fail on the share, although the pins, added to both sides, would bring every net within
    15% and the total within 8%."""
    import tempfile

    outcomes = []
    for errors, expected in (((0.05, 0.05), True), ((0.20, -0.05), False)):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            with (folder / "nets.tsv").open("w") as handle:
                handle.write("net\tlength_um\testimated_ff\textracted_ff\tpins_ff\n")
                for index in range(100):
                    estimated = 20.0 * (1 + errors[index % 2])
                    handle.write(f"n{index}\t150.0\t{estimated:.4f}\t20.0000\t20.0000\n")
            with (folder / "paths.tsv").open("w") as handle:
                handle.write("startpoint\tendpoint\testimated_delay_ns\textracted_delay_ns\t"
                             "estimated_slack_ns\textracted_slack_ns\n")
                for index in range(PATH_COUNT):
                    handle.write(f"a{index}\tb{index}\t5.100\t5.000\t1.000\t1.100\n")
            outcomes.append(judge(folder) == expected)
    passed = all(outcomes)
    print(f"estimate: self-test {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, help="folder of check_estimate.tcl")
    parser.add_argument("--self-test", action="store_true", help="judge made-up tables, one good, one bad")
    parser.add_argument("--fit", action="store_true", help="fit per-layer values instead of judging")
    parser.add_argument("--values", type=Path, default=Path("build/kit/kit_values.tcl"))
    parser.add_argument("--corner", default="max", help="extraction corner of the values")
    parser.add_argument("--spef", type=Path, help="extraction read by the check (default OUT/extracted.spef)")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.out is None:
        parser.error("--out is needed")
    if args.fit:
        fit(args.out, args.values, args.corner, args.spef or args.out / "extracted.spef")
        return 0
    passed = judge(args.out)
    print(f"estimate: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"estimate: FAIL {error}")
        sys.exit(1)
