#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own RTL, bench and cases."""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--copy", required=True, help="the patched copy, relative to the repository root")
parser.add_argument("descriptions", nargs="+", help="design descriptions inside the copy")
args = parser.parse_args()

copy = pathlib.PurePosixPath(args.copy)
for name in args.descriptions:
    path = pathlib.Path(copy / name)
    design = json.loads(path.read_text())
    design["files"] = [str(copy / file) for file in design["files"]]
    design["inc"] = [str(copy / folder) for folder in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [str(copy / file) for file in bench["files"]]
    bench["inc"] = [str(copy / folder) for folder in bench.get("inc", [])]
    bench["data"] = [str(copy / folder) for folder in bench.get("data", [])]
    # The bench reads its cases from tests/cases unless a run names a folder.
    runs = []
    for run in bench["plusargs"]:
        words = [f"+design_source={copy / word.split('=', 1)[1]}" if word.startswith("+design_source=") else word
                 for word in run.split()]
        if not any(word.startswith("+cases=") for word in words):
            words.append(f"+cases={copy / 'tests/cases'}")
        runs.append(" ".join(words))
    bench["plusargs"] = runs
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {path} points at {copy}")
