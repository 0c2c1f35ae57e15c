#!/usr/bin/env python3
# ==========================================================================
# fit_layer_rc.py   Layer RC fitted to OpenRCX on a routed database
# ==========================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# Layers that carry less than this share of the routed length keep their
# old values, since the fit has nothing to go on
MIN_LENGTH_SHARE = 0.01

# The specification's population: nets longer than 20 um, within 10%
REPORT_LENGTH_UM = 20.0
REPORT_TOLERANCE = 0.10

# Capacitance fit: nets further than this from extraction drop out of the
# next pass. A plain fit is pulled down by the pin-dense nets, whose global
# route carries extra M2 to each pin, and then misses the bulk of the nets.
TRIM_BAND = 0.15
TRIM_PASSES = 30


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


# ==========================================================================
# OpenROAD sessions
# ==========================================================================


def run_openroad(script, log, threads):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"OpenROAD failed, see {log}")


def extract(arguments, work):
    script = os.path.join(work, "extract.tcl")
    with open(script, "w") as handle:
        handle.write(f"source {arguments.liberty_tcl}\n")
        handle.write(f"read_db {arguments.database}\n")
        handle.write(f"write_def {work}/routed.def\n")
        if not arguments.spef:
            handle.write(f"extract_parasitics -ext_model_file {arguments.rules}\n")
            handle.write(f"write_spef {work}/extracted.spef\n")
    run_openroad(script, os.path.join(work, "extract.log"), arguments.threads)
    return arguments.spef or os.path.join(work, "extracted.spef")


def global_route(arguments):
    # With guides read into a routed database (GRT-0008) the unit estimates
    # do not add up to the full estimate, and the fit stops on the check in
    # main. The global-route database and its own guides do not have this.
    if arguments.grt_database:
        return f"read_db {arguments.grt_database}"
    return f"read_db {arguments.database}\nread_guides {arguments.guides}"


def estimated_lengths(arguments, work):
    # The estimate is linear in the layer capacitance, so a run with 1 fF/um
    # on one layer and nothing on the others gives each net's estimated
    # length on that layer
    script = os.path.join(work, "estimate_lengths.tcl")
    table = os.path.join(work, "estimated_lengths.tsv")
    layers = " ".join(LAYERS)
    with open(script, "w") as handle:
        handle.write(f"""source {arguments.liberty_tcl}
{global_route(arguments)}
set out [open {table} w]
foreach layer {{{layers}}} {{
  foreach other {{{layers}}} {{
    set_layer_rc -layer $other -resistance 1e-2 -capacitance [expr {{$other eq $layer ? 1.0 : 1e-10}}]
  }}
  estimate_parasitics -global_routing
  set scene [sta::cmd_scene]
  foreach net [get_nets *] {{
    set length [expr {{1e15 * [$net wire_capacitance $scene max]}}]
    if {{$length > 1e-3}} {{
      puts $out "$layer\\t[get_full_name $net]\\t$length"
    }}
  }}
}}
close $out
""")
    run_openroad(script, os.path.join(work, "estimate_lengths.log"), arguments.threads)

    lengths = {}
    with open(table) as handle:
        for line in handle:
            layer, name, length = line.rstrip("\n").split("\t")
            lengths.setdefault(name.replace("\\", ""), dict.fromkeys(LAYERS, 0.0))[layer] = float(length)
    if not lengths:
        fail("the unit estimates gave no net a length")
    return lengths


