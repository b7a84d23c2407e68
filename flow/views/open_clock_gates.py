#!/usr/bin/env python3
# ============================================================================
# open_clock_gates.py  Kit sequential Liberty with unconditional ICG arcs
# ============================================================================
# OpenSTA drops an ICG cell's clock-to-output arc when case analysis settles
# its when condition, so in shift, with the gates' test enable held at 1,
# the gated registers go untimed. Sign-off times them from copies of the kit's sequential Liberty in
# which those arcs have no condition, and every view session here reads the
# same copies, so that their figures equal sign-off's.

import argparse
import os
import re
import sys

CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$')
GATE_ARC = re.compile(r"timing_type : combinational_(rise|fall);")


def open_gates(source, target):
    changed = 0
    previous = ""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            text = line.rstrip("\n")
            match = CONDITION.match(text)
            if match and GATE_ARC.search(previous):
                text = match.group(1)
                changed += 1
            writer.write(text + "\n")
            previous = text
    return changed


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's sequential Liberty without ICG arc conditions")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for source in args.liberty:
        target = os.path.join(args.out, os.path.basename(source))
        changed = open_gates(source, target)
        if changed == 0:
            print(f"open_clock_gates: no ICG arc condition in {source}")
            sys.exit(1)
        print(f"open_clock_gates: {os.path.basename(source)}: {changed} arcs")


main()
