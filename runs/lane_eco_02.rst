.. ==========================================================================
.. lane_eco_02.rst   Lane ECO on the routed database, second attempt
.. ==========================================================================

==================================================
Lane ECO 02: clean route, hold and port skew open
==================================================

1. Run
======

``make lane-eco`` starts again from the routed base lane
(``base/6_final.odb``). This time it reads the SPEF of the lane's own
sign-off run at every corner, after checking that this run read the same
base database. Nets touched by an edit are estimated from placement and
every other net keeps its extracted values, so the session starts from the
misses that sign-off reported:

.. code-block:: text

   Before    setup 7.7  hold -8.4  slew SS > 320: 57  clock slew TT > 60: 34 (worst 279.6)
             port skew SS 64.8 (u_ingress/port_valid_q$_DFF_P_/CLK)

The slew count includes the driver pin that sign-off leaves out of its 56.
The round-constant registers of the SHA-256 units carry a slash in their
names, which the SPEF reader splits, so about 250 of their pins keep only
partial parasitics in the session. Sign-off reads them in full.

2. Causes
=========

2.1 Clock slew and port skew
----------------------------

The register group behind the ``regs`` clock gate holds 21 registers that
lie all over the die. These are the ingress and ring-node control registers
on the west edge, ``reset`` at the bottom, the egress valid registers on the
east edge and the read flags of the three staging units. The tree builder
gave the group two leaf buffers (BUFx12), and each leaf net runs over
100 um. ``u_ingress/port_valid_q`` sits at (4.3, 129.1), 45 um from its
leaf buffer at (38.0, 109.9), on a net with 35 fF of wire. Its clock
arrives with 275 ps of slew at TT and 64.7 ps after the mean at SS, and
most of that delay lies in the leaf wire. ``port_ready_q`` and ``ready_q``
stand within 0.1 ps of it.

The other clock slew misses have simpler causes. The leaf buffer of the
``control_clk`` group of context 0 stands 23 um from its 16 sinks (up to
140 ps), and ``schedule_q[97]`` of context 0 hangs on a level-3 net of its
tree rather than on a leaf (103 ps).

2.2 Signal slew and hold
------------------------

The 56 slew misses lie on seven nets whose drivers, mostly placement
buffers, stand 20 to 30 um from their loads. The flow judged these nets on
estimates and did not see them. The hold misses are scan hops between units
at FF.

3. Fix
======

Each clock edit below moves a set of sinks behind a new BUFx4 at their
centre. The port registers of the ``regs`` group and ``reset`` hang one
level up, on ``clknet_0_clk_regs``, because a buffer below the leaves still
arrived 50 to 60 ps late in the session.

.. table:: Clock edits

   ============================ ============================ =====
   New buffer                   Driven from                  Sinks
   ============================ ============================ =====
   ``clk_regs_port_split``      ``clknet_0_clk_regs``        10
   ``clk_regs_reset_split``     ``clknet_0_clk_regs``        1
   ``clk_regs_staging0_split``  ``regs`` leaf 1_1            2
   ``clk_regs_staging12_split`` ``regs`` leaf 1_0            4
   ``control_clk_split``        ``control_clk`` leaf 1_1     16
   ============================ ============================ =====

The sinks of ``clk_regs_port_split`` are the three ingress port registers,
``register_ack_q``, four ring-node registers and both stages of the request
synchronizer. The second stage came from the other leaf, so the pair stays
on one net. ``schedule_q[97]`` moves to leaf 55 of its own tree.

``repair_design`` then added 4 buffers. A BUFx6f beside the driver took the
far loads of each net still over 300 ps at SS (14 nets).
``repair_timing -hold`` with a margin of 12 ps added 153 HB4 cells, to leave
room for the 4 to 6 ps that a block loses in flat timing. No cell was
resized or removed.

The 61,811 unchanged cells were locked, so ``detailed_placement`` (one free
site each side) moved only the 176 new cells, by 19.8 um at most. The 346
nets whose pins changed or moved lost their wires ahead of the incremental
global route and the detailed route.

