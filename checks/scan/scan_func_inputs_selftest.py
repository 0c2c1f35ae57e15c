#!/usr/bin/env python3
# ==========================================================================
# scan_func_inputs_selftest.py   Faults the scan input proof must catch
# ==========================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

from scan_func_inputs import LANE, Level, cell_directions, read_level
from scan_netlist import NetlistError
from scan_trace import PORT, SCAN_FLOP, TraceError

HERE    = Path(__file__).resolve().parent
PREFIX  = "scan_func_inputs: "
ERROR   = PREFIX + "error: "


def pin_pattern(pin):
    return re.compile(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)")


# ==========================================================================
# Netlist copies
# ==========================================================================

class Copy:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")

    def span(self, instance):
        start = instance.line - 1
        end = start
        while not self.lines[end].rstrip().endswith(";"):
            end += 1
        return start, end + 1

    def text(self, instance):
        start, end = self.span(instance)
        return "\n".join(self.lines[start:end])

    def connection(self, instance, pin):
        match = pin_pattern(pin).search(self.text(instance))
        if match is None:
            raise ValueError(f"{instance.name} has no scalar {pin} connection")
        return match.group(1).strip()

    def edit(self, instance, change, before=()):
        start, end = self.span(instance)
        old = "\n".join(self.lines[start:end])
        new = change(old)
        if new == old:
            raise ValueError(f"no edit made on {instance.name}")
        self.lines[start:end] = list(before) + new.split("\n")

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(self.lines))


def first_si_load(level, bit):
    for index, pin in level.endpoints(bit):
        if index != PORT and pin == "SI" and SCAN_FLOP.match(level.instance(index).master):
            return level.instance(index)
    raise ValueError(f"{bit} has no SI load")


def make_faults(lane_path, kit, macros, work):
    """Lane copies with one fault each, and the text each fault must produce"""
    directions = cell_directions(kit, macros)
    level = Level(read_level(lane_path, LANE), directions, False)
    faults = []

    # Scan input moved from SI to D
    bit = "scan_in[0]"
    victim = first_si_load(level, bit)
    copy = Copy(lane_path)
    swap = {"SI": "D", "D": "SI"}
    copy.edit(victim, lambda text: re.sub(r"\.(SI|D)\(", lambda match: f".{swap[match.group(1)]}(", text))
    path = work / "si_to_d" / "dedup_lane.v"
    copy.write(path)
    faults.append((f"{bit} load moved from {victim.name}/SI to D", path,
                   [f"{bit} reaches {victim.name}/D", "not a scan-data pin"]))

    # Scan enable tied to the data net
    bit = "scan_in[1]"
    victim = first_si_load(level, bit)
    copy = Copy(lane_path)
    data = copy.connection(victim, "D")
    copy.edit(victim, lambda text: pin_pattern("SE").sub(lambda _: f".SE({data} )", text, count=1))
    path = work / "se_other_net" / "dedup_lane.v"
    copy.write(path)
    faults.append((f"{victim.name}/SE tied to its D net", path,
                   [f"{bit} reaches {victim.name}/SI", "SE pin is driven by", "not from scan_en"]))

    # Inverter in front of a scan enable
    bit = "scan_in[2]"
    victim = first_si_load(level, bit)
    copy = Copy(lane_path)
    enable = copy.connection(victim, "SE")
    inverter = [" wire odd_enable;",
                f" INVx1_ASAP7_75t_R odd_inverter (.A({enable} ),",
                "    .Y(odd_enable));"]
    copy.edit(victim, lambda text: pin_pattern("SE").sub(".SE(odd_enable)", text, count=1), inverter)
    path = work / "se_inverted" / "dedup_lane.v"
    copy.write(path)
    faults.append((f"{victim.name}/SE behind an inverter", path,
                   [f"{bit} reaches {victim.name}/SI", "SE pin inverts scan_en"]))
    return faults


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "report.txt").unlink(missing_ok=True)
    checks = []

    def run(top, lane):
        command = [sys.executable, "-B", HERE / "scan_func_inputs.py", "--netlist", top,
                   "--lane-netlist", lane, "--kit", arguments.kit, "--macros"] + arguments.macros
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
        lines = result.stdout.splitlines()
        errors = [line[len(ERROR):] for line in lines if line.startswith(ERROR)]
        levels = [line[len(PREFIX):].split("  (")[0] for line in lines
                  if line.startswith(PREFIX) and not line.startswith(ERROR)]
        verdict = lines[-1] if lines else ""
        return result.returncode, verdict, errors, levels

    # Each fault must fail with its own reason, and with nothing else
    def expect_failure(name, top, lane, reason):
        status, verdict, errors, _ = run(top, lane)
        matching = [error for error in errors if all(part in error for part in reason)]
        passed = status != 0 and verdict == "FAIL" and bool(matching) and len(errors) == 1
        detail = matching[0] if matching else (errors[0] if errors else f"status {status}, no error")
        if len(errors) > 1:
            detail += f"; {len(errors)} errors in all"
        checks.append((f"{name} fails", passed, detail))

    # Intact netlists must pass
    status, verdict, errors, levels = run(arguments.netlist, arguments.lane_netlist)
    checks.append(("intact netlists pass", status == 0 and verdict == "PASS" and not errors,
                   errors[0] if errors else "; ".join(" ".join(level.split()) for level in levels)))

    # One fault per lane copy, each named on its own
    try:
        faults = make_faults(arguments.lane_netlist, arguments.kit, arguments.macros, work)
    except (NetlistError, TraceError, OSError, KeyError, IndexError, ValueError) as error:
        checks.append(("fault copies written", False, str(error)))
        faults = []
    for name, path, reason in faults:
        expect_failure(name, arguments.netlist, path, reason)

    # Missing netlists
    missing = work / "missing" / "6_final.v"
    missing.unlink(missing_ok=True)
    expect_failure("missing lane netlist", arguments.netlist, missing, [f"{missing} is missing"])
    expect_failure("missing top netlist", missing, arguments.lane_netlist, [f"{missing} is missing"])

    # Report
    passed = bool(checks) and all(ok for _, ok, _ in checks)
    lines = [f"# Scan input proof self-test on {arguments.netlist} and {arguments.lane_netlist}"]
    for name, ok, detail in checks:
        lines.append(f"  {'PASS' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
    lines.append("PASS" if passed else "FAIL")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
