#!/usr/bin/env python3
# ==========================================================================
# scan_run.py   Scan shift check of one netlist, with report
# ==========================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE       = Path(__file__).resolve().parent
CLOCK_NAME = {0: "clk", 1: "ring_clk"}
TB_CHAIN   = re.compile(r"^scan_tb chain (\d+) length (\d+) inversion (\d+) clock (\d+) "
                        r"checked (\d+) errors (\d+) first_error (\d+)$")

# Each chain must be compared for at least this many edges beyond its length
MARGIN = 64


def run_step(name, command, log, timings):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run([str(part) for part in command], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    timings[name] = time.time() - start
    return status


def read_table(path):
    rows = Path(path).read_text().split("\n")
    width = int(rows[0])
    table = {}
    for row in rows[1:width + 1]:
        chain, length, inversion, clock = (int(field) for field in row.split())
        table[chain] = {"length": length, "inversion": inversion, "clock": clock}
    if sorted(table) != list(range(width)):
        raise ValueError(f"{path} does not list chains 0 to {width - 1}")
    return width, table


def judge(table, sim_log, sim_status):
    """Per-chain results from the testbench output"""
    lines = Path(sim_log).read_text().splitlines() if Path(sim_log).exists() else []
    seen = {}
    problems = []
    finished = False
    for line in lines:
        if line == "scan_tb finished":
            finished = True
        elif line.startswith("scan_tb chain"):
            match = TB_CHAIN.match(line)
            if not match or int(match.group(1)) in seen:
                problems.append(f"unparsed testbench line: {line}")
                continue
            fields = [int(value) for value in match.groups()]
            seen[fields[0]] = dict(zip(("length", "inversion", "clock", "checked", "errors",
                                        "first_error"), fields[1:]))
        elif line.startswith("scan_tb") or line.startswith("%"):
            problems.append(f"testbench message: {line}")
    if sim_status != 0:
        problems.append(f"simulation exited with status {sim_status}")
    if not finished:
        problems.append("simulation did not finish")

    results = {}
    for chain, row in sorted(table.items()):
        result = seen.get(chain)
        if result is None:
            results[chain] = dict(row, checked=0, errors=0, result="FAIL", note="no result")
            continue
        note = ""
        if any(result[key] != row[key] for key in ("length", "inversion", "clock")):
            note = "testbench read another table"
        elif result["errors"]:
            note = f"{result['errors']} mismatches, first after edge {result['first_error']}"
        elif result["checked"] < row["length"] + MARGIN:
            note = f"only {result['checked']} edges compared"
        results[chain] = dict(row, checked=result["checked"], errors=result["errors"],
                              result="FAIL" if note else "PASS", note=note)
    return results, problems


def verilate(arguments, sources, width, work, timings):
    """Verilator build, skipped when command and sources are unchanged"""
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", arguments.jobs,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", f"-DSCAN_DUT={arguments.top}",
               f"-DSCAN_WIDTH={width}", "--Mdir", objects, "-o", "scan_tb"] + sources
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "verilate.stamp"
    binary = objects / "scan_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        timings["verilate"] = 0.0
        return 0, binary
    stamp.unlink(missing_ok=True)
    status = run_step("verilate", command, work / "verilate.log", timings)
    if status == 0 and binary.exists():
        stamp.write_text(digest.hexdigest())
    return status, binary


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True, help="expected chain:clock pairs")
    parser.add_argument("--lane-netlist", help="lane netlist for a top-level run")
    parser.add_argument("--lane-clocks", default="0:clk 1:clk 2:clk 3:ring_clk")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--table", help="simulate with this chain table instead of the traced one")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "result.json", "sim.log", "chains.tab", "chains.json"):
        (work / stale).unlink(missing_ok=True)
    timings = {}
    problems = []
    script = [sys.executable, "-B"]

    # Cell library
    netlists = [arguments.netlist] + ([arguments.lane_netlist] if arguments.lane_netlist else [])
    for path in netlists + arguments.macros + [arguments.kit]:
        if not Path(path).exists():
            problems.append(f"{path} is missing")
    cells = work / "cells.v"
    command = script + [HERE / "scan_cells.py", "--kit", arguments.kit, "--models", HERE, "--out", cells]
    for netlist in netlists:
        command += ["--netlist", netlist]
    for macro in arguments.macros:
        command += ["--macro", Path(macro).stem]
    if arguments.lane_netlist:
        command += ["--macro", "dedup_lane"]
    if not problems and run_step("cells", command, work / "cells.log", timings) != 0:
        problems.append("cell library could not be built, see cells.log")

    # Chains from the netlist
    summary = {}
    if not problems:
        models = [cells] + arguments.macros
        blocks = []
        if arguments.lane_netlist:
            lane = work / "lane"
            lane.mkdir(exist_ok=True)
            command = script + [HERE / "scan_trace.py", "--netlist", arguments.lane_netlist,
                                "--top", "dedup_lane", "--models"] + models + [
                                "--clocks", arguments.lane_clocks,
                                "--table", lane / "chains.tab", "--summary", lane / "chains.json"]
            if run_step("trace lane", command, work / "trace_lane.log", timings) != 0:
                problems.append("lane chains could not be traced, see trace_lane.log")
            blocks = ["--block", f"dedup_lane={lane / 'chains.json'}"]
            models = models + [arguments.lane_netlist]
        command = script + [HERE / "scan_trace.py", "--netlist", arguments.netlist,
                            "--top", arguments.top, "--models"] + models + blocks + [
                            "--clocks", arguments.clocks,
                            "--table", work / "chains.tab", "--summary", work / "chains.json"]
        if not problems:
            if run_step("trace", command, work / "trace.log", timings) != 0:
                problems.append("chains could not be traced, see trace.log")
            if (work / "chains.json").exists():
                summary = json.loads((work / "chains.json").read_text())
                errors = summary.get("errors", [])
                problems += [f"trace: {error}" for error in errors[:10]]
                if len(errors) > 10:
                    problems.append(f"trace: {len(errors) - 10} more errors in chains.json")

    # Build and simulate
    table_path = Path(arguments.table) if arguments.table else work / "chains.tab"
    results = {}
    if table_path.exists() and (arguments.table or not problems):
        try:
            width, table = read_table(table_path)
        except (ValueError, IndexError) as error:
            problems.append(f"chain table: {error}")
            table = None
        if table is not None:
            sources = [HERE / "scan_tb.sv", cells] + arguments.macros + netlists[1:] + [arguments.netlist]
            status, binary = verilate(arguments, sources, width, work, timings)
            if status != 0:
                problems.append("Verilator build failed, see verilate.log")
            else:
                status = run_step("simulate", [binary, f"+chains={table_path}"], work / "sim.log", timings)
                results, sim_problems = judge(table, work / "sim.log", status)
                problems += sim_problems
    elif not problems:
        problems.append("no chain table to simulate")

    # Report
    timings["total"] = time.time() - start
    passed = bool(results) and not problems and all(row["result"] == "PASS" for row in results.values())
    lines = [f"# Scan shift check of {arguments.top} ({arguments.netlist})",
             f"# {'chain':>5} {'length':>6}  {'clock':8} {'inversion':>9} {'checked':>7} {'errors':>6}  result"]
    for chain, row in sorted(results.items()):
        lines.append(f"  {chain:5d} {row['length']:6d}  {CLOCK_NAME[row['clock']]:8} {row['inversion']:9d} "
                     f"{row['checked']:7d} {row['errors']:6d}  {row['result']}"
                     + (f"  ({row['note']})" if row["note"] else ""))
    lines += [f"# {problem}" for problem in problems]
    lines.append("# run time " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timings.items()))
    lines.append("PASS" if passed else "FAIL")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    (work / "result.json").write_text(json.dumps(
        {"passed": passed, "problems": problems, "timings": timings,
         "trace": summary.get("result", "missing"),
         "chains": {str(chain): row for chain, row in results.items()}}, indent=1))
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
