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

**Status: the lane is signed off; the top is not.** The lane passes
`signoff` (SIGNOFF PASS, 28 checks, lane sign-off run 05 on its third ECO
round). The top was routed and mended by four ECO rounds on the routed
database, the fourth of which is its final database
(`runs/top_eco_05.rst`). Top sign-off run 06 on it passes 28 checks:
routing, DRC, LVS, IR drop (0.94%), power, clocks with port skew, hold,
gate simulation, bench, coverage, mutants and the outline goal among them.
Setup misses by 72.5 ps at SS on the issue path into the L0 operation
registers, and three nets into the lanes' pins read up to 383.1 ps against
the 320 ps slew limit, which the lanes' views now carry. Both
stand on rows of `signoff/pending`. A fifth round that sized the L0
select buffers up read -61.1 ps of setup but 44 slew pins, and was not
taken. A sixth, which swapped the issue path's cells to SLVT and sized
cells up in place, met setup at sign-off (+0.8 ps) but missed hold by
36.2 ps and left 51 slew pins on nets that its route made again, and was
not taken either (`runs/top_eco_06.rst`). A seventh, on the sixth's
route, cloned the driver of that select net, swapped the fill buffer's
useful-skew stage to SLVT for port skew and repaired hold at the pin.
Sign-off's slack, clock and electrical checks on it read setup +12.7 ps,
hold +10.1 ps at FF and port skew 48.3 ps, all met, with one slew pin at
332.4 ps, but its route, restarted after a pin without access point,
stalled at 249 router markers, and it is a trial (`runs/top_eco_07.rst`).
Its 154 marked nets, made again and routed by a first detailed route in a
session of their own (`eco7r`), ended with no marker after four iterations;
sign-off's slack, electrical, clock and routing checks on `eco7r` pass
(setup +18.0 ps at SS, hold +7.1 ps at FF, no slew pin, port skew 48.5 ps),
with nothing left under the setup and slew rows. The whole top sign-off,
DRC, LVS and the project's checks have not been run on it yet, so the
fourth round stays the final database.
Top sign-off run 07 on the fourth round, with the slew pins on
their row, reads SIGNOFF OPEN: 28 checks pass, slack and electrical open.
Skew across the lanes meets its target; flat timing still fails on the
top's setup.

Figures below come from the runs named beside them, on the flow of commit
`2f6e619` for the top's ECO rounds and checks, `5442c38` for the seventh
round and its marker route, and of earlier commits for the rest.
`runs/README.rst` lists every run and `signoff/pending` every open item.

## Targets and measured results

