.. ==========================================================================
.. top_route_03.rst   Top on the changed RTL, global route to sign-off
.. ==========================================================================

==================================================
Top route 03: locked legalization, route and ECO
==================================================

1. Cause
========

Top route 02 stopped at global route: the route after the repair ended with
20 overflows (GRT-0116), all in one column of global-routing cells at the
west edge of a cache macro (x 241.1 to 242.3 um, y 251 to 284 um), where
the nets into the macro's pins on its west edge meet the lane record nets.

Reading the repair's legalization in a run that locked every cell the
repair had neither added nor resized showed that the moves of up to 56 um
were those of new buffers: ``repair_design`` puts them along the Steiner
tree of a long net, over a lane, and the legalizer takes them to the
nearest free row. Unlocked, it also shifted the cells around every new
cell, which is what crowded the macro's edge.

2. Changes
==========

* The global-route hook (``flow/scripts/global_route_post_top.tcl``) locks
  every cell that the repair did not add or resize while it legalizes the
  new ones, after ``repair_design`` and again after ``repair_timing``.
* A routed-database ECO for the top (``flow/scripts/eco_top.tcl``,
  ``make top-eco``, variant ``eco``), written on the lines of the lane's:
  extraction in a session of its own, clock-pin slew, port skew, signal
  slew, setup, hold, then placement of new cells with every other cell
  locked and an incremental route of the changed nets. The sign-off
  configuration, the flat timing, scan and target checks now read that
  variant.

3. Global route
===============

The hook's run on the clock-tree database of top route 02 (flow SDC, SS
setup, FF hold):

.. table:: Top route 03, global route

   ============================== ========== ========== ========== ===============
   Step                           WNS (ps)   TNS (ps)   Hold (ps)  Note
   ============================== ========== ========== ========== ===============
   Lane balance                   -          -          -          gap 10.5 ps, no stage changed
   Useful skew                    -          -          -          one stage ahead of 2 gates
   ``repair_design``              -          -          -          333 buffers on 182 nets, 45 resized
   Setup repair, start            -234.4     -23,598    -          588 endpoints
   Setup repair, end              -19.6      -484       -          216 endpoints
   Hold repair, end               -          -          +4.0       margin 10 ps not reached
   Route after the repair         -20.7      -574       -50.3      0 overflows, 896,348 um
   ============================== ========== ========== ========== ===============

The legalization after the setup and hold repair placed 1,388 new or
resized cells with 64,026 others locked; the farthest move was 62.4 um.
The stage took 70 minutes, 46 of them in ``repair_timing``.

