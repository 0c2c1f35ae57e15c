.. ==========================================================================
.. lane_eco_01.rst   Lane ECO on the routed database, first attempt
.. ==========================================================================

==================================================
Lane ECO 01: repairs mended, route not clean
==================================================

1. Run
======

``make lane-eco`` works on the routed base lane (``base/6_final.odb`` with
its SPEF) to mend the misses of the first lane sign-off run (lane route 02).
``eco_clock_slew.tcl`` lists, with typical Liberty alone, the clock pins over
55 ps of slew, and ``eco_lane.tcl`` then:

* splits each of the six leaf nets that serve them with a BUFx8 at the
  centre of the slow sinks (41 pins),
* looks for port registers of ``clk`` more than 80% of the allowed 5% of
  the period from the mean arrival (none on placement parasitics, although
  sign-off had found two),
* repairs slew (``repair_design``) and hold at the route margin of 6 ps
  with the HB cells freed (424 hold buffers),
* legalizes with one free site beside each cell, and reroutes every net
  whose pins changed or moved, plus the nets of every cell beside a changed
  one.

2. Route
========

The first two tries stopped in detailed routing on a pin without an access
point (DRT-1231), as the tool's known ECO trap describes:

.. code-block:: text

   [ERROR DRT-1231] Pin g_context\[1\].u_context/u_sha256/work_q\[158\]$_DFF_P_/SE does not have access point

The third try rerouted 14,041 nets, 10,468 of them beside changed cells, and
retried once more after a second DRT-1231, which restarts the router from
its first pass. It then stalled at 832 markers from the 4th to the 64th pass:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4
   CutSpcTbl            0      0      0      8      0      6
   EOL                  0     18      6      0      0      0
   Metal Spacing      215    290     37      0      0      0
   Short                0     16      8      0      0      0
   eolKeepOut           0    138     14      0      0      0

The whole ECO took 83 min 34 s. On placement parasitics it read setup
-14.8 ps and hold +6.1 ps, against +7.7 ps and -8.4 ps before.

3. Result
=========

The ECO database is not adopted, because its route is not clean. The lane
stays the base route of lane route 02, and its sign-off misses stand in
``signoff/pending``. The 215 M1 spacing markers point at cells that the
legalizer placed beside the new buffers without regard to the routed pins
around them. The next attempt should place the new buffers and hold cells
into free sites only (no legalization of the unchanged cells) and reroute
only the changed nets.
