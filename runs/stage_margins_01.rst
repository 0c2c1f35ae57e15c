.. ==========================================================================
.. stage_margins_01.rst   Stage setup margins from the final databases
.. ==========================================================================

=================================================
Stage margins 01: setup margins from final slack
=================================================

1. Run
======

The stage databases of both base runs (``1_synth``, ``2_floorplan``,
``3_place``, ``4_cts`` and ``5_1_grt`` of variant ``base``) were timed by
``stage_slack.tcl`` with the settings of ``targets-lane-margins`` and
``targets-top-margins``, one OpenROAD session of 2 threads a database. The
same script timed the final databases (lane ECO round 3, the top's ECO) and
the base runs' own ``6_final.odb``, each with the flow's SPEF. Each level's
folder holds ``slack_<stage>.tsv``, ``slack_final.tsv`` and
``slack_base_final.tsv``. The files of the stages and of the final databases
equal those of the last ``make targets-lane targets-top`` line for line.

Sign-off slack was read from sign-off's own timing of ``func`` at SS
(``timing/func/SS/sta.tsv``) of lane sign-off run 04 on ECO round 3 and top
sign-off run 03 on the top's ECO. Sign-off lists an endpoint with both a
setup and an output check twice, and the smaller slack is taken. The loss of
a stage is its slack less the sign-off slack at each of the 1,000 worst
sign-off setup endpoints. The derived margin is the loss that 950 of them do
not exceed, at the level where it is larger, rounded up to 5 ps. The new
script ``derive_margins.py`` prints the table and the margins:

.. code-block:: text

   python3 checks/targets/derive_margins.py --margins <margins file> \
       --level lane build/margins/lane build/signoff/dedup_lane/timing/func/SS/sta.tsv \
       --level top  build/margins/top  build/signoff/dedup_top/timing/func/SS/sta.tsv

It was run on the margins file before this change, so its ``Old`` column
holds the old margins. Its summary reads:

.. code-block:: text

   Stage       lane 95%   top 95%  Binds   Old   New  lane new   top new
   synth          660.9     418.0   lane   150   665     95.5%     99.9%
   floorplan      650.2     407.1   lane    95   655     95.1%     99.9%
   place          297.7     286.0   lane    50   300     95.2%     95.6%
   cts            122.0      61.1   lane    30   125     96.4%     99.7%
   grt             36.7      76.5    top    15    80     99.2%     96.3%
   route            0.0       0.0    top    10     5    100.0%    100.0%

2. Results
==========

The losses and shares of each stage at both levels are listed below. The
share is that of the 1,000 endpoints that lose no more than the margin.

.. table:: Stage losses and margins

   ============= ====== ========== ====== ====== ============ ============
   Stage         Level  95% (ps)   Old    New    Within old   Within new
   ============= ====== ========== ====== ====== ============ ============
   Synthesis     lane   660.9      150    665    0.0%         95.5%
   Synthesis     top    418.0      150    665    0.3%         99.9%
   Floorplan     lane   650.2      95     655    0.0%         95.1%
   Floorplan     top    407.1      95     655    0.1%         99.9%
   Placement     lane   297.7      50     300    2.1%         95.2%
   Placement     top    286.0      50     300    29.6%        95.6%
   Clock tree    lane   122.0      30     125    31.2%        96.4%
   Clock tree    top    61.1       30     125    84.0%        99.7%
   Global route  lane   36.7       15     80     91.4%        99.2%
   Global route  top    76.5       15     80     59.4%        96.3%
   Route         lane   0.0        10     5      100.0%       100.0%
   Route         top    0.0        10     5      100.0%       100.0%
   ============= ====== ========== ====== ====== ============ ============

The lane binds every stage up to the clock tree, and the top binds global
route. The flow's extraction of each final database agrees with sign-off
within 0.01 ps at all 17,013 lane and 24,384 top endpoints, so the route
loss is the rounding of the two reports. The new values stand in
``stage_margins.mk`` with the hold margins unchanged.

With the new margins ``stage_margins.py`` passes on these databases (lane
95.1%, top 95.6%). That pass follows from the derivation and proves
nothing about the next build, whose repair will aim at the new margins.

3. Not compared
===============

The synthesis and floorplan databases have no scan-data endpoints, because
``scan_stitch.tcl`` stitches the chains at global placement. The lane lacks
8,104 endpoints there and the top 11,146. Of the 1,000 worst, the lane misses
three (the ``SI`` pins of ``schedule_q[366]``, ``schedule_q[331]`` and
``hash_q[85]`` in the SHA-256 engine of context 1) and the top one (the
``SI`` pin of ``g_lane_port[1].u_transport/record_data[179]``). They are left
out of the loss figures and count as over the margin, as in the check.

The ECO added and renamed no endpoint. The base run's final database and the
ECO's hold the same 17,013 lane and 24,384 top endpoint names, so none was
dropped for the ECO. The stage databases were built before the ECO, however,
and the losses hold its changes as well. The ``ECO`` lines of the script
give the loss of the base run's final database against the ECO's sign-off,
lane first:

.. code-block:: text

   Stage      Missing    Mean     95%     Max   Old  Within  Database
   ECO              0     7.9    95.3   205.3                build/margins/lane/slack_base_final.tsv
   ECO              0    20.2    87.4   286.2                build/margins/top/slack_base_final.tsv

Taken against the base run's own final database (``--against base``, route
left out), the margins would be 675, 665, 300, 115 and 30 ps. Only the
global-route margin changes much, from 80 to 30 ps, because the top's
global-route loss falls from 76.5 to 25.7 ps. The lane's earlier figures of
clock tree 36.2% and global route 99.8% within the old margins are those of
this comparison.

Hold was not compared, and its margins stay as they were.

4. Cost at placement
====================

The lane was taken through global placement with the new margins in a
folder of its own (ORFS ``3_3_place_gp``, 4 threads, the present RTL and
settings otherwise). Synthesis gave the same netlist, since the mapping does
not follow ``ABC_CLOCK_PERIOD_IN_PS`` here. The floorplan repair resized
6,955 cells (2,533 up, 4,422 to a faster VT). The cells of both placed
databases, counted by VT without macros, taps, fill and decaps:

.. table:: Lane at global placement, old and new margins

   ============== ========= ========= ========= ========= ============
   Margins        Cells     SLVT      LVT       RVT       Area (um2)
   ============== ========= ========= ========= ========= ============
   Old            54,113    22.7%     12,442    29,366    11,540
   New            54,045    30.9%     11,457    25,913    11,628
   ============== ========= ========= ========= ========= ============

The SLVT share at placement comes within 1.1 points of the specification's
32%. The routed lane of the base run ended at 20.0% after the later stages'
power recovery, but the next build may end higher. The clock tree, route
and ECO with the new margins were not run.
