.. ==========================================================================
.. top_rebuild_06.rst   Lane and top from an empty build folder, in stages
.. ==========================================================================

==================================================================
Top rebuild 06: the lane, and the top to its clock tree beside it
==================================================================

1. Run
======

The build folder held no results at the start of this run. From the
checkout of main at ``18ae2f5`` (lane and top sources, flow and
constraints as at ``5f2045a``), the lane was built with ``make lane-place
lane-cts lane-route lane-final lane-eco`` at the flow's pinned thread
counts (4, 8 in detailed routing, 6 in the ECO rounds). Once the lane's
first ECO round had started, and so its routed base was final, the top was
built beside the ECO rounds on views of that base: ``make top-views
top-synth top-floorplan top-place top-detail top-cts`` at 4 threads. This
is stage 2 of ``make signoff`` as commit ``cbc0dee`` orders it. A dry run
of CI on a clean clone of ``2ba4fce`` with an empty HOME ran beside the
lane's placement and passed 8 of 8 steps in 31 minutes.

The run was ended during the lane's third ECO round, ahead of the end of
the session, so the lane views of the last round, the top's route and
everything after it were not made.

2. Stage times
==============

.. table:: Stage times of top rebuild 06

   ================ ======== ==================================================
   Step             Minutes  Note
   ================ ======== ==================================================
   lane synthesis   2
   lane floorplan   14       12.5 of it in the floorplan step's repair
   lane placement   13
   lane clock tree  8
   lane global      19
   route
   lane detailed    86       21.3 GB peak
   route
   lane final       6        routed base written at 00:01, 145 minutes after
                             the start
   lane ECO rounds  153      round 1 00:07 to 01:27, round 2 01:27 to 02:40
   1 and 2
   top views        4        from the lane's routed base (``6_final``)
   top synthesis    2
   top floorplan    23
   top placement    31       global placement 30 min
   top detailed     6
   place
   top clock tree   36       ``repair_timing`` 27 min, 3,021 hold buffers
   ================ ======== ==================================================

The lane's stages equal those of lane rebuild 05 within a few minutes,
and its ECO rounds read the same figures (section 3). The top's clock
tree took 36 minutes against 82 in top rebuild 05, which was built on the
views of the lane's last ECO round: 3,021 hold buffers against 4,845. The
cause of the difference was not traced.

3. The lane's ECO rounds
========================

Each round's estimate (``eco.rpt``) equals that of lane rebuilds 04 and
05 to the tenth of a picosecond:

.. code-block:: text

   round 1  Before            setup  -4.5  hold -3.0  slew SS > 320: 12  clock slew TT > 60: 34 (worst 212.0)  port skew SS 75.8
            After hold repair setup +37.0  hold 12.0  slew SS > 320:  0  clock slew TT > 60:  0 (worst  57.7)  port skew SS 34.6
   round 2  Before            setup +66.8  hold SS/TT/FF  6.6/-3.2/-8.9   slew SS > 320: 3  clock slew TT 64.8  port skew SS 43.8
            After hold repair setup +66.8  hold SS/TT/FF 16.5/20.7/15.0   slew SS > 320: 3  clock slew TT 43.7  port skew SS 37.6

Both rounds' detailed routes stopped on the same scan inputs as before
(DRT-1231 on ``g_context[2].u_context/u_sha256/kwh_q[5]`` and
``g_context[1].u_context/u_block_buffer/block_q[272]``), and their marker
routes made 1,373 and 621 nets again and ended clean.

4. The lane's LEF before and after its ECO
==========================================

The top is placed on the LEF of the lane's routed base, so the lane's ECO
must leave it as it was. The slow view, which writes the LEF, was written
again from the second round's database into a folder of its own
(``make top-view-slow`` with ``TOP_VIEWS`` and ``TOP_LANE_DB`` set). Its
LEF equals the base's byte for byte, and the lane's insertion delay at SS
moved from 377.9 to 380.2 ps (``clk``) and from 173.8 to 177.8 ps
(``ring_clk``). The third round's LEF was not compared, since the round
did not finish.

``make top-views-again``, which ``make signoff`` runs before the top's
global route, was run twice on copies of the views folder with the second
round's database: on a copy of the base's LEF it passed ("equals the one
that the top was placed on"), and on a copy whose first pin was renamed it
failed ("differs from the one that the top was placed on", exit 2).

5. The top at its clock tree
============================

The clock-tree hook's reports, on placement parasitics with the flow SDC
and the port budgets counted from the built tree
(``4_cts_balance.rpt``, ``4_cts_repaired.rpt``):

.. code-block:: text

   Lane insertion (slow, late, from views)    377.9 ps
                                    Before      After
   Lane registers, mean (ps)         679.9      830.4
   Top registers, mean (ps)          887.2      816.6
   Gap (ps)                         -207.3       13.8

   tns max 0.0
   wns max 0.0
   worst slack max 10.0
   worst slack min -70.5

The stock final report of the step (``4_cts_final.rpt``) reads
-527.6 ps of setup, on input-port paths (``scan_in[16]`` into
``u_core_reset_sync/meta``, -813.3 ps, and ``ring_in_data`` into
``ring_data_q``, -482.4 ps). Why it reads the port paths so differently
from the hook's report was not traced in this run.

6. Findings
===========

- From an empty build folder the lane's steps again give the routed base
  and first two ECO rounds of lane rebuild 04, figure for figure.
- The lane's ECO leaves its LEF unchanged (second round against the base),
  so the top can be placed on the base's views while the ECO runs. In this
  run the top reached its clock tree 108 minutes after the lane's base was
  final, while the lane's ECO rounds took 153 minutes for two of three.
- No top of the present sources was routed in this run. The lane's third
  round, the views of the last round, the top's route, ECO rounds,
  sign-off and the checks of the final databases remain.
