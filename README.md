<!-- ======================================================================= -->
<!-- README.md   Frostfish-DEDUP block overview and status                 -->
<!-- ======================================================================= -->

# Frostfish-DEDUP

Frostfish-DEDUP is the inline deduplication fingerprint engine of an all-flash
array controller, implemented on ASAP7 at 900 MHz (SS, 0.63 V, 100 C). Four
lane partitions cut the controller's write streams into content-defined
chunks with a Gear rolling hash and fingerprint each chunk with SHA-256 in
three contexts a lane. The top level looks each fingerprint up in a bloom
prefilter and a bucket cache held in eight SRAM macros, applies reference
count decrements, and returns one verdict a chunk. The full index lives in
an index manager outside the block, which the engine keeps informed of every
change.

<img src="runs/images/dedup_top_routed.png" alt="Routed dedup_top" width="300">

The routed top (`dedup_top`, 317.1 x 445.0 um, M2 to M7): the four lanes on
the west, the eight cache and bloom macros in the east strip with the lookup
pipeline between them. The routed lane is in
`runs/images/dedup_lane_routed.png`, and the placed levels beside it.

**Status: not signed off.** Both levels are routed to GDS at full size at
900 MHz with clean routes, and `signoff` has run on both in both modes. The
lane ends OPEN, with small hold, slew and clock misses. The top misses setup
by 141.6 ps, mostly on the issue path into the L0 operation select, and
misses hold, slew, clock and IR-drop limits. Every miss is listed in
`signoff/pending` and below. RTL is frozen at commit `c139f45` (section 12
of the design specification), which also names the RTL changes that the
top's misses call for.

## Targets and measured results

Figures come from the runs named beside them, on the RTL of commit
`c139f45`. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | OPEN: 24 checks pass; slack, clocks, electrical open | `runs/lane_route_02.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | FAIL: 22 checks pass; slack, electrical, clocks, IR drop and levels miss; structure and crossings mended after the run and passing alone | `runs/top_route_01.rst`, `runs/signoff.csv` |
| Lane setup, SS | 0 ps | +7.7 ps in both modes | lane sign-off run 02 |
| Lane hold, FF | 0 ps | -8.4 ps on 5 scan-input endpoints | lane sign-off run 02 |
| Top setup, SS | 0 ps | -141.6 ps, TNS -24.05 ns, 327 endpoints | top sign-off run 01 |
| Top hold, FF | 0 ps | -29.6 ps, 282 endpoints | top sign-off run 01 |
| Routing and DRC | clean | lane and top: 0 router markers, 0 deck violations outside the classes that stock blocks share | `runs/lane_route_02.rst`, `runs/top_route_01.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.41% (VDD), 0.33% (VSS); top 2.24% (VDD), 2.06% (VSS), worst over a lane | lane run 02, top run 01 |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `test=workload` in sign-off |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, `make ci` |
| Mutants | 26 of 30, 14 of 20 control | lane 26 and 19, top 29 and 20 | sign-off mutants, `make ci` |
| Lane cells | 54,000 planned (1.5 x allowed) | 58,985 synthesized | lane sign-off run 02 |
| Top outline | 1.4:1 | 317.1 x 445.0 um (1.403) | `runs/top_place_01.rst` |
| Lane utilization | 54% | 56.7% routed (52.5% placed) | `make targets-lane` |
| Top channels | at most 12 um | 10.4 um widest | `make targets-top` |
| Skew across hierarchy | 100 ps | 116.3 ps at SS, 91.2 ps at FF, worst across a lane port (lane registers 88 ps after the top's at SS once extracted); flat setup -174.7 ps, hold -27.6 ps | `make flat-timing` |
| Idle power | at most 15% of full load | lane 3.2%, top 3.6% (estimate, set activities) | `make targets-lane targets-top` |
| Gated flops | at least 92% | lane 99.6%, top 99.0% | `make targets-lane targets-top` |
| SLVT share | at most 32% | lane 20.2%, top 16.8% | `make targets-lane targets-top` |
| RC correlation | 90% of nets over 20 um within 10% | lane 42.3%, top 30.3%; best fitted table 54.4% | `runs/lane_rc_fit_02.rst` |
| Stage margins | 95% of 1,000 worst endpoints within each margin | lane: global route 99.8%, clock tree 36.2%, earlier stages under 2%; top: 93.9%, 85.3%, under 4% | `make targets-lane targets-top` |
| Scan chains | every chain shifts | 4 lane and 20 top chains pass | `make scan-lane scan-top` |
| Four-state reset | no unknown control output | passes | `make four-state` |
| Protocol models | pass | both pass | `make model` |

## Open work

- The top misses setup by 141.6 ps on the issue path from the miss table's
  checks through the arbiter into the L0 operation select, and on the
  `im_req_ready` paths into the request queue's gates. Both need RTL changes,
  which the design specification (section 12) names.
- Hold at FF misses at the top on the write-data pins into the lanes and at
  the lane on five scan inputs, and slew misses at both levels. The lane ECO
  (`make lane-eco`) mends the lane's, but its first run left 832 router
  markers and is not adopted (`runs/lane_eco_01.rst`).
- The lane's port registers and clock pins miss the `clocks` check (2 port
  registers 64.7 ps from the mean, 34 clock pins over 60 ps of slew at TT).
