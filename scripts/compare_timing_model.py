#!/usr/bin/env python3
"""Compare the block's timing models with the block's own timing at the ports, and the integration
constraints with the signed-off ones."""

import argparse
import csv
import sys
from pathlib import Path

# The integration constraints may be tighter than the signed-off ones, never looser than this, in ns.
LOOSER_LIMIT = 0.001
# The resets are bounded from the pin with set_max_delay -ignore_clock_latency, which no Liberty arc can
# hold: the model makes each a setup check against the clock pin instead, so its slack is shown, not judged.
NOT_JUDGED = {"rst_sym_n, rst_rpt_n"}


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"timing model: no table {path}")
    rows = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            rows[(row["kind"], row["name"], row["figure"])] = row
    return rows


def value(row):
    return float(row["value"]) if row and row["value"] else None


def shown(number, width, sign=""):
    return f"{number:>{sign}{width}.3f}" if number is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of the port timing tables")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--time-tolerance", type=float, required=True, help="ns")
    parser.add_argument("--capacitance-tolerance", type=float, required=True, help="pF")
    args = parser.parse_args()

    folder = Path(args.tables)
    corners = {"setup": args.setup_corner, "hold": args.hold_corner}
    tables = {}
    for corner in corners.values():
        for name in ("signoff_func", "block_func", "model_func", "signoff_shift", "block_shift"):
            tables[(name, corner)] = read_table(folder / f"ports_{name}_{corner}.csv")
    faults = []

    def port_rows(name, figure):
        return [key for key in tables[(name, corners[figure])] if key[0] == "port" and key[2] == figure]

    def looser(key, mode, corner, signed_off, integration):
        if (signed_off is None) != (integration is None):
            faults.append(f"{key[1]} {key[2]} at {corner} in {mode}: timed under one set of constraints only")
        elif signed_off is not None and integration - signed_off > LOOSER_LIMIT:
            faults.append(f"{key[1]} {key[2]} at {corner} in {mode}: the integration constraints are "
                          f"{integration - signed_off:.3f} ns looser than the signed-off ones")

    # Mode func: block and model
    print("Mode func, worst port slack in ns: the block under the signed-off constraints, the block and its")
    print("model under the integration constraints, and model less block (* an estimate, through an SRAM)")
    print()
    header = f"{'ports':<22}{'check':<7}{'corner':<8}{'signed-off':>11}{'block':>9}{'model':>9}{'difference':>12}"
    print(header)
    print("-" * len(header))
    for figure, corner in corners.items():
        for key in port_rows("block_func", figure):
            signed_off_row = tables[("signoff_func", corner)].get(key)
            block_row = tables[("block_func", corner)][key]
            model_row = tables[("model_func", corner)].get(key)
            signed_off, block, model = value(signed_off_row), value(block_row), value(model_row)
            difference = model - block if None not in (model, block) else None
            estimate = "*" if "1" in (block_row["sram"], (signed_off_row or {}).get("sram")) else ""
            if key[1] in NOT_JUDGED:
                estimate += " (not judged)"
            print(f"{key[1]:<22}{figure:<7}{corner:<8}{shown(signed_off, 11)}{shown(block, 9)}{shown(model, 9)}"
                  f"{shown(difference, 12, '+')}{estimate}")
            judged = key[1] not in NOT_JUDGED
            if judged and (block is None) != (model is None):
                faults.append(f"{key[1]} {figure} at {corner}: timed in only one of block and model")
            elif judged and difference is not None and abs(difference) > args.time_tolerance:
                faults.append(f"{key[1]} {figure} at {corner}: model {difference:+.3f} ns from the block")
            looser(key, "func", corner, signed_off, block)

    # Mode shift: the constraints alone
    print()
    print("Mode shift, worst port slack of the block in ns under the signed-off and the integration constraints")
    print()
    header = f"{'ports':<22}{'check':<7}{'corner':<8}{'signed-off':>11}{'integration':>13}{'difference':>12}"
    print(header)
    print("-" * len(header))
    for figure, corner in corners.items():
        for key in port_rows("block_shift", figure):
            signed_off = value(tables[("signoff_shift", corner)].get(key))
            integration = value(tables[("block_shift", corner)][key])
            difference = integration - signed_off if None not in (integration, signed_off) else None
            print(f"{key[1]:<22}{figure:<7}{corner:<8}{shown(signed_off, 11)}{shown(integration, 13)}"
                  f"{shown(difference, 12, '+')}")
            looser(key, "shift", corner, signed_off, integration)

    # Clock pins
    print()
    print("Clock pins in func: insertion delay without derate in ns, pin capacitance in pF")
    print()
    header = f"{'clock':<10}{'figure':<18}{'corner':<8}{'block':>9}{'model':>9}{'difference':>12}"
    print(header)
    print("-" * len(header))
    for corner in corners.values():
        for key, block in tables[("block_func", corner)].items():
            if key[0] != "clock":
                continue
            model = tables[("model_func", corner)].get(key)
            if model is None:
                faults.append(f"{key[1]} {key[2]} at {corner} is missing from the model's table")
                continue
            difference = value(model) - value(block)
            tolerance = args.capacitance_tolerance if key[2] == "pin_capacitance" else args.time_tolerance
            print(f"{key[1]:<10}{key[2]:<18}{corner:<8}{value(block):>9.4f}{value(model):>9.4f}{difference:>+12.4f}")
            if abs(difference) > tolerance:
                faults.append(f"{key[1]} {key[2]} at {corner}: model {difference:+.4f} from the block")

    print()
    for fault in faults:
        print(f"timing model: FAIL {fault}")
    print(f"timing model check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, tolerance "
          f"{args.time_tolerance} ns and {args.capacitance_tolerance} pF, integration never "
          f"{LOOSER_LIMIT} ns looser")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
