.. ==========================================================================
.. lane_cts_01.rst   Lane clock tree, hold repair and macro gates
.. ==========================================================================

==================================================
Lane clock tree 01: insertion delay and hold
==================================================

1. Run
======

The tree was built from the placed lane (``3_place.odb``) with ``make
lane-cts``. The builder takes BUFx4, BUFx8 and BUFx12 (LVT) with a BUFx12
root, and routes the tree on M4 and M5, whose RC estimates the clock wires
(``set_wire_rc -clock -layer M5`` in ``cts_pre_lane.tcl``). The stock repair
is skipped. ``cts_lane.tcl`` sets ``::clock_tree_built``, reads the flow SDC
again from ``FLOW_SDC``, so that the port budgets follow the mean register
arrival, and repairs setup and hold at the stage margins (30 ps setup, 15 ps
hold) with the HB hold cells freed. The lane has no gate at its root. The
builder puts the 104 group gates on one tree and the 21 ungated registers on
another, and balances the two with 62 delay buffers.

2. Hold repair
==============

The built tree leaves 5,831 hold endpoints at 15 ps margin, worst -73.5 ps
at FF. Nearly all are scan inputs, where a flop's QN drives the next SI
directly and the chain crosses from one gate's group into another. The
repair log reads:

.. code-block:: text

   [INFO RSZ-0046] Found 5831 endpoints with hold violations.
       final |  1 |  4119 |  0 |  +4.2% | -10.695 | -28.598 | ...read_pending_q$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4119 hold buffers.

The buffers are HB4xp67 cells, one in front of almost every endpoint (5,356
single, 163 in pairs). Where QN also drives functional logic, the buffer sits
on the shared net and adds up to 230 ps to a setup path at SS, which is still
met. The first run was stopped at iteration 2,980 because the worst slack
had stayed at -10.7 ps for 1,000 iterations. Repair had not stalled: its
total counts only negative slack, while each iteration lifts one endpoint to
the 15 ps margin. The second run split the repair into a setup and a hold
call, the latter capped at 2,000 iterations. Hold repair ignored the cap and
ran to the end, so the hook now makes one plain call.

3. Skew
=======

The cause of the hold load is the spread of the gated groups. Measured at SS
on placement parasitics, the group means range from 408 ps (context 2's
SHA-256 datapath, 800 flops) to 480 ps (the egress skid register), and
context 0's datapath group alone spans 436 to 525 ps. The builder balances
each gate's subtree by itself and the gates only coarsely against each
other.

4. Macro clock gates
====================

Each staging SRAM is clocked by its own ICG, and its one-sink net is skipped
by the builder (CTS-0041). With the synthesized ICGx1 the macro's clk pin
saw 385 ps of slew at SS, over the macro's 227 ps and the gate's 320 ps
limits. ``cts_lane.tcl`` now sizes these gates to ICGx5 before repair, which
clears the slew violations and moves the macro clock about 135 ps ahead of the
registers.

5. Results
==========

Timing after the repair, read in the hook on placement parasitics with both
corners loaded, is given below.

.. table:: Lane timing after the clock tree

   ==================== ============= ==============
   Figure               ICGx1 gates   ICGx5 gates
   ==================== ============= ==============
   Setup WNS, SS (ps)   +34.6         +34.6
   Setup TNS (ps)       0             0
   Hold WNS, FF (ps)    -9.9          -7.6
   Hold buffers         4,119         4,449
   Clock pin slew       3 violations  none
   Run time             7 min 22 s    6 min 55 s
   ==================== ============= ==============

The insertion delay at each corner, from one-corner sessions
(``clock_latency_lane.tcl``) on the routed and extracted ICGx5 database
(``icg/6_final.odb`` and its SPEF), follows. The top's tree is balanced
against the register figures.

.. table:: Lane clock insertion delay after routing (ps)

   ====== ========= ============ ====== ====== ====== ======
   Corner Clock     Sinks        Mean   Min    Max    Spread
   ====== ========= ============ ====== ====== ====== ======
   SS     clk       8,042 flops  397.7  360.1  472.6  112.5
   SS     clk       3 SRAMs      262.8  260.8  264.5  3.7
   SS     ring_clk  58 flops     198.7  188.4  207.8  19.4
   FF     clk       8,042 flops  232.1  203.9  305.4  101.5
   FF     clk       3 SRAMs      145.8  144.1  147.4  3.2
   FF     ring_clk  58 flops     116.7  112.0  122.6  10.7
   ====== ========= ============ ====== ====== ====== ======

The same script on placement parasitics reads 442.2 ps (spread 135.2) at SS
and 273.0 ps (128.6) at FF for the registers, because it takes the clock
wire value of the layer table (51 ohm a um) in place of M5. Figures for the
top must come from the extracted database.

6. Open items
=============

The register spread of 135 ps is over the specification's limit for port
registers (5% of the period from the mean) and costs about 4,000 hold
buffers. A tree of our own below
the root, with the group gates placed by load and the large groups balanced
against the small ones, is needed. The SRAM gates could take a delay buffer
to bring the macros back to the register mean. Neither was tried here.
