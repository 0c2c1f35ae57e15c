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

**Status: the lane is signed off, the top is not.** The lane passes
`signoff` (SIGNOFF PASS, 27 checks, lane sign-off run 04 on its third ECO
round, `runs/lane_eco_03.rst`). The top is rebuilt on the changed RTL
through global route only. The first routed top
(run 01, RTL of `c139f45`) missed setup by 141.6 ps on the issue path into
the L0 operation select and on `im_req_ready`, and missed hold, slew, clock
and IR-drop limits. The RTL changes named in section 12 of the design
specification were made after the freeze and proven equal to the frozen RTL
(`make freeze-check`). The rebuilt top read setup -17.2 ps after its setup
repair at global route, against -149.0 ps for run 01 at the same stage, but
the global route that follows the repair ended with 20 overflows
(`runs/top_route_02.rst`). Its detailed route and sign-off were not reached
in this session. Every
open sign-off item is listed in `signoff/pending` and below.

## Targets and measured results

Figures come from the runs named beside them. The lane's RTL is that of
commit `c139f45`; the top's first routed run is on that RTL, and its rebuild
on the RTL changed after the freeze. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: 27 checks pass, 7 not applicable | lane sign-off run 04 on ECO round 3, `runs/lane_eco_03.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | FAIL: 22 checks pass; slack, electrical, clocks, IR drop and levels miss; structure and crossings mended after the run and passing alone | `runs/top_route_01.rst`, `runs/signoff.csv` |
| Lane setup, SS | 0 ps | +5.4 ps (func), +81.6 ps (shift) | lane sign-off run 04 |
| Lane hold, FF | 0 ps | +12.5 ps in both modes (SS +23.3, TT +21.0) | lane sign-off run 04 |
| Top setup, SS | 0 ps | -141.6 ps, TNS -24.05 ns, 327 endpoints (run 01); -17.2 ps after the setup repair at global route on the changed RTL (flow SDC) | top sign-off run 01, `runs/top_route_02.rst` |
| Top hold, FF | 0 ps | -29.6 ps, 282 endpoints | top sign-off run 01 |
| Routing and DRC | clean | lane and top: 0 router markers, 0 deck violations outside the classes that stock blocks share | `runs/lane_route_02.rst`, `runs/top_route_01.rst` |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36%; top 2.24% (VDD), 2.06% (VSS) in run 01, 0.94% and 0.93% with the new grid on the same route | lane run 04, top run 01, `runs/top_pdn_01.rst` |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `test=workload` in sign-off |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% of lines, 627 of 628 branches | sign-off coverage, `make ci` |
| Mutants | 26 of 30, 14 of 20 control | lane 26 and 19, top 30 and 20 | sign-off mutants, `make ci` |
| Lane cells | 54,000 planned (1.5 x allowed) | 58,985 synthesized | lane sign-off run 02 |
| Top outline | 1.4:1 | 317.1 x 445.0 um (1.403) | `runs/top_place_01.rst` |
| Lane utilization | 54% | 56.9% after the ECO (52.5% placed) | `make targets-lane` on ECO round 3 |
| Top channels | at most 12 um | 10.4 um widest | `make targets-top` |
| Skew across hierarchy | 100 ps | 116.3 ps at SS, 91.2 ps at FF, worst across a lane port (lane registers 88 ps after the top's at SS once extracted); flat setup -174.7 ps, hold -27.6 ps | `make flat-timing` |
| Idle power | at most 15% of full load | lane 3.2%, top 3.6% (estimate, set activities) | `make targets-lane` on ECO round 3, `make targets-top` on run 01 |
| Gated flops | at least 92% | lane 99.6%, top 99.0% | `make targets-lane` on ECO round 3, `make targets-top` on run 01 |
| SLVT share | at most 32% | lane 20.0%, top 16.8% | `make targets-lane` on ECO round 3, `make targets-top` on run 01 |
| RC correlation | 90% of nets over 20 um within 10% | lane 42.3%, top 30.3%; best fitted table 54.4% | `runs/lane_rc_fit_02.rst` |
| Stage margins | 95% of 1,000 worst endpoints within each margin | lane: global route 99.8%, clock tree 36.2%, earlier stages under 2%; top: 93.9%, 85.3%, under 4% | `make targets-lane targets-top` |
| Scan chains | every chain shifts | 4 lane chains pass on ECO round 3; 20 top chains pass on run 01 | `make scan-lane scan-top` |
| Four-state reset | no unknown control output | passes | `make four-state` |
| Protocol models | pass | both pass | `make model` |

## Open work

- The top rebuilt on the changed RTL has reached global route only
  (`runs/top_route_02.rst`). The route after the repair at that stage ended
  with 20 overflows, because legalizing the 2,000 cells of the repair moved
  other cells by up to 56 um; the hook now leaves the overflows to the
  detailed router, which is untried. Its detailed route, final report, GDS and
  sign-off remain, and so do the flat timing, scan and target checks on it.
  Until then the top's sign-off figures are those of run 01 on the frozen
  RTL, which the entries in `signoff/pending` describe.
- The top's worst path at global route is `im_req_ready` into the request
  queue's pin register (-17.2 ps). The port budget counts from the mean
  register arrival, and the top's tree is about 800 ps deep at SS, so the
  5% derate costs port paths about 80 ps.
- The top's grid now carries M6 pairs over the lanes. Its drop was measured
  on the run 01 route with the grid rebuilt (0.94% and 0.93%), not yet on a
  route made with it.
- The lane ECO chain (`make lane-eco`) was run round by round, its first
  round on the sign-off SPEF of the base database. In its committed form the
  first round extracts the base database itself, and the chain has not been
  run in one piece (`runs/lane_eco_03.rst`).
- No table with one capacitance a layer reaches the RC correlation target
  (`runs/lane_rc_fit_02.rst`), and the stage margins of synthesis to the
  clock tree are far below the losses measured; both need a decision on the
  estimate and on the margins.
- `result_new` is not qualified by the valid bit of L2, so a NEW verdict
  holds one locator until the next operation reaches L2 (design
  specification, section 12). It is the frozen RTL's behavior.
- The RC correlation check compares the base lane's global route with its
  own extraction, since the ECO reroutes only some nets; the stage margins
  were not measured again on the ECO result.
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
| `make ci` | The test command of CI: `signoff` function checks with coverage and mutants at both levels, the formal check of the RTL changed after the freeze, the lane flow through global placement with its checks, `signoff --early` at both levels, the four-state reset run |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at both levels, then every project check below; fails if any check fails |
| `make lane-place lane-cts lane-route lane-final lane-eco` | Lane synthesis to placement with its checks, clock tree, route, final report and GDS, then the ECO on the routed database in three rounds (variants `eco`, `eco2`, `eco3`) |
| `make top-views` | The lane's LEF and one Liberty view a corner, each in a session of its own, from its last ECO round or else its most advanced stage |
| `make top-synth top-floorplan top-place top-detail top-cts top-route top-final` | The top through GDS on the lane views |
| `make signoff-lane signoff-top` | `signoff run` at one level |
| `make targets-lane targets-top targets-selftest` | Utilization, channels, gated flops, idle power, SLVT share, RC correlation and stage margins, and their self-test on broken inputs |
| `make scan-lane scan-top scan-selftest` | Scan shift simulation through every chain of the final netlists, and its self-test |
| `make flat-timing flat-selftest` | Flat timing and skew across the hierarchy in `sta`, and its self-test |
| `make four-state` | The four-state reset run in Icarus |
| `make freeze-check` | Formal equivalence of the top's RTL changes against the frozen RTL (`sby`, about 2 minutes) |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make images` | The layout pictures under `runs/images/` |

`make signoff` has not been run in one piece. Its steps took, on this
machine with 4 to 6 threads (8 in detailed routing): lane synthesis to
placement about 15 min, clock tree 6 min, route 56 min, final 5 min, ECO
about 130 min in three rounds; top synthesis 4 min, floorplan to placement
about 15 min, clock tree 12 min, global route with its repair about 55 min,
detailed route about 55 min (run 01), final 5 min; sign-off about 25 min
at the lane and 40 min at the top; the project checks about 30 min. In all,
about 8 hours.

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
