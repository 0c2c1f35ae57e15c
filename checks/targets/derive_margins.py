#!/usr/bin/env python3
# ==========================================================================
# derive_margins.py   Stage setup margins from the final databases
# ==========================================================================

import argparse
import math
import os
import re
import sys

WORST_ENDPOINTS = 1000
SHARE           = 0.95
STEP            = 5

STAGES = {
    "synth":     "MARGIN_SETUP_SYNTH",
    "floorplan": "MARGIN_SETUP_FLOORPLAN",
    "place":     "MARGIN_SETUP_PLACE",
    "cts":       "MARGIN_SETUP_CTS",
    "grt":       "MARGIN_SETUP_GRT",
    "route":     "MARGIN_SETUP_ROUTE",
}


def give_up(message):
    print(f"derive_margins: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")


def read_margins(path):
    text = read_text(path)
    margins = {}
    for stage, variable in STAGES.items():
        match = re.search(rf"^\s*export\s+{variable}\s*=\s*([0-9.]+)\s*$", text, re.M)
        if not match:
            give_up(f"no {variable} in {path}")
        margins[stage] = float(match.group(1))
    return margins


def read_stage(path):
    header = {}
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition(" ")
            header[key] = value.strip()
            continue
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            give_up(f"{path} line {number} cannot be parsed: {line!r}")
    if not slacks:
        give_up(f"{path} holds no endpoint")
    return header, slacks


# Sign-off writes one line a check in ns, and an endpoint with a setup and
# an output check appears twice. The smaller slack is the endpoint's own.
def read_signoff(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        try:
            slack = 1000.0 * float(fields[4])
            endpoint = fields[5]
        except (IndexError, ValueError):
            give_up(f"{path} line {number} cannot be parsed: {line!r}")
        slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not slacks:
        give_up(f"{path} holds no setup slack")
    return slacks


# The loss that SHARE of the worst endpoints do not exceed. An endpoint that
# the stage lacks counts as over any margin, as in stage_margins.py.
def losses(worst, slacks):
    values = [slacks[endpoint] - signoff for endpoint, signoff in worst if endpoint in slacks]
    missing = [endpoint for endpoint, _ in worst if endpoint not in slacks]
    ordered = sorted(values) + [math.inf] * len(missing)
    bound = ordered[math.ceil(SHARE * len(worst)) - 1]
    return values, missing, bound


def within(values, margin, count):
    return 100.0 * sum(1 for value in values if value <= margin) / count


def rounded(bound):
    if math.isinf(bound):
        return None
    return max(0, STEP * math.ceil(bound / STEP - 1e-9))


def figure(value, width=7):
    if value is None or math.isinf(value):
        return f"{'-':>{width}}"
    return f"{value:>{width}.1f}"


# ==========================================================================
# Inputs
# ==========================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--margins", required=True, help="stage_margins.mk")
parser.add_argument("--level", nargs=3, action="append", required=True,
                    metavar=("NAME", "SLACKS", "SIGNOFF"),
                    help="level, folder of stage_slack.tcl files, sign-off sta.tsv of func at SS")
parser.add_argument("--against", choices=["signoff", "base"], default="signoff",
                    help="reference: sign-off of the final database, or the base run's own")
arguments = parser.parse_args()

margins = read_margins(arguments.margins)

# Route is the flow's own extraction of the final database. Against the
# base run's final database it is the reference itself and is left out.
files = {stage: f"slack_{stage}.tsv" for stage in STAGES}
files["route"] = "slack_final.tsv"
stages = list(STAGES)
if arguments.against == "base":
    stages.remove("route")

print(f"Loss = stage slack - reference slack (ps) at the {WORST_ENDPOINTS} worst reference "
      "setup endpoints.")
print(f"The derived margin is the loss that {100 * SHARE:.0f}% of them do not exceed, "
      f"rounded up to {STEP} ps.")
print("An endpoint missing from a stage is dropped from its figures but counts as over the margin.")

# ==========================================================================
# Loss by stage
# ==========================================================================

results = {}
for level, folder, signoff_path in arguments.level:
    base_path = f"{folder}/slack_base_final.tsv"
    base_final = read_stage(base_path)[1] if os.path.isfile(base_path) else None
    if arguments.against == "base":
        if base_final is None:
            give_up(f"no {base_path}")
        reference_path, reference = base_path, base_final
    else:
        reference_path, reference = signoff_path, read_signoff(signoff_path)
    worst = sorted(reference.items(), key=lambda item: item[1])[:WORST_ENDPOINTS]
    if len(worst) < WORST_ENDPOINTS:
        give_up(f"{reference_path} has only {len(worst)} setup endpoints")

    print()
    print(f"{level}: reference {reference_path}")
    print(f"{level}: {len(reference)} endpoints, worst {worst[0][1]:.1f} ps, "
          f"endpoint {WORST_ENDPOINTS} at {worst[-1][1]:.1f} ps")
    print(f"{'Stage':<10} {'Missing':>7} {'Mean':>7} {'95%':>7} {'Max':>7} {'Old':>5} "
          f"{'Within':>7}  Database")

    for stage in stages:
        header, slacks = read_stage(f"{folder}/{files[stage]}")
        values, missing, bound = losses(worst, slacks)
        mean = sum(values) / len(values) if values else None
        largest = max(values) if values else None
        share = within(values, margins[stage], len(worst))
        results[(level, stage)] = (values, bound)
        print(f"{stage:<10} {len(missing):>7d} {figure(mean)} {figure(bound)} {figure(largest)} "
              f"{margins[stage]:>5.0f} {share:>6.1f}%  {header.get('database', '?')}")
        for endpoint in missing:
            if base_final is None:
                cause = "base run's final database not read"
            elif endpoint in base_final:
                cause = "made by a later stage of the base run"
            else:
                cause = "not in the base run's final database, made by the ECO"
            print(f"{'':<10} missing {endpoint}, {cause}")

    # Loss of the base run's final database against the ECO's sign-off
    if base_final is not None and arguments.against == "signoff":
        values, missing, bound = losses(worst, base_final)
        mean = sum(values) / len(values) if values else None
        largest = max(values) if values else None
        print(f"{'ECO':<10} {len(missing):>7d} {figure(mean)} {figure(bound)} {figure(largest)} "
              f"{'':>5} {'':>7}  {base_path}")

# ==========================================================================
# Derived margins
# ==========================================================================

levels = [level for level, _, _ in arguments.level]
print()
print(f"{'Stage':<10} " + " ".join(f"{level + ' 95%':>9}" for level in levels)
      + f" {'Binds':>6} {'Old':>5} {'New':>5} " + " ".join(f"{level + ' new':>9}" for level in levels))

derived = {}
for stage in stages:
    bounds = {level: results[(level, stage)][1] for level in levels}
    binding = max(levels, key=lambda level: bounds[level])
    margin = rounded(bounds[binding])
    if margin is None:
        give_up(f"{stage}: more than {100 - 100 * SHARE:.0f}% of the endpoints are missing "
                f"at {binding}")
    derived[stage] = margin
    shares = [within(results[(level, stage)][0], margin, WORST_ENDPOINTS) for level in levels]
    print(f"{stage:<10} " + " ".join(figure(bounds[level], 9) for level in levels)
          + f" {binding:>6} {margins[stage]:>5.0f} {margin:>5.0f} "
          + " ".join(f"{share:>8.1f}%" for share in shares))

print()
for stage in stages:
    print(f"export {STAGES[stage]:<22} = {derived[stage]:.0f}")
