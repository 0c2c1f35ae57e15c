#!/usr/bin/env python3
# ==========================================================================
# make_tech.py   ASAP7 technology set-up generated from the kit
# ==========================================================================

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

# ==========================================================================
# Choices
# ==========================================================================

# The first flavour gives the flops, clock buffers, ties, taps and fill
FLAVOURS    = ["LVT", "RVT", "SLVT"]
FLAVOUR_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

CORNERS = {
    "slow":    "SS",
    "fast":    "FF",
    "typical": "TT",
}

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SRAMS    = ["fakeram_256x128", "fakeram_256x64"]

# Flops with Q only, or with asynchronous set and reset, have no scan twin
EXTRA_DONT_USE = ["DFFHQx4_ASAP7_75t_*", "DFFLQx4_ASAP7_75t_*", "DFFASRHQNx1_ASAP7_75t_*"]

# The RTL instantiates clock gates, and the scan swap places scan flops
FREED_DONT_USE = ["ICG*", "SDF*"]

# The hold cells stay barred by the kit's *xp* pattern, so a hold repair
# step must unset_dont_use them first
CTS_BUFFERS  = ["BUFx4", "BUFx8", "BUFx12"]
CTS_ROOT     = "BUFx12"
HOLD_CELLS   = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
HOLD_FLAVOUR = "RVT"
FILL_CELLS   = ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]

LEVEL_LAYERS = {
    "lane": {"signal": ("M2", "M5"), "clock": ("M4", "M5"), "tracks": "M5", "supply": "M5"},
    "top":  {"signal": ("M2", "M7"), "clock": ("M4", "M7"), "tracks": "M9", "supply": "M9"},
}

# ==========================================================================
# Kit readers
# ==========================================================================


def fail(message):
    sys.exit(f"make_tech: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)


def lef_layers(path):
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
            layers[name] = {}
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and len(words) >= 3 and words[0] in ("TYPE", "DIRECTION") and words[-1] == ";":
            layers[name].setdefault(words[0], words[1:-1])
        elif name and len(words) >= 3 and words[0] == "PITCH" and words[-1] == ";":
            layers[name].setdefault("PITCH", [float(w) for w in words[1:-1]])
    return layers


def platform_dont_use(config):
    patterns = []
    for line in read_text(config).splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def platform_tracks(path):
    tracks = []
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] != ["make_tracks"]:
            continue
        values = dict(zip(words[2::2], (float(w) for w in words[3::2])))
        tracks.append((words[1], values, line.strip()))
    return tracks


def tap_distance(path):
    match = re.search(r"-distance\s+(\d+(?:\.\d+)?)", read_text(path))
    if not match:
        fail(f"no tap distance in {path}")
    return float(match.group(1))


def pick_liberty(lib_dir, family, flavour, corner):
    found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*")))
    if not found:
        fail(f"no {family} {flavour} {corner} Liberty in {lib_dir}")
    return found


def common_release(lib_dir, family):
    # A family can carry a stray later release for one flavour and corner.
    # Every list takes the release that all flavours and corners share.
    releases = None
    for flavour in FLAVOURS:
        for corner in CORNERS.values():
            dates = {re.search(r"_nldm_(\d+)\.lib", path).group(1)
                     for path in pick_liberty(lib_dir, family, flavour, corner)}
            releases = dates if releases is None else releases & dates
    if not releases:
        fail(f"{family} has no release common to every flavour and corner")
    return sorted(releases)[0]


# ==========================================================================
# Set-up
# ==========================================================================


