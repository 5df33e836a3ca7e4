#!/usr/bin/env python3
"""Keeps the nets, pins and rule lines of a sign-off antenna report that broke a rule."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--round", required=True)
args = parser.parse_args()

print(f"# Excerpt of the sign-off antenna report of ECO round {args.round}: the nets, pins and lines that broke a rule.")
print("# Made by make eco-round from the quick sign-off run; flow/eco.tcl puts a diode or a buffer at each pin.")
net = None
pin = None
seen = 0
with open(args.report) as report:
    for line in report:
        line = line.rstrip("\n")
        if line.startswith("Net: "):
            net, pin = line, None
            seen += 1
        elif re.match(r"^\s+Pin:", line):
            pin = line
        elif "(VIOLATED)" in line:
            if net is not None:
                print(net)
                net = None
            if pin is not None:
                print(pin)
                pin = None
            print(line)
if seen == 0:
    sys.exit("antenna_excerpt: no net in " + args.report)
