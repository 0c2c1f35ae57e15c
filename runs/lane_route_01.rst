.. ==========================================================================
.. lane_route_01.rst   Lane global and detailed routing, first attempt
.. ==========================================================================

==================================================
Lane routing 01: M2 pin access
==================================================

1. Settings
===========

The lane routes signals on M2 to M5 and its clock on M4 and M5, and leaves
M6 and M7 to the top. ``global_route_pre_lane.tcl`` sets the share of each
layer that global routing leaves to the detailed router, in place of the
platform's 0.25 on every layer. The values are listed below.

.. table:: Global-route layer adjustments

   ===== ========== ===========================================================
   Layer Adjustment Reason
   ===== ========== ===========================================================
   M2    0.50       carries the escape of every M1 pin, beside the M2 rails
   M3    0.30       carries the vias down to M2
   M4    0.20       long horizontal routes, blocked over the SRAMs
   M5    0.15       long vertical routes, free over the SRAMs
   ===== ========== ===========================================================

Detailed routing runs on 8 threads with the stock arguments. Antenna repair
follows global routing, and ASAP7 has no antenna rules, so it finds nothing.

2. Global route
===============

Global routing of the clock-tree database (``make lane-route``, first step)
ended without overflow after 7 of its 30 extra iterations. The congestion
report reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              314885        149094           47.35%             0 /  0 /  0
   M3              601318        252258           41.95%             0 /  0 /  0
   M4              507086        112330           22.15%             0 /  0 /  0
   M5              536843         66585           12.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 444056 um

The step also runs the router's pin access (8 min), the repair at the
global-route margins (15 ps setup, 10 ps hold) and the stage report, 21 min
in all. The run with ICGx5 macro gates (``FLOW_VARIANT=icg``, see the clock
tree record) routed the same way in 18 min.

.. table:: Global-route results

   ============================= ============== ==============
   Figure                        ICGx1 gates    ICGx5 gates
   ============================= ============== ==============
   Overflow                      0              0
   Setup WNS, SS (ps)            +15.1          +16.6
   Setup TNS (ps)                0              0
   Hold WNS, FF (ps)             -21.5          +10.0
   Hold TNS (ps)                 -34.8          0
   Hold buffers added            27             277
   Slew violations               4              44
   Cell area (um2)               12,959.5       12,981.7
   Utilization                   56.8%          56.9%
   Instances                     65,907         66,119
   ============================= ============== ==============

3. Detailed route
=================

The first detailed route started from the global route with ICGx1 gates.
Its first pass took 17 min 46 s on 8 threads, beside a 4-thread global route,
and left 17,736 markers. The second pass had reached 40% in 8 min with
13,526, so the run could not end within the session and was stopped. The
run with ICGx5 gates was then routed with DETAILED_ROUTE_END_ITERATION = 1
(two passes), to give a database for the RC fit and a first view of the
markers. The router's summary after the first pass reads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17672.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     90      0    125      0
   EOL                  0    912      0    127      0     37      0      2
   Metal Spacing       71    362      0    511      0    133      0     76
   Recheck             13   3764      0   2338      0    491      0     50
   Short                0   1135     23    422      8    100     19     68
   eolKeepOut           0   6141      0    469      0    169      0     16

The markers of each pass are listed below.

.. table:: Detailed-route markers by pass

   ========================== ======== ======== =========== ==========
   Run                        Pass 0   Pass 1   Pass 0 time Pass 1 time
   ========================== ======== ======== =========== ==========
   ICGx1 gates, stopped       17,736   stopped  17 min 46 s over 8 min
   ICGx5 gates, two passes    17,672   2,306    12 min 38 s 18 min 43 s
   ========================== ======== ======== =========== ==========

The second pass cut the markers by a factor of 7.7, so the router does
converge on this database, but at about 18 min a pass it needs more passes
than the session allowed. Of the 2,306 markers left, 1,390 are on M2 (948
end-of-line keep-out) and 555 on M3. They are spread over the lane, with a
cluster between y = 180 and 200 um (607 markers in 9% of the height). The
14 um strips west of the SRAMs, where their pins are, hold 464 markers, 20%
of the total on 16% of the core, and the rows over and beside the SRAMs
hardly any.

Timing of the routed ICGx5 lane, from one-corner sessions on the flow's
extracted SPEF (``clock_latency_lane.tcl``), is given below.

.. table:: Routed lane, extracted

   ==================== ======== ========
   Figure               SS       FF
   ==================== ======== ========
   Setup WNS (ps)       +7.7     +190.7
   Setup TNS (ps)       0        0
   Hold WNS (ps)        +16.2    -0.1
   Hold TNS (ps)        0        -0.1
   Cell area (um2)      12,982   12,982
   ==================== ======== ========

Fill, the final report and the GDS (``6_final.gds``) were written for this
run in 4 min 56 s. The DRC figure of record is the router's 2,306 markers,
because no KLayout deck was run on the GDS.

4. Diagnosis
============

Seven tenths of the markers lie on M2, and end-of-line keep-out is the
largest class there. The database has 196,534 vias from M1 up to M2, three
for every cell, so M2 is crowded by pin escapes before any route crosses it.
Global routing cannot see this, because the escapes lie inside one gcell,
and its 47% of M2 after the 0.50 adjustment looked safe. Three facts add to
the crowding:

* Hold repair added about 4,700 buffers (7% of the cells), each with two
  M1 pins, in the rows of the flops they serve.
* Utilization rose from 52.5% after placement to 56.9% at global route,
  with no cell padding, so pins of neighbouring cells abut.
* SDFHx1 and ICG cells have pins close together on M1, and every scan flop
  has four signal pins.

The strips beside the SRAMs carry their share of markers and little more.
M4 and M5 carry only 22% and 13% of their capacity,
so the fix is to move demand off M2 and to spread the pins. Planned for the
next attempt, in this order: cut the hold buffers at the source by a
balanced tree (clock tree record, section 6), set
CELL_PAD_IN_SITES_DETAIL_PLACEMENT to 1 from placement onward, and raise
the M2 and M3 adjustments to 0.65 and 0.45. The first needs work on the
tree, and the second a new placement, so neither fitted this run.

5. Open items
=============

The lane is not clean. Its routed database has the markers of the last
pass, and detailed routing must be repeated to convergence after the fixes
of section 4.

Hold at FF read -53.0 ps on placement parasitics in a session of our own,
against +10.0 ps in the flow at global route and -0.1 ps after extraction.
The low reading comes from the layer table's clock wire value (51 ohm a um),
which that session used for the whole tree. The 0.1 ps miss after
extraction is left for the next repair.

The routed picture (``runs/images/dedup_lane_routed.png``) shows the SRAMs
and the routing, but the cell areas print black, since the viewer's cell
frames could not be turned off from the script.
