.. ==========================================================================
.. lane_rebuild_01.rst   Lane rebuilt from a clean clone with the present flow
.. ==========================================================================

=====================================================
Lane rebuild 01: the lane from a clean clone
=====================================================

1. Run
======

A clean clone of commit ``f577743`` in a folder of its own under
``/var/cache``, with an empty build folder and HOME, ran the lane's steps
of ``make signoff`` one after another: ``lane-synth``,
``lane-floorplan``, ``lane-place``, ``lane-cts``, ``lane-route``,
``lane-final`` and ``lane-eco``, at the flow's pinned thread counts (4,
and 8 in detailed routing). It is the first lane build with the fitted
layer RC table (layer RC fit 03) and the stage margins of stage margins
01 in the flow. The machine ran the top's sign-off and checks beside it.

2. Results
==========

.. table:: Stage times of the rebuild

   ================ ======== =================================================
   Step             Minutes  Result
   ================ ======== =================================================
   synthesis        1
   floorplan        10
   placement        5
   clock tree       10
   route            76       0 router markers after the last iteration
   final            6        stock report: worst setup +2.5 ps
   ECO, round 1     3        stopped on its clock-edit guard; run again with
                             derived clock edits below
   ================ ======== =================================================

The routed base, read by the first ECO round on its own extraction
(``Before`` line of ``eco.rpt``), against the first build's base:

.. table:: Routed base of the lane

   ===================== ============ ============ ========== ============ ==========
   Build                 Setup SS     Hold FF      Slew pins  Clock pins   Port skew
                                                   over 320   over 60 (TT) SS
   ===================== ============ ============ ========== ============ ==========
   first (lane ECO 01)   +7.7 ps      -8.4 ps      57         34, 279.6 ps 64.8 ps
   rebuild               -4.5 ps      -3.0 ps      12         34, 212.0 ps 75.8 ps
   ===================== ============ ============ ========== ============ ==========

**ECO stop.** The first ECO round (``eco_lane.tcl``) stopped after
3 minutes on its own guard: ``clock pin
g_context[0].u_context/u_chunker/lookup_byte_q[7]$_DFF_P_/CLK (69.4 ps)
is not covered by the clock edits``. The round holds fixed lists of clock
splits and moves, named by the first build's clock nets and sinks
(``clock_splits`` and ``clock_moves``). The rebuilt tree has other leaf
nets and other sinks over the clock-slew limit, so the lists do not
cover them, and ``make lane-eco`` cannot run on a rebuilt lane until the
round derives its clock edits from the sinks that ``eco_clock_slew.tcl``
lists.

**Derived clock edits.** The first round now applies a fixed split or
move only where its driver net and sinks exist in the build, and splits
every other sink over the clock-slew limit off its leaf net by a clone
of the leaf buffer, placed at the sinks' centre and fed from the
buffer's input net (a BUFx4 on the leaf net behind a gate or inverter).
On the first build the fixed lists cover every listed sink, so nothing is
derived there. ``make lane-eco`` was run again on the rebuild (commit
``c9ac39d``, from 07:41): all five fixed splits and the move applied, and
six splits were derived (18 sinks of six leaf nets in the chunkers and
the SHA-256 cores, each a clone of its BUFx12 or BUFx8 leaf buffer). The round's summaries, on its
extraction with the changed nets estimated:

.. table:: First lane ECO round on the rebuild

   ================= ========== ========== ============= ============== ==========
   After             Setup (ps) Hold (ps)  Slew > 320 ps Clock > 60 ps  Port skew
   ================= ========== ========== ============= ============== ==========
   start             -4.5       -3.0       12            34 (212.0 ps)  75.8 ps
   clock edits       -11.0      -20.0      12            0 (57.7 ps)    75.8 ps
   slew repair       -11.0      -20.0      0             0              75.8 ps
   hold repair       -11.0      +12.0      0             0              75.8 ps
   ================= ========== ========== ============= ============== ==========

164 cells were placed and 331 nets routed again. The detailed route
stopped on a pin without access point (DRT-1231,
``g_context[2].u_context/u_sha256/schedule_q[479]`` SI) and restarted
with that net made again. The first route had fallen from 2,135 to 654
markers in two iterations; the restarted route began at 16,840, fell to
657 by its fourth iteration and read 654 to 657 through its 32nd, when
the run was ended (09:16), before the session's stop, so rounds 2 and 3 did not run on the rebuild. As on the top's
sixth and seventh rounds, a route restarted in the same session stalls;
the lane's chain has no marker route (``eco_top_markers.tcl`` serves the
top only).

**Stage margins.** ``make targets-lane-margins`` with the rebuild's own
routed base as the reference (``LANE_TARGET_FINAL`` set to its ``base``
folder): the first measure of the margins on a build that used them.

.. table:: Stage losses of the rebuild against its routed base (ps)

   ========== ======= ======== ======== ==========
   Stage      Margin  Share    95th     Max loss
   ========== ======= ======== ======== ==========
   synth      665     97.4%    641.1    711.4
   floorplan  655     96.8%    635.2    699.3
   place      300     89.4%    355.5    507.0
   cts        125     83.5%    146.6    198.0
   grt        80      100.0%   52.0     77.6
   ========== ======= ======== ======== ==========

**RC correlation.** ``make targets-lane-rc`` on the rebuild: 54.70% of
the nets over 20 um within 10% (54.44% on the first build).

3. Findings
===========

- The lane's flow rebuilds to a routed database with no router marker
  in 1 h 48 min, and its setup at the route (-4.5 ps) is close to met.
  With fixed clock-split lists alone, the lane's first ECO round was
  bound to the first build's tree and stopped on the rebuild; with clock
  edits derived from the listed sinks it covered all 34 clock pins over
  the limit (worst 57.7 ps after them).
- The first round's setup (-11.0 ps after its edits) and port skew
  (75.8 ps) are left to the later rounds, as on the first build.
- The round's route stalled at 654 to 657 markers after its restart on
  DRT-1231. ``make lane-eco`` does not yet run in one piece on a rebuild:
  the lane's chain needs the marker route that the top's has.
- Built with them, placement and the clock tree lose more than their
  margins (95th percentiles 355.5 and 146.6 ps against 300 and 125 ps);
  synthesis, floorplan and global route stay within.
- The fitted RC table gives the same share on a new build (54.7%).
