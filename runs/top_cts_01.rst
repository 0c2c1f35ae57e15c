.. ==========================================================================
.. top_cts_01.rst   Top clock tree balanced against the lanes
.. ==========================================================================

==================================================
Top clock tree 01: lanes on a trunk of their own
==================================================

1. Builder alone
================

The first tree was built from the second top placement (the index fill
port registered at its pin, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) with
the stock builder and the lanes' ``clk`` pins on the net. The builder put
the four lanes and the top's clock gates on one macro tree and balanced the
top's registers to the latest lane register of the views
(``max_clock_tree_path``, 476.6 ps at SS). Measured at SS on placement
parasitics, in a session of our own:

.. code-block:: text

   ARRIVAL u_lane0/clk 545.694153
   ARRIVAL u_lane1/clk 526.936218
   TOPFLOPS n=11085 min=1012.675476 max=1178.271973 mean=1071.002468534503

The repair after the tree then read -525.7 ps with 10,297 endpoints over,
and made no progress in 660 iterations, so the run was stopped.

2. Own lane trunk
=================

``cts_pre_top.tcl`` takes the lanes' ``clk`` pins off the net before the
builder runs, so that the tree serves the top's registers, gates and SRAM
gates only. ``cts_top.tcl`` then builds the lanes' trunk, a BUFx12 root at
the centre of the four pins and a BUFx12 branch for each lane row, and
compares the mean late arrival at the top's registers with the lanes' pin
arrival plus their own mean insertion delay. The lane views record that
delay at each corner (370.1 ps at SS from the routed lane). The early side
takes BUFx4 stages at its root beside the clock port.

The first run of the hook left 39 stages unconnected on the port net, since
each stage after the first looked for the lanes' root on the port net,
where it no longer was. Their load slowed the whole tree. With the chain
fixed, four stages closed the gap:

.. table:: Balance at SS, placement parasitics (ps)

   ======================= ========= =============== ===============
   Figure                  Before    After, 39 open  After, fixed
   ======================= ========= =============== ===============
   Lane registers, mean    643.8     724.1           703.8
   Top registers, mean     772.5     782.9           701.9
   Gap                     -128.8    -58.8           +1.9
   Stages on the lane root 0         40              4
   ======================= ========= =============== ===============

3. Repair
=========

Before repair the worst setup path ran from ``im_req_ready`` into the enable
of the misses counter's clock gate (-153.7 ps). The flow SDC leaves
``scan_en`` and ``test_mode`` free, so that the shift paths are repaired for
hold; their own paths to every scan flop and lane then failed setup at the
functional clock by up to 306 ps. Sign-off holds both inputs constant in
each mode, so the flow SDC now sets a false path from them.

Setup repair made no progress on the remaining misses in 700 iterations and
is capped at 300 for this level (``CTS_REPAIR_ARGS``), after which hold
repair runs. The step then took 13 min 57 s.

.. code-block:: text

   [INFO RSZ-0094] Found 337 endpoints with setup violations.
   [INFO RSZ-0046] Found 13019 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1966 hold buffers.

.. table:: Top after the tree, SS and FF, placement parasitics

   ================== ===========
   Figure             Value
   ================== ===========
   Setup WNS (ps)     -148.1
   Setup TNS (ps)     -22,418
   Hold WNS (ps)      -39.2
   Hold buffers       1,966
   ================== ===========

4. Open items
=============

At this stage the worst setup paths ran from the ``im_req_ready`` and
``vd_ready`` pins, which reach the queue pointers and the enables of clock
gates in the request and verdict queues and the ring counters without a
register. The gates are clocked about 170 ps ahead of the registers they
serve, which takes that much from each such path, and 611 ps of the budget
is spent outside. Sizing cannot recover it. The routed top's misses are
mostly on the issue path instead (top route 01).

The top's own tree reaches its registers about 700 ps after the port at
SS, which is long for a 1,111 ps period. Most of it is the builder's
balancing of the gated groups against each other.
