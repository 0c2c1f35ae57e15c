.. ==========================================================================
.. top_route_02.rst   Top rebuilt on the changed RTL, place to GDS
.. ==========================================================================

====================================================
Top route 02: issue path, scan hold and port budgets
====================================================

1. Cause
========

The first top sign-off (top route 01) missed setup by 141.6 ps. Reading its
paths gave three causes besides the RTL of the issue path:

* Hold buffers sat on setup-critical nets. ``result_entry`` reached the
  miss table through an HB4xp67 of 125 ps, placed for the scan hop to the
  next flop's SI pin, which shares the net. The repair after global route
  had run with ``SETUP_SLACK_MARGIN = -150``, so hold repair could spend
  setup down to -150 ps.
* ``im_req_ready`` reached clock-gate enables, whose setup is checked at
  the gate's clock pin, about 100 ps before the registers' mean arrival from
  which the port budget counts.
* The flow SDC was written out after the tree with the port budgets frozen
  to a reference pin chosen on placement parasitics, so the repair at global
  route saw other budgets than sign-off (hold at the write-data pins into the
  lanes read -29.6 ps at FF in sign-off).

2. Changes
==========

The RTL changes are those of the design specification, section 12 (free
entry and locator checks compared ahead, the L0 mux steered by early picks,
ready pins on D-input selects only). The flow changed as follows:

* The top's grid carries its own M6 pairs over the lanes (top power grid
  01).
* A buffer stands right below each lane's clk pin. Driven over 60 um from
  the branch buffer, the pin saw 95 ps of slew at SS.
* Every scan input whose driver also has functional loads gets an
  HB1xp67 of its own (11,130 of them) before hold repair. Hold repair then
  works on the scan branch alone.
* After global route a hook rebalances the lanes, reads the flow SDC again
  so that the port budgets follow the routed tree, gives a gated group that
  misses setup on its inputs delay stages within its hold slack (useful
  skew), and repairs with the stage margins of the flow (setup 15 ps, hold
  10 ps). The stock repair at this stage is off.

A first version also delayed every gated group that arrived early to the
mean arrival after the tree. It gave the lane record registers up to five
stages, which made them launch the issue path 60 to 120 ps later and broke
hold from the first record register into the second by up to 176 ps. It was
dropped, and that run was stopped at global route.

3. Results by stage
===================

The figures of each stage are given below (flow SDC, SS setup, FF hold).

.. table:: Top route 02 by stage

   ===================== ========== ============ ========== ==========
   Stage                 WNS (ps)   TNS (ps)     Hold (ps)  Area (um2)
   ===================== ========== ============ ========== ==========
   Detailed place        0          0            -          108,510
   Clock tree, repaired  -86.9      -16,728      +9.6       108,975
   Global route          -17.2      -632         +0.8       -
   ===================== ========== ============ ========== ==========

The global-route row gives setup after the setup repair and hold after the
hold repair that follows it. Setup after the hold repair was not reported,
since the route after the repair failed (section 4).

After the tree the worst paths were scan hops into ``u_lane2`` at the
functional clock, which the flow SDC times while ``scan_en`` is free, and
``im_req_ready`` into the request queue's pin register. Before the repair
after global route the issue path read -141.0 ps, again through a hold
buffer of 125 ps on ``result_fill``:

.. code-block:: text

   0.9  747.9 ^ u_lookup/u_pipeline/result_fill$_DFF_P_/CLK
  61.5  809.5 v u_lookup/u_pipeline/result_fill$_DFF_P_/QN
 125.0  934.4 v hold25931/Y (HB4xp67_ASAP7_75t_R)
 ...
 123.5 1714.0 v u_lookup/_1445_/Y (AO22x1_ASAP7_75t_SL)
 145.5 1889.3 v u_lookup/_1446_/Y (AO221x2_ASAP7_75t_SL)
        -141.0   slack (VIOLATED)

The repair removed 14 such buffers and resized 94 cells, which took the
issue path from -140.3 ps to better than -17 ps in 20 iterations. The worst
path left is ``im_req_ready`` into ``u_request_queue/out_data``.

4. Global route after the repair
================================

The repair adds some 2,000 cells (347 by ``repair_design``, the rest hold
buffers), and legalizing them moved other cells by up to 56 um (total
displacement 14,167 um, HPWL up 3%). The stock sequence then routes the
dirtied nets incrementally. That route ran for over 45 minutes in FastRoute's
maze routing without a line of output, and the run was stopped.

A second run from the same clock-tree database routed the whole design
again after the repair. It came to the same repair result and then ended
with 20 overflows after 30 congestion iterations, with the wirelength up
from 879,503 um before the repair to 964,807 um:

.. code-block:: text

   M3              924056        333869           36.13%             0 /  1 /  2
   M4             1054566        171027           16.22%             1 /  0 /  5
   M6             1641907        263764           16.06%             1 /  0 / 11
   M7             2659893        188045            7.07%             0 /  1 /  2
   Total          7959516       1480963           18.61%             2 /  2 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

The hook now lets that route finish with its overflows and leaves them to
the detailed router, which has not been run on it. The 2,000 cells and the
legalization that follows them are the cause to remove next, for example by
placing the hold buffers into free sites without moving other cells, as the
lane ECO does.

A correction from top route 03: the moves of up to 56 um were those of new
buffers that the repair had put over a lane, not of other cells. With every
other cell locked the legalizer still moved new cells by up to 62 um. What
locking the other cells removed was the shifting of the cells around every
new one, and with it the 20 overflows.

5. Open items
=============

* The detailed route, final report, GDS and sign-off of this top were not
  reached. The top's sign-off figures remain those of run 01 on the frozen
  RTL.
* The global-route figures are on the flow's estimates and SDC, which keep
  ``scan_en`` free, so scan hops are timed at the functional clock.
* The lane views used by this run were written from the base lane. The
  views now come from the lane's third ECO round, whose clock insertion
  differs by 0.6 ps at SS.