Each target of the specification is given below with its measured result
and the run that gave it. Runs of the top after route 03 are on the fourth
round of its ECO (variant `eco4`) unless named otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: 28 checks pass, 6 not applicable, the outline goal among them | lane sign-off run 05 on ECO round 3, `runs/lane_eco_03.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks pass; slack (setup) and electrical (3 slew pins) open, each on a row of `signoff/pending`; run 06, before the slew row, read FAIL on electrical | top sign-off runs 06 and 07 on ECO round 4, `runs/top_eco_05.rst` |
| Lane setup, SS | 0 ps | +5.4 ps (func), +81.6 ps (shift) | lane sign-off run 05 |
| Lane hold, FF | 0 ps | +12.5 ps in both modes (SS +23.3, TT +21.0) | lane sign-off run 05 |
| Top setup, SS | 0 ps | -72.5 ps, TNS -1.92 ns, 57 endpoints (func); shift met; -68.6 ps on ECO round 2, -35.3 ps before the ECO; -61.1 ps on the fifth round, +0.8 ps on the sixth (with hold -36.2 ps and 51 slew pins) and +12.7 ps on the seventh (hold +10.1 ps, 1 slew pin, 249 router markers), none taken | top sign-off run 06, `runs/top_eco_05.rst` to `runs/top_eco_07.rst` |
| Top hold, FF | 0 ps | +12.1 ps in both modes, output hold +27.7 ps; -2.4 ps on ECO round 2 | top sign-off run 06 |
| Top slew | 320 ps | 3 pins over at SS, nets into lane pins (383.1 ps worst), now limited by the lane views; no standard-cell pin over | top sign-off run 06 |
| Top port skew | 55.6 ps (5% of the period) | 54.7 ps, none of 1,033 port registers over; 60.0 ps on ECO round 2 | top sign-off run 06 |
| Routing and DRC | clean | lane and top: 0 router markers; sign-off routing (0 opens, 0 shorts), DRC (258 rules) and LVS pass at both levels | lane sign-off run 05, top sign-off run 06 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36%; top 0.94% (VDD) and 0.94% (VSS) | lane sign-off run 05, top sign-off run 06 |
| Outline | lane at most 23,700 um2, top at most 143,900 um2 | lane 23,235 um2 (107.568 x 216.0 um), top 141,091 um2 (317.088 x 444.96 um, 1.403:1) | sign-off goals |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `test=workload` in sign-off |
| Verdict latency without a fetch | 5 cycles | decrement 5; each lane 6 from its record's first top register, 5 from the second | `make latency` |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% of lines, 627 of 628 branches | sign-off coverage, `make ci` |
| Mutants | 26 of 30, 14 of 20 control | lane 26 and 19, top 30 and 20 | sign-off mutants, `make ci` |
| Cells | lane 58,985 and top 37,538 (corrected planned size, design specification, section 1) | lane 58,985 synthesized, 54,113 placed, 62,196 after the ECO; top 37,538 synthesized, 39,805 placed | `runs/lane_synth_01.rst`, `runs/stage_margins_01.rst` |
| Lane utilization | 54% at placement (design specification, section 6.1) | 52.5% placed, 56.9% after the ECO | `make targets-lane` on ECO round 3 |
| Top channels | at most 12 um | 10.4 um widest | `make targets-top` on ECO round 4 |
| Skew across hierarchy | 100 ps | 89.6 ps at SS, 93.2 ps at FF (174.1 and 152.3 ps after ECO round 1); flat setup -73.9 ps (func, SS), flat hold -13.3 ps (shift, FF) | `make flat-timing` on ECO round 4 with its final SPEF |
| Idle power | at most 15% of full load | lane 3.2%, top 4.1% (estimate, set activities) | `make targets-lane` on ECO round 3, `make targets-top` on ECO round 4 |
| Gated flops | at least 92% | lane 99.6%, top 99.0% | same |
| SLVT share | at most 32% | lane 20.0%, top 13.6% | same |
| RC correlation | 90% of nets over 20 um within 10% | lane 54.4%, top 41.9% with the fitted table adopted (42.3% and 31.5% with the platform's) | `runs/lane_rc_fit_03.rst`, `make targets-lane targets-top` |
| Stage margins | 95% of the 1,000 worst endpoints within each margin | margins derived from the final databases (synthesis 665, floorplan 655, placement 300, clock tree 125, global route 80, route 5 ps); lane all stages within but the clock tree, 90.7% (95th percentile 138.4 ps); top all within but global route, 90.4% (125.9 ps) against ECO round 4 | `runs/stage_margins_01.rst`, `make targets-lane targets-top` |
| Scan chains | every chain shifts | 4 lane chains pass on ECO round 3; 20 top chains pass on ECO round 4 | `make scan-lane scan-top` |
| Four-state reset | no unknown control output | passes | `make four-state` |
| Protocol models | pass | both pass | `make model` |

## Open work

Every open item below also stands in `signoff/pending` where a check covers
it, with its figure.

- **Top setup** (-72.5 ps at SS, 57 endpoints). The issue path runs from
  the result registers through the miss table and the arbiter into the L0
  select nets, whose BUFx6f buffers drive 27 to 75 select pins each from
  17 to 25 um beside the column of 364 L0 multiplexer cells, which has no
  free site; the select nets take 287 ps. One result register's path
  carries a hold cell of 128 ps; with the issue path's hold cells out it
  reads -62.4 ps from `result_commit`, whose clock arrives 86 ps after the
  other result registers'. A fifth ECO round sized the select buffers up to
  BUFx12f: its estimate read +4.8 ps, sign-off -61.1 ps with 44 slew pins
  on the net of a buffer that the legalizer moved 24 um, and it was not
  taken (`runs/top_eco_05.rst`). A sixth round swapped 170 cells of the
  issue path to SLVT (same footprint and pins, no new route), moved 18
  setup-path loads of hold cells ahead of them and sized 41 cells up
  within the free span of their rows: sign-off read setup +0.8 ps on it,
  but hold -36.2 ps at FF on `scan_in[19]` and 51 slew pins, 50 of them
  on the select net of a buffer sized in place, both on nets that its
  restarted route made again (`runs/top_eco_06.rst`). A seventh round
  on the sixth's route cloned the driver of that select net for its
  farther loads (417.1 ps to 79.6 ps at its pins), swapped the fill
  buffer's useful-skew stage and clock gate to SLVT (port skew 64.7 ps to
  49.0 ps) and repaired hold at the pin: sign-off read setup +12.7 ps,
  hold +10.1 ps at FF, port skew 48.3 ps and one slew pin (332.4 ps, on
  a net with router markers), but its detailed route stopped on a pin
  without access point in the miss table's densest rows, moved that flop,
  restarted from 12,002 markers and stalled at 249
  (`runs/top_eco_07.rst`). The seventh round's marked nets, routed again in a session of their own (`eco7r`), ended with no marker, and sign-off's slack, electrical, clock and routing checks pass on it (setup +18.0 ps, hold +7.1 ps at FF, no slew pin); the whole sign-off and the project's checks on it come next.
  Otherwise the select tree needs room among its
  loads (a placement screen beside the L0 column or a bound for the miss
  table, result registers and L0 select), the l2 clock group a balanced
  tree, or the issue path an RTL change proven by `make freeze-check`.
- **Top slew** (3 pins, 383.1 ps worst at SS). The lanes' Liberty views
  carry the cell libraries' 320 ps limit on their input pins from the
  fourth ECO round on, and that round repeated the eight nets into them
  that were over it (up to 886 ps); the legalizer put three of the
  repeaters up to 36.7 um from their points, and three pins stay over.
  The sixth round put repeaters along the channels at free places
  (legalized 0.0 um off), which took the three pins under 300 ps on its
  estimate; sign-off on it did not read them over.
- **Flat timing.** Skew across the lanes is within the target (89.6 ps at
  SS). Flat setup fails on the top's own issue path (-73.9 ps), and flat
  hold fails by 13.3 ps in shift at FF on `vd_data[159]`, an output whose budget follows
  the mean clock arrival, which flat timing takes over the lanes' registers
  as well. `u_lane2` and `u_lane3` were held above their pair limits by the
  setup slack of their inputs.
- **Transport groups.** Their registers still spread over 80 um with their
  clock pins up to 165 ps apart. Regions beside each lane were not made.
- **Lane path latency.** A lane's verdict leaves 6 cycles after its record's
  first top register, since the record crosses the die through a second
  register before issue (`make latency`). Meeting 5 needs an RTL change of
  the top after the freeze.
- **RC correlation** (lane 54.4%, top 41.9%). The fitted table is adopted.
  One capacitance a layer cannot follow the spread of coupling between nets
  (55.6% even on routed lengths), and an M2 correction for the estimate's
  pin stubs was worse (`runs/lane_rc_fit_03.rst`).
- **Stage margins.** The margins were derived again from the final
  databases and apply from the next build of each level, which has not been
  run. At the lane's placement they raise the SLVT share from 22.7% to
  30.9% (`runs/stage_margins_01.rst`). Against the fourth ECO round the
  top's global-route stage holds 90.4% of the endpoints.
- **ECO and build.** `make lane-eco` has not been run in one piece, and
  `make signoff` has not been run in one piece from a clean checkout; its
  steps add up to about 12 hours, over the 5 hours that it should take.
  The top's four ECO rounds ran one after another from `make`, but not from
  a clean checkout.
  The lanes' rounds and the top's first ECO round were made before the
  fitted RC table and the new stage margins were adopted, so a rebuild will
  not give the same databases. Release 1.0 has not been made.
- **ECO scripts repeat themselves.** `duplicates` finds the top ECO
  round scripts 2 to 7 sharing their set-up (about 100 lines) and their
  route tail (about 110 lines), and `eco_top_markers.tcl` sharing its
  route with `eco_top_opens.tcl`. They are not factored into one file of
  procedures yet.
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
| `make ci` | The test command of CI: `signoff` function checks with coverage and mutants at both levels, the formal check of the RTL changed after the freeze, the lane flow through global placement with its checks, `signoff --early` at both levels, the four-state reset run |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` at both levels, then every project check below; fails if any check fails |
| `make lane-place lane-cts lane-route lane-final lane-eco` | Lane synthesis to placement with its checks, clock tree, route, final report and GDS, then the ECO on the routed database in three rounds (variants `eco`, `eco2`, `eco3`) |
| `make top-views` | The lane's LEF and one Liberty view a corner, each in a session of its own, from its last ECO round or else its most advanced stage |
| `make top-synth top-floorplan top-place top-detail top-cts top-route top-final` | The top through GDS on the lane views |
| `make top-eco` | The ECO on the routed top in four rounds, each with its final report and GDS: `eco` (clock splits, slew, setup and hold repair, then the nets left without wires routed); `eco2` on the extraction of the first (hold cells off setup paths, lane clock pins set from the register pairs across each pin, port skew, slew, setup, hold off the nets near the setup limit); `eco3` and `eco4` on the extraction of the round before (repeaters on long nets and on the nets into the lanes' pins, split stages ahead of late port registers, setup-path buffers, hold cells on setup paths stepped down, hold at the pin), each with one detailed route |
| `make top-eco-trial` | Trials not taken into the final database: `eco5` on the extraction of the fourth round (buffers of high fanout on setup paths sized up to BUFx12f, each legalized and judged where it stays); `eco6` on the same (setup-path loads of hold cells moved ahead of them, setup-path cells swapped to SLVT and sized up in place, repeaters along the channels, hold at the pin); `eco7` on the extraction of the sixth (marked nets made again, a driver clone for a net over the slew target, channel repeaters, SLVT swaps for setup and for port skew, hold at the pin); and `eco7r`, the seventh round's marked nets routed again in a session of their own |
| `make signoff-lane signoff-top` | `signoff run` at one level |
| `make targets-lane targets-top targets-selftest` | Utilization, channels, gated flops, idle power, SLVT share, RC correlation and stage margins, and their self-test on broken inputs |
| `make scan-lane scan-top scan-selftest` | Scan shift simulation through every chain of the final netlists, and its self-test |
| `make flat-timing flat-selftest` | Flat timing and skew across the hierarchy in `sta`, and its self-test |
| `make four-state` | The four-state reset run in Icarus |
| `make latency latency-selftest` | The verdict latency of requirement 4 on the RTL for the decrement port and each lane, and its self-test |
| `make handoff handoff-check handoff-selftest` | The hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), their read-back check and its self-test |
| `make freeze-check` | Formal equivalence of the top's RTL changes against the frozen RTL (`sby`, about 2 minutes) |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make images` | The layout pictures under `runs/images/` |

