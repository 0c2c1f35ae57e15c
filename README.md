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

**Status: not signed off.** Both levels are routed to GDS at full size at
900 MHz, and `signoff` has run on both in both modes. The lane's route is
clean and its last misses are mended by an ECO on the routed database. The
top misses setup by about 150 ps on paths from the `im_req_ready` and
`vd_ready` pins into clock-gate enables, which need an RTL change. Every
miss is listed in `signoff/pending` and below. RTL is frozen at commit
`c139f45` (section 12 of the design specification).

## Targets and measured results

Figures come from the runs named beside them, on the RTL of commit
`c139f45`. `runs/README.rst` lists every run.

TARGETS_TABLE

## Open work

OPEN_WORK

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

SIGNOFF_TIME

Results go under `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the design specification, with floorplan,
  clocking, budgets and test plan
- `doc/interface.rst`: ports, records, registers and ordering rules
- `doc/design_review.rst`: review findings, fixes and what covers them
- `doc/integration.rst`: notes for chip integration