def estimate(arguments, work, table, name):
    script = os.path.join(work, f"estimate_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"source {arguments.liberty_tcl}\n")
        handle.write(f"{global_route(arguments)}\n")
        handle.write(f"source {table}\n")
        handle.write(f"estimate_parasitics -global_routing -spef_file {work}/estimated_{name}.spef\n")
    run_openroad(script, os.path.join(work, f"estimate_{name}.log"), arguments.threads)

    # One file a corner, all alike since the layer RC has no corner
    found = sorted(f for f in os.listdir(work) if f.startswith(f"estimated_{name}") and f.endswith(".spef"))
    if not found:
        fail(f"estimate_parasitics wrote no SPEF for {name}")
    slow = [f for f in found if "_slow" in f]
    return os.path.join(work, (slow or found)[0])


# ==========================================================================
# Readers
# ==========================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def via_cuts(lef_text, def_text):
    # Each via name maps to its cut layer, from the LEF's and the DEF's own vias
    lef_vias = re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", lef_text, re.M | re.S)
    bodies = [(match.group(1), match.group(0)) for match in lef_vias]
    if "\nVIAS " in def_text:
        section = def_text[def_text.index("\nVIAS "): def_text.index("END VIAS")]
        bodies += [(m.group(1), m.group(0)) for m in re.finditer(r"^\s*-\s+(\S+)[^;]*;", section, re.M)]
    cuts = {}
    for name, body in bodies:
        for cut in VIAS:
            if re.search(rf"\b{cut}\b", body):
                cuts[name] = cut
                break
    return cuts


def routed_lengths(def_text, cuts):
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
    section = def_text[def_text.index("\nNETS "):]
    section = section[: section.index("END NETS")]
    nets = {}
    for entry in section.split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(VIAS, 0)
        clock = "CLOCK" in words
        layer = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1] if index + 1 < len(words) else None
                last = None
                index += 2
                continue
            if word == "(" and layer in lengths:
                x, y = words[index + 1], words[index + 2]
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None:
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
                last = point
                index = words.index(")", index) + 1
                continue
            if word in cuts and layer is not None:
                vias[cuts[word]] += 1
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            index += 1
        if sum(lengths.values()) > 0:
            nets[name] = {"lengths": lengths, "vias": vias, "clock": clock}
    return nets


def spef_totals(path):
    text = read_text(path)
    units = {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}
    cap_match = re.search(r"\*C_UNIT\s+([\d.]+)\s+(\w+)", text)
    res_match = re.search(r"\*R_UNIT\s+([\d.]+)\s+(\w+)", text)
    cap_scale = float(cap_match.group(1)) * units[cap_match.group(2).upper()]
    res_scale = float(res_match.group(1)) * (1.0 if res_match.group(2).upper() == "OHM" else 1000.0)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text[text.find("*NAME_MAP"): text.find("*D_NET")], re.M))
    totals = {}
    for block in text.split("*D_NET")[1:]:
        header = block.split(None, 2)
        name = names.get(header[0], header[0]).replace("\\", "")
        cap = float(header[1]) * cap_scale
        resistance = 0.0
        if "*RES" in block:
            res_section = block[block.index("*RES"): block.index("*END")]
            for line in res_section.splitlines()[1:]:
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3]) * res_scale
        totals[name] = (cap, resistance)
    return totals


def read_table(path):
    layers = {}
    vias = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = [float(match.group(2)), float(match.group(3))]
        match = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    return layers, vias


def read_wires(path):
    wire = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            wire[match.group(1)] = [float(match.group(2)), float(match.group(3))]
    return wire


def read_sources(path):
    # Run behind each layer, from the table's own header
    sources = {}
    for line in read_text(path).splitlines():
        match = re.match(r"#\s+((?:M\d\s+)+)from\s+(\S+)$", line)
        if match:
            sources.update(dict.fromkeys(match.group(1).split(), match.group(2)))
    return sources


# ==========================================================================
# Fit
# ==========================================================================


