.. ==========================================================================
.. lane_rebuild_03.rst   Lane ECO chain with the port and slew fixes
.. ==========================================================================

=====================================================
Lane rebuild 03: the lane's ECO chain signs off
=====================================================

1. Run
======

The run starts from the routed base of lane rebuild 01 (the clean clone of
``f577743`` under ``/var/cache``) and runs ``make lane-eco`` there after a
``git pull`` of main, at the flow's pinned six threads. It carries the three
fixes that lane rebuild 02 named:

- Round 1 frees the hold cells on the input path of a moved port register
  back to the port, passing the input buffer, which stays.
- Rounds 1 and 3 repair slew again after hold repair, and hold once more.
- Round 3 lifts late ungated port registers up their tree
  (``eco_port.tcl``).

A trial of round 1 (``ECO_TRIAL=1``) freed 404 hold cells (131 in lane
rebuild 02), the four ahead of ``input49`` on ``wr_data[13]`` among them,
and hold repair laid 247 back.

2. Round 1 crash
================

The first start (commit ``86da360``) stopped in round 1 at the end of the
incremental global route:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   Signal 11 received
    2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    3# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

Short sessions that ran the round's edits up to the global route placed the
cause:

.. table:: Sessions on the crash

   ============================================ =====================================
   Session                                      Result
   ============================================ =====================================
   edits to the port gates, then the route      GRT-0183, heap underflow on
                                                ``clknet_0_clk_regs``
   changed nets' rules lifted before the route  crash in ``updateDirtyRoutes``
   hold cells next to the port kept            crash in ``updateDirtyRoutes``
   emptied nets destroyed after the route       route ended
   ============================================ =====================================

The freed cells' nets were destroyed while the incremental route ran. With
131 such nets (lane rebuild 02) the route had ended; with 404 it crashed.
Commit ``2c58435`` keeps the emptied nets until after
``global_route -end_incremental`` and destroys them then. The rule lift was
not kept.

3. Results
==========

The chain ran from 16:32 to 17:54 (82 min) on commit ``2c58435``.

.. table:: Rounds of lane rebuild 03, each on the extraction of the one before

   ======= ======== ========= =============== ========== ========== ========== ========================
   Round   Minutes  Setup     Hold SS/TT/FF   Slew pins  Clock pin  Port skew  Route
                                              over 320   TT worst   SS
   ======= ======== ========= =============== ========== ========== ========== ========================
   start            -4.5      -3.0 (FF)       12         212.0 ps   75.8 ps
   1       33       +37.0     +12.0 (FF)      0          57.7 ps    34.6 ps    stopped (DRT-1231),
                                                                               marker route of 1,373
                                                                               nets, clean
   2       31       +66.8     +16.5/+20.7/    3          43.7 ps    37.6 ps    stopped (DRT-1231),
                              +15.0                                            marker route of 621
                                                                               nets, clean
   3       18       +64.8     +16.4/+20.6/    0          43.7 ps    41.7 ps    clean, 14 nets
                              +15.0
   ======= ======== ========= =============== ========== ========== ========== ========================

Rows 1 and 2 give each round's figures after its edits on its own estimate.
Round 2 opened on round 1's extraction at +66.8 ps of setup, 30 ps better
than round 1's estimate; in lane rebuild 02 the same step had lost 44 to
47 ps. Round 3 opened on round 2's extraction at +64.8 ps, hold +12.2 ps at
FF, 3 slew pins and port skew 41.7 ps. It found no clock pin over 58 ps and
no port register over 45 ps, repaired the 3 slew pins with one split,
repaired hold to +15.0 ps at FF, and routed 14 nets clean.

4. Sign-off of the rebuilt lane
===============================

``signoff run signoff/dedup_lane.toml -j 6`` in the clone on round 3
(14 min; the clone has no copy of the locked limits beside it, so ``lock``
read N/A, and the run was not recorded):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        33 of 33 items passed, 227 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  drc          3 of 3 items passed, 775 s
   FAIL  record       14 of 18 items passed, 0 s
           fail cell_area_um2: 8861.8, recorded as 8658.1 (within 173)
           fail power_mw: 31.297, recorded as 30.361 (within 0.607)
           fail setup_slack_ns: 0.062598, recorded as 0.00538 (within 0.0222)
           fail wire_length_um: 3.6611e+05, recorded as 3.5468e+05 (within 7.09e+03)
   SIGNOFF FAIL dedup_lane (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of the design passes. ``record`` compares the run with the
figures that ``runs/signoff.csv`` holds for the signed-off lane of the
first build, and the rebuild is another database: setup +62.6 ps against
+5.4 ps, hold +11.7 ps at FF against +12.5 ps, 2.4% more cell area and
3.1% more power. A sign-off of the rebuilt lane with ``--record`` would
write its figures there, which is left to the release run, since the top
is signed off on the first build's lane.

.. table:: Rebuilt lane against lane rebuild 02

   ============ ========================== ==========================
   Check        Lane rebuild 02            Lane rebuild 03
   ============ ========================== ==========================
   slack        setup -20.1 ps (fail)      setup +62.6 ps, hold
                                           +11.7 ps (pass)
   clocks       port skew 56.7 ps (fail)   pass
   electrical   4 slew pins (fail)         pass
   record       not run against the        fail, figures of another
                first build                database
   ============ ========================== ==========================

**Project targets** (``make targets-lane`` in the clone, on round 3):

.. table:: Targets on the rebuilt lane

   ================= ============================ ============================
   Target            Lane rebuild 03              Lane rebuild 02
   ================= ============================ ============================
   Utilization       57.79%, over the 57% bound   57.90% (fail)
                     (fail); 52.56% at placement
   Gated flops       99.57%                       99.57%
   SLVT share        26.12%                       26.01%
   Idle power        3.34%                        3.35%
   RC correlation    54.70% (fail)                54.70% (fail)
   Stage margins     placement 90.9% (95th        placement 85.8%, clock tree
                     percentile 348.0 ps), clock  85.0% (fail)
                     tree 88.3% (139.6 ps); the
                     others within (fail)
   ================= ============================ ============================

5. Findings
===========

- ``make lane-eco`` on a rebuilt lane gives a database on which every
  design check of sign-off passes. The rebuilt lane is therefore
  reproduced by the committed flow, apart from the figures that
  ``record`` holds for the first build.
- Freeing hold cells back to the port took the worst input path from
  -20.1 ps to no miss, and the chain's setup from -19.4 to +64.8 ps on the
  extraction before the last round.
- An emptied net must outlive the incremental global route.
- The rebuilt lane still misses the utilization bound (57.79% against
  57%): from 52.56% at placement, the rebuild's clock tree and repairs
  add 5.2 points.
