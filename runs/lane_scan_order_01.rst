.. ==========================================================================
.. lane_scan_order_01.rst   Scan chains ordered by clock gate, a lane trial
.. ==========================================================================

====================================================
Lane scan order 01: chains walked by clock gate
====================================================

1. Cause
========

The rebuilt lane of lane rebuild 03 misses the utilization bound (57.79%
against 57%). Its area grows most between the clock tree (12,389 um2, 54%)
and the global route (13,161 um2, 58%), and the growth is hold repair:
``repair_timing`` added 4.4% of the design area at the clock tree (5,556
endpoints with hold misses) and 1.3% at the global route (1,202).

An OpenDB query on the final database (``eco3/6_final.odb``, in a session of
its own; the query is not kept) counted the cells named ``hold*`` and
followed each to its load, and followed each scan flop's ``SI`` back to the
flop that shifts into it:

.. table:: Hold cells and scan hops of the rebuilt lane

   ========================================== ========== ===================
   Item                                       Count      Hold cells on it
   ========================================== ========== ===================
   Hold cells                                 6,458      619.4 um2, 2.71% of
                                                         the core
   of them on scan paths (to ``SI``)          5,516      535.3 um2
   Hops under one clock leaf                  2,324      35 hops need cells
   Hops under one clock gate, two leaves      1,486      942 hops need cells
   Hops between two clock gates' subtrees     4,286      3,544 hops need cells
   ========================================== ========== ===================

``SI`` of ``SDFHx1`` holds at -3 to -4 ps and its clock-to-``QN`` delay is
about 29 ps at FF, so a hop fails hold only when its capture clock is later
than its launch clock by more than their sum less the margin. The chains
are stitched at global placement by place alone (``scan_stitch.tcl``), and
the lane's 105 clock-gate groups (the largest of 800 flops) are
interleaved along them.

2. Change
=========

Commit ``a3b697a`` walked each half strip one clock gate's flops at a time,
the gates in the order of their mean height, each gate's flops in the same
serpentine as before.

3. Trial
========

A clean clone of ``a3b697a`` under ``/var/cache`` ran the lane's synthesis,
floorplan, placement and clock tree (``make lane-synth lane-floorplan
lane-place lane-cts``, 14 min) and the flow's global route step (19 min),
at four threads.

.. table:: Lane with chains by clock gate against lane rebuild 01

   ======================================== =============== ===============
   Figure                                   Rebuild 01      By clock gate
   ======================================== =============== ===============
   Hold misses at the clock tree's repair   5,556           3,164
   Hold repair area at the clock tree       +4.4%           +2.5%
   Global route, first pass                 0 overflow,     0 overflow,
                                            467,536 um      464,747 um
   Hold misses at the global route's repair 1,202           1,371
   Hold repair area at the global route     +1.3%           +1.8%
   Legalization after that repair           HPWL +4%        HPWL +6%
   Incremental route after it               ended           GRT-0232,
                                                            congestion
   ======================================== =============== ===============

Together the two repairs took 4.3% of the design area against 5.7%, about
180 um2 less, but the global route's repair put more hold cells in, its
legalization moved more, and the incremental route that follows it failed
with ``Routing congestion too high`` (the router suggested a layer
adjustment of 11% for 15%). The flow writes no database at that point, and
the congestion was not mapped.

4. Decision
===========

The change was reverted (commit ``cb3244f``): the lane cannot be routed
with it. The figures show that most of the lane's hold cells sit on shift
hops between clock-gate subtrees; a fix needs the global route's hold
repair to find room for them too, and is listed as open.