def nonnegative_fit(matrix, target, weights):
    # Least squares in relative error, dropping columns that come out
    # negative until every coefficient is positive
    active = list(range(matrix.shape[1]))
    while active:
        weighted = matrix[:, active] * weights[:, None]
        solution, *_ = numpy.linalg.lstsq(weighted, target * weights, rcond=None)
        if (solution > 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[active] = solution
            return result
        active = [column for column, value in zip(active, solution) if value > 0]
    return numpy.zeros(matrix.shape[1])


def trimmed_fit(matrix, target, weights, fixed):
    # The first pass keeps the nets near the median ratio, since a plain fit
    # can sit well off the bulk of the nets. The ratio is taken on the whole
    # net, layers kept from the table included.
    solution = nonnegative_fit(matrix, target, weights)
    for index in range(TRIM_PASSES):
        ratio = (fixed + matrix @ solution) / (fixed + target) - 1.0
        centre = numpy.median(ratio) if index == 0 else 0.0
        keep = numpy.abs(ratio - centre) <= TRIM_BAND
        if keep.sum() < 2 * matrix.shape[1]:
            break
        update = nonnegative_fit(matrix[keep], target[keep], weights[keep])
        if numpy.allclose(update, solution, rtol=1e-6, atol=0.0):
            break
        solution = update
    return solution


def within(matrix, solution, target, fixed):
    ratio = (fixed + matrix @ solution) / (fixed + target)
    return 100.0 * float(numpy.mean(numpy.abs(ratio - 1.0) <= REPORT_TOLERANCE))


def fit(nets, estimated, extracted, old_layers, old_vias, only):
    names = [n for n in nets if n in extracted and extracted[n][0] > 0]
    lengths = numpy.array([[nets[n]["lengths"][l] for l in LAYERS] for n in names])
    vias = numpy.array([[nets[n]["vias"][v] for v in VIAS] for n in names], dtype=float)
    resistances = numpy.array([extracted[n][1] for n in names])

    # Capacitance is fitted on the nets that the target counts, against the
    # lengths that the estimate itself uses
    counted = sorted(n for n in names if n in estimated and sum(nets[n]["lengths"].values()) > REPORT_LENGTH_UM)
    if len(counted) < 2 * len(LAYERS):
        fail(f"only {len(counted)} nets longer than {REPORT_LENGTH_UM:.0f} um have an estimate and an extraction")
    guided = numpy.array([[estimated[n][l] for l in LAYERS] for n in counted])
    caps = numpy.array([extracted[n][0] for n in counted])
    share = guided.sum(axis=0) / guided.sum()
    fitted = [l for l, s in zip(LAYERS, share) if s >= MIN_LENGTH_SHARE and l in only]
    if not fitted:
        fail(f"none of {' '.join(only)} carries {100 * MIN_LENGTH_SHARE:.0f}% of the estimated length")
    columns = [LAYERS.index(l) for l in fitted]

    fixed_cap = numpy.zeros(len(counted))
    for layer in LAYERS:
        if layer not in fitted and layer in old_layers:
            fixed_cap += guided[:, LAYERS.index(layer)] * old_layers[layer][1]
    cap_target = caps - fixed_cap
    cap_weights = numpy.sqrt(guided.sum(axis=1)) / caps
    cap_matrix = guided[:, columns]
    cap_fit = trimmed_fit(cap_matrix, cap_target, cap_weights, fixed_cap)

    # Out of sample: fitted on every other net by name, tested on the rest
    train = numpy.arange(len(counted)) % 2 == 0
    half_fit = trimmed_fit(cap_matrix[train], cap_target[train], cap_weights[train], fixed_cap[train])
    split = (within(cap_matrix[train], half_fit, cap_target[train], fixed_cap[train]),
             within(cap_matrix[~train], half_fit, cap_target[~train], fixed_cap[~train]))

    # Resistance (kohm) against routed length and via count. A via is fitted
    # only when the layers on both sides are.
    routed_share = lengths.sum(axis=0) / lengths.sum()
    res_layers = [l for l, s in zip(LAYERS, routed_share) if s >= MIN_LENGTH_SHARE and l in only]
    res_columns = [LAYERS.index(l) for l in res_layers]
    used_vias = [v for i, v in enumerate(VIAS)
                 if vias[:, i].sum() > 0 and LAYERS[i] in only and LAYERS[i + 1] in only]
    via_columns = [VIAS.index(v) for v in used_vias]
    fixed_res = sum(lengths[:, LAYERS.index(l)] * old_layers[l][0] for l in LAYERS if l not in res_layers and l in old_layers)
    fixed_res = fixed_res + sum(vias[:, VIAS.index(v)] * old_vias[v] for v in VIAS if v not in used_vias and v in old_vias)
    res_matrix = numpy.hstack([lengths[:, res_columns], vias[:, via_columns]])
    has_res = resistances > 0
    res_fit = nonnegative_fit(res_matrix[has_res], (resistances - fixed_res * 1000.0)[has_res] / 1000.0,
                              1.0 / resistances[has_res] * 1000.0)

    layers = {l: list(v) for l, v in old_layers.items()}
    for index, layer in enumerate(fitted):
        if cap_fit[index] > 0:
            layers[layer][1] = cap_fit[index]
    for index, layer in enumerate(res_layers):
        if res_fit[index] > 0:
            layers[layer][0] = res_fit[index]
    new_vias = dict(old_vias)
    for index, via in enumerate(used_vias):
        if res_fit[len(res_layers) + index] > 0:
            new_vias[via] = res_fit[len(res_layers) + index]

    # Wires without a layer take the length-weighted mean of their net kind
    wire = {}
    for kind, flag in (("signal", False), ("clock", True)):
        rows = [i for i, n in enumerate(names) if nets[n]["clock"] == flag]
        if not rows:
            rows = list(range(len(names)))
        total = lengths[rows].sum(axis=0)
        weights = total / total.sum()
        wire[kind] = [sum(w * layers[l][0] for w, l in zip(weights, LAYERS) if l in layers),
                      sum(w * layers[l][1] for w, l in zip(weights, LAYERS) if l in layers)]
    return layers, new_vias, wire, fitted, split


def consistent(lengths, table, estimated):
    # The table applied to the unit lengths must give the estimate's own
    # figures, or the fit would rest on lengths that the check never sees
    layers, _ = read_table(table)
    worst = 0.0
    for name, (capacitance, _) in estimated.items():
        if capacitance < 0.1:
            continue
        length = lengths.get(name, dict.fromkeys(LAYERS, 0.0))
        predicted = sum(length[l] * layers[l][1] for l in LAYERS if l in layers)
        worst = max(worst, abs(predicted / capacitance - 1.0))
    return worst


def agreement(nets, extracted, estimated):
    # Share of long nets whose estimated capacitance is within tolerance
    inside = 0
    count = 0
    ratios = []
    for name, data in nets.items():
        if sum(data["lengths"].values()) <= REPORT_LENGTH_UM or name not in extracted or name not in estimated:
            continue
        if extracted[name][0] <= 0:
            continue
        ratio = estimated[name][0] / extracted[name][0]
        ratios.append(ratio)
        count += 1
        inside += abs(ratio - 1.0) <= REPORT_TOLERANCE
    if not count:
        fail("no net longer than 20 um has both an estimate and an extraction")
    return 100.0 * inside / count, float(numpy.median(ratios)), count


# ==========================================================================
# Table
# ==========================================================================


def write_table(path, sources, layers, vias, wire):
    rule = "# " + "=" * 74
    lines = [rule, "# layer_rc.tcl   Pre-route layer RC fitted to OpenRCX", rule, "",
             "# Generated by flow/tech/fit_layer_rc.py, so a new fit replaces it.",
             "# Capacitance is fitted to the OpenRCX extraction of a routed run",
             "# against the lengths of that run's own global-route estimate, and",
             "# resistance against its routed lengths and vias. Units are the",
             "# Liberty's: kohm and fF per um. The layers were fitted on these runs:", "#"]
    runs = {}
    for layer in LAYERS:
        if layer in sources:
            runs.setdefault(sources[layer], []).append(layer)
    width = max(len(" ".join(names)) for names in runs.values()) if runs else 0
    for run, names in runs.items():
        lines.append(f"#   {' '.join(names):<{width}}   from {run}")
    lines += ["#", "# The other layers keep the platform's values.", "",
              rule, "# Signal layers", rule, ""]
    for layer in LAYERS[:7]:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += ["", "# M8 and M9 carry power only. The platform gives them no resistance, which",
              "# stops the flow's drop analysis (PSM-0021), so they take the extraction",
              "# rules' values. No signal uses them, and they keep the platform's M7",
              "# capacitance."]
    for layer in LAYERS[7:]:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += ["", rule, "# Wires without a layer", rule, ""]
    lines.append(f"set_wire_rc -signal -resistance {wire['signal'][0]:.5E} -capacitance {wire['signal'][1]:.5E}")
    lines.append(f"set_wire_rc -clock  -resistance {wire['clock'][0]:.5E} -capacitance {wire['clock'][1]:.5E}")
    lines += ["", rule, "# Vias", rule, ""]
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {vias[via]:.5E}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ==========================================================================
# Main
# ==========================================================================


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Fit the pre-route layer RC to OpenRCX on a routed database.")
    parser.add_argument("--database", required=True, help="routed database (5_route.odb or 6_final.odb)")
    parser.add_argument("--guides", help="global-route guides of the same run (route.guide)")
    parser.add_argument("--grt-database", help="global-route database of the same run (5_1_grt.odb), used instead of the guides")
    parser.add_argument("--run", required=True, help="run named in the table's header, one word (dedup_lane/base)")
    parser.add_argument("--layers", nargs="+", choices=LAYERS, default=LAYERS,
                        help="fit only these layers and keep the others, the vias between them and the wire values")
    parser.add_argument("--liberty-tcl", default="build/tech/liberty.tcl")
    parser.add_argument("--rules", default=os.path.join(flow_home, "platforms", "asap7", "rcx_patterns.rules"))
    parser.add_argument("--spef", help="the run's own OpenRCX SPEF, used instead of a new extraction")
    parser.add_argument("--lef", default=os.path.join(flow_home, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--table", default="flow/tech/layer_rc.tcl")
    parser.add_argument("--work", default="build/tech/rc_fit")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.guides and not arguments.grt_database:
        fail("give the global route, --guides or --grt-database")
    names = ("database", "liberty_tcl", "rules", "lef", "table")
    names += tuple(name for name in ("guides", "grt_database", "spef") if getattr(arguments, name))
    for name in names:
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
        if not os.path.isfile(getattr(arguments, name)):
            fail(f"missing {getattr(arguments, name)}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    spef = extract(arguments, work)
    def_text = read_text(os.path.join(work, "routed.def"))
    nets = routed_lengths(def_text, via_cuts(read_text(arguments.lef), def_text))
    extracted = spef_totals(spef)
    estimated = estimated_lengths(arguments, work)
    old_layers, old_vias = read_table(arguments.table)

    layers, vias, wire, fitted, split = fit(nets, estimated, extracted, old_layers, old_vias, arguments.layers)
    if arguments.layers != LAYERS:
        wire = read_wires(arguments.table)
        if set(wire) != {"signal", "clock"}:
            fail(f"{arguments.table} has no signal and clock wire values to keep")
    sources = read_sources(arguments.table)
    sources.update(dict.fromkeys(fitted, arguments.run))
    candidate = os.path.join(work, "layer_rc.tcl")
    write_table(candidate, sources, layers, vias, wire)

    present = spef_totals(estimate(arguments, work, arguments.table, "before"))
    mismatch = consistent(estimated, arguments.table, present)
    if mismatch > 0.01:
        fail(f"the unit estimates differ from the estimate by up to {100 * mismatch:.0f}%, try --grt-database")
    before = agreement(nets, extracted, present)
    after = agreement(nets, extracted, spef_totals(estimate(arguments, work, candidate, "after")))

    print(f"fit_layer_rc: {len(nets)} routed nets, layers fitted: {' '.join(fitted)}")
    print(f"{'Table':<10}{'Nets':>8}{'Within 10%':>12}{'Median est/ext':>16}")
    for label, (share, median, count) in (("before", before), ("after", after)):
        print(f"{label:<10}{count:>8}{share:>11.1f}%{median:>16.3f}")
    print(f"fit_layer_rc: fitted on half the nets {split[0]:.1f}% within 10%, the other half {split[1]:.1f}%")

    if after[0] < before[0]:
        fail(f"the fit is worse than the present table; it stays at {arguments.table}, the candidate is {candidate}")
    write_table(arguments.table, sources, layers, vias, wire)
    print(f"fit_layer_rc: written {arguments.table}")


if __name__ == "__main__":
    main()
