#!/usr/bin/env python3
# ==========================================================================
# latency_run.py   Verdict latency of every path on the RTL
# ==========================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Verdict latency without a fetch (design specification, section 1)
LIMIT = 5

PATHS = ["lane0", "lane1", "lane2", "lane3", "decrement"]

# The kit's clock gate is built on a latch UDP, which Verilator cannot read
MODELS = ["checks/freeze/icg_model.sv", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]

BUILD_SECONDS = 900
RUN_SECONDS = 300

PATH_LINE = re.compile(r"^LATENCY (\S+) samples (\d+) min (\d+) max (\d+)$")
SECOND_LINE = re.compile(r"^[\d.]+ ns: lane (\d): (\d+) to (\d+) cycles from the second record register")
LIMIT_ERROR = re.compile(r"^ERROR at [\d.]+ ns: (\S+): verdict (\d+) cycles after the registered input, limit (\d+)$")


# ==========================================================================
# Build and run
# ==========================================================================

def run_step(command, log, seconds):
    start = time.time()
    with open(log, "w") as writer:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=writer, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            writer.write(f"\nlatency_run: stopped after {seconds} s\n")
            status = 124
        except OSError as error:
            writer.write(f"\nlatency_run: {error}\n")
            status = 127
    return status, time.time() - start


def simulate(work, probe, jobs):
    design = json.loads((ROOT / "designs/dedup_top.json").read_text())
    sources = MODELS + design["files"] + design["bench"]["files"]
    if probe:
        sources.append(probe)
    missing = [source for source in sources if not (ROOT / source).exists()]
    if missing:
        return None, [f"missing source {source}" for source in missing]

    command = ["verilator", "--binary", "--timing", "-j", str(jobs),
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"],
               "--Mdir", str(work / "obj"), "-o", "latency_tb"] + sources
    status, seconds = run_step(command, work / "verilate.log", BUILD_SECONDS)
    binary = work / "obj" / "latency_tb"
    if status != 0 or not binary.exists():
        return None, [f"the bench did not build (status {status}), see {work / 'verilate.log'}"]
    print(f"latency: bench built in {seconds:.0f} s")

    period = design["clocks"][0]["period_ns"]
    command = [str(binary), "+test=latency", "+seed=1", f"+period_ns={period}"]
    status, seconds = run_step(command, work / "sim.log", RUN_SECONDS)
    print(f"latency: simulation ended with status {status} after {seconds:.1f} s")
    return status, []


# ==========================================================================
# Judgement of the log
# ==========================================================================

def judge(text, status):
    rows = {}
    seconds = {}
    errors = []
    verdicts = []
    problems = []

    for line in text.splitlines():
        line = line.strip()
        if line.startswith("LATENCY"):
            match = PATH_LINE.match(line)
            if not match or match.group(1) not in PATHS or match.group(1) in rows:
                problems.append(f"unparsed line: {line}")
                continue
            samples, low, high = (int(value) for value in match.groups()[1:])
            rows[match.group(1)] = dict(samples=samples, min=low, max=high)
        elif "second record register" in line:
            match = SECOND_LINE.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            seconds[f"lane{match.group(1)}"] = f"{match.group(2)} to {match.group(3)}"
        elif line.startswith("ERROR"):
            match = LIMIT_ERROR.match(line)
            if not match:
                problems.append(f"bench error: {line}")
                continue
            errors.append((match.group(1), int(match.group(2)), int(match.group(3))))
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)

    if status != 0:
        problems.append(f"simulation exited with status {status}")
    if not verdicts:
        problems.append("the bench did not run to its end")

    for path in PATHS:
        row = rows.get(path)
        if row is None:
            problems.append(f"no result for {path}")
            continue
        row["second"] = seconds.get(path, "-")
        if path != "decrement" and path not in seconds:
            problems.append(f"no second-register figure for {path}")
        if row["samples"] == 0 or row["min"] > row["max"]:
            row["result"] = "FAIL"
        else:
            row["result"] = "PASS" if row["max"] <= LIMIT else "FAIL"

    # Every latency error of the bench must match a failed row
    for path, cycles, limit in errors:
        row = rows.get(path)
        if limit != LIMIT or row is None or row["max"] != cycles or row["result"] != "FAIL":
            problems.append(f"bench error does not match the table: {path} {cycles} cycles, limit {limit}")
    failed = [path for path in PATHS if rows.get(path, {}).get("result") == "FAIL"]
    if verdicts and verdicts[-1] == "BENCH PASS" and failed:
        problems.append("BENCH PASS although a path is over the limit")
    if verdicts and verdicts[-1] == "BENCH FAIL" and not errors:
        problems.append("BENCH FAIL without a latency error")

    passed = not problems and not failed and len(rows) == len(PATHS)
    return rows, problems, passed


def write_report(rows, problems, passed, report):
    lines = [f"{'Path':<10} {'Samples':>7} {'Min':>4} {'Max':>4} {'Limit':>5}  {'Result':<6}  From second register",
             "-" * 66]
    for path in PATHS:
        row = rows.get(path)
        if row is None:
            lines.append(f"{path:<10} {'-':>7} {'-':>4} {'-':>4} {LIMIT:>5}  {'FAIL':<6}  -")
        else:
            lines.append(f"{path:<10} {row['samples']:>7} {row['min']:>4} {row['max']:>4} {LIMIT:>5}  "
                         f"{row['result']:<6}  {row['second']}")
    lines.append("")
    lines += [f"problem: {problem}" for problem in problems]
    lines.append("LATENCY PASS" if passed else "LATENCY FAIL")
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    print(text, end="")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/latency")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--probe", default="checks/latency/latency_probe.sv",
                        help="probe bound into the bench, or 'none'")
    parser.add_argument("--log", help="judge this simulation log instead of running one")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run that wrote --log")
    arguments = parser.parse_args()

    work = ROOT / arguments.out
    work.mkdir(parents=True, exist_ok=True)
    report = work / "report.txt"
    report.unlink(missing_ok=True)

    if arguments.log:
        log = Path(arguments.log)
        status, problems = arguments.status, []
        if not log.exists():
            problems.append(f"missing log {log}")
    else:
        log = work / "sim.log"
        log.unlink(missing_ok=True)
        status, problems = simulate(work, None if arguments.probe == "none" else arguments.probe, arguments.jobs)

    if problems:
        rows, passed = {}, False
    else:
        rows, problems, passed = judge(log.read_text(errors="replace"), status)
    write_report(rows, problems, passed, report)
    print(f"latency: log {log}, report {report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
