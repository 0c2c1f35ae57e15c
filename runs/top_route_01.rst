.. ==========================================================================
.. top_route_01.rst   Top global and detailed route, final and GDS
.. ==========================================================================

==================================================
Top route 01: clean route, setup open at the ports
==================================================

1. Global route
===============

The top was routed from the clock-tree database of top clock tree 01 with
``make top-route``, whose steps run on the previous database alone, since
the flow's own targets went back to synthesis after the flow SDC changed.
``global_route_pre_top.tcl`` leaves 0.65 of M2, 0.45 of M3 and 0.15 to
0.20 of M4 to M7 to the detailed router. The route had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              453044        117599           25.96%             0 /  0 /  0
   M3              924056        314628           34.05%             0 /  0 /  0
   M4             1054566        141068           13.38%             0 /  0 /  0
   M5             1226036        361364           29.47%             0 /  0 /  0
   M6             1725133        250901           14.54%             0 /  0 /  0
   M7             2661349        125572            4.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 850995 um

The repair after global route first held at -121.9 ps for 630 iterations on
the ``im_req_ready`` paths, and again for 670 iterations with its reach cut
to the worst 5% of endpoints. Both runs were stopped. The third run takes
setup repair only below -150 ps at this stage (``SETUP_SLACK_MARGIN``), so
that hold repair runs: 501 hold buffers for 365 endpoints, after which the
global-route report read setup -149.0 ps (TNS -28,964 ps, 333 endpoints) and
no hold violation.

2. Detailed route and final
===========================

Detailed routing on 8 threads converged to zero markers in 54 min 10 s.

.. table:: Top detailed-route markers by pass

   ======== ======== ======== ======== ======== ======== ========
   Pass 0   Pass 1   Pass 2   Pass 3   Pass 4   Pass 5   Pass 6
   ======== ======== ======== ======== ======== ======== ========
   12,184   1,252    685      25       3        3        0
   ======== ======== ======== ======== ======== ======== ========

The route step took 71 min 10 s and the final report with the GDS 4 min
46 s. The GDS holds the lane's base route. The final report, extracted, read
setup -141.6 ps at SS (TNS -23,977 ps, 325 endpoints), 73 hold endpoints and
36 slew violations, on 110,189 um2 of cells and macros (79% of the core).

The first sign-off run stopped at once in the netlist checks, because four
delay stages of the lane trunk had the names of their own nets
(``clk_lanes_delay_N``), which Yosys refuses. The clock hook now names them
apart. The routed database was renamed in place and its DEF, netlist and GDS
written again, which moved no shape.

3. Setup misses
===============

Of the 327 endpoints that miss setup at SS after extraction, 318 are bits of
the L0 operation register. Their path runs from the last result register
through the miss table's hold check, the issue checks and the arbiter into
the select of the 300-bit operation mux:

.. code-block:: text

   632.7  632.7   clock network delay (propagated)
     0.0  632.7 ^ u_lookup/u_pipeline/result_entry[0]$_DFF_P_/CLK
   129.8 1689.1 v u_lookup/_2772_/Y (AND2x2_ASAP7_75t_SL)
     0.1 1804.3 v u_lookup/u_pipeline/l0_operation[231]$_DFF_P_/D
   582.2 1693.2   clock network delay (propagated)

About 1,100 ps of logic and wire lie between the two registers, and the
capture register is clocked 50 ps before the launch. Placement with ideal
clocks read -17.2 ps on the same path. The other misses are eight paths from
``im_req_ready`` into request-queue gates and two transport registers of
the lane ports. Both need RTL changes (design specification, section 12).

4. Sign-off run
===============

``signoff run signoff/dedup_top.toml -j 6 --record`` on this database took
40 min 45 s and ended SIGNOFF FAIL: 22 checks passed, among them DRC (no
marker outside the classes that stock blocks share), LVS, routing, grid,
equivalence, RTL match, gate-level simulation, bench, coverage, mutants and
power (134.1 mW at TT). The misses were:

.. table:: Top sign-off misses

   =========== ==========================================================================
   Check       Miss
   =========== ==========================================================================
   slack       setup -141.6 ps at SS (327 endpoints, TNS -24.05 ns), hold -29.6 ps at FF
               (282 endpoints), -49.0 ps at SS (2), -31.8 ps at TT (63)
   electrical  36 pins over 320 ps of slew at SS (worst 441.9 ps)
   clocks      9 of 1,034 port registers more than 55.6 ps from the mean at SS (worst
               103.5 ps), 25 clock pins over 60 ps at TT (worst 138.0 ps)
   ir          2.24% on VDD and 2.06% on VSS against 1.5%, worst over ``u_lane1``
   levels      the lane's own run is OPEN
   structure   216 constant and 412 unread bits of the index interface not listed
   crossings   the ring node's registered outputs named differently at the top
   =========== ==========================================================================

The last two were mended in the configuration, and a run of those two checks
alone (``--only structure,crossings``) then passed. The others stand in
``signoff/pending``.
