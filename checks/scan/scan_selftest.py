#!/usr/bin/env python3
# ==========================================================================
# scan_selftest.py   Broken chains that the scan check must catch
# ==========================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_netlist import read_netlist
from scan_run import judge, read_table, run_step

HERE    = Path(__file__).resolve().parent
SI_PIN  = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER  = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL)$")


# ==========================================================================
# Netlist edits
# ==========================================================================

class Editor:
    def __init__(self, path):
        self.lines = Path(path).read_text().split("\n")
        module = next(iter(read_netlist(path).values()))
        self.instances = {instance.name: instance for instance in module.instances}
        self.drivers = {}
        for instance in module.instances:
            for bit in instance.pins.get("Y", []):
                self.drivers[bit] = instance

    def si_line(self, name):
        """Line index holding the SI connection of an instance"""
        index = self.instances[name].line - 1
        while True:
            if SI_PIN.search(self.lines[index]):
                return index
            if ";" in self.lines[index]:
                raise KeyError(f"{name} has no SI connection")
            index += 1

    def si(self, name):
        return SI_PIN.search(self.lines[self.si_line(name)]).group(1).strip()

    def connect_si(self, name, net):
        index = self.si_line(name)
        self.lines[index] = SI_PIN.sub(lambda _: f".SI({net} )", self.lines[index], count=1)

    def invert_driver(self, name):
        """Replace the buffer that drives an SI pin with an inverter"""
        net = self.instances[name].pins["SI"][0]
        driver = self.drivers.get(net)
        if driver is None or not BUFFER.match(driver.master):
            raise KeyError(f"the SI pin of {name} is not driven by a buffer")
        suffix = driver.master.rsplit("_", 1)[1]
        index = driver.line - 1
        self.lines[index] = self.lines[index].replace(driver.master, f"INVx1_ASAP7_75t_{suffix}", 1)
        return driver.name

    def write(self, path):
        Path(path).write_text("\n".join(self.lines))


def mutate(netlist, summary, out):
    """Cut chain 0, drop one flop from chain 1, swap two SI pins on chain 2
    and turn the head buffer of chain 3 into an inverter"""
    members = {entry["chain"]: entry["members"] for entry in summary["chains"]}
    editor = Editor(netlist)
    expected = {}

    chain = members[0]
    cut = len(chain) // 2
    editor.connect_si(chain[cut], "1'b0")
    expected[0] = f"chain 0 breaks after {chain[cut - 1]}"

    chain = members[1]
    skipped = len(chain) // 2
    editor.connect_si(chain[skipped + 1], editor.si(chain[skipped]))
    editor.connect_si(chain[skipped], "1'b0")
    expected[1] = f"{chain[skipped]} sits on no chain"

    chain = members[2]
    first = len(chain) // 3
    second = first + 5
    first_net = editor.si(chain[first])
    editor.connect_si(chain[first], editor.si(chain[second]))
    editor.connect_si(chain[second], first_net)
    expected[2] = f"{chain[first]} sits on no chain"

    inverter = editor.invert_driver(members[3][0])
    editor.write(out)
    return expected, inverter


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", default="2")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "report.txt").unlink(missing_ok=True)
    timings = {}
    checks = []

    def check(name, passed, detail=""):
        checks.append((name, passed, detail))

    def scan_run(folder, netlist, table=None):
        command = [sys.executable, "-B", HERE / "scan_run.py", "--netlist", netlist, "--top", "dedup_lane",
                   "--clocks", arguments.clocks, "--macros"] + arguments.macros + [
                   "--kit", arguments.kit, "--work", work / folder, "--jobs", arguments.jobs]
        if table is not None:
            command += ["--table", table]
        status = run_step(folder, command, work / f"{folder}.log", timings)
        result_path = work / folder / "result.json"
        result = json.loads(result_path.read_text()) if result_path.exists() else {}
        return status, result

    # Clean netlist must pass
    status, clean = scan_run("clean", arguments.netlist)
    check("clean netlist passes", status == 0 and clean.get("passed") is True)
    clean_table = work / "clean" / "chains.tab"
    clean_summary = work / "clean" / "chains.json"

    if status == 0 and clean_table.exists():
        width, table = read_table(clean_table)

        # Wrong length and polarity in the table, same netlist
        wrong = {chain: dict(row) for chain, row in table.items()}
        wrong[0]["length"] += 1
        wrong[1]["length"] -= 1
        wrong[3]["inversion"] ^= 1
        wrong_table = work / "wrong.tab"
        wrong_table.write_text(f"{width}\n" + "".join(
            f"{chain} {row['length']} {row['inversion']} {row['clock']}\n" for chain, row in sorted(wrong.items())))
        status = run_step("wrong table", [work / "clean" / "obj" / "scan_tb", f"+chains={wrong_table}"],
                          work / "wrong.log", timings)
        results, _ = judge(wrong, work / "wrong.log", status)
        for chain, what in ((0, "length + 1"), (1, "length - 1"), (3, "inverted polarity")):
            check(f"table with chain {chain} {what} fails", results[chain]["result"] == "FAIL",
                  results[chain]["note"])
        check("table with chain 2 unchanged passes", results[2]["result"] == "PASS", results[2]["note"])

        # Broken netlist, simulated against the clean table
        mutant_folder = work / "mutant"
        mutant_folder.mkdir(exist_ok=True)
        mutant = mutant_folder / "dedup_lane_mutant.v"
        expected, inverter = mutate(arguments.netlist, json.loads(clean_summary.read_text()), mutant)
        status, broken = scan_run("mutant", mutant, clean_table)
        check("broken netlist fails", status != 0 and broken.get("passed") is False)
        names = {0: "cut", 1: "one flop dropped", 2: "two SI pins swapped", 3: f"{inverter} inverting"}
        for chain in range(4):
            row = broken.get("chains", {}).get(str(chain), {})
            check(f"simulation fails chain {chain} ({names[chain]})", row.get("result") == "FAIL",
                  row.get("note", "no result"))

        # The trace must name each fault, and see chain 3 inverted
        summary_path = mutant_folder / "chains.json"
        summary = json.loads(summary_path.read_text()) if summary_path.exists() else {}
        errors = summary.get("errors", [])
        for chain, message in expected.items():
            check(f"trace reports chain {chain}", any(message in error for error in errors), message)
        traced = summary.get("chains", [])
        chain3 = next((entry for entry in traced if entry["chain"] == 3), None)
        check("trace gives chain 3 the opposite polarity",
              chain3 is not None and chain3["inversion"] != table[3]["inversion"]
              and chain3["length"] == table[3]["length"])

    # Report
    timings["total"] = time.time() - start
    passed = bool(checks) and all(ok for _, ok, _ in checks)
    lines = [f"# Scan check self-test on {arguments.netlist}"]
    for name, ok, detail in checks:
        lines.append(f"  {'PASS' if ok else 'FAIL'}  {name}" + (f"  ({detail})" if detail else ""))
    lines.append("# run time " + ", ".join(f"{name} {seconds:.1f} s" for name, seconds in timings.items()))
    lines.append("PASS" if passed else "FAIL")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
