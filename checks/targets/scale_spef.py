#!/usr/bin/env python3
# ==========================================================================
# scale_spef.py   SPEF copy with every capacitance scaled
# ==========================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=float, required=True)
arguments = parser.parse_args()

# Capacitance sits in the *D_NET header and in the *CAP sections, always as
# the last field of the line
scaled = 0
in_caps = False
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0] == "*D_NET" and len(fields) == 3:
            fields[2] = f"{float(fields[2]) * arguments.factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        elif fields and fields[0] == "*CAP":
            in_caps = True
        elif fields and fields[0].startswith("*"):
            in_caps = False
        elif in_caps and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * arguments.factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        target.write(line)

if not scaled:
    print(f"scale_spef: no capacitance found in {arguments.source}", file=sys.stderr)
    sys.exit(2)
print(f"scale_spef: {scaled} values scaled by {arguments.factor} into {arguments.target}")
