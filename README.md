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

<img src="runs/images/dedup_top_placed.png" alt="Placed dedup_top" width="240">

The placed top (`dedup_top`, 317.1 x 445.0 um): the four lanes in grey on the
west, the eight cache and bloom macros in the east strip with the lookup
pipeline between them. The placed lane is in `runs/images/dedup_lane_placed.png`.

**Status: not signed off.** Both levels are synthesized and placed at full
size at 900 MHz, within 5% of the period at the slow corner. The lane has a
first clock tree and route with 2,306 router violations left, and the top has
no clock tree yet. No `signoff` run beyond the function checks and the early
constraint checks has been made, and RTL is not frozen.

## Targets and measured results

Figures come from the runs named beside them. Every figure was measured on
the RTL of commit `597b7ba`, which is the current RTL. `runs/README.rst`
lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane placed timing | within 5% of 1,111 ps (-56 ps) | WNS +158.9 ps at SS after detailed placement | `runs/lane_place_01.rst` |
| Top placed timing | within 5% of 1,111 ps (-56 ps) | WNS -47.0 ps at SS after detailed placement, on a scan-input path; functional paths +47.9 ps | `runs/top_place_01.rst` |
| Throughput | at least 10,300 MB/s | 10,579 MB/s | `signoff --only bench`, workload run |
| Lane cells | 54,000 planned (1.5 x allowed) | 58,988 | `runs/lane_synth_01.rst` |
| Top cells (own logic) | 30,000 planned (1.5 x allowed) | 38,375 | `runs/top_place_01.rst` |
| Top outline | 1.4:1 | 317.1 x 445.0 um (1.403) | `runs/top_place_01.rst` |
| Lane utilization | 54% | 53.6% floorplan, 52.5% placed | `runs/lane_place_01.rst` |
| Bench, both levels | every run passes | 10 of 10 runs | `signoff --only lock,design,bench` |
| Mutants | 26 of 30, 14 of 20 control | lane 26 and 19, top 29 and 20 | `signoff --only mutants` in `make ci` |
| Protocol models | pass | both pass | `make model` |
| Top channels | at most 12 um | 10.4 um widest (floorplan check) | `runs/top_place_01.rst` |
| Skew across hierarchy | 100 ps | not measured yet | |
| Idle power, gated flops | at most 15%, at least 92% | not measured yet | |
| SLVT share | at most 32% | not measured yet | |
| Static IR drop | 0.5% lane, 1.5% top | not measured yet | |
| RC correlation | 90% of nets over 20 um within 10% | 48.2% with the platform table, on a route that is not clean; the fit did not improve it | `runs/lane_rc_fit_01.rst` |
| Stage margins | 95% of 1,000 worst endpoints | not measured yet | |

## Open work

- The lane's detailed route converges slowly on M2 pin access
  (`runs/lane_route_01.rst`), and its clock tree spreads 112 ps at SS
  across the gated groups (`runs/lane_cts_01.rst`).
- The layer RC table is still the platform's, because the first fit made the
  correlation worse (`runs/lane_rc_fit_01.rst`).
- The top's clock tree, routing, GDS, the full `signoff` runs at both levels,
  flat timing and the project scripts for the targets that `signoff` does
  not measure.
- Coverage runs in CI from RTL freeze on.

## Building

The repository builds from its own checkout with the tools installed on the
machine. It needs OpenROAD-flow-scripts (`$FLOW_HOME`, default
`/opt/orfs/flow`) with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.11, Debian's
`rumur` for the protocol models, and the machine's `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: `signoff` function checks with mutants at both levels, the lane flow through global placement with its checks, `signoff --early` at both levels, the four-state reset run |
| `make lane-place` | Lane synthesis, floorplan and placement, then the placement and floorplan checks |
| `make top-views top-place` | The lane's abstract and timing views, then the top through placement |
| `make model` | The Murphi models (outside CI, about 6 minutes) |
| `make images` | The layout pictures under `runs/images/` |

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
