#!/usr/bin/env python3
# ==========================================================================
# boundary_check.py   Lane input transitions against the boundary views
# ==========================================================================

# Compares, at each corner, the transition that the top delivers at every
# lane input on sign-off's SPEF (a report of lane_transitions.tcl, margin 0)
# with the transition at which the lane's boundary view was written (the
# SDC fragment of make lane-boundary-views). A pin over its written value,
# a port on one side only, or a line that does not parse fails the check.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", action="append", required=True,
                    help="NAME:WRITTEN_SDC:MEASURED_REPORT, once a corner")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

WRITTEN = re.compile(r"^set_input_transition -max (\d+(?:\.\d+)?) \[get_ports \{([^}]+)\}\]$")
MEASURED = re.compile(r"^(\S+)\s+(\d+\.\d)\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_written(path):
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = WRITTEN.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            if float(match.group(1)) <= 0:
                raise ValueError(f"{path}:{number}: transition not positive in '{line}'")
            values[match.group(2)] = float(match.group(1))
    return values


def read_measured(path):
    values = {}
    header = True
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if header:
                if line.startswith("Port "):
                    header = False
                continue
            if not line:
                continue
            match = MEASURED.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            values[match.group(1)] = (float(match.group(2)), match.group(5))
    if header:
        raise ValueError(f"{path}: no table of pins")
    return values


lines = ["Lane input transitions against the boundary views", ""]
failures = []
for entry in arguments.corner:
    try:
        name, written_path, measured_path = entry.split(":")
    except ValueError:
        sys.exit(f"boundary_check: --corner {entry} is not NAME:WRITTEN:MEASURED")
    try:
        written = read_written(written_path)
        measured = read_measured(measured_path)
    except (OSError, ValueError) as error:
        failures.append(f"{name}: {error}")
        lines.append(f"{name}: input not read ({error})")
        continue
    if not written or not measured:
        failures.append(f"{name}: no lane inputs in {written_path if not written else measured_path}")
        continue
    only_written = sorted(set(written) - set(measured))
    only_measured = sorted(set(measured) - set(written))
    if only_written or only_measured:
        failures.append(f"{name}: ports on one side only: {(only_written + only_measured)[:5]}")
    over = []
    worst = None
    for port in sorted(set(written) & set(measured)):
        slew, pin = measured[port]
        share = slew / written[port]
        if worst is None or share > worst[0]:
            worst = (share, port, slew, written[port], pin)
        if slew > written[port]:
            over.append((port, slew, written[port], pin))
    lines.append(f"{name}: {len(measured)} lane inputs, worst {worst[2]:.1f} ps of {worst[3]:.0f} written "
                 f"({100 * worst[0]:.1f}%) at {worst[4]}")
    for port, slew, value, pin in over:
        failures.append(f"{name}: {pin} sees {slew:.1f} ps, its boundary view was written at {value:.0f} ps")

lines.append("")
lines += [f"  {failure}" for failure in failures]
lines.append("PASS boundary-check" if not failures else f"FAIL boundary-check, {len(failures)} failures")
with open(arguments.report, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
