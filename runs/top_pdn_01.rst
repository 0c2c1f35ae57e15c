.. ==========================================================================
.. top_pdn_01.rst   Top grid over the lanes, static drop
.. ==========================================================================

====================================================
Top power grid 01: M6 over the lanes for static drop
====================================================

1. Cause
========

The first top sign-off failed the static drop check on both rails, with the
worst point at the terminal of ``u_lane1``:

.. code-block:: text

   fail drop/VDD: 2.2401 % (at most 1.5), 15.7 mV at u_lane1 (57.646, 336.368)
   fail drop/VSS: 2.0649 % (at most 1.5), 14.5 mV at u_lane1 (57.593, 334.472)

Each lane counts with 30.3 mW, about 43 mA a rail at 0.7 V, and the four
lanes are 121 of the 134 mW. The analysis sees a lane only through its M5
supply pins and draws its current from a node in the middle of each pin and
from the short pin pieces at both ends. The pins are 0.12 um wide, which at
0.463 ohm a square is 3.86 ohm per um. The core M6 pairs, at a 10.8 um
pitch, crossed the pins of ``u_lane1`` 4.0 um above and 6.8 um below the
middle node and 6.7 um below the upper end. The check's current file
(``ir/VDD.current.csv``) shows one VDD pin of ``u_lane1`` carrying 0.65 mA
over the 4.0 um above its middle, about 10 mV of the 15.7 mV:

.. code-block:: text

   M5,55.0400,325.9770,M5,55.0400,332.7720,4.469e-04
   M5,55.0400,332.7720,M5,55.0400,336.7770,6.492e-04
   M5,55.0400,433.9770,M5,55.0400,440.6280,4.555e-04

The lower lanes sit at another phase of the same pitch, with M6 2.5 um from
the middle node, and read 13.3 mV (``u_lane0``, VDD).

2. Fix
======

The lanes' macro grid now carries its own M6 pairs (0.288 um wide, 0.096 um
apart) at a 5.36 um pitch, the first VDD strap centred 0.5 um above the
lower edge of each lane. The pairs are placed relative to the lane, so the
four lanes get the same pattern whatever their row. The 21st pair lies
within 0.3 um of the pins' middle nodes and the 41st ends 0.57 um below the
upper edge. The first pair lies wholly on the two VDD pins that start
0.264 um above the edge, and clear of the 18 M5 signal pins there, which
end at 0.192 um. A first version with the strap centred at 0.4 um overlapped
those two pins only in part, and pdngen put vias of another shape
(``VIA56_4_2_66_58``) on them. The pairs reach the core M7 with the same
3 x 2 arrays and cut pitch as the core grid.

The core M6 is cut over the lanes and keeps its 10.8 um pitch in the port
buffer band, the channels and the logic strip. M2 to M5, M7, M8 and M9 are
unchanged.

The tracks taken by the grid are given in the following table. A pair takes
about 12 M6 tracks at the 0.064 um pitch.

.. table:: M6 tracks taken by supply straps

   ============================ ============= =============
   Region                       Old grid      New grid
   ============================ ============= =============
   Over a lane (3,375 tracks)   240 (7.1%)    492 (14.6%)
   Band, channels, logic strip  7.1%          7.1%
   M2 to M5, M7                 unchanged     unchanged
   ============================ ============= =============

The last global route of the top used 14.5% of M6.

3. Method
=========

The grid was rebuilt on the top's routed database (``6_final.odb``): the
supply wires and pins were removed, the grid script was sourced and
``pdngen`` run, as in the flow's pdn step. The routed database was taken
over the placed one because the power check, which gives the drop check its
currents, needs the routed netlist and its parasitics. Its signal wires do
not know the new straps, so it served for the drop alone. The drop was
then read by sign-off's own check, with only ``files.odb`` changed:

.. code-block:: text

   signoff run dedup_top_pdn.toml --only ir --out ir_N -D variant=NAME

The old grid, rebuilt the same way, had the same shapes and vias as the
flow's and read 2.2401% and 2.0649%, equal to the sign-off run. Trials were
screened with a stock ``analyze_power_grid`` script fed with the instance
powers of that run and the kit's layer resistances. It read within 0.01
points of sign-off on the three grids that both measured.

The grid checks ran on ``3_place.odb`` rebuilt with each grid. Both logs
hold 13 PDN-0001 and 330 PDN-0110 messages, and ``check_power_grid`` found
both nets connected. Every PDN-0110 is a missing M4 to M5 via at x =
304.772 um, on the right edge of the right SRAM column, and came with the
old grid already.

4. Results
==========

The drop of the grids tried is given below. The estimate is the stock
script, the sign-off figure the drop check.

.. table:: Static drop by grid

   ==================================== ============== ============== ==============
   Grid                                 VDD (%)        VSS (%)        Source
   ==================================== ============== ============== ==============
   Old, core M6 and M7 at 10.8 um       2.240          2.065          sign-off
   Core M6 at 5.4 um                    1.38           1.36           estimate
   Core M6 and M7 at 5.4 um             1.17           1.16           estimate
   Lane M6 at 5.38 um, default phase    0.84           0.91           estimate
   Lane M6 at 5.38 um, M7 at 5.4 um     0.61           0.67           estimate
   Lane M6 at 5.37 um from 0.4 um       0.870          0.909          sign-off
   Lane M6 at 5.36 um from 0.5 um       0.941          0.933          sign-off
   ==================================== ============== ============== ==============

The last row is the grid now in ``pdn_top.tcl``. Its figures against the old
grid are compared in the next table.

.. table:: Old and new grid

   ============================== ======================= =======================
   Figure                         Old grid                New grid
   ============================== ======================= =======================
   Drop, VDD                      2.240% (15.7 mV)        0.941% (6.59 mV)
   Drop, VSS                      2.065% (14.5 mV)        0.933% (6.53 mV)
   Worst point, both rails        ``u_lane1`` terminal    ``u_lane1`` terminal
   Worst lane in the lower row    13.3 mV (``u_lane0``)   6.07 mV (``u_lane0``)
   Worst cell, channel            3.95 mV                 2.34 mV
   Worst cell, logic strip        2.72 mV                 2.72 mV
   V5 arrays a net                2,379                   4,059
   V6 arrays, VDD                 1,189                   2,029
   PDN errors                     0                       0
   ============================== ======================= =======================

The worst point stays at the terminal of ``u_lane1``, which the analysis
places near the middle of the lane, and ``u_lane2`` follows within 0.2 mV.
Lane M7 at 5.4 um would take off about 0.25 points more, at the cost of
twice the M7 straps over the lanes.

5. Open items
=============

The following was not checked:

- The whole-die DRC was not run. The flow's KLayout deck ran on four
  windows about 20 um wide (a lane corner, the right edge of ``u_lane2``,
  the middle of ``u_lane1`` and the channel), clipped from a GDS streamed
  from each rebuilt placed database. The new grid added markers of only two
  rules, V5.M6.AUX.2 and V6.M7.AUX.2, which the power vias of the old grid
  break as well, and V6.W.1 on via cuts that the window edge had cut short.
  The ``u_lane2`` window, moved by 1 um, showed no V6.W.1 marker.
- No detailed route was run with the new straps, so their cost to the
  router is known only from the track count.
- The figures are on the previous placement and power. The next flow run
  places anew.
- Current density was not judged.
- On the right edge of ``u_lane2`` the core M7 pair lies across the lane
  boundary, and two V6 arrays there were drawn 0.52 um wide. Their cuts
  are the same as in the 0.544 um arrays.
