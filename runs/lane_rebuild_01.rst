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
   ECO, round 1     3        stopped, see below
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
  in 1 h 48 min, and its setup at the route (-4.5 ps) is close to met,
  but the lane's first ECO round is bound to the first build's clock
  tree: the ECO does not run in one piece on a rebuild.
- Built with them, placement and the clock tree lose more than their
  margins (95th percentiles 355.5 and 146.6 ps against 300 and 125 ps);
  synthesis, floorplan and global route stay within.
- The fitted RC table gives the same share on a new build (54.7%).
