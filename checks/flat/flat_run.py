#!/usr/bin/env python3
# ==========================================================================
# flat_run.py   Flat timing sessions and their summary report
# ==========================================================================

import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
LEVELS = ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--sessions", default="slow:func slow:shift fast:func fast:shift")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--slow-libs", required=True)
parser.add_argument("--fast-libs", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef-slow", default="")
parser.add_argument("--top-spef-fast", default="")
parser.add_argument("--top-parasitics", choices=["spef", "none"], default="spef")
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--lane-spef-slow", required=True)
parser.add_argument("--lane-spef-fast", required=True)
parser.add_argument("--sdc-func", default="constraints/dedup_top_func.sdc")
parser.add_argument("--sdc-shift", default="constraints/dedup_top_shift.sdc")
parser.add_argument("--skew-target", type=float, default=100.0)
parser.add_argument("--paths", type=int, default=20)
arguments = parser.parse_args()

os.makedirs(arguments.out, exist_ok=True)
summary_path = os.path.join(arguments.out, "flat_timing.rpt")
if os.path.exists(summary_path):
    os.remove(summary_path)

# ==========================================================================
# Sessions
# ==========================================================================

sessions = [tuple(item.split(":")) for item in arguments.sessions.split()]


def session_files(corner, mode):
    stem = os.path.join(arguments.out, f"{corner}_{mode}")
    return stem + ".rpt", stem + ".tsv", stem + ".log"


def run_session(session):
    corner, mode = session
    report, figures, log = session_files(corner, mode)
    top_spef = getattr(arguments, f"top_spef_{corner}") if arguments.top_parasitics == "spef" else "none"
    environment = dict(os.environ)
    environment.update(
        FLAT_CORNER=corner,
        FLAT_MODE=mode,
        FLAT_LIBS=getattr(arguments, f"{corner}_libs"),
        FLAT_TOP_NETLIST=arguments.top_netlist,
        FLAT_TOP_SPEF=top_spef or "missing-top-spef",
        FLAT_LANE_NETLIST=arguments.lane_netlist,
        FLAT_LANE_SPEF=getattr(arguments, f"lane_spef_{corner}"),
        FLAT_SDC=getattr(arguments, f"sdc_{mode}"),
        FLAT_REPORT=report,
        FLAT_FIGURES=figures,
        FLAT_PATHS=str(arguments.paths),
    )
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPT]

    # Figures left by an earlier run must never stand in for this one
    for path in (report, figures):
        if os.path.exists(path):
            os.remove(path)

    started = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            output.write(f"flat_run: {error}\n")
            code = 127
    return session, code, time.time() - started


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    outcomes = list(pool.map(run_session, sessions))

# ==========================================================================
# Figures
# ==========================================================================


def read_figures(path):
    found = {}
    if not os.path.exists(path):
        return found
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                continue
            key = fields[0]
            if key in ("leaf_cells", "annotation", "arrival"):
                found.setdefault(key, {})[fields[1]] = fields[2:]
            else:
                found[key] = fields[1:] if len(fields) > 2 else fields[1]
    return found


results = []
for session, code, seconds in outcomes:
    corner, mode = session
    report, figures, log = session_files(corner, mode)
    results.append(dict(corner=corner, mode=mode, code=code, minutes=seconds / 60,
                        figures=read_figures(figures), report=report, log=log))


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# ==========================================================================
# Criteria
# ==========================================================================

failures = []
unreadable = False
for result in results:
    name = f"{result['corner']}/{result['mode']}"
    figures = result["figures"]
    if figures.get("input_error"):
        failures.append(f"{name}: input not read ({figures['input_error']})")
        unreadable = True
        continue
    if figures.get("status") != "done" or result["code"] != 0:
        failures.append(f"{name}: session did not finish (exit {result['code']}, see {result['log']})")
        continue

    # Without top parasitics the lane port nets are only partly annotated
    for level in LEVELS:
        unannotated, partial = (int(count) for count in figures.get("annotation", {}).get(level, ["0", "0"])[:2])
        if arguments.top_parasitics == "none":
            partial = 0
            if level == "top":
                continue
        if unannotated:
            failures.append(f"{name}: {unannotated} drivers in {level} have no parasitics")
        if partial:
            failures.append(f"{name}: {partial} drivers in {level} have parasitics for only some loads")

    unclocked = int(figures.get("unclocked_flops", "0"))
    if unclocked:
        failures.append(f"{name}: clk reaches no arrival at {unclocked} flop clock pins")

    for check in ("setup", "hold"):
        slack = number(figures.get(f"{check}_wns"))
        if slack is None or slack < 0:
            failures.append(f"{name}: {check} WNS {figures.get(f'{check}_wns')} ps")

    skew = number(figures.get("crossing_skew_max"))
    if skew is None:
        failures.append(f"{name}: no clk flop pair across the lane boundary was found")
    elif skew > arguments.skew_target:
        failures.append(f"{name}: skew across the lane boundary {skew:.1f} ps, above {arguments.skew_target:.0f} ps")

