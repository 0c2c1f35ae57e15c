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

<img src="runs/images/dedup_top_placed.png" alt="Placed dedup_top, labelled by unit" width="360">

The placed top (`dedup_top`, 317.1 x 445.0 um, from the base run's
`3_place.odb` by `make images`). The four lane macros stand on the west in
two columns with the lane port cells in the 10.4 um channel beside each
column. The east strip holds two SRAM columns, each with two bucket cache
macros above two bloom macros, and the lookup pipeline, miss table and ring
registers are placed between them. The request queue, fill buffer and
locator are placed above the SRAM columns, and the verdict queue and
decrement port along the east edge. The routed levels are in
`runs/images/dedup_top_routed.png` and `runs/images/dedup_lane_routed.png`.

**Status: the design is not signed off.** It is signed off when one
`make signoff` run from a clean checkout gives SIGNOFF PASS at both levels
and the project's scripts pass, and `make signoff` has never run in one
piece. `signoff/pending` holds `latency`, `rc_correlation`,
`stage_margins`, `handoff_views` and `build`. Release 1.0 has not been
made.

The present sources differ from those of the first build in two ways. The
top takes a FILL only once the MISS of its tag has been transferred, and
the shift-mode constraints of both levels leave `scan_en` free, so that
the kit's clock gates pass the clock (design specification, sections 2.1
and 12).

- **Lane: signed off on the present sources.** Built from an empty build
  folder by `make lane-place lane-cts lane-route lane-final lane-eco` at
  commit `cfc9cfd`, whose lane sources and flow equal the present ones,
  its third ECO round passed lane sign-off run 07 (SIGNOFF PASS, 28
  checks, figures in `runs/signoff.csv`): setup +62.6 ps at SS, hold
  +11.7 ps at FF, port skew 41.8 ps against 55.6 ps, IR drop 0.46%, DRC,
  LVS and routing clean (`runs/lane_rebuild_04.rst`). The hand-off
  read-back check times all 8,100 of its flops in both modes
  (`runs/shift_constraints_01.rst`).
- **Top: no top of the present sources is signed off.** The furthest that
  one has been built is top rebuild 05 (commit `5f2045a`, on the views of
  the lane above), which reached its first ECO round. Its routed base had
  no router marker and read, in sign-off, setup -14.5 ps at SS, hold
  -218.3 ps at FF, 190 slew pins at SS, 45 clock pins over 60 ps at TT
  and port skew 70.5 ps against 55.6 ps. The first round's estimate took
  setup to +4.5 ps, hold to +12.0 ps and slew to 12 pins, left port skew
  at 75.8 ps, and its marker route stopped on a pin without access point
  (`runs/top_rebuild_05.rst`). Those databases are lost. Top rebuild 06,
  from an empty build folder, built the lane again to its second ECO
  round and the top to its clock tree on the lane base's views (setup
  +10.0 ps and hold -70.5 ps on the clock-tree hook's report), and
  stopped there (`runs/top_rebuild_06.rst`). The top's
  hand-off views and their read-back check, its shift slacks on the
  present shift SDC, flat timing, the scan shift of its 20 chains and its
  target scripts have not been run on the present sources.
- **The last signed-off top** is the first build's final database
  `eco7r`, made on the flow of commits `5442c38` and `f577743` and signed
  off at commit `ab4202c`, whose RTL and shift SDC predate both changes
  above. It passed top sign-off run 11 (SIGNOFF PASS, 29 checks; setup
  +18.0 ps at SS, hold +7.1 ps at FF, port skew 48.5 ps) and flat timing
  (setup +2.2 ps, hold +6.1 ps, 87.1 ps of skew across the hierarchy
  against 100 ps) (`runs/top_eco_07.rst`, `runs/boundary_views_01.rst`).
  Its ECO rounds were made before the fitted RC table and the stage
  margins were adopted, so the committed flow does not remake it.

