.. ==========================================================================
.. lane_eco_03.rst   Lane ECO in three rounds, hold and port skew
.. ==========================================================================

=======================================================
Lane ECO 03: regs root buffer and hold on routed clocks
=======================================================

1. Run
======

``make lane-eco`` now runs three rounds, each an ORFS variant. The first
round (variant ``eco``) is the one of lane ECO 02, unchanged. Its result is
a file target of make, so it is not run again while it is newer than the
base database and its scripts. Each later round takes three steps on the
routed round before:

* ``eco_lane_extract.tcl`` extracts that round in a session of its own,
  with the platform's ``rcx_patterns.rules`` and the cut resistances that
  sign-off sets.
* The round's script reads the SPEF at all three corners, makes its edits,
  places the new cells and reroutes their nets.
* The stock report and GDS steps finish the variant.

The second round (``eco_lane_round2.tcl``, variant ``eco2``) adds a buffer
at the root of the ``regs`` clock group and repairs hold. The third round
(``eco_lane_round3.tcl``, variant ``eco3``) repairs hold once more, with
every clock net extracted.

The SPEF of the extraction step equals the one that sign-off wrote for the
first round, line for line, apart from the date, the hierarchy divider and
the escaping of slashes in net names. Each round therefore opens on the
figures of sign-off. The second round opened on:

.. code-block:: text

   Before     setup 5.8  hold SS/TT/FF 18.1/-3.0/-17.6  slew SS > 320: 0  clock slew TT 57.1
              port skew SS 58.2 (u_egress/out_valid_q$_SDFF_PP0_/CLK)

The first attempt at the second round extracted in the same session as the
route. The detailed route then found connectivity breaks on 7,237 nets,
most of them untouched, reported 1.67 million markers after its first pass
and crashed. With the extraction in a session of its own, the route ran
normally.

2. Second round
===============

2.1 Cause
---------

The root net ``clknet_0_clk_regs`` is driven by ``clkbuf_0_clk_regs`` at
(51.3, 95.6). Its loads after the first round are listed below, with their
Manhattan distance from the driver.

.. table:: Loads of clknet_0_clk_regs after the first round

   ========================== ============== ==============
   Load                       Place (um)     Distance (um)
   ========================== ============== ==============
   ``clkbuf_1_1__f_clk_regs`` (38.0, 109.9)  28
   ``clkbuf_1_0__f_clk_regs`` (77.4, 99.9)   30
   ``clk_regs_port_split``    (10.6, 117.7)  63
   ``clk_regs_reset_split``   (25.8, 38.3)   83
   ========================== ============== ==============

The two split buffers of the first round carry the net's wire far from the
root, and both leaf buffers see their input late. The leaf
``clknet_1_0__leaf_clk_regs`` drives the four egress valid registers and
``clk_regs_staging12_split``. The egress registers arrived 58.2 ps after
the mean at SS, and the staging read flags of contexts 1 and 2 arrived
97.0 ps after it.

2.2 Root buffer
---------------

Three trials were run on the first round's parasitics, each with the new
nets and the root net estimated from placement. The table gives the
offsets from the mean at SS.

.. table:: Trials for the root of the regs group (ps from the mean, SS)

   ========================= ============== =============== ===============
   Trial                     Ingress ports  ``reset``       Egress valid
   ========================= ============== =============== ===============
   First round (extracted)   +43.9          +20.0           +58.2
   Both splits, BUFx4        +73.3          +63.2           -4.9
   Both splits, BUFx12       +56.6          +46.4           -4.3
   Reset split only, BUFx4   +13.1          +52.6           -2.1
   ========================= ============== =============== ===============

Moving the port split buffer made the ingress port registers late, so only
the reset split buffer moved, behind a new BUFx12 (``clk_regs_reset_root``)
beside the root driver. The session then showed 42.7 ps of port skew and
+10.4 ps of hold at FF.

2.3 Hold, placement and route
-----------------------------

