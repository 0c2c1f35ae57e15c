#!/usr/bin/env python3
# ==========================================================================
# stage_margins.py   Slack lost from each stage to sign-off
# ==========================================================================

import math
import os
import re
import sys

NAME = "stage_margins"
WORST_ENDPOINTS = 1000
MINIMUM_SHARE = 95.0

# Stage names of stage_slack.tcl against the variables of stage_margins.mk
MARGIN_VARIABLES = {
    "synth":     "MARGIN_SETUP_SYNTH",
    "floorplan": "MARGIN_SETUP_FLOORPLAN",
    "place":     "MARGIN_SETUP_PLACE",
    "cts":       "MARGIN_SETUP_CTS",
    "grt":       "MARGIN_SETUP_GRT",
    "route":     "MARGIN_SETUP_ROUTE",
}

lines = []


def finish(passed, figure):
    verdict = "PASS" if passed else "FAIL"
    lines.append(f"{verdict} {NAME} {figure}")
    report = os.environ.get("REPORT", "")
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{verdict} {NAME} {figure}")
    sys.exit(0 if passed else 1)


def give_up(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    lines.append(f"Error      {message}")
    finish(False, "none")


def require(variable):
    value = os.environ.get(variable, "")
    if not value:
        give_up(f"{variable} is not set")
    return value


def read_margins(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    margins = {}
    for stage, variable in MARGIN_VARIABLES.items():
        match = re.search(rf"^\s*export\s+{variable}\s*=\s*([0-9.]+)\s*$", text, re.M)
        if match:
            margins[stage] = float(match.group(1))
    return margins


def read_slacks(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    header = {}
    slacks = {}
    for number, line in enumerate(text.splitlines(), 1):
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


# ==========================================================================
# Inputs
# ==========================================================================

margins = read_margins(require("MARGINS"))
final_header, final = read_slacks(require("FINAL_SLACK"))

# STAGE_SLACKS holds stage=path pairs. The final database is compared
# with the route margin.
stages = []
for item in require("STAGE_SLACKS").split():
    stage, _, path = item.partition("=")
    if stage not in margins or not path:
        give_up(f"no margin for stage entry {item!r}")
    stages.append((stage, path))
stages.sort(key=lambda item: list(MARGIN_VARIABLES).index(item[0]))

worst = sorted(final.items(), key=lambda item: item[1])[:WORST_ENDPOINTS]
if len(worst) < WORST_ENDPOINTS:
    lines.append(f"Note       only {len(worst)} constrained endpoints at sign-off")

# ==========================================================================
# Loss by stage
# ==========================================================================

lines.append(f"Sign-off   {final_header.get('database', '?')}")
lines.append(f"           {final_header.get('clocks', '?')} clocks, "
             f"{final_header.get('parasitics', '?')}, slow corner")
lines.append(f"Rule       loss = stage slack - sign-off slack at the {WORST_ENDPOINTS} worst")
lines.append("           sign-off setup endpoints. An endpoint that a stage does")
lines.append("           not have counts as over the margin.")
lines.append(f"           Pass when {MINIMUM_SHARE:.0f}% of them lose no more than the stage margin.")
lines.append(f"Worst      {worst[0][1]:.1f} ps at {worst[0][0]}")
lines.append(f"Cut-off    {worst[-1][1]:.1f} ps at endpoint {len(worst)}")
lines.append("")
lines.append("Slack in ps")
lines.append(f"{'Stage':<10} {'Margin':>7} {'Missing':>8} {'Within':>8} {'Share':>8} "
             f"{'Mean loss':>10} {'95th':>8} {'Max loss':>9}  Timing")

failed = []
shares = []
for stage, path in stages:
    header, slacks = read_slacks(path)
    margin = margins[stage]
    losses = []
    missing = 0
    for endpoint, signoff in worst:
        if endpoint in slacks:
            losses.append(slacks[endpoint] - signoff)
        else:
            missing += 1
    within = sum(1 for loss in losses if loss <= margin)
    share = 100.0 * within / len(worst)
    shares.append(share)
    if share < MINIMUM_SHARE:
        failed.append(stage)
    # The 95th column is the loss that 95% of the worst endpoints do not
    # exceed, with missing ones above all others, as derive_margins.py takes it
    if losses:
        ordered = sorted(losses) + [math.inf] * missing
        mean = sum(losses) / len(losses)
        percentile = ordered[math.ceil(MINIMUM_SHARE / 100.0 * len(worst)) - 1]
        largest = max(losses)
        figures = f"{mean:>10.1f} {percentile:>8.1f} {largest:>9.1f}"
    else:
        figures = f"{'-':>10} {'-':>8} {'-':>9}"
    timing = f"{header.get('clocks', '?')} clocks, {header.get('parasitics', '?')}"
    lines.append(f"{stage:<10} {margin:>7.0f} {missing:>8d} {within:>8d} {share:>7.1f}% "
                 f"{figures}  {timing}")

if not stages:
    give_up("no stage to compare")

lines.append("")
for stage in MARGIN_VARIABLES:
    if stage == "route":
        lines.append("Not compared: route, whose extracted database is the sign-off reference")
    elif stage not in dict(stages):
        lines.append(f"Not compared: {stage}, no slack file")
if failed:
    lines.append(f"Over margin:  {', '.join(failed)}")

finish(not failed, f"{min(shares):.1f}%")
