.. ==========================================================================
.. top_rebuild_02.rst   Rebuilt top: base sign-off and first ECO round
.. ==========================================================================

=======================================================
Top rebuild 02: the rebuilt top's base and first round
=======================================================

1. Runs
=======

The runs continue top rebuild 01 in its clean clone under ``/var/cache``,
after a ``git pull`` of main, on the signed-off lane views that the top
was built on.

- ``make top-final`` on the routed base (its GDS merge needs the lane's
  GDS, which was copied in beside the views).
- ``signoff run`` with the top's configuration pointed at the base's
  ``6_final`` and at the views that the top was built on, ``--only
  parasitics,slack,clocks,electrical -j 4``.
- The first ECO round (``eco_top.tcl``, variant ``eco``), twice as a trial
  that stops before placement (``ECO_STOP_BEFORE_ROUTE=1``), then whole.

2. Base
=======

.. table:: Sign-off checks on the rebuilt top's routed base

   ============ ===================================================================
   Check        Item
   ============ ===================================================================
   slack        setup func SS -20.9 ps (``g_lane_port[0].u_transport/record_data[281]``
                to ``u_lookup/u_pipeline/l0_operation[182]``, 5 endpoints); output
                setup -57.3 ps (``u_lane2/scan_out[1]`` to ``scan_out[9]``); hold FF
                -36.8 ps on 134 endpoints, SS -22.3 ps, TT -23.1 ps
   clocks       port skew SS 87.1 ps (``g_lane_port[3].u_lane_port/record_data[12]``,
                87 ps early), FF 59.0 ps (``u_core_reset_sync/meta``); clock-pin slew
                at TT 134.8 ps, 54 pins over 60 ps
   electrical   slew SS 215 pins over 320 ps (worst 719.6 ps at a scan hold cell),
                one flop output 48.6 fF against 46.1 fF
   parasitics   pass
   ============ ===================================================================

The first build's base read setup -141.6 ps (top sign-off run 01). With
the fitted RC table and the stage margins, the rebuilt base misses setup
on 5 endpoints.

3. First round
==============

The first trial, on commit ``9a6d5fa``, mended every miss on the round's
estimate but port skew:

.. code-block:: text

   Before             setup -58.0  hold FF -36.8  slew 213  clock slew 54 (134.8)  port skew 87.1
   After clock splits setup -58.0  hold FF -36.8  slew 213  clock slew  0 (47.2)   port skew 188.2 (u_core_reset_sync/meta)
   After hold repair  setup  +9.3  hold FF +12.0  slew   0  clock slew  0 (47.2)   port skew 188.2

The reset synchronizer lies 142.8 um from its leaf buffer. Its clock split
put it behind a new buffer and three repeaters, driven from the net above
the leaf, 188.2 ps after the mean. A lane port register behind its clock
gate stayed 87.3 ps early, since the round left every gated register to its
gate. Commit ``b95d208`` lets a chain that holds port registers climb the
tree, one buffer at a time and at most eight, while one of them is over the
target, gives early gated registers delay stages, and removes a buffer that
the splits leave without load. The second trial and the whole round then
read:

.. code-block:: text

   Clock slew: chain clk_slew_split_3_repeater_133188 onto clknet_0_clk_regs, its port registers 146.5 to 93.3 ps after the mean at most
   Clock slew: chain clk_slew_split_3_repeater_133188 onto delaynet_113_clk, its port registers 66.3 to 43.0 ps after the mean at most
   Clock slew: wire9586 drives no load after the splits, removed
   Port skew: g_lane_port[3].u_lane_port/record_data[12]$_DFF_P_/CLK -87.5 ps from the mean, 3 delay stages
   After hold repair  setup  +1.5  hold FF +12.0  slew   0  clock slew  0 (47.2)   port skew 54.7 (u_request_queue/write_pointer[1])

The round changed 2,080 nets and placed 1,013 cells. Its first whole run
stopped in the detailed route on the emptied wire buffer
(``DRT-0222 Pin wire9586/Y is not visited by any guide``), which led to its
removal. A second whole run was ended at 30% of the route's first
iteration, at 25 GB, when the lane's third round needed the memory.

The third whole run's route reached 257 markers after two iterations
(6,472 after the first) and then stopped on a pin without access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane_port\[0\].u_transport/record_data\[161\]$_DFF_P_/SI does not have access point

The round then took the wires off that pin's net and restarted the route
in the same session, which started from 11,084 markers and stalled:

.. code-block:: text

   Number of violations: 6472 257 | restart: 11084 1351 741 218 186 186 ... 186 (iterations 6 to 64)