``repair_timing -hold`` with a margin of 15 ps found 181 endpoints below
it and added 181 HB4 cells (its message counts 171). No cell was resized
or removed. The session then read:

.. code-block:: text

   After hold repair    setup 5.8  hold SS/TT/FF 23.1/20.8/15.0  slew SS > 320: 0  clock slew TT 57.1
                        port skew SS 42.7 (g_context[1].u_context/u_sha256/schedule_q[366]$_DFF_P_/CLK)

Unchanged cells were locked, and ``detailed_placement`` moved the 182 new
cells, by 23.0 um at most. The 360 nets whose pins changed or moved lost
their wires ahead of the incremental global route and the detailed route.

2.4 Outcome
-----------

Sign-off on ``eco2`` passed clocks, with 51.1 ps of port skew, but hold at
FF still failed by 12.6 ps on three staging read flags of context 1. The
rerouted root net came out far longer than its estimate, so the gain was a
fraction of what the session showed:

.. code-block:: text

                                         first round   second round
   clkbuf_0_clk_regs/Y load (fF)         37.3          32.2
   clkbuf_1_0__f_clk_regs stage, FF (ps) 78.0          73.4
   u_egress/out_valid_q CLK, SS (ps)     458.8         451.8

3. Third round
==============

No clock net changes in the third round, so every clock arrival in the
session is the extracted one. It opened on the figures of sign-off for
``eco2``. ``repair_timing -hold`` with a margin of 15 ps found 23 endpoints
below it and added 30 HB4 cells. ``detailed_placement`` moved them by
25.8 um at most, and 58 nets were rerouted.

.. code-block:: text

   Before               setup 5.4  hold SS/TT/FF 23.4/2.8/-12.6   port skew SS 51.1
   After hold repair    setup 5.4  hold SS/TT/FF 23.4/21.1/15.0   port skew SS 51.1

4. Router markers
=================

The base route ended with no markers, while both routes of the first round
stopped at 623, of which 616 lay on untouched clock trunks with the CTS
double-spacing rule. The shapes under these markers are the same in the
base database and in the first round. On ``clknet_0`` of the ``end_clk``
gate of context 0, unit 8, for example, the wire decoder shows the same
paths in both, and its two markers lie between the VIA12 and VIA23 stack at
its driver pin and the VSS rail.

The router writes the via stack at each pin of a trunk without the rule
(the rule is tapered at the pin), and the trunk's wires with it:

.. code-block:: text

   PATH(0) M3  RULE CTS_NDR_81  pt 9981 161340  techvia VIA34
   PATH(0) M1                   pt 9981 161505  techvia VIA12
   PATH(0) M2                   pt 9981 161505  techvia VIA23

A route that starts from the database reads these vias back as part of a
net that carries the rule, and holds them to double spacing against the
rails beside the pin. This would explain why the base route, which placed
these vias itself, ended clean, and why the first round did not mend them
in 64 passes.

The later rounds therefore take the rule off every trunk that they do not
reroute (229 in the second round, 231 in the third) for the length of the
detailed route, and put it back afterwards. Sign-off holds these nets to
the LEF's spacing in any case. The first round's route had stood at 623
markers from its sixth pass to its 64th. The table gives the markers of
the later routes after each pass.

.. table:: Router markers after each pass

   ============== ======= ======= ======= =======
   Round          Pass 0  Pass 1  Pass 2  Pass 3
   ============== ======= ======= ======= =======
   Second         528     25      6       0
   Third          103     1       0       -
   ============== ======= ======= ======= =======

The second round's first pass showed no M1 markers, against 262 in the
first round.

5. Result
=========

Sign-off ran on each later round with the lane's configuration, pointed at
the round's files and limited to slack, electrical, clocks, parasitics,
routing, DRC and LVS. On ``eco3`` all seven passed. The DRC deck ran on 49
of the die's 242 windows.

The table compares the base lane's sign-off run with the three rounds.

