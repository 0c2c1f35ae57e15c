.. ==========================================================================
.. lane_rebuild_05.rst   Lane built again from an empty build folder
.. ==========================================================================

==========================================================
Lane rebuild 05: the lane again from an empty build folder
==========================================================

1. Run
======

The build folder held no results at the start of this run, so the top of
top rebuild 05 and the lane that it was built on were gone. The lane was
built again from the checkout of main at ``cbf9c08`` with ``make
lane-place lane-cts lane-route lane-final lane-eco`` at the flow's pinned
thread counts (4, 8 in detailed routing, 6 in the ECO rounds). Its
sources, flow and constraints equal those of lane rebuild 04. A dry run of
CI on a clean clone ran beside its placement and clock tree.

2. Results
==========

.. table:: Stage times of lane rebuild 05

   ================ ======== ==================================================
   Step             Minutes  Note
   ================ ======== ==================================================
   synthesis        3        with the technology set-up
   floorplan        17       most of it setup repair against the floorplan's
                             margin
   placement        18       with the placed-design and floorplan checks
   clock tree       12
   global route     27
   detailed route   88       21.4 GB peak; 1,476 markers after the second
                             iteration, none after the last
   final            6
   ECO round 1      73       9 of extraction and edits, 28 of detailed
                             route (stopped, DRT-1231), 30 of marker route
                             (1,373 nets, clean), 6 of report and GDS
   ECO round 2      78       5 of extraction and edits, 28 of detailed
                             route (stopped, DRT-1231), 37 of marker route
                             (621 nets, clean), 8 of report and GDS
   ================ ======== ==================================================

The first ECO round read the routed base exactly as in lane rebuild 04,
and its estimate after the edits is the same to the tenth of a
picosecond (``eco.rpt``):

.. code-block:: text

   Before            setup  -4.5  hold -3.0  slew SS > 320: 12  clock slew TT > 60: 34 (worst 212.0)  port skew SS 75.8
   After hold repair setup +37.0  hold 12.0  slew SS > 320:  0  clock slew TT > 60:  0 (worst  57.7)  port skew SS 34.6

The second round read the first round's extraction as in lane rebuild
04 and gave the same estimate:

.. code-block:: text

   Before            setup +66.8  hold SS/TT/FF  6.6/-3.2/-8.9   slew SS > 320: 3  clock slew TT 64.8  port skew SS 43.8
   After hold repair setup +66.8  hold SS/TT/FF 16.5/20.7/15.0   slew SS > 320: 3  clock slew TT 43.7  port skew SS 37.6

The third round was not run: it takes about 50 minutes, and the run was
ended at the start of the third round's extraction, ahead of the end of
the session. ``make lane-eco`` runs it from the second round's database.

3. The stop of the first round's route
======================================

The round's detailed route stopped in its third iteration, with 45
markers left, on a scan input that the round did not touch:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 60% with 45 violations.
   [ERROR DRT-1231] Pin g_context\[2\].u_context/u_sha256/kwh_q\[5\]$_DFF_P_/SI does not have access point

The database written at the stop was read again in a session of its own.
The pin keeps its one preferred access point there. A fresh
``pin_access`` on that database found 743 unique instances and no signal
pin without a preferred access point (``#stdCellPinNoAp = 0``), as on the
base's global route. The flop stands between an AO21 cell and a decap
cell, and no cell of the round lies within 1 um of it in its row (the
rows above and below were not read). The access point
is therefore present before the route, and the router loses it inside an
iteration. A check of pin access ahead of the route would not have found this
pin, so the idea of top rebuild 05, to take such pins' nets out before
the route, does not serve here, and the marker route in a session of its own
stays the recovery.

The second round's route stopped the same way in its third iteration,
on ``g_context[1].u_context/u_block_buffer/block_q[272]``'s scan input,
and its marker route's first pass routed the 621 nets without wires
clean.

The first round's marker route made the 1,373 nets without wires again and
routed them with no marker, among them the net of the pin that had
stopped the round (``markers1.rpt``):

.. code-block:: text

   Nets made again: 1373
   Nets without wires after the route: 0
   Router markers after the route: 0
   Result: clean

4. Findings
===========

- From an empty build folder, the committed lane steps give the routed
  base and the first ECO round of lane rebuild 04 again, figure for
  figure, at the pinned thread counts, and the second round's estimate
  too. The steps to the final base took
  171 minutes against 184 in lane rebuild 04, the first round 73
  against 95 and the second 78 against 78.
- The router's stop on a pin without access point comes from inside its
  iterations in this case. The pin had its access point before the
  route, so a check ahead of the route would not have taken its net
  out.
- The lane's views, the top and every check of the final databases wait
  on the third round.
