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
in the same session, which started from 11,084 markers. Commit ``05ef5ab``
gives the round the lane's route instead (``eco_route.tcl``, then the
marker route in a session of its own); it has not yet run at the top.
