.. ==========================================================================
.. top_eco_02.rst   Second top ECO round on extracted parasitics
.. ==========================================================================

=========================================================
Top ECO 02: hold buffers off setup paths, lane clock pins
=========================================================

1. Cause
========

Top sign-off run 03 on the first ECO round (variant ``eco``) read SIGNOFF
OPEN. Its setup miss of -53.6 ps at SS ran from ``result_entry`` through an
HB4xp67 (``u_lookup/u_miss_table/hold34518``, 87.6 ps) that the first
round's hold repair had judged on an estimate of the nets that it had
touched. Its port-skew miss (68.9 ps against 55.6 ps) came from the first
round's clock splits, which drove the queues' control registers through
BUFx4 stages. Flat timing read 174.1 ps of skew across ``u_lane2``'s pins.
The lanes' clock pins arrived 101 ps apart (373.6 to 475.0 ps at SS on the
top's extraction), and the top's control registers across each lane pin
(``in_ready``, ``record_valid``, ``lane_rst_n``) arrived 40 to 80 ps before
its record registers, while the lane's own control registers arrive 74 ps
after its record registers.

2. Changes
==========

``make top-eco`` now runs a second round (variant ``eco2``,
``flow/scripts/eco_top_round2.tcl``) on the extraction of the first. Its
steps are listed below in their order.

.. table:: Steps of the second round

   ================================ ==================================================================
   Step                             Edit
   ================================ ==================================================================
   Hold buffers                     every hold cell whose output reads less than the setup margin
                                    (10 ps) on the extraction is taken out (51)
   Lane pairs                       top registers whose pairs across a lane pin lie over 60 ps below
                                    the lane's median get up to two BUFx4 stages (7 registers)
   Lane pins                        each lane pin moves to the nearest arrival that keeps every pair
                                    within 85 ps, no earlier than its input setup slack allows; the
                                    lanes' delay chain loses 2 of 6 stages and three lanes get 2
                                    stages beside their pin buffers
   Port skew                        the first round's clock splits ahead of late port registers are
                                    sized to BUFx12 (10), and early port registers get delay stages (4)
   Slew                             a repeater for one clock net, ``repair_design`` and loads beside
                                    the driver for the data nets over 300 ps
   Setup, then hold                 setup repair in the functional case, then hold repair with the
                                    235 nets within 20 ps of the setup limit kept out
   Route                            every net that changed is made again inside the incremental
                                    global route, and one detailed route serves
   ================================ ==================================================================

The pairs across each lane pin take the latency of the registers behind
the pin inside the lane from ``lane_boundary_latency.tcl``, run on the
lane's final database and extraction. ``get_fanin`` to a macro's input pin
crashed OpenSTA, so the top registers across an input pin are found from
the pin's driver.

3. Results
==========

Round 2 (variant ``eco2``) ran from ``make top-eco`` in 76 minutes: the
extraction 1 minute, the lane latencies 1 minute, the edits 12 minutes and
the detailed route 45 minutes on 8 threads (peak 25.4 GB). The route went
from 1,180 markers after its first pass to 0, and no net was left without
wires, so the second route of the first round was not needed. The
figures of the round's own estimate are given below (flow SDC, SS setup in
the functional case).

.. code-block:: text

   Before                 setup func   -53.6  hold SS/TT/FF 18.1/0.1/-12.1  port skew SS  68.9
   After hold buffers out setup func   -46.5  hold SS/TT/FF -116.8/-94.2/-80.7
   After setup repair     setup func    10.2
   After hold repair      setup func    10.2  hold SS/TT/FF 18.1/16.8/12.0  port skew SS  54.9

Sign-off's timing, clock and electrical checks on the routed round
(``signoff run --only slack,clocks,electrical``) and flat timing on its
netlist and the flow's extraction (``make flat-timing`` with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` of ``eco2``, lane sign-off run
04) compare with the first round as follows.

.. table:: First and second round

   ================================ =================== ===================
   Figure                           Round 1 (``eco``)   Round 2 (``eco2``)
   ================================ =================== ===================
   Setup, func, SS                  -53.6 ps, 67 ends   -68.6 ps, 59 ends
   Setup TNS, func, SS              -2.04 ns            -2.65 ns
   Hold, FF                         -12.3 ps, 1 end     -2.4 ps, 2 ends
   Slew pins over 320 ps, SS        11                  1 (334.9 ps)
   Port skew, SS                    68.9 ps, 13 over    60.0 ps, 2 over
   Clock pin slew, TT               49.6 ps             met
   Flat skew across lanes, SS/FF    174.1 / 152.3 ps    89.7 / 93.2 ps
   Flat setup, func, SS             -85.7 ps            -70.1 ps
   Flat hold, shift, FF             -29.5 ps            -14.4 ps
   Lane pins at SS, spread          101 ps              69 ps
   ================================ =================== ===================

The lane pins and the delayed control registers brought every register
pair across a lane pin within the 100 ps target, at both corners. The
worst pair is now ``g_lane_port[3].u_lane_port/in_ready`` into
``u_lane3``'s egress (89.7 ps at SS). ``u_lane2`` and ``u_lane3`` were
held above their pair limits by the setup slack of their inputs, so the
margin of 15 ps was not kept for them.

Setup got worse. The new worst path starts at
``u_lookup/u_pipeline/result_operation[316]`` and passes an HB4xp67 of
128 ps (``hold34698``) that the round's own hold repair put on it while its
estimate read +10.2 ps after the repair:

.. code-block:: text

   67.22  773.21 v u_lookup/u_pipeline/result_operation[316]$_DFF_P_/QN
  128.34  901.80 v u_lookup/u_pipeline/hold34698/Y (HB4xp67_ASAP7_75t_R)
   ...
                                -70.13   slack (VIOLATED)

The guard that keeps nets within 20 ps of the setup limit out of the hold
repair did not hold this one, so the estimate of the new buffer's path was
short by about 80 ps. The cause was not found.

A third round (``eco3``) on the second, with every net within 150 ps of the
setup limit kept out of the hold repair, read setup +0.4 ps but hold
-40.5 ps at SS and -21.9 ps at FF on its own estimate, with 8,059 nets kept
out and the repair short of 139 endpoints (RSZ-0064). Its detailed route
stopped once at a pin without access point (DRT-1231) and was restarting
when the round was stopped, since its hold would have been worse than the
second round's. The make target ends at the second round.

4. Not done or not checked
==========================

The second round's estimate of setup and hold after its repairs did not
hold on the extraction: +10.2 ps became -68.6 ps at SS. Port skew was
judged at 54.9 ps and read 60.0 ps. The cause of the setup gap was not
traced beyond the one hold buffer.

The first round was made with the platform's layer RC table and the
second with the fitted table, which was adopted while the second round was
prepared. The lanes' pins were balanced on the slow corner only, and the
fast corner followed without being checked before the route.

Flat timing was run on the round's own extraction, which the hand-off
check found equal to sign-off's, and not on sign-off run 04's files.

5. Sign-off
===========

Top sign-off run 05 on the second round (``signoff run
signoff/dedup_top.toml --record``, -j 12, 32 minutes) reads SIGNOFF OPEN:
26 checks pass, among them routing, DRC, LVS, IR drop (0.94%), power
(134.7 mW) and the outline goal, and slack, clocks and electrical stay open
with the figures of section 3. Run 04 had failed only its ``levels`` check,
on an old lane report in another output folder of ``build/signoff``.