- No table with one capacitance a layer reaches the RC correlation target
  (`runs/lane_rc_fit_02.rst`), and the stage margins of synthesis to the
  clock tree are far below the losses measured; both need a decision on the
  estimate and on the margins.
- The top's static drop is 2.24% against 1.5%, worst over the lanes: the
  top's grid over them needs more straps.
- The top's own clock tree reaches its registers about 700 ps after the port
  at SS (`runs/top_cts_01.rst`).
- The top's clock balance against the lanes was made on placement
  parasitics and is 88 ps off once extracted, which breaks the 100 ps skew
  target across the lane ports.
- `make flat-timing` also fails on the 412 unread `im_fill_data` pins, which
  carry no parasitics; the script must leave out drivers without loads.
- `signoff/pending` lists every open sign-off item with its figure.

## Building

The repository builds from its own checkout with the tools installed on the
machine. It needs OpenROAD-flow-scripts (`$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11, Debian's
`rumur` for the protocol models, and the machine's `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff` function checks with coverage and mutants at both levels, the lane flow through global placement with its checks, `signoff --early` at both levels, the four-state reset run |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at both levels, then every project check below; fails if any check fails |
| `make lane-place lane-cts lane-route lane-final lane-eco` | Lane synthesis to placement with its checks, clock tree, route, final report and GDS, then the ECO on the routed database (variant `eco`) |
| `make top-views` | The lane's LEF and one Liberty view a corner, each in a session of its own, from its most advanced database |
| `make top-synth top-floorplan top-place top-detail top-cts top-route top-final` | The top through GDS on the lane views |
| `make signoff-lane signoff-top` | `signoff run` at one level |
| `make targets-lane targets-top targets-selftest` | Utilization, channels, gated flops, idle power, SLVT share, RC correlation and stage margins, and their self-test on broken inputs |
| `make scan-lane scan-top scan-selftest` | Scan shift simulation through every chain of the final netlists, and its self-test |
| `make flat-timing flat-selftest` | Flat timing and skew across the hierarchy in `sta`, and its self-test |
| `make four-state` | The four-state reset run in Icarus |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make images` | The layout pictures under `runs/images/` |

`make signoff` has not been run in one piece. Its steps took, on this
machine with 4 threads (8 in detailed routing): lane synthesis to placement
about 15 min, clock tree 6 min, route 56 min, final 5 min; top synthesis to
placement about 22 min, clock tree 14 min, route 71 min, final 5 min;
sign-off 17 min at the lane and about 40 min at the top; the project checks
about 30 min. In all, about 5 hours.

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