def build(platform, out):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    primary = FLAVOURS[0]

    def cell(base, flavour=primary):
        return f"{base}_ASAP7_75t_{FLAVOUR_TAG[flavour]}"

    # Liberty by corner
    releases = {family: common_release(lib_dir, family) for family in FAMILIES}
    liberty = {}
    for role, corner in CORNERS.items():
        files = []
        for flavour in FLAVOURS:
            for family in FAMILIES:
                stem = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{releases[family]}"
                match = [p for p in pick_liberty(lib_dir, family, flavour, corner) if os.path.basename(p).startswith(stem)]
                files.append(match[0])
        liberty[role] = files

    # SRAM views, typical only, so the same file serves every corner
    sram_lib = {}
    sram_lef = {}
    for name in SRAMS:
        sram_lib[name] = os.path.join(lib_dir, f"{name}.lib")
        sram_lef[name] = os.path.join(lef_dir, f"{name}.lef")
        for path in (sram_lib[name], sram_lef[name]):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        if name not in liberty_cells(sram_lib[name]) or name not in lef_macros(sram_lef[name]):
            fail(f"{name} is not defined in its own views")

    # Cells of every flavour, checked against Liberty and LEF
    cell_lefs = {f: os.path.join(lef_dir, f"asap7sc7p5t_28_{FLAVOUR_TAG[f]}_1x_220121a.lef") for f in FLAVOURS}
    lef_names = set()
    for path in cell_lefs.values():
        lef_names |= set(lef_macros(path))
    corner_names = {role: set() for role in CORNERS}
    for role, files in liberty.items():
        for path in files:
            corner_names[role] |= set(liberty_cells(path))
    names = set.intersection(*corner_names.values())
    for role, found in corner_names.items():
        if found != names:
            fail(f"the {role} corner lacks or adds cells: {sorted(found ^ names)[:5]}")

    # Don't-use list: the kit's, with clock gates and scan flops freed
    kit_dont_use = platform_dont_use(os.path.join(platform, "config.mk"))
    dont_use = [p for p in kit_dont_use if p not in FREED_DONT_USE] + EXTRA_DONT_USE
    for pattern in dont_use:
        if not fnmatch.filter(names, pattern):
            fail(f"don't-use pattern {pattern} matches no cell")
    barred = {n for n in names if any(fnmatch.fnmatchcase(n, p) for p in dont_use)}

    cts_buffers = [cell(b) for b in CTS_BUFFERS]
    hold_cells = [cell(b, HOLD_FLAVOUR) for b in HOLD_CELLS]
    fill_cells = [cell(b, f) for f in FLAVOURS for b in FILL_CELLS]
    needed = {
        "clock-tree buffer":  cts_buffers,
        "tie cell":           [cell("TIEHIx1"), cell("TIELOx1")],
        "scan flop":          [cell(f"SDFHx{size}") for size in range(1, 5)],
        "flop":               [cell(f"DFFHQNx{size}") for size in range(1, 4)],
        "clock gate":         [cell("ICGx1", f) for f in FLAVOURS],
        "buffer":             [cell("BUFx2")],
    }
    for role, cells in needed.items():
        for name in cells:
            if name not in lef_names or name not in names:
                fail(f"{role} {name} is missing from the kit")
            if name in barred:
                fail(f"{role} {name} is barred by the don't-use list")

    # Taps and fill are physical only
    for name in hold_cells + fill_cells + [cell("TAPCELL")]:
        if name not in lef_names:
            fail(f"{name} is missing from the kit")

    # Layers and tracks
    layers = lef_layers(tech_lef)
    routing = [n for n, v in layers.items() if v.get("TYPE") == ["ROUTING"]]
    tracks = platform_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"))
    for name, values, _ in tracks:
        if name == "Pad":
            continue
        if name not in routing:
            fail(f"tracks on {name}, which is no routing layer")
        lef_pitch = min(layers[name]["PITCH"])
        same_layer = [v for n, v, _ in tracks if n == name]
        for axis in ["y" if layers[name]["DIRECTION"] == ["HORIZONTAL"] else "x"]:
            offsets = sorted({round(v[f"-{axis}_offset"] % v[f"-{axis}_pitch"], 4) for v in same_layer})
            period = same_layer[0][f"-{axis}_pitch"]
            gaps = [b - a for a, b in zip(offsets, offsets[1:])] + [period - offsets[-1] + offsets[0]]
            if min(gaps) < lef_pitch - 1e-6:
                fail(f"{name} {axis} tracks closer than the LEF pitch {lef_pitch}")
    for level, limits in LEVEL_LAYERS.items():
        for pair in (limits["signal"], limits["clock"]):
            for name in pair:
                if name not in routing:
                    fail(f"{level} layer {name} is no routing layer")
    if layers["M4"].get("DIRECTION") != ["HORIZONTAL"] or layers["M5"].get("DIRECTION") != ["VERTICAL"]:
        fail("M4 must run horizontally and M5 vertically for the lane's pins")

    os.makedirs(out, exist_ok=True)

    # Track files, one a level
    for level, limits in LEVEL_LAYERS.items():
        last = routing.index(limits["tracks"])
        kept = [line for name, _, line in tracks if name in routing[: last + 1]]
        with open(os.path.join(out, f"tracks_{level}.tcl"), "w") as handle:
            handle.write(banner(f"tracks_{level}.tcl", f"{level.capitalize()} tracks, generated by make_tech.py", "#"))
            handle.write("\n".join(sorted(kept, key=lambda l: routing.index(l.split()[1]), reverse=True)) + "\n")

    # Liberty per corner for own sessions
    with open(os.path.join(out, "liberty.tcl"), "w") as handle:
        handle.write(banner("liberty.tcl", "Liberty by corner, generated by make_tech.py", "#"))
        handle.write(f"define_corners {' '.join(CORNERS)}\n")
        for role in CORNERS:
            handle.write(f"\n# {role}\n")
            for path in liberty[role] + list(sram_lib.values()):
                handle.write(f"read_liberty -corner {role} {path}\n")

    # Make include
    tap_cell = cell("TAPCELL")
    rows = [
        ("TECH_VT",                  " ".join(FLAVOURS)),
        ("TECH_SLOW_LIBS",           " ".join(liberty["slow"])),
        ("TECH_FAST_LIBS",           " ".join(liberty["fast"])),
        ("TECH_TYPICAL_LIBS",        " ".join(liberty["typical"])),
    ]
    for name in SRAMS:
        key = name.upper().replace("FAKERAM_", "SRAM_")
        rows.append((f"TECH_{key}_LIB", sram_lib[name]))
        rows.append((f"TECH_{key}_LEF", sram_lef[name]))
    rows += [
        ("TECH_DONT_USE",            " ".join(dont_use)),
        ("TECH_CTS_BUFFERS",         " ".join(cts_buffers)),
        ("TECH_CTS_ROOT_BUFFER",     cell(CTS_ROOT)),
        ("TECH_HOLD_CELLS",          " ".join(hold_cells)),
        ("TECH_MIN_BUFFER",          f"{cell('BUFx2')} A Y"),
        ("TECH_TIEHI",               f"{cell('TIEHIx1')} H"),
        ("TECH_TIELO",               f"{cell('TIELOx1')} L"),
        ("TECH_TAP_CELL",            tap_cell),
        ("TECH_TAP_DISTANCE",        f"{tap_distance(os.path.join(platform, 'openRoad', 'tapcell.tcl')):g}"),
        ("TECH_FILL_CELLS",          " ".join(fill_cells)),
        ("TECH_SCAN_FLOP",           cell("SDFHx1")),
    ]
    for level, limits in LEVEL_LAYERS.items():
        prefix = f"TECH_{level.upper()}"
        rows += [
            (f"{prefix}_MIN_LAYER",       limits["signal"][0]),
            (f"{prefix}_MAX_LAYER",       limits["signal"][1]),
            (f"{prefix}_MIN_CLOCK_LAYER", limits["clock"][0]),
            (f"{prefix}_TRACKS",          os.path.join(os.path.abspath(out), f"tracks_{level}.tcl")),
            (f"{prefix}_SUPPLY_LAYER",    limits["supply"]),
        ]
    rows.append(("TECH_LIBERTY_TCL", os.path.join(os.path.abspath(out), "liberty.tcl")))

    width = max(len(name) for name, _ in rows) + 1
    with open(os.path.join(out, "tech.mk"), "w") as handle:
        handle.write(banner("tech.mk", "ASAP7 set-up, generated by make_tech.py", "#"))
        for name, value in rows:
            handle.write(f"export {name.ljust(width)}= {value}\n")

    print(f"make_tech: {len(names)} cells in {len(FLAVOURS)} flavours, {len(barred)} barred, written to {out}")


def banner(name, description, mark):
    rule = mark + " " + "=" * 74
    return f"{rule}\n{mark} {name}   {description}\n{rule}\n\n"


# ==========================================================================
# Main
# ==========================================================================

if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the ASAP7 set-up from the installed kit.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    arguments = parser.parse_args()
    build(os.path.abspath(arguments.platform), arguments.out)
