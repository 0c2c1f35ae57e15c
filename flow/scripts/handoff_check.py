#!/usr/bin/env python3
# ==========================================================================
# handoff_check.py   Hand-off views read back, and the self-test
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_check.tcl")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--die-size", required=True)
parser.add_argument("--slow-libs", required=True)
parser.add_argument("--fast-libs", required=True)
parser.add_argument("--gds-children", default="")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--selftest", action="store_true")
arguments = parser.parse_args()


def view_files(level):
    return {
        "gds": f"{level}.gds",
        "lef": f"{level}.lef",
        "lib_slow": f"{level}_slow.lib",
        "lib_typical": f"{level}_typical.lib",
        "lib_fast": f"{level}_fast.lib",
        "netlist": f"{level}.v",
        "spef": f"{level}.spef",
        "sdc_func": f"{level}_func.sdc",
        "sdc_shift": f"{level}_shift.sdc",
        "manifest": "manifest.txt",
    }


# ==========================================================================
# Steps
# ==========================================================================

def check_files(folder, level):
    problems = []
    for name in view_files(level).values():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{name} missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} empty")
    return problems, []


def check_gds(folder, level):
    path = os.path.join(folder, view_files(level)["gds"])
    if not os.path.isfile(path):
        return [f"no {os.path.basename(path)}"], []
    try:
        import klayout.db as kdb
    except ImportError as error:
        return [f"klayout.db not importable ({error})"], []

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return [f"unreadable: {str(error).splitlines()[0]}"], []

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"top cells {tops}, expected [{level}]"], []
    top = layout.cell(level)
    box = top.dbbox()
    size = f"{box.width():.3f} {box.height():.3f}"
    if size != arguments.die_size:
        problems.append(f"outline {size} um, the die {arguments.die_size} um")
    notes = [f"top cell {level}, {size} um, {layout.cells()} cells"]

    # A child macro must be present with its own layout, not as an empty
    # reference
    for item in filter(None, arguments.gds_children.split()):
        name, count = item.split(":")
        child = layout.cell(name)
        if child is None:
            problems.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == child.cell_index())
        if placed != int(count):
            problems.append(f"{name} placed {placed} times, expected {count}")
        if child.bbox().empty() or child.child_cells() == 0:
            problems.append(f"{name} has no layout")
        notes.append(f"{name} placed {placed} times, {child.dbbox().width():.3f} x {child.dbbox().height():.3f} um")
    return problems, notes


def run_tcl(tool, step, log, report, environment):
    command = [tool, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPT]
    env = dict(os.environ, CHECK_STEP=step, REPORT=report, **environment)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env).returncode

    problems = []
    if code != 0:
        problems.append(f"{tool} exited with {code}")

    # Warnings of the kit's libraries come before the first marker, and
    # every message after it belongs to a hand-off view
    with open(log, errors="replace") as output:
        text = output.read()
    marker = text.find("HANDOFF-STEP")
    if marker < 0:
        problems.append(f"no step started, see {log}")
    else:
        for line in text[marker:].splitlines():
            if re.match(r"\s*(\[?(WARNING|ERROR)|Warning|Error)", line):
                problems.append(line.strip())

    notes = []
    if not os.path.isfile(report):
        problems.append(f"no report, see {log}")
    else:
        with open(report) as lines:
            notes = [line.rstrip() for line in lines]
        problems += [line[5:] for line in notes if line.startswith("FAIL ")]
    return problems, notes


def check_views(folder, level, work):
    files = view_files(level)
    libraries = " ".join(os.path.join(folder, files[key]) for key in ("lib_slow", "lib_typical", "lib_fast"))
    return run_tcl("openroad", "views", os.path.join(work, "views.log"), os.path.join(work, "views.rpt"), {
        "LEVEL": level,
        "TECH_LEF": arguments.tech_lef,
        "LEF": os.path.join(folder, files["lef"]),
        "DIE_SIZE": arguments.die_size,
        "LIBERTY": libraries,
    })


def check_timing(folder, level, work, mode, corner, libraries):
    files = view_files(level)
    name = f"{mode}_{corner}"
    problems, notes = run_tcl("sta", "timing", os.path.join(work, f"{name}.log"), os.path.join(work, f"{name}.rpt"), {
        "LEVEL": level,
        "LIBERTY": libraries,
        "NETLIST": os.path.join(folder, files["netlist"]),
        "SPEF": os.path.join(folder, files["spef"]),
        "SDC": os.path.join(folder, files[f"sdc_{mode}"]),
    })
    finished = {line.split(None, 1)[1] for line in notes if line.startswith("ok ")}
    for step in ("netlist", "spef", "sdc"):
        if step not in finished and not problems:
            problems.append(f"step {step} not reached")
    return problems, notes