if arguments.top_parasitics == "none":
    failures.insert(0, "the top was timed without parasitics, a development run only")

# ==========================================================================
# Report
# ==========================================================================

lines = []
add = lines.append

add("Flat timing of dedup_top across the lane boundary")
add("")
if arguments.top_parasitics == "none":
    add("DEVELOPMENT RUN: the top's nets carry no parasitics and its clock tree may be")
    add("missing, so its slack and skew are not sign-off figures.")
    add("")
add("Each session reads the top netlist and the lane netlist under u_lane0 to u_lane3,")
add("the top SPEF and the lane SPEF once for each instance, and one corner's")
add("libraries. Clocks are propagated and the mode's SDC is read with the tree")
add("marked as built: the hand-off SDC of the mode in make flat-timing, whose port")
add("budgets count from one top register at the mean clock arrival of the top's")
add("registers, as top sign-off counts them with the lanes as macros.")
add("")
add("Clock arrival is the late arrival of the rising clk edge at a flop's clock")
add("pin, SDC derates included. Clock gates and SRAM pins are left out. A pair of")
add("flops crosses the lane boundary when the path between them passes a lane")
add("pin, that is when the launching flop is in the fan-in of the pin and the")
add("capturing flop in its fan-out. Its skew is the capture flop's arrival minus")
add("the launch flop's. Crossing slack is the worst path through any lane pin.")
add("")
add("The run passes when every session reads all its inputs, every driver in a")
add("level with a SPEF has parasitics, every clk flop has an arrival, no setup or")
add("hold slack is negative, and the skew of every crossing pair of clk flops is")
add(f"at most {arguments.skew_target:.0f} ps in magnitude, at both corners and in both modes.")
add("")

add("Inputs")
add("")
add(f"  {'Top netlist':<16} {arguments.top_netlist}")
for corner in ("slow", "fast"):
    spef = getattr(arguments, f"top_spef_{corner}") if arguments.top_parasitics == "spef" else "none (development)"
    add(f"  {'Top SPEF ' + corner:<16} {spef}")
add(f"  {'Lane netlist':<16} {arguments.lane_netlist}")
for corner in ("slow", "fast"):
    add(f"  {'Lane SPEF ' + corner:<16} {getattr(arguments, f'lane_spef_{corner}')}")
for mode in ("func", "shift"):
    add(f"  {'SDC ' + mode:<16} {getattr(arguments, f'sdc_{mode}')}")
add("")

add("Slack and skew (ps)")
add("")
header = f"  {'Corner/mode':<12} {'Setup WNS':>10} {'Setup TNS':>12} {'Hold WNS':>10} {'Hold TNS':>12} " \
         f"{'Cross setup':>11} {'Cross hold':>10} {'Cross skew':>10} {'Minutes':>8}"
add(header)
for result in results:
    figures = result["figures"]
    add(f"  {result['corner'] + '/' + result['mode']:<12} {figures.get('setup_wns', '-'):>10} "
        f"{figures.get('setup_tns', '-'):>12} {figures.get('hold_wns', '-'):>10} {figures.get('hold_tns', '-'):>12} "
        f"{figures.get('crossing_setup_wns', '-'):>11} {figures.get('crossing_hold_wns', '-'):>10} "
        f"{figures.get('crossing_skew_max', '-'):>10} {result['minutes']:>8.1f}")
add("")

for result in results:
    figures = result["figures"]
    if "arrival" not in figures:
        continue
    add(f"Clock arrival of clk, {result['corner']}/{result['mode']} (ps)")
    add("")
    add(f"  {'Level':<8} {'Flops':>7} {'Min':>9} {'Max':>9} {'Mean':>9} {'Spread':>9}")
    for level in LEVELS + ["all"]:
        row = figures["arrival"].get(level, ["0", "-", "-", "-", "-"])
        add(f"  {level:<8} {row[0]:>7} {row[1]:>9} {row[2]:>9} {row[3]:>9} {row[4]:>9}")
    if isinstance(figures.get("crossing_skew_worst"), list):
        start, stop, skew = figures["crossing_skew_worst"]
        add(f"  Largest crossing skew {skew} ps, {start} -> {stop}")
    add("")

add("Parasitic annotation, drivers with none, with some loads missing, and driving no net or no load")
add("")
add(f"  {'Corner/mode':<12} " + " ".join(f"{level:>13}" for level in LEVELS))
for result in results:
    annotation = result["figures"].get("annotation", {})
    cells = [f"{'/'.join(annotation.get(level, ['-', '-'])):>13}" for level in LEVELS]
    add(f"  {result['corner'] + '/' + result['mode']:<12} " + " ".join(cells))
add("")

add("Session reports")
add("")
for result in results:
    add(f"  {result['report']}")
add("")

if failures:
    add("Failures")
    add("")
    for failure in failures:
        add(f"  {failure}")
    add("")
    add(f"FAIL flat-timing, {len(failures)} failures")
else:
    add("PASS flat-timing")

with open(summary_path, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(2 if unreadable else 1 if failures else 0)
