#!/usr/bin/env python3
"""Holds each stage's setup margin against the fall of the worst func slack from that stage to the next."""

import argparse
import json
import re
import sys
from pathlib import Path

# Stages in flow order, with the names of their first report (before the
# stage's own repair) and of their last, as the flow may write them
STAGES = [
    ("place", ["place"], ["place"]),
    ("cts", ["cts_tree", "cts"], ["cts"]),
    ("global_route", ["grt_first", "global_route", "grt"], ["global_route", "grt"]),
    ("detailed_route", ["detailed_route", "route"], ["detailed_route", "route"]),
]


class CheckError(Exception):
    pass


def read_margins(kit):
    """kit_setup_margin by stage, from 'array set kit_setup_margin {...}' or 'set kit_setup_margin(STAGE) V'."""
    if not kit.is_file():
        raise CheckError(f"missing {kit}")
    text = kit.read_text()
    pairs = re.findall(r"^\s*set kit_setup_margin\((\w+)\)\s+(\S+)", text, re.M)
    block = re.search(r"array set kit_setup_margin \{(.*?)\}", text, re.S)
    if block:
        for line in block.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                pairs.append((fields[0], fields[1]))
            elif fields:
                raise CheckError(f"{kit}: unread margin line '{line.strip()}'")
    if not pairs:
        raise CheckError(f"no kit_setup_margin in {kit}")
    margins = {}
    for stage, value in pairs:
        try:
            margins[stage] = float(value)
        except ValueError:
            raise CheckError(f"{kit}: unread margin {stage} {value}")
    unknown = set(margins) - {stage for stage, _, _ in STAGES}
    if unknown:
        raise CheckError(f"{kit}: margins for unknown stages {sorted(unknown)}")
    return margins


def read_stage_slacks(reports):
    """Worst func setup slack (ns) of each report line 'NAME: func worst slack S ns'."""
    slacks = {}
    for path in sorted(reports.glob("*.rpt")):
        for line in path.read_text().splitlines():
            match = re.match(r"^(\w+): func worst slack (\S+) ns", line)
            if match:
                try:
                    slacks[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CheckError(f"{path}: unread slack line '{line}'")
    return slacks


def read_signoff_slack(report):
    if not report.is_file():
        raise CheckError(f"no sign-off report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    func = [value for name, value in figures.items() if re.fullmatch(r"setup_slack_func_\w+_ns", name)]
    if func:
        return min(func)
    if "setup_slack_ns" in figures:
        return figures["setup_slack_ns"]
    raise CheckError(f"{report} has no setup slack figure")


def shown(value):
    return "n/a" if value is None else f"{value:+.3f} ns"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, default=Path("flow/kit.tcl"))
    parser.add_argument("--reports", type=Path, required=True, help="folder of the flow's stage reports")
    parser.add_argument("--signoff", type=Path, required=True, help="report.json of a sign-off run")
    parser.add_argument("--results", type=Path, help="file for one line a stage: name, shift, margin, verdict")
    args = parser.parse_args()

    margins = read_margins(args.kit)
    found = read_stage_slacks(args.reports)
    signoff = None
    try:
        signoff = read_signoff_slack(args.signoff)
    except CheckError as error:
        print(f"margins: {error}")

    def first_of(names):
        return next(((name, found[name]) for name in names if name in found), (names[0], None))

    # A stage repairs to its margin so that the next stage starts with that
    # much in hand: the margin is held against the fall from the stage's last
    # report to the next stage's first, or to sign-off after the last stage.
    lines = []
    failed = False
    for index, (stage, _, last) in enumerate(STAGES):
        if stage not in margins:
            continue
        _, slack = first_of(last)
        if index + 1 < len(STAGES):
            following, following_slack = first_of(STAGES[index + 1][1])
        else:
            following, following_slack = "sign-off", signoff
        shift = None if slack is None or following_slack is None else slack - following_slack
        verdict = "PASS" if shift is not None and shift <= margins[stage] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"margins: {stage:15s} margin {margins[stage]:.2f} ns, slack {shown(slack)}, "
              f"{following} {shown(following_slack)}, fall {shown(shift)}, {verdict}")
        figure = "n/a" if shift is None else f"{shift:+.3f}ns"
        lines.append(f"margin_{stage} {figure} {margins[stage]:.2f}ns {verdict}")

    if args.results:
        args.results.parent.mkdir(parents=True, exist_ok=True)
        args.results.write_text("\n".join(lines) + "\n")
    print(f"margins: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"margins: FAIL {error}")
        sys.exit(1)