This is the stall that the lane's rounds and ``eco7r`` avoid. Commit
``05ef5ab`` gives the round their route (``eco_route.tcl``, then the
marker route in a session of its own). The round's stalled database was
then given that marker route by hand, as the new recipe runs it (the
round's own open-net step was ended before it wrote anything): 129 nets
without wires and 35 nets with markers were made again and routed,
1,531, 97 and 84 markers after the first three iterations.

The third whole run took 52 min of extraction and edits (hold repair
most of it), 39 min of detailed route with its stalled restart, 30 min of
marker route and 4 min of report and GDS, with peaks of 26.4 GB in the
route. Its sign-off took 19 min for the timing, layout and logic checks
at ``-j 6``, and 26 min for DRC at ``-j 8`` beside them.

4. Sign-off after the first round
=================================

``signoff run`` with the configuration pointed at the round's
``6_final`` and the views that the top was built on: the layout, logic and
timing checks at ``-j 6``, and ``drc`` alone at ``-j 8`` beside it.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 27 pins over; worst scan_hold_93210524/A 0.9459 ns (at most 0.32), hold33639/Y 0.9234 ns
                      capacitance/func/SS: 2 pins over; worst hold33639/Y 39.06 fF (at most 23.04)
   FAIL  slack        setup/func/SS: -0.069026 ns, g_lane_port[0].u_transport/record_data[281]$_DFF_P_/QN to
                      u_lookup/u_pipeline/l0_operation[234]$_DFF_P_/D; 57 of 23738 endpoints miss, by 1.587 ns in all
                      hold/func/FF: -0.010331 ns, g_lane_port[0].u_lane_port/record_data[111] to
                      g_lane_port[0].u_transport/record_data[111]; 26 of 23729 endpoints miss
   PASS  clocks       16 of 16 items passed, 1160 s
           port_skew/func/SS/clk: 0.043219 ns (at most 0.05555), u_request_queue/out_data[61]$_DFFE_PP_/CLK
           slew/func/TT: 46.868 ps (at most 60), g_lane_port[1].u_transport/record_valid$_SDFF_PP0_/CLK
   PASS  size, placement, structure, grid, equiv, parasitics, rtl, corners, crossings, lvs, routing, macros,
         gatesim, power, ir, constrained, sdc, exceptions
   PASS  drc          3 of 3 items passed, 1556 s   (run of its own at -j 8)

.. table:: Rebuilt top before and after the first round

   ================== ======================== ========================== ======================
   Figure             Base                     First round, estimate      First round, sign-off
   ================== ======================== ========================== ======================
   Setup, func SS     -20.9 ps, 5 endpoints    +1.5 ps                    -69.0 ps, 57 endpoints
   Hold, FF           -36.8 ps, 134 endpoints  +12.0 ps                   -10.3 ps, 26 endpoints
   Slew pins, SS      215                      0                          27
   Capacitance pins   1                        -                          2
   Port skew, SS      87.1 ps                  54.7 ps                    43.2 ps
   Clock-pin slew, TT 134.8 ps, 54 pins        47.2 ps                    46.9 ps
   ================== ======================== ========================== ======================

The worst setup path runs from a lane's transport register through
``u_issue`` and ``u_arbiter`` into the L0 operation select, the select that
the first build's worst paths also reached (top route 03). It carries two hold cells at
its start, ``hold33156`` (BUFx2) and ``hold21444`` (HB4xp67, 184.9 ps), and
a clone that setup repair made, ``clone33327``, 219.9 ps into 22 loads
after the route. The slew and capacitance pins are at hold cells that the
round's hold repair placed and the route then lengthened. These are the
misses that the first build's second to seventh rounds took off (hold
cells off setup paths, hold cells stepped down, hold at the pin, repeaters
and SLVT swaps).

5. Findings
===========

- With the fitted RC table and the stage margins the rebuilt top's base
  is much nearer sign-off than the first build's (setup -20.9 against
  -141.6 ps).
- The first round still loses on the route what it gains on its estimate
  (setup +1.5 ps estimated, -69.0 ps signed off), as the first build's
  first round did, because its hold repair lays hold cells on setup paths
  and its setup repair clones drivers whose loads the route then spreads.
  One round does not close the rebuilt top; the later rounds were not run
  on it.
- The round's clock edits hold after the route: port skew 87.1 to
  43.2 ps and clock-pin slew 134.8 to 46.9 ps at sign-off. A clock-split
  chain that holds port registers must climb the tree, and a buffer that
  the splits empty must go, or the round cannot route.
- The route of a top round must not restart in its own session after
  DRT-1231: the restart stalled at 186 markers for 58 iterations, and the
  marker route in a session of its own then routed 164 nets clean in four
  iterations.
