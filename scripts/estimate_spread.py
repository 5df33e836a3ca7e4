#!/usr/bin/env python3
"""Where the long nets' wire capacitance estimate misses the extraction, from the estimate check's tables."""

import argparse
import sys
from pathlib import Path

import numpy

from check_estimate import NET_LIMIT, CheckError, LAYERS, read_nets, read_route_lengths


def read_spef_capacitance(path):
    """Ground and coupling capacitance (fF) of each net in a SPEF file."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    names = {}
    ground = {}
    coupling = {}
    unit = None
    net = None
    section = None
    with path.open() as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                ground[net] = 0.0
                coupling[net] = 0.0
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head in ("*RES", "*CONN", "*END"):
                section = None
            elif section == "map" and len(fields) == 2 and head.startswith("*"):
                names[head] = fields[1]
            elif section == "cap" and net is not None:
                if len(fields) == 3:
                    ground[net] += float(fields[2])
                elif len(fields) == 4:
                    coupling[net] += float(fields[3])
                else:
                    raise CheckError(f"{path}: unread capacitor line {line.strip()}")
    if unit is None or not ground:
        raise CheckError(f"{path}: no capacitance unit or no nets")
    return {name: value * unit for name, value in ground.items()}, {name: value * unit for name, value in coupling.items()}


def share_within(estimated, extracted):
    return numpy.mean(numpy.abs(estimated - extracted) <= NET_LIMIT * extracted)


def fitted(columns, extracted):
    """Least squares on the relative error, as the set-up's fit does."""
    factors, *_ = numpy.linalg.lstsq(columns / extracted[:, None], numpy.ones(len(extracted)), rcond=None)
    return columns @ factors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder of check_estimate.tcl")
    parser.add_argument("--spef", required=True, type=Path, help="extraction that the check read")
    args = parser.parse_args()

    nets = read_nets(args.out)
    _, detailed_lengths = read_route_lengths(args.out / "route_lengths.csv")
    ground, coupling = read_spef_capacitance(args.spef)
    rows = [row for row in nets if row[0] in detailed_lengths and row[0].replace("\\", "") in ground]
    if len(rows) < len(nets) * 0.99:
        raise CheckError(f"route lengths and extraction for only {len(rows)} of {len(nets)} nets")
    names = [row[0].replace("\\", "") for row in rows]
    estimated = numpy.array([row[2] for row in rows])
    extracted = numpy.array([row[3] for row in rows])
    wire = numpy.array([ground[name] + coupling[name] for name in names])
    if abs(wire.sum() / extracted.sum() - 1) > 0.001:
        raise CheckError(f"{args.spef} is not the extraction of nets.tsv")

    # Detailed route by layer, and vias
    routed = numpy.array([detailed_lengths[row[0]] for row in rows])
    length = routed[:, :len(LAYERS)].sum(axis=1)
    coupled = numpy.array([coupling[name] for name in names]) / wire
    per_um = extracted / length
    low, high = numpy.percentile(per_um, [10, 90])
    coupled_low, coupled_high = numpy.percentile(coupled, [10, 90])
    errors = (estimated - extracted) / extracted

    print(f"spread: {len(rows)} nets over 100 um")
    print(f"spread: estimate within {100 * NET_LIMIT:.0f}% {100 * share_within(estimated, extracted):.1f}%, "
          f"errors {100 * numpy.percentile(errors, 10):+.1f}% to {100 * numpy.percentile(errors, 90):+.1f}% "
          f"(10th to 90th percentile)")
    print(f"spread: extracted wire capacitance {low:.3f} to {high:.3f} fF/um (10th to 90th percentile)")
    print(f"spread: fit on detailed route lengths by layer, within {100 * NET_LIMIT:.0f}% "
          f"{100 * share_within(fitted(routed[:, :len(LAYERS)], extracted), extracted):.1f}%")
    print(f"spread: fit on detailed route lengths by layer and vias, within {100 * NET_LIMIT:.0f}% "
          f"{100 * share_within(fitted(routed, extracted), extracted):.1f}%")
    print(f"spread: coupling {100 * coupled_low:.0f}% to {100 * coupled_high:.0f}% of a net's wire capacitance "
          f"(10th to 90th percentile), correlation with the error {numpy.corrcoef(errors, coupled)[0, 1]:+.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"spread: FAIL {error}")
        sys.exit(1)