The worst setup path after the route is ``im_req_ready`` into
``u_request_queue/out_data`` (-20.7 ps). The worst hold path is a scan hop
between two record registers of ``g_lane_port[0].u_transport`` at FF
(-50.3 ps), whose clock pins are 165 ps apart: the registers of each
transport group spread from the channel into the logic strip (x 233 to
315 um in lane 1's), and the builder's tree below the group's clock gate
reaches them over leaf nets of up to 70 um. The route after the repair
also rerouted the clock nets, which the hold repair before it had not seen.

4. Detailed route
=================

The detailed route of the repaired global route converged to 0 markers:
12,989 after the first pass, then 1,281, 553, 13, 1, 1 and 0. It took
43 minutes on 12 threads, with a peak of 26.4 GB, for 776,612 um of wire
and 567,109 vias. A first attempt on 10 threads was stopped by the kernel's
out-of-memory killer 24 minutes in, while a lane ECO run of 22.5 GB and an
ECO trial ran beside it; the route was then run alone.

Sign-off's own timing, slack and electrical checks on this routed database
before any ECO (``signoff run --only slack,clocks,electrical`` on a copy of
the configuration that names the base variant; no sign-off):

.. table:: Top route 03 before the ECO, sign-off checks

   =========================== ===================================================
   Item                        Result
   =========================== ===================================================
   Setup, func, SS             -35.3 ps, 32 endpoints, TNS -0.622 ns; record register of
                               ``g_lane_port[2].u_transport`` into the L0 operation
   Output setup, func, SS      -43.7 ps, 3 endpoints (``u_lane2/scan_out[2]`` to ``scan_out[10]``)
   Hold, SS / TT / FF          -12.9 / -36.1 / -51.2 ps; the worst at TT and FF is
                               ``wr2_data[65]`` into ``u_lane2/wr_data[65]`` (99 endpoints at FF)
   Slew                        111 pins over 320 ps at SS (worst 769 ps, on hold and scan
                               hold buffers that drive up to 31.9 fF)
   =========================== ===================================================

Shift mode read the same figures as func.

5. ECO on the routed database
=============================

``make top-eco`` extracts the routed database with the sign-off rules in a
session of its own, then runs ``flow/scripts/eco_top.tcl``. Its own figures
(extracted parasitics, placement estimates on the nets that an edit
touches; setup under the functional case of ``scan_en`` and
``test_mode``, hold with both free):

.. code-block:: text

   Before             setup func -44.1  hold SS/TT/FF -12.9/-35.9/-51.6  slew SS > 320: 116  clock slew TT > 60: 23 (worst 155.4)  port skew SS 55.5
   After clock splits setup func -44.1  hold SS/TT/FF -12.9/-35.9/-51.6  slew SS > 320: 116  clock slew TT > 60:  0 (worst  49.7)  port skew SS 92.4
   After slew repair  setup func -44.1  hold SS/TT/FF -12.9/-35.9/-51.6  slew SS > 320:  15  clock slew TT > 60:  0 (worst  49.7)  port skew SS 92.4
   After setup repair setup func -33.1  hold SS/TT/FF -12.9/-35.9/-51.6  slew SS > 320:  15  clock slew TT > 60:  0 (worst  49.7)  port skew SS 92.4
   After hold repair  setup func -33.1  hold SS/TT/FF +14.8/-3.9/-15.9   slew SS > 320:  15  clock slew TT > 60:  0 (worst  49.7)  port skew SS 92.4

* Clock pins: 12 groups of register clock pins that sat 53 to 121 um from
  their leaf buffer got a BUFx4 at their centre, with a repeater every
  45 um on the way. Groups that hold port registers are driven from the
  net above their leaf buffer. That did not keep the port registers of the
  request and verdict queues near the mean in the script's own estimate:
  port skew rose from 55.5 to 92.4 ps.
* Slew: ``repair_design`` inserted 56 buffers on 58 nets and resized 10
  cells; 37 nets still over 300 ps got a BUFx6f beside the driver for
  their far loads. Five nets driven straight from input ports
  (``wr2_data``, ``wr3_data``) were left as they are.
* Setup: 52 endpoints, 22 cells resized, one buffer. The worst left is
  ``scan_out[9]``, an output port fed by a lane's scan output.
* Hold: 447 endpoints, 13 hold buffers; the worst left is
  ``u_lane2/scan_in[2]`` at FF (-15.9 ps), which the repair could not
  mend within setup.

The first run of the ECO stopped in the detailed route with DRT-0206 on
three nets of ``u_compare``: a cell that the setup repair had sized up
kept its place, so its nets looked unchanged and kept their wires, whose
pins no longer matched. The net signatures now include each cell's master.
The second run placed 669 cells (one new buffer over a lane needed a
search of 150 um) and rerouted 1,314 nets. The incremental detailed route
ended with 0 markers after five passes (3,066 after the first) in 31.5
minutes on 8 threads, peak 27.8 GB.

Sign-off's routing check then found 138 of 68,243 signal nets open, for
example a hold buffer's output in ``g_lane_port[0].u_transport`` that did not
reach the inverter it feeds on the next row. Each of the 138 had no wire
and no guide. The ECO starts the incremental global route after its edits
(starting it before them stopped the setup repair with GRT-0703 at the
first resized cell), so the nets that the edits had created were not new
to it, and those whose pins all lie in one global-routing cell got no
guide. The detailed router skips a net without a guide and reports no
marker for it. The sign-off run was stopped there.

``flow/scripts/eco_top_opens.tcl``, now the last step of ``make top-eco``,
finds every net of two pins or more without a wire, makes each again while
the incremental global route runs, as the lane ECO creates its nets, and
routes them; it fails if any net is still without a wire at its end.

6. Sign-off
===========

``signoff run signoff/dedup_top.toml --record`` on the ECO's final
database, func and shift modes, SS, TT and FF:

.. table:: Top sign-off on the ECO, against the routed top before it

   ============================ ============================== ==================================
   Item                         Before the ECO                 After the ECO
   ============================ ============================== ==================================
   Setup, func, SS              -35.3 ps, 32 endpoints         -53.6 ps, 67 endpoints, TNS -2.04 ns
   Output setup, func, SS       -43.7 ps, 3 endpoints          met
   Setup, shift                 as func                        met
   Hold, FF                     -51.2 ps, 99 endpoints         -12.3 ps, 1 endpoint (both modes)
   Slew over 320 ps, SS         111 pins                       11 pins (worst 488.5 ps)
   Clock pins over 60 ps, TT    23 (worst 155.4 ps)            0
   Port skew, func, SS          within 55.6 ps                 68.9 ps, 13 of 1033 registers over
   Routing, DRC, LVS            not run                        pass (0 opens, 0 deck violations)
   IR drop                      not run                        within 1.5%
   ============================ ============================== ==================================

The first run (top sign-off run 02) ended SIGNOFF FAIL on its ``ir``,
``clocks`` and ``levels`` checks only because rows of ``signoff/pending``
no longer had a miss under them (IR drop, clock-pin slew, and the lane's
verdict); the rows were removed and the run repeated (run 03).

The setup miss after the ECO is the issue path from ``result_entry``
through the miss table into the L0 operation select, with an HB4xp67 of
87.6 ps that the ECO's hold repair put on one of its branches
(``u_miss_table/hold34518``). The ECO's own view saw that branch with more
setup slack than sign-off, since the nets that an edit touches are
estimated from placement there. The hold miss left is ``scan_in[10]`` into
``u_lane2/scan_in[2]`` at FF. The port registers over the limit are the
request and verdict queues' control registers, which the clock splits put
later.

7. Flat timing
==============

``make flat-timing`` on the netlists and SPEFs of top sign-off run 03 and
lane sign-off run 04 (``sta``, every lane instance with the lane's own
parasitics):

.. table:: Top route 03, flat timing

   ============ ============ ============ ==========================
   Corner/mode  Setup (ps)   Hold (ps)    Skew across lanes (ps)
   ============ ============ ============ ==========================
   SS, func     -85.7        -2.4         174.1
   SS, shift    +848.8       -24.9        174.1
   FF, func     +141.0       -15.5        152.3
   FF, shift    +940.2       -29.5        152.3
   ============ ============ ============ ==========================

.. code-block:: text

   Level      Flops       Min       Max      Mean    Spread     (SS, late, ps)
   top        11079     585.7     935.0     751.2     349.3
   u_lane0     8042     731.2     882.7     778.2     151.5
   u_lane1     8042     758.4     909.9     805.3     151.5
   u_lane2     8042     842.2     993.7     889.2     151.5
   u_lane3     8042     776.9     928.4     823.9     151.5

The lanes are balanced against the top as one group, on their mean. Their
own means lie 111 ps apart, ``u_lane2`` latest, and the worst skew across a
lane port (174.1 ps, ``g_lane_port[2].u_lane_port/in_ready`` to
``u_lane2``'s egress) and the worst flat setup (15 endpoints across the
lane boundary) are there. Sign-off times the top with the lanes' views,
whose single insertion delay hides that spread. Each lane needs its own
delay below its pin buffer.

8. Open
=======

* Setup on the issue path: take out the hold buffer that the ECO put on
  it and judge the setup of every path given a hold buffer on extracted
  parasitics.
* Port skew: leaf clusters of bounded size for the top's ungated
  registers, in place of the ECO's splits; useful skew bounded by the
  port-skew target.
* Lane balance one lane at a time (section 7).
* The ECO's incremental global route: resizing before it, insertions
  after it, so that one detailed route serves.