4. Route
========

The first detailed route stopped in its third pass on the same pin as
ECO 01 (DRT-1231). The script destroyed that net's wires and started again:

.. code-block:: text

   [ERROR DRT-1231] Pin g_context\[1\].u_context/u_sha256/work_q\[158\]$_DFF_P_/SE does not have access point

The second route went from 15,221 markers to 2,214, 1,634 and 673, and
stood at 623 from the sixth pass to the 64th:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4
   Metal Spacing      262    348      4      2
   Recheck              0      2      1      0
   Short                0      3      0      1

Of these 623 markers, 616 involve one of the 230 clock trunk nets that
carry a CTS non-default rule (double spacing), and 571 put such a net
against a VDD or VSS rail. Most trunks were not touched by the ECO, and the
first route already showed the 262 M1 markers after its first pass.
Sign-off holds these nets to the LEF's spacing, and its routing, DRC and
LVS checks pass. The markers are therefore the rule's and no layout fault,
but the route is not clean by the router's count.

The whole target took 89 min with 6 threads. Of this, loading, edits and
repairs took 5 min, the stopped route 30 min, the second route 50 min, and
the stock report and GDS 3.5 min.

5. Result
=========

Sign-off ran on the ECO database with the lane's configuration, pointed at
the ``eco`` files and limited to the checks below. Its verdicts were PASS
for routing, DRC, LVS, parasitics and electrical, and FAIL for slack and
clocks. The DRC deck ran on 49 of the die's 242 windows.

The table compares the base lane's sign-off run with the ECO database.

.. table:: Sign-off figures before and after the ECO

   ================================= ================ ================
   Figure                            Base (run 02)    ECO
   ================================= ================ ================
   Setup WNS SS / TT / FF (ps)       7.7 / 126 / 174  5.8 / 126 / 174
   Hold WNS SS / TT / FF (ps)        20.6 / 10.8 /    18.1 / -3.0 /
                                     -8.4             -17.6
   Hold misses at FF                 5                5
   Slew pins over 320 ps at SS       56 (374.7 ps)    0 (285.9 ps)
   Clock pins over 60 ps at TT       34 (279.6 ps)    0 (57.1 ps)
   Port skew at SS (ps, 55.6 max)    64.7, 2 over     58.2, 3 over
   Router markers                    0                623
   Routing, DRC, LVS checks          pass             pass
   ================================= ================ ================

The new misses come from one edit. Hanging two far buffers on
``clknet_0_clk_regs`` gave that net 33 fF of routed wire, against about
15 fF in the placement estimate. ``clkbuf_1_0__f_clk_regs`` now sees its
input about 40 ps later, and its whole leaf moved late with it:

.. code-block:: text

   u_egress/out_valid_q$_SDFF_PP0_/CLK                   SS 458.8  mean 400.5  +58.3
   g_context[1].u_context/u_staging/read_end_q$_DFF_P_   SS 497.4             +97.0

The three egress registers break the port skew limit at SS. The staging read
flags of contexts 1 and 2 capture late, which gives the five hold misses at
FF (``read_end_q`` and ``read_pending_q``, worst -17.6 ps).

6. Open items
=============

The ECO database is not adopted. The base lane and its entries in
``signoff/pending`` stand. The following was left undone or unchecked:

* hold at FF (-17.6 ps, 5 endpoints) and TT (-3.0 ps, 2 endpoints),
* port skew at SS (58.2 ps on the three egress registers),
* the 623 router markers on the non-default-rule trunks,
* the function, power, IR, placement and constraint checks, which were not
  run on this database,
* the DRC deck on the 193 windows that it did not draw.

The next round should drive the west and bottom buffers of the ``regs``
group from a buffer of their own at the group's root, so that
``clknet_0_clk_regs`` keeps its short wire. It should also repair hold once
more on the routed database, from its own sign-off SPEF, ahead of the final
route.