`make signoff` runs in three stages: the lane's build; then the top's build
and hand-off views, with the lane's sign-off (at -j 4) and checks and the
checks that need no database beside it; then the top's sign-off with the
top's checks beside it. Each stream logs to `build/logs/signoff_<stream>.log`.
It has not been run in one piece. Its steps took, on this machine with 4 to 8
threads (8 in detailed routing), as last run: lane synthesis to placement
about 15 min, clock tree 6 min, route 56 min, final 5 min, ECO about 130 min
in three rounds; top synthesis 4 min, floorplan to placement about 15 min,
clock tree 12 min, global route with its repair about 70 min, detailed route
about 45 min (peak 26 GB), final 5 min, ECO about 90 min for its first round,
75 min for the second, 72 min for the third, 60 min for the fourth,
70 min for the fifth (each about 20 min of edits, 40 to 47 min of
detailed route at 25 to 27 GB and 8 min of report and GDS) and 190 min
for the sixth, a trial (95 min of edits, most of it sizing in place and
hold at the pin, and 95 min of detailed route with one restart) and
about 120 min for the seventh, a trial (58 min of edits, most of it hold
at the pin, 56 min of detailed route with one restart, 7 min of report
and GDS), and 55 min for its marker route `eco7r` (44 min of detailed route); hand-off views
14 min; sign-off about 25 min at the lane and 40 min at the top; the
project checks about 30 min. With the checks beside the builds, the lane's
build, the top's build and its four ECO rounds and the top's sign-off lie
one after another: about 12 hours, over the 5 hours that it should take.
Top sign-off took 60 minutes at -j 6 beside the other checks, 3,606 s of
them in DRC.
Detailed routing of the top needs about 27 GB, so no other route runs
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
