#!/usr/bin/env python3
"""Holds each stage's setup margin against the fall of the worst func slack from that stage to the next."""

import argparse
import json
import re
import sys
from pathlib import Path

# Stages in flow order, with the names of their first report (the new
# stage's view of the design before its own timing repair) and of their last
# (after the stage's repair), as the flow writes them. The clock stage's first
# report comes after the tree is built and its slews repaired.
STAGES = [
    ("place", ["place"], ["place"]),
    ("cts", ["cts_design"], ["cts"]),
    ("global_route", ["grt_design"], ["global_route"]),
    ("detailed_route", ["detailed_route"], ["eco", "detailed_route"]),
]

# Endpoints followed from one stage to the next: the worst of the earlier stage
FOLLOWED_ENDPOINTS = 200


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


def read_endpoints(path):
    """Slack (ns) of each endpoint in a '-format end' report, and the largest slack listed per group."""
    if not path.is_file():
        raise CheckError(f"missing endpoint report {path}")
    slacks = {}
    largest = {}
    group = None
    for line in path.read_text().splitlines():
        match = re.match(r"^max_delay/setup group (\S+)", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$", line)
        if not match:
            match = re.match(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$", line)
        if match:
            if group is None:
                raise CheckError(f"{path}: endpoint before any group: '{line}'")
            slack = float(match.group(4))
            slacks[match.group(1)] = (group, slack)
            largest[group] = max(largest.get(group, slack), slack)
    if not slacks:
        raise CheckError(f"no endpoints in {path}")
    return slacks, largest


def endpoint_fall(earlier, later):
    """Fall of the worst slack over the earlier stage's worst endpoints, followed into the later stage.

    An endpoint that the later report leaves out has at least the largest slack listed for its group there.
    """
    before, _ = earlier
    after, largest = later
    followed = sorted(before.items(), key=lambda item: item[1][1])[:FOLLOWED_ENDPOINTS]
    worst_before = min(slack for _, (_, slack) in followed)
    worst_after = None
    for name, (group, _) in followed:
        if name in after:
            slack = after[name][1]
        elif group in largest:
            slack = largest[group]
        else:
            raise CheckError(f"group {group} of endpoint {name} is missing from the later report")
        worst_after = slack if worst_after is None else min(worst_after, slack)
    return worst_before, worst_after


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
    parser.add_argument("--kit", type=Path, default=Path("flow/lib/kit.tcl"))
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
        return next((name for name in names if name in found), None)

    # A stage repairs to its margin so that the next stage starts with that
    # much in hand. The margin is held against the fall of the worst slack of
    # the stage's worst endpoints, from its last report (after its repair) to
    # the next stage's first, on the same endpoints. After the last stage the
    # fall is taken to sign-off's worst func slack.
    lines = []
    failed = False
    for index, (stage, _, last) in enumerate(STAGES):
        if stage not in margins:
            continue
        report = first_of(last)
        shift = None
        slack = None
        following_slack = None
        following = "sign-off"
        try:
            if report is None:
                raise CheckError(f"no report of stage {stage} ({', '.join(last)})")
            slack = found[report]
            if index + 1 < len(STAGES):
                following = first_of(STAGES[index + 1][1])
                if following is None:
                    raise CheckError(f"no first report of the stage after {stage}")
                slack, following_slack = endpoint_fall(
                    read_endpoints(args.reports / f"{report}_margin_ends.rpt"),
                    read_endpoints(args.reports / f"{following}_margin_ends.rpt"))
            else:
                following_slack = signoff
            if following_slack is not None:
                shift = slack - following_slack
        except CheckError as error:
            print(f"margins: {stage}: {error}")
        verdict = "PASS" if shift is not None and shift <= margins[stage] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"margins: {stage:15s} margin {margins[stage]:.2f} ns, {report} {shown(slack)}, "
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