Figures below come from the runs named beside them: the lane's from its
rebuild on `cfc9cfd` and lane sign-off run 07 unless named otherwise; the
top's from the first build's final database on the flow of commits
`5442c38` and `f577743` (its names step), its sign-off on `ab4202c` (run
11, the lane's boundary views), flat timing and the hand-off on `ab4202c`,
the rebuilds on the commits that their records name, and the rest on
earlier commits. `runs/README.rst` lists every run and `signoff/pending`
every open item.

## Targets and measured results

Each target of the specification is given below with its measured result
and the run that gave it. Lane figures are of the lane rebuilt on the
present sources (its ECO round 3). Top figures are of the first build's
final database (variant `eco7r`), which predates the present sources,
unless named otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS on the present sources: 28 checks pass, 6 not applicable, the outline goal among them | lane sign-off run 07 on the rebuilt lane's ECO round 3, `runs/lane_rebuild_04.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | not signed off: no top database of the present sources has been completed. The first build's database passed: 29 checks pass, 5 not applicable, the outline goal among them | top sign-off run 11 on the first build's `eco7r` with the lane's boundary views, `runs/boundary_views_01.rst`, `runs/signoff.csv` |
| Lane setup, SS | 0 ps | +62.6 ps (func, `wr_data[115]` into `u_ingress`), +3657.8 ps (shift, `scan_en`) | lane sign-off run 07 |
| Lane hold, FF | 0 ps | +11.7 ps in both modes (func SS +16.4, TT +20.6; shift SS +25.0) | lane sign-off run 07 |
| Top setup, SS | 0 ps | +18.0 ps (func, `im_fill_data[1]` into the fill buffer; +11.4 ps in run 09 on `scan_in[5]` into `u_lane1`, before the scan inputs of the `clk` chains took nine cycles in func), +898.6 ps (shift); -72.5 ps on the fourth ECO round, -35.3 ps before the ECO | top sign-off run 11, `runs/top_eco_05.rst` to `runs/top_eco_07.rst` |
| Top hold, FF | 0 ps | +7.1 ps in both modes (SS +20.7, TT +17.7), output hold +27.3 ps | top sign-off run 11 |
| Top slew | 320 ps | no pin over at any corner, worst 309.9 ps at SS | top sign-off run 11 |
| Top port skew | 55.6 ps (5% of the period) | 48.5 ps at SS, none of 1,033 port registers over; clock-pin slew 53.4 ps at TT against 60 ps | top sign-off run 11 |
| Routing and DRC | clean | lane and top: 0 router markers; sign-off routing (0 opens, 0 shorts), DRC (258 rules) and LVS pass at both levels | lane sign-off run 07, top sign-off run 11 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.46% (VDD) and 0.42% (VSS); top 0.94% (VDD) and 0.94% (VSS) | lane sign-off run 07, top sign-off run 11 |
| Outline | lane at most 23,700 um2, top at most 143,900 um2 | lane 23,235 um2 (107.568 x 216.0 um), top 141,091 um2 (317.088 x 444.96 um, 1.403:1) | sign-off goals |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `test=workload` in sign-off |
| Verdict latency without a fetch | 5 cycles | decrement 5; each lane 6 from its record's first top register, 5 from the second | `make latency` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% of lines (1,123), 631 of 632 branches | sign-off coverage, `make ci` on the present sources |
| Mutants | 26 of 30, 14 of 20 control | lane 28 (27 caught, one proved equivalent) and 20, top 30 and 20 | sign-off mutants (lane: lane sign-off run 07), `make ci` |
| Cells | lane 58,985 and top 37,538 (corrected planned size, design specification, section 1) | lane 58,985 synthesized; first build: lane 54,113 placed, 62,196 after the ECO; top 37,538 synthesized, 39,805 placed | `runs/lane_synth_01.rst`, `runs/stage_margins_01.rst`, lane sign-off run 07 |
| Lane utilization | 54% at placement (design specification, section 6.1) | 52.56% placed, 57.79% after the ECO, over the check's 57% bound at the final database (fail) | `make targets-lane` on the rebuilt lane's ECO round 3 |
| Top channels | at most 12 um | 10.4 um widest | `make targets-top` on `eco7r` |
| Skew across hierarchy | 100 ps | 77.8 ps at SS, 87.1 ps at FF (174.1 and 152.3 ps after ECO round 1); flat setup +2.2 ps (func, SS, `wr2_data[107]` into `u_lane2`), flat hold +6.1 ps (func, FF), both modes pass at both corners | `make flat-timing` on `eco7r` with sign-off's SPEF and the hand-off SDCs |
| Idle power | at most 15% of full load | lane 3.34%, top 4.1% (estimate, set activities) | `make targets-lane` on the rebuilt lane's ECO round 3, `make targets-top` on the first build's `eco7r` |
| Gated flops | at least 92% | lane 99.57%, top 99.0% | same |
| SLVT share | at most 32% | lane 26.12%, top 13.8% | same |
| RC correlation | 90% of nets over 20 um within 10% | lane 54.70% (54.4% on the first build), top 41.9% with the fitted table adopted (42.3% and 31.5% with the platform's) | `runs/lane_rc_fit_03.rst`, `runs/correlation_01.rst`, `make targets-lane targets-top` |
| Stage margins | 95% of the 1,000 worst endpoints within each margin | margins derived from the final databases (synthesis 665, floorplan 655, placement 300, clock tree 125, global route 80, route 5 ps); lane (rebuilt, against its ECO round 3) synthesis, floorplan and global route within, placement 90.9% (348.0 ps), clock tree 88.3% (139.6 ps); top against `eco7r` on the boundary views: synthesis, floorplan and clock tree within, placement 92.9% (308.5 ps), global route 90.0% (153.0 ps) | `runs/stage_margins_01.rst`, `runs/correlation_01.rst`, `make targets-lane targets-top` (the top's margins again after top sign-off run 11) |
| Scan chains | every chain shifts | 4 lane chains pass on the rebuilt lane's ECO round 3; 20 top chains pass on the first build's `eco7r` | `make scan-lane scan-top` |
| Four-state reset | no unknown control output | passes | `make four-state` |
| Protocol models | pass | both pass | `make model` |

## Open work

Every open item below also stands in `signoff/pending` where a check covers
it, with its figure.

- **Lane path latency.** A lane's verdict leaves 6 cycles after its record's
  first top register, since the record crosses the die through a second
  register before issue (`make latency`). Meeting 5 needs an RTL change of
  the top after the freeze.
- **RC correlation** (lane 54.70% on the present sources, top 41.9% on
  `eco7r`). The fitted table is adopted.
  One capacitance a layer cannot follow the spread of coupling between nets
  (55.6% even on routed lengths), and an M2 correction for the estimate's
  pin stubs was worse (`runs/lane_rc_fit_03.rst`).
- **Stage margins.** Against its final database, the lane of the present
  sources holds 90.9% of the 1,000 worst endpoints within the placement
  margin (95th percentile 348.0 ps against 300 ps) and 88.3% within the
  clock tree's (139.6 ps against 125 ps), and the other stages within
  (`runs/lane_rebuild_04.rst`). Against `eco7r`, the top's placement
  holds 92.9% within its 300 ps and global route 90.0% within its 80 ps
  (`make targets-top-margins` with the constraints of top sign-off run
  11), as the ECO rounds took setup from -35.3 ps after the route to
  +18.0 ps. The margins were derived from the final databases before the
  top's fifth to seventh rounds (`runs/stage_margins_01.rst`). With them
  the top's clock-tree step takes 82 to 101 minutes, against 13 without
  (`runs/top_rebuild_05.rst`, `runs/top_rebuild_01.rst`), and the lane's
  placement's SLVT share rises from 22.7% to 30.9%
  (`runs/stage_margins_01.rst`).
- **Flat timing margin and the lane's Liberty views.** Flat timing passes
  with +2.2 ps of setup at SS, on `wr2_data[107]` into `u_lane2`'s ingress
  register, which top sign-off reads at +19.3 ps on the boundary views
  (run 11); the 17.1 ps between them were not traced. Until the scan
  inputs of the `clk` chains took nine cycles in func, the worst flat path
  was `scan_in[5]` into `u_lane1`'s scan register behind a hold cell of
  249.8 ps, at +0.2 ps. The lane's Liberty views carry
  scalar setup arcs (OpenSTA's `write_timing_model`), each taken at one
  input transition. On views written at an ideal transition top sign-off
  read that path at +85.3 ps (run 08), as the net reaches the pin with
  200.2 ps and slows the hold cell behind it (119.5 ps at a 20 ps input
  transition, 183.4 ps at 200 ps, on the lane's sign-off SPEF). The top is
  now signed off on boundary views, written at the transition that the
  final top delivers at each lane input plus 5% (`make
  lane-boundary-views`), and read +11.4 ps there (run 09). The remaining
  11.2 ps against flat timing were not traced. `make boundary-check`
  fails if sign-off's SPEF gives a lane input more transition than its
  view was written at. The views hold only at this top's transitions, and
  flat timing stays the check of the lane paths
  (`runs/boundary_views_01.rst`).
  Flat timing reads the hand-off SDCs, whose port budgets count from
  the top's mean clock arrival, as top sign-off does. Read with the mode
  SDCs flat, which count them from the mean over the lanes' registers as
  well (25.9 ps later at SS), it gives setup -28.0 ps on the same path and
  output hold -5.8 ps in shift at FF on `vd_data[159]` (on the flow's
  SPEF of `eco7r`).
- **Transport groups.** Their registers still spread over 80 um with their
  clock pins up to 165 ps apart. Regions beside each lane were not made;
  skew across the hierarchy meets its target without them.
- **Build and the top of the present sources.** `make signoff` has not
  run in one piece from a clean checkout (its step times are under
  Building), and no top of the present sources has been built to its final
  database. What remains for it: the top's build on the views of a lane of
  the present sources, its ECO rounds, top sign-off, the hand-off views and
  their read-back check, flat timing, the scan shift of the 20 top chains
  and the target scripts. A pin without access point stops the router
  inside an ECO round's route and its marker route (DRT-1231, pins that
  had their access point before the route) and discards the pass
  (`runs/top_rebuild_05.rst`, `runs/lane_rebuild_05.rst`). On the sources
  before the two changes, the rebuilt top ran its whole ECO chain and
  missed only setup, by 9.2 ps on 25 paths from the `im_req_ready` port
  into the request queue's pin registers, whose cells are all SLVT and
  whose clock is early; the `im_req_data` outputs that those registers
  launch keep 209.8 ps, and the hold of the same port paths, which a later
  clock at the queue's head gate would tighten, was not measured at FF
  (`runs/top_rebuild_04.rst`).
- **Lane utilization on a rebuild.** 5,516 of the rebuilt lane's 6,458
  hold cells (535 um2, 2.3% of the core) are on scan paths, 3,544 of
  them on hops between two clock gates' subtrees. Stitching the chains
  one clock gate at a time halved the clock tree's hold repair, but the
  lane's global route then failed on congestion after its repair, and
  the change was taken back (`runs/lane_scan_order_01.rst`).
- **ECO scripts repeat themselves.** The lane rounds share their
  detailed route (`eco_route.tcl`), clock splits (`eco_clock_split.tcl`)
  and port offsets (`eco_port.tcl`); both levels share one marker route
  (`eco_markers.tcl`), and every top round now routes through
  `eco_route.tcl` and ends with the marker route. The top rounds 2 to 7
  define their clock arrival, driver, legalization and net remaking procs
  once. They still repeat their set-up, which is not factored yet.
- **Two lane mutants survive** the bench (sign-off's mutants check passes
  with 28 of 30). One sets `record_valid_d` of a SHA-256 engine on the
  first edge of a reset that meets a chunk's last final step; the engine
  clears it on the next edge and the lane's reset lasts at least 256
  cycles, so no port of `dedup_top` shows it. The other drops the reset
  term from the enable of the staging row registers; every reset clears
  them from any state that simulation reaches, and only a random start
  shows the loss (2 of 6 seeds lost bytes in lane 3, context 2). The
  bench runs start from the tool's own state, so no check catches it.
- `result_new` is not qualified by the valid bit of L2, so a NEW verdict
  holds one locator until the next operation reaches L2 (design
  specification, section 12). It is the frozen RTL's behavior. The wrap
  state of the locator ranges is proven only within a bound.

## Building

The repository builds from its own checkout with the tools installed on the
machine. It needs OpenROAD-flow-scripts (`$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11, Debian's
`rumur` for the protocol models, and the machine's `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI, in two streams side by side: `signoff` function checks with coverage and mutants at both levels, the formal check of the RTL changed after the freeze and the four-state reset run; and the lane flow through global placement with its checks and `signoff --early` at both levels. Each stream logs to `build/logs/ci_<stream>.log` |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at both levels, then every project check below; fails if any check fails |
| `make lane-place lane-cts lane-route lane-final lane-eco` | Lane synthesis to placement with its checks, clock tree, route, final report and GDS, then the ECO on the routed database in three rounds (variants `eco`, `eco2`, `eco3`) |
| `make top-views` | The lane's LEF and one Liberty view a corner, each in a session of its own, from its last ECO round or else its most advanced stage |
| `make top-views-again` | The lane views written again (in `make signoff`, from the lane's last ECO round), failing if the lane's LEF differs from the one that the top was placed on |
| `make lane-boundary-views` | The transition that the top's final database delivers at each lane input, and the lane's Liberty written again at it, one corner a session (`build/views/dedup_lane_boundary`, read by top sign-off, the hand-off and the target scripts) |
| `make top-synth top-floorplan top-place top-detail top-cts top-route top-final` | The top through GDS on the lane views |
| `make top-eco` | The ECO on the routed top, each round with its final report and GDS: `eco` (clock splits, slew, setup and hold repair, then the nets left without wires routed); `eco2` on the extraction of the first (hold cells off setup paths and ahead of the lanes, lane clock pins set from the register pairs across each pin, port skew, slew, setup, hold off the nets near the setup limit); `eco3` and `eco4` on the extraction of the round before (repeaters on long nets and on the nets into the lanes' pins, split stages ahead of late port registers, setup-path buffers, hold cells on setup paths stepped down, hold at the pin); `eco6` on the extraction of the fourth (setup-path loads of hold cells moved ahead of them, setup-path cells swapped to SLVT and sized up in place, repeaters along the channels, hold at the pin); `eco7` on the extraction of the sixth (marked nets made again, a driver clone for a net over the slew target, channel repeaters, SLVT swaps for setup and for port skew, hold at the pin); and `eco7r`: the seventh round's marked nets routed again in a session of their own, then a names step. The final database, which sign-off and every check read, is the round named by `TOP_FINAL_VARIANT` (default `eco7r`), and `make top-eco` builds the rounds up to it |
| `make top-eco-trial` | The fifth round, a trial not taken into the final database: `eco5` on the extraction of the fourth round (buffers of high fanout on setup paths sized up to BUFx12f, each legalized and judged where it stays) |
| `make signoff-lane signoff-top` | `signoff run` at one level |
| `make targets-lane targets-top targets-selftest` | Utilization, channels, gated flops, idle power, SLVT share, RC correlation and stage margins, and their self-test on broken inputs |
| `make scan-lane scan-top scan-selftest` | Scan shift simulation through every chain of the final netlists, and its self-test |
| `make scan-func-inputs scan-func-inputs-selftest` | The proof behind the functional-mode multicycle path from the scan inputs: on the final netlists of both levels, every load of a scan input is the scan-data pin of a scan flop (or a lane's scan input) whose enable follows `scan_en`; and its self-test on moved, retied, inverted and missing inputs |
| `make flat-timing flat-selftest` | Flat timing and skew across the hierarchy in `sta`, on sign-off's netlists and SPEF with the hand-off SDCs, and its self-test |
| `make boundary-check boundary-selftest` | The lane inputs' transitions on sign-off's SPEF against those of the boundary views, and its self-test on halved, garbled and missing inputs |
| `make four-state` | The four-state reset run in Icarus |
| `make latency latency-selftest` | The verdict latency of requirement 4 on the RTL for the decrement port and each lane, and its self-test |
| `make handoff handoff-check handoff-selftest` | The hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), their read-back check and its self-test |
| `make freeze-check` | Formal equivalence of the top's RTL changes against the frozen RTL (`sby`, about 2 minutes) |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make images` | The layout pictures under `runs/images/` |

`make signoff` runs in four stages: the lane's build to its routed base;
then the lane's ECO rounds, with the top's build to its clock tree beside
them on views of the lane's routed base (the ECO rounds keep the lane's
pins and outline), and the checks that need no database; then the
lane views written again from the lane's last ECO round, and the top's
global route, detailed route and ECO rounds, the lane's boundary views and
the hand-off views on them, with the lane's sign-off (at -j 4) and checks
beside; then the top's sign-off followed by flat timing and the boundary
check, which read sign-off's netlists and SPEF, with the top's other checks
beside them. The top's global-route step balances the lanes' clock pins
again on the insertion delay of the views that it reads, so only the top's
placement and clock tree see the base's views. Each stream logs to
`build/logs/signoff_<stream>.log`.
It has not been run in one piece. Its steps, each measured on the present
sources from an empty build folder at the thread counts that the run
records name: the lane
to its routed base 145 min and its first two ECO rounds 80 and 73 min
(`runs/top_rebuild_06.rst`), its third about 50 min
(`runs/lane_rebuild_05.rst`); the top's views to its clock tree 102 min
on the views of the lane's routed base (`runs/top_rebuild_06.rst`, 153
min on the views of its last round in top rebuild 05), and, in top
rebuild 05, global route 100 min (71 of them in repair), detailed route 152 min,
the first ECO round's edits and route 56 min and a marker-route pass 84
min (`runs/top_rebuild_05.rst`). The top's later rounds to `eco7r` took
about 4 hours on the sources before (`runs/top_rebuild_04.rst`), and top
sign-off 85 min at -j 4 (run 09). In the four stages the top's build to
its clock tree runs beside the lane's ECO rounds, and the steps add up to
about 18 hours one after another. Detailed routing of the top needs about
27 GB (29.2 GB at a rebuilt top's second round), so no other route runs
beside it.

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
- `doc/flow.rst`: the implementation flow for a new block, with technology
  set-up, layer RC fit, stage margins, hooks and bring-up
