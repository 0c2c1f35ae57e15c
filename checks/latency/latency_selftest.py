#!/usr/bin/env python3
# ==========================================================================
# latency_selftest.py   Latency check against good and broken inputs
# ==========================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUNNER = Path(__file__).resolve().parent / "latency_run.py"
PROBE = ROOT / "checks/latency/latency_probe.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/latency/selftest")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

out = ROOT / arguments.out
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)


def run(name, *options):
    command = [sys.executable, "-B", str(RUNNER), "--out", str(out.relative_to(ROOT) / name),
               "--jobs", str(arguments.jobs)] + list(options)
    with open(out / f"{name}.log", "w") as writer:
        return subprocess.run(command, cwd=ROOT, stdout=writer, stderr=subprocess.STDOUT).returncode


# ==========================================================================
# Simulated cases
# ==========================================================================

# Timing every lane from its second record register must pass, which shows
# that the check can pass when every path is within the limit
text = PROBE.read_text()
target = "dedup_tb.dut.boundary_valid"
if text.count(target) != 1:
    sys.exit(f"latency_selftest: {PROBE} no longer reads {target}")
second_probe = out / "probe_second.sv"
second_probe.write_text(text.replace(target, "dedup_tb.dut.lane_record_valid"))

results = [("second register", 0, run("second", "--probe", str(second_probe)))]
results.append(("no probe bound", 1, run("unbound", "--probe", "none")))

# ==========================================================================
# Broken logs of the passing case
# ==========================================================================

good_log = out / "second" / "sim.log"
good = good_log.read_text() if good_log.exists() else ""
lines = good.splitlines(keepends=True)
broken = {
    "cut in half": "".join(lines[:len(lines) // 2]),
    "garbled line": good.replace("LATENCY lane2 samples", "LATENCY lane2 sample", 1),
    "path missing": "".join(line for line in lines if not line.startswith("LATENCY decrement")),
    "no verdict": "".join(line for line in lines if "BENCH" not in line),
}
for name, content in broken.items():
    log = out / (name.replace(" ", "_") + ".sim.log")
    log.write_text(content)
    results.append((name, 1, run(name.replace(" ", "_"), "--log", str(log))))
results.append(("exit status 124", 1, run("status", "--log", str(good_log), "--status", "124")))

# ==========================================================================
# Summary
# ==========================================================================

wrong = 0
print(f"{'Case':<18} {'Expected':>8} {'Exit':>4}  Result")
for name, expected, status in results:
    good_case = (status == 0) == (expected == 0)
    wrong += not good_case
    print(f"{name:<18} {expected:>8} {status:>4}  {'PASS' if good_case else 'FAIL'}")
print(f"logs in {out}")
print("LATENCY SELFTEST PASS" if wrong == 0 else "LATENCY SELFTEST FAIL")
sys.exit(1 if wrong else 0)