def check(folder, level, work):
    os.makedirs(work, exist_ok=True)
    steps = [
        ("files", lambda: check_files(folder, level)),
        ("gds", lambda: check_gds(folder, level)),
        ("views", lambda: check_views(folder, level, work)),
    ]
    for mode in ("func", "shift"):
        for corner, libraries in (("slow", arguments.slow_libs), ("fast", arguments.fast_libs)):
            steps.append((f"{mode}_{corner}",
                          lambda mode=mode, corner=corner, libraries=libraries:
                          check_timing(folder, level, work, mode, corner, libraries)))
    failed = []
    lines = [f"Folder  {folder}", ""]
    for name, step in steps:
        problems, notes = step()
        lines.append(f"{'FAIL' if problems else 'ok'}   {name}")
        lines += [f"       {note}" for note in notes]
        lines += [f"       problem: {problem}" for problem in problems[:10]]
        if problems:
            failed.append(name)
    return failed, lines


# ==========================================================================
# Self-test on broken copies
# ==========================================================================

def truncate(path):
    with open(path, "rb") as source:
        data = source.read()
    with open(path, "wb") as target:
        target.write(data[: len(data) // 2])


def append(path, text):
    with open(path, "a") as target:
        target.write(text)


def unknown_cell(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"^(\s*)([A-Za-z0-9_]+_ASAP7_75t_[LRS]+L?)(\s)", r"\1NO_SUCH_CELL\3", text, count=1, flags=re.M)
    with open(path, "w") as target:
        target.write(text)


def selftest(folder, level, out):
    files = view_files(level)
    cases = [
        ("intact", None, None, []),
        ("spef_missing", "spef", os.remove, ["files", "func_slow", "shift_fast"]),
        ("spef_truncated", "spef", truncate, ["func_slow", "shift_fast"]),
        ("liberty_truncated", "lib_slow", truncate, ["views"]),
        ("sdc_unknown_port", "sdc_func",
         lambda path: append(path, "set_input_delay 1 -clock [get_clocks clk] [get_ports no_such_port]\n"),
         ["func_slow", "func_fast"]),
        ("sdc_scan_enable_held", "sdc_shift",
         lambda path: append(path, "set_case_analysis 1 [get_ports scan_en]\n"),
         ["shift_slow", "shift_fast"]),
        ("netlist_unknown_cell", "netlist", unknown_cell, ["func_slow", "shift_fast"]),
        ("gds_truncated", "gds", truncate, ["gds"]),
    ]
    wrong = []
    lines = []
    for name, key, damage, expected in cases:
        copy = os.path.join(out, name)
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)

        # Untouched views are linked, the damaged one copied
        for view, file_name in files.items():
            source = os.path.abspath(os.path.join(folder, file_name))
            target = os.path.join(copy, file_name)
            if view == key:
                shutil.copyfile(source, target)
                damage(target)
            else:
                os.symlink(source, target)

        failed, case_lines = check(copy, level, os.path.join(out, name + ".work"))
        with open(os.path.join(out, name + ".rpt"), "w") as output:
            output.write("\n".join(case_lines) + "\n")
        if expected:
            good = bool(failed) and all(step in failed for step in expected)
        else:
            good = not failed
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"{name:22} {verdict:5} failed: {' '.join(failed) or 'none':24} expected: {' '.join(expected) or 'none'}")
        if not good:
            wrong.append(name)
    return wrong, lines


# ==========================================================================
# Main
# ==========================================================================

os.makedirs(arguments.out, exist_ok=True)

if arguments.selftest:
    wrong, lines = selftest(arguments.dir, arguments.level, arguments.out)
    report = os.path.join(arguments.out, "selftest.rpt")
    verdict = f"FAIL handoff selftest {arguments.level}: {' '.join(wrong)}" if wrong else \
              f"PASS handoff selftest {arguments.level}"
else:
    failed, lines = check(arguments.dir, arguments.level, arguments.out)
    report = os.path.join(arguments.dir, "check.rpt")
    verdict = f"FAIL handoff {arguments.level}: {' '.join(failed)}" if failed else \
              f"PASS handoff {arguments.level}"

with open(report, "w") as output:
    output.write("\n".join(lines + ["", verdict]) + "\n")
print("\n".join(lines))
print(verdict)
sys.exit(1 if verdict.startswith("FAIL") else 0)