.. table:: Sign-off figures of the base lane and the ECO rounds

   =============================== ============ ============ ============ ============
   Figure                          Base (02)    First        Second       Third
   =============================== ============ ============ ============ ============
   Setup WNS SS (ps)               7.7          5.8          5.4          5.4
   Setup WNS TT / FF (ps)          126 / 174    126 / 174    113 / 165    114 / 165
   Hold WNS SS (ps)                20.6         18.1         23.4         23.3
   Hold WNS TT (ps)                10.8         -3.0         2.8          21.0
   Hold WNS FF (ps)                -8.4         -17.6        -12.6        12.5
   Hold misses at FF               5            5            3            0
   Slew pins over 320 ps at SS     56           0            0            0
   Clock pins over 60 ps at TT     34           0 (57.1)     0 (57.1)     0 (57.1)
   Port skew at SS (55.6 max, ps)  64.7         58.2         51.1         51.1
   Router markers                  0            623          0            0
   Routing, DRC, LVS checks        pass         pass         pass         pass
   =============================== ============ ============ ============ ============

The worst hold path at FF on ``eco3`` runs from ``work_q[0]`` to
``hash_q[2]`` in the SHA-256 unit of context 2. The session had repaired
to 15.0 ps, so the routed hold buffers cost 2.5 ps against their estimate.

A full sign-off run on ``eco3`` then passed 27 checks, among them gatesim,
equivalence, mutants, power and IR, and found six not applicable. Its
verdict was FAIL for one reason alone: the record check found no row for
the run in ``runs/signoff.csv``, which only a run with ``--record`` writes.
That run was not made.

6. Run time
===========

The later rounds ran with 6 threads. The table gives the time of each step
in minutes.

.. table:: Run time of the later rounds (min)

   ============================== ======== ========
   Step                           Second   Third
   ============================== ======== ========
   Extraction                     0.3      0.3
   Loading, edits and hold repair 2.2      1.9
   Placement and global route     0.6      0.7
   Detailed route                 13.6     12.7
   Stock report and GDS           3.6      3.6
   Whole round                    20.3     19.2
   ============================== ======== ========

The detailed route spends about 6 minutes in each of its first two passes
over the whole die, however few nets changed.

7. Open items
=============

The lane's sign-off configuration, its checks and the top's views and GDS
of the lane now name ``eco3``, and ``make signoff`` runs ``lane-eco`` after
the lane's final step. The first round then read the SPEF of the base
database's sign-off run. The make target now extracts the base database
itself with ``eco_lane_extract.tcl``, whose SPEF equals sign-off's apart
from its date, hierarchy divider and escaped slashes, and the chain has not
been run from the base database in that form. The following was left undone
or unchecked:

* The first round was not changed. Moving the reset split buffer to the
  group's root inside it would have saved a round, but its rerun costs
  about 90 minutes. A run of ``make lane-eco`` from the base database
  therefore takes three rounds, about 130 minutes in all. The first
  round's result of lane ECO 02 was reused here, as make found it up to
  date.
* The clean routes of the later rounds rest on taking the rule off the
  untouched trunks during the route. New wires beside those trunks were
  held to the LEF's spacing only. The cause given in section 4 is read
  from the database and the router's markers, not from its source.
* Hold at FF is 12.5 ps, 2.5 ps less than the margin that the session
  repaired to. Setup at SS is 5.4 ps, against 7.7 ps on the base lane.
* The trials of section 2.2 estimated the rerouted root net from placement.
  They showed about 60 ps of gain at the egress registers, where sign-off
  found 7 ps.
* The DRC deck ran on 49 of the die's 242 windows.
* The full sign-off run of the round had no row in ``runs/signoff.csv``,
  so its record check failed. Once ``eco3`` was adopted, lane sign-off run
  03 failed only on the pending rows that the ECO had left with nothing to
  cover, and run 04 after their removal passed with 27 checks (SIGNOFF
  PASS, recorded).
