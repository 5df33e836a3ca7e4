#!/usr/bin/env python3
"""Proves a netlist of fsync equal to the RTL with eqcheck, in a folder of its own under build/."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path
from string import Template

HERE = Path(__file__).resolve().parent
SYNTHESIS = os.environ.get("SYNTHESIS", "gatesyn")
EQUIVALENCE = os.environ.get("EQUIVALENCE", "eqcheck")


def run(command, log):
    print("equiv: " + " ".join(str(word) for word in command))
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def without_ports(text, ports):
    """The netlist with these outputs turned into inner wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        names.remove(port)
        text = text[: header.start(1)] + ", ".join(names) + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--name", required=True, help="folder under --out for this check")
    parser.add_argument("--out", required=True, type=Path, help="parent folder, resolved to a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, nargs="+", type=Path)
    parser.add_argument("--lib", required=True, action="append", type=Path, help="cells' Liberty first")
    parser.add_argument("--stages", required=True, type=Path, help="stages folder of the synthesis run")
    parser.add_argument("--clock", required=True, action="append")
    parser.add_argument("--hold", action="append", default=[], help="input=value held during the check")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--ignore-cell", action="append", default=[], help="physical cell without function")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds")
    args = parser.parse_args()

    folder = (args.out.resolve() / args.name)
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)

    # Reference from the RTL
    command = [SYNTHESIS, "ref", "--top", args.top, "-o", inputs / "reference.v",
               "--findings", inputs / "findings.txt"]
    for library in args.lib:
        command += ["--lib", library.resolve()]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [path.resolve() for path in args.rtl]
    if run(command, folder / "reference.log") != 0:
        sys.exit(f"equiv: the reference was not written, see {folder / 'reference.log'}")

    # Netlist and hints
    text = args.netlist.read_text()
    (inputs / "netlist.v").write_text(without_ports(text, args.remove_port))
    if not args.stages.is_dir():
        sys.exit(f"equiv: no stages folder {args.stages}")
    shutil.copytree(args.stages.resolve(), inputs / "stages")

    # Job
    values = {
        "top": args.top,
        "libraries": ", ".join(f"'{library.resolve()}'" for library in args.lib),
        "clocks": ", ".join(f"'{clock}'" for clock in args.clock),
        "constants": ", ".join(hold.replace("=", ": ") for hold in args.hold),
        "ignored": ", ".join(f"'{cell}'" for cell in args.ignore_cell),
        "threads": args.threads,
        "budget": args.budget,
    }
    job = Template((HERE / "equiv_job.yaml").read_text()).substitute(values)
    (folder / "job.yaml").write_text(job)

    # Proof, in the real folder with the inputs one level below
    os.chdir(folder)
    code = run([EQUIVALENCE, "--config", "job.yaml"], folder / "eqcheck.log")
    print((folder / "eqcheck.log").read_text()[-3000:])
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(code, "refused or failed")
    print(f"equiv: {args.name}: eqcheck exit {code}, {verdict}")
    sys.exit(0 if code == 0 else 1)


if __name__ == "__main__":
    main()
