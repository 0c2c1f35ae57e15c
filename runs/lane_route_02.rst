.. ==========================================================================
.. lane_route_02.rst   Lane clock tree, route and first sign-off run
.. ==========================================================================

==================================================
Lane route 02: padded legalization, clean route
==================================================

1. Changes
==========

The first route (lane route 01) left 2,306 router markers after two passes,
seven tenths of them on M2 where the pins of abutting cells meet. The base
variant was therefore rerun from detailed placement with two changes:

* ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, so that every legalization
  (placement, after the tree and after global route) leaves one free site
  beside each cell.
* Global-route adjustments of 0.65 on M2 and 0.45 on M3, in place of 0.50
  and 0.30, in ``global_route_pre_lane.tcl``.

The clock tree step had ``-balance_levels`` added to ``CTS_ARGS`` for this
run. The tool reported the option as obsolete (CTS-0132) and ignored it, so
it was taken out again.

2. Clock tree
=============

With the padded placement, hold repair after the tree needed 1,450 buffers
instead of 4,449 (RSZ-0032), for 5,082 endpoints found below the 15 ps
margin instead of 5,831. The register arrivals at SS on placement
parasitics (``clock_latency_lane.tcl``) are compared below.

.. table:: Lane clock tree, SS, placement parasitics

   ===================== ============ ============
   Figure                Route 01     Route 02
   ===================== ============ ============
   Register mean (ps)    442.2        443.3
   Register spread (ps)  135.2        110.4
   SRAM clocks (ps)      -            317.8
   Hold buffers          4,449        1,450
   Setup WNS (ps)        +34.6        +27.7
   Hold WNS (ps)         -7.6         +9.0
   ===================== ============ ============

3. Route
========

Global routing ended without overflow. The congestion report reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              205036        111313           54.29%             0 /  0 /  0
   M3              445419        220899           49.59%             0 /  0 /  0
   M4              507086        158229           31.20%             0 /  0 /  0
   M5              536843        118218           22.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 467064 um

Repair at global route left setup at -36.1 ps (TNS -83.9 ps) on the high
fanout control of the SHA-256 round (``first_q``), which detailed routing
recovered. Detailed routing on 8 threads converged to zero markers in 46 min
37 s, against two unfinished passes before.

.. table:: Detailed-route markers by pass

   ========== ======== ======== ======== ======== ======== =========
   Run        Pass 0   Pass 1   Pass 2   Pass 3   Pass 4   Last pass
   ========== ======== ======== ======== ======== ======== =========
   Route 01   17,672   2,306    stopped  -        -        -
   Route 02   14,898   1,546    987      18       4        0 (13th)
   ========== ======== ======== ======== ======== ======== =========

The whole route step took 55 min 43 s and the final step with the GDS
4 min 43 s. The flow's final report reads a worst setup slack of +7.7 ps.

4. Sign-off run
===============

``signoff run signoff/dedup_lane.toml -j 6`` on this database took 19 min
35 s and ended SIGNOFF FAIL. Placement, grid, routing, DRC (no marker outside
the classes that stock blocks share), LVS, equivalence, RTL match, gate-level
simulation, bench, coverage, mutants, power (30.3 mW at TT) and IR drop
(0.41% on VDD, 0.33% on VSS, against 0.5%) passed. The misses were:

.. table:: Lane sign-off misses on the base route

   =========== ==========================================================================
   Check       Miss
   =========== ==========================================================================
   crossings   39 ring-node crossings had no ``[[crossing]]`` entry
   electrical  56 pins over the 320 ps slew limit at SS, on SHA-256 datapath nets
   slack       hold at FF -8.4 ps on 5 scan-input endpoints (TNS -23.8 ps)
   clocks      2 of 429 port registers 64.7 ps from the mean arrival (limit 55.6 ps);
               34 clock pins over the 60 ps slew limit at TT (worst 279.6 ps)
   record      no row in ``runs/signoff.csv`` yet
   =========== ==========================================================================

Setup slack was +7.7 ps at SS in both modes. The crossings were declared in
the configuration, and the rest is taken by the ECO on the routed database
(lane ECO record).

5. Second sign-off run
======================

With the crossings declared and the remaining misses in ``signoff/pending``,
``signoff run signoff/dedup_lane.toml -j 5 --record`` took 17 min 28 s and
ended SIGNOFF OPEN: 24 checks passed, and slack, clocks and electrical stand
open with the figures above. Its figures are the lane's row in
``runs/signoff.csv``.
