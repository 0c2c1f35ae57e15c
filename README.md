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

**Status: the lane is signed off; the top is routed, through its ECO and
through `signoff` in both modes, and not signed off.** The lane passes
`signoff` (SIGNOFF PASS, 27 checks, lane sign-off run 04 on its third ECO
round, `runs/lane_eco_03.rst`). The top on the RTL changed after the freeze
(design specification, section 12; proven equal to the frozen RTL by
`make freeze-check`) was routed to 0 markers and mended by an ECO on the
routed database (`runs/top_route_03.rst`). Top sign-off run 03 on it reads
SIGNOFF OPEN: 26 checks pass, routing, DRC, LVS and IR drop (0.94%) among
them, and the clock-pin slew limit is met. Open, each on a row of
`signoff/pending`: setup misses by 53.6 ps at SS on the issue path, hold by
12.3 ps at FF on one scan input, 11 pins miss the slew limit and 13 port
registers the port-skew limit. Every open item is also listed below.

## Targets and measured results

Figures come from the runs named beside them. The lane's RTL is that of
commit `c139f45`; the top's first routed run (run 01) is on that RTL, and
top route 03 on the RTL changed after the freeze. `runs/README.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | PASS: 27 checks pass, 7 not applicable | lane sign-off run 04 on ECO round 3, `runs/lane_eco_03.rst`, `runs/signoff.csv` |
| Top sign-off | SIGNOFF PASS | OPEN: 26 checks pass; slack, clocks (port skew) and electrical (slew) open, each miss on a row of `signoff/pending` | top sign-off run 03, `runs/top_route_03.rst`, `runs/signoff.csv` |
| Lane setup, SS | 0 ps | +5.4 ps (func), +81.6 ps (shift) | lane sign-off run 04 |
| Lane hold, FF | 0 ps | +12.5 ps in both modes (SS +23.3, TT +21.0) | lane sign-off run 04 |
| Top setup, SS | 0 ps | -53.6 ps, TNS -2.04 ns, 67 endpoints (func); shift met; -35.3 ps on 32 endpoints before the ECO | top sign-off run 03, `runs/top_route_03.rst` |
| Top hold, FF | 0 ps | -12.3 ps, 1 endpoint in both modes; -51.2 ps on 99 before the ECO | top sign-off run 03 |
| Routing and DRC | clean | lane and top: 0 router markers; sign-off routing, DRC and LVS pass at both levels | lane sign-off run 04, top sign-off run 03 |
| Static IR drop | 0.5% lane, 1.5% top | lane 0.36%; top 0.94% (VDD) and 0.94% (VSS) | lane run 04, top sign-off run 03 |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `test=workload` in sign-off |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 100% of lines, 627 of 628 branches | sign-off coverage, `make ci` |
| Mutants | 26 of 30, 14 of 20 control | lane 26 and 19, top 30 and 20 | sign-off mutants, `make ci` |
| Lane cells | 54,000 planned (1.5 x allowed) | 58,985 synthesized | lane sign-off run 02 |
| Top outline | 1.4:1 | 317.1 x 445.0 um (1.403) | `runs/top_place_01.rst` |
| Lane utilization | 54% | 56.9% after the ECO (52.5% placed) | `make targets-lane` on ECO round 3 |
| Top channels | at most 12 um | 10.4 um widest | `make targets-top` on the top's ECO |
| Skew across hierarchy | 100 ps | 174.1 ps at SS, 152.3 ps at FF, worst into `u_lane2`; the four lanes' mean register arrivals at SS lie 111 ps apart (778 to 889 ps, top 751 ps); flat setup -85.7 ps (func, SS), hold -29.5 ps (shift, FF) | `make flat-timing` on top sign-off run 03 |
| Idle power | at most 15% of full load | lane 3.2%, top 3.9% (estimate, set activities) | `make targets-lane` on ECO round 3, `make targets-top` on the top's ECO |
| Gated flops | at least 92% | lane 99.6%, top 99.0% | `make targets-lane` on ECO round 3, `make targets-top` on the top's ECO |
| SLVT share | at most 32% | lane 20.0%, top 13.6% | `make targets-lane` on ECO round 3, `make targets-top` on the top's ECO |
| RC correlation | 90% of nets over 20 um within 10% | lane 42.3%, top 31.5% (top route 03's global route against its extraction); best fitted table 54.4% | `runs/lane_rc_fit_02.rst`, `make targets-top` |
| Stage margins | 95% of 1,000 worst endpoints within each margin | lane: global route 99.8%, clock tree 36.2%, earlier stages under 2%; top: global route 59.4%, clock tree 84.0%, placement 29.6%, synthesis and floorplan under 1% | `make targets-lane targets-top` |
| Scan chains | every chain shifts | 4 lane chains pass on ECO round 3; 20 top chains pass on the top's ECO | `make scan-lane scan-top` |
| Four-state reset | no unknown control output | passes | `make four-state` |
| Protocol models | pass | both pass | `make model` |

## Open work

- The top's open sign-off items (top sign-off run 03, `signoff/pending`):
  setup -53.6 ps at SS in func on the issue path, which the ECO's hold
  repair lengthened with an HB4xp67 of 87.6 ps on one branch (the routed
  top read -35.3 ps before the ECO); hold -12.3 ps at FF on `scan_in[10]`
  into `u_lane2`; 11 pins over the slew limit at SS; 13 port registers up
  to 68.9 ps from the mean at SS. The next round should take that hold
  buffer out and judge the setup of every path that it gives a hold buffer
  on the extracted parasitics.
- The top's ungated registers are few and spread over the die, and some
  hang 50 to 120 um from their leaf buffer, which gave 23 clock pins over
  60 ps at TT after the route. The ECO's clock splits mended all 23, but
  the request and verdict queues' control registers, which are port
  registers, then arrive about 35 ps later. The fix belongs in the tree
  (leaf clusters of bounded diameter for the ungated registers), not in the
  ECO (`runs/top_route_03.rst`).
- The four lanes are balanced against the top as one group: on top sign-off
  run 03 their mean register arrivals at SS lie 111 ps apart (`u_lane0`
  778 ps, `u_lane2` 889 ps, top registers 751 ps), which gives 174.1 ps of
  skew across `u_lane2`'s ports in flat timing and its -85.7 ps of setup.
  Each lane needs its own delay below its pin buffer, set on extracted
  parasitics.
- The global-route hook gives gated groups useful skew within their hold
  slack, but not within the port-skew limit: the fill buffer's pin group
  and the request queue's head got a stage each. The shift should also be
  bounded by the port-skew target.
- The record registers of each lane's transport group spread from the
  channel into the logic strip (x 233 to 315 um for lane 1), and their
  clock pins lie up to 165 ps apart; hold on the scan hops between them
  took most of the hold buffers. A region for each group beside its lane
  would shorten both.
- The top ECO starts the incremental global route after its edits, because
  starting it before stopped the setup repair at the first resized cell
  (GRT-0703). The nets that the edits created were then routed only by a
  second step (`eco_top_opens.tcl`). Resizing before the incremental route
  and inserting after it would need one route only.
- The lane ECO chain (`make lane-eco`) has not been run in one piece. A run
  in a scratch folder, extracting the base lane itself, started round 1
  from the figures of `runs/lane_eco_02.rst` (setup +7.7 ps, hold -8.4 ps,
  57 slew pins, 34 clock pins over 60 ps; port skew 64.7 against 64.8 ps on
  the sign-off SPEF), reached setup +6.0 ps and hold +12.1 ps before its
  route, and was stopped in its detailed route, whose 22.5 GB beside the
  top's route exhausted the memory.
- No table with one capacitance a layer reaches the RC correlation target
  (`runs/lane_rc_fit_02.rst`), and the stage margins of synthesis to the
  clock tree are far below the losses measured; both need a decision on the
  estimate and on the margins.
- `result_new` is not qualified by the valid bit of L2, so a NEW verdict
  holds one locator until the next operation reaches L2 (design
  specification, section 12). It is the frozen RTL's behavior.
- The RC correlation check compares each level's base global route with its
  own extraction, since the ECOs reroute only some nets; the stage margins
  were not measured again on the ECO results.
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
| `make top-eco` | The ECO on the routed top (variant `eco`): clock splits, slew, setup and hold repair, only new and resized cells placed and their nets routed, then the nets left without wires routed, final report and GDS |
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
about 15 min, clock tree 12 min, global route with its repair about 70 min,
detailed route about 45 min on 12 threads (peak 26 GB), final 5 min, ECO
about 90 min with its second route of the nets it left open; sign-off about 25 min
at the lane and 40 min at the top; the project checks about 30 min. In all,
about 9 hours. Detailed routing of the top needs about 27 GB: run it alone.

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
