#!/usr/bin/env python3
# ==========================================================================
# flat_selftest.py   Flat timing run against broken inputs
# ==========================================================================

import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RUNNER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_run.py")

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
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
parser.add_argument("--skew-target", default="100")
parser.add_argument("--paths", default="5")
arguments = parser.parse_args()

shutil.rmtree(arguments.out, ignore_errors=True)
os.makedirs(arguments.out)

# A level whose capacitance is 20 times too high must move its clock
# arrival by at least this much, else the SPEF was not read
ARRIVAL_SHIFT_PS = 50.0

# ==========================================================================
# Broken inputs
# ==========================================================================


def scaled_spef(source, target, factor):
    scaled = 0
    in_caps = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0] == "*D_NET" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            elif fields and fields[0] == "*CAP":
                in_caps = True
            elif fields and fields[0].startswith("*"):
                in_caps = False
            elif in_caps and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            writer.write(line)
    if not scaled:
        sys.exit(f"flat_selftest: no capacitance found in {source}")


def truncated_spef(source, target, share):
    size = os.path.getsize(source)
    with open(source) as reader, open(target, "w") as writer:
        writer.write(reader.read(int(size * share)))


def stub_netlist(source, target):
    shutil.copyfile(source, target)
    with open(target, "a") as writer:
        writer.write("\nmodule dedup_lane (clk);\n  input clk;\nendmodule\n")


lane_scaled = os.path.join(arguments.out, "lane_x20.spef")
top_scaled = os.path.join(arguments.out, "top_x20.spef")
lane_truncated = os.path.join(arguments.out, "lane_truncated.spef")
top_stubbed = os.path.join(arguments.out, "top_with_lane_stub.v")
scaled_spef(arguments.lane_spef_slow, lane_scaled, 20.0)
truncated_spef(arguments.lane_spef_slow, lane_truncated, 0.6)
stub_netlist(arguments.top_netlist, top_stubbed)
with_top_spef = arguments.top_parasitics == "spef"
if with_top_spef and os.path.isfile(arguments.top_spef_slow):
    scaled_spef(arguments.top_spef_slow, top_scaled, 20.0)

# ==========================================================================
# Cases
# ==========================================================================

# name, replaced options, expectation
cases = [
    ("baseline", {}, "finishes"),
    ("lane_spef_x20", {"--lane-spef-slow": lane_scaled}, "fails, lane arrival moves"),
    ("lane_spef_truncated", {"--lane-spef-slow": lane_truncated}, "fails"),
    ("top_spef_missing", {"--top-parasitics": "spef", "--top-spef-slow": os.path.join(arguments.out, "absent.spef")},
     "fails on input"),
    ("lane_netlist_missing", {"--lane-netlist": os.path.join(arguments.out, "absent.v")}, "fails on input"),
    ("top_defines_lane", {"--top-netlist": top_stubbed}, "fails on input"),
]
if with_top_spef:
    cases.insert(2, ("top_spef_x20", {"--top-spef-slow": top_scaled}, "fails, top arrival moves"))


def options(replaced):
    chosen = {
        "--slow-libs": arguments.slow_libs,
        "--fast-libs": arguments.fast_libs,
        "--top-netlist": arguments.top_netlist,
        "--top-spef-slow": arguments.top_spef_slow,
        "--top-spef-fast": arguments.top_spef_fast,
        "--top-parasitics": arguments.top_parasitics,
        "--lane-netlist": arguments.lane_netlist,
        "--lane-spef-slow": arguments.lane_spef_slow,
        "--lane-spef-fast": arguments.lane_spef_fast,
        "--skew-target": arguments.skew_target,
        "--paths": arguments.paths,
    }
    chosen.update(replaced)
    words = []
    for key, value in chosen.items():
        words += [key, value]
    return words


def run_case(case):
    name, replaced, expectation = case
    out = os.path.join(arguments.out, name)
    command = ["python3", RUNNER, "--out", out, "--sessions", "slow:func", "--jobs", "1",
               "--threads", str(arguments.threads)] + options(replaced)
    with open(os.path.join(arguments.out, name + ".log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return name, result.returncode


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    codes = dict(pool.map(run_case, cases))

for path in (lane_scaled, lane_truncated, top_scaled, top_stubbed):
    if os.path.exists(path):
        os.remove(path)

# ==========================================================================
# Judgement
# ==========================================================================


def figures(name):
    found = {}
    path = os.path.join(arguments.out, name, "slow_func.tsv")
    if os.path.exists(path):
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                found.setdefault(fields[0], []).append(fields[1:])
    return found


def verdict(name):
    path = os.path.join(arguments.out, name, "flat_timing.rpt")
    if not os.path.exists(path):
        return "none"
    with open(path) as source:
        lines = source.read().splitlines()
    return lines[-1].split()[0] if lines else "none"


def mean_arrival(found, level):
    for row in found.get("arrival", []):
        if row[0] == level and row[4] != "-":
            return float(row[4])
    return None


rows = []
failures = 0
baseline = figures("baseline")
for name, replaced, expectation in cases:
    found = figures(name)
    seen = f"{verdict(name)}, exit {codes[name]}"
    good = verdict(name) == "FAIL" and codes[name] != 0
    if name == "baseline":
        good = found.get("status") == [["done"]]
        seen = f"{verdict(name)}, status {'done' if good else 'unfinished'}"
    elif name in ("lane_spef_x20", "top_spef_x20"):
        level = "u_lane0" if name.startswith("lane") else "top"
        base, broken = mean_arrival(baseline, level), mean_arrival(found, level)
        moved = base is not None and broken is not None and broken - base >= ARRIVAL_SHIFT_PS
        shift = f"{broken - base:+.1f} ps" if base is not None and broken is not None else "no figure"
        seen += f", {level} mean arrival {shift}"
        good = good and moved
    elif expectation == "fails on input":
        good = good and "input_error" in found
        seen += ", input refused" if "input_error" in found else ", input accepted"
    if not good:
        failures += 1
    rows.append((name, expectation, seen, "ok" if good else "WRONG"))

lines = ["Flat timing self-test, slow corner, func mode", ""]
lines.append(f"  {'Case':<22} {'Expected':<28} {'Seen':<50} Result")
for name, expectation, seen, result in rows:
    lines.append(f"  {name:<22} {expectation:<28} {seen:<50} {result}")
lines.append("")
lines.append(f"Each case's report is under {arguments.out}/<case>/.")
lines.append("")
lines.append("PASS flat-selftest" if not failures else f"FAIL flat-selftest, {failures} cases wrong")

with open(os.path.join(arguments.out, "selftest.rpt"), "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
