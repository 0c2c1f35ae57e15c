.. ==========================================================================
.. top_eco_06.rst   Sixth top ECO round, a trial: SLVT swaps and sizing in place
.. ==========================================================================

=====================================================================
Top ECO 06: round 6, a trial on the issue path
=====================================================================

The sixth round (``eco6``, ``flow/scripts/eco_top_round6.tcl`` with
``eco_top_round6_procs.tcl``, ``make top-eco-trial``) works on the
extraction of the fourth (``eco4``). Sign-off's slack check read setup
met on it for the first time (+0.8 ps), but hold and slew failed on nets
that its detailed route made again, and ``eco4`` stays the top's final
database.

1. Cause
========

Read on the extraction of ``eco4`` in an analysis session, the 57 failing
endpoints (-72.5 ps, all ``l0_operation`` bits) had two groups of start
points:

- ``result_operation[316]``, -72.5 ps, through ``hold34698`` (HB4xp67,
  128 ps). The hold cell serves the miss table's ``follower_operation``
  and ``primary_operation`` entry registers (hold 17.7 ps at FF with it);
  the issue path only shares its net. Behind it, ``result_operation[315]``
  and ``[314]`` read -63.8 and -57.4 ps through hold cells of their own,
  hidden in the path reports by the many paths of bit 316.
- the lane id bits of lane 2's transport registers
  (``record_data[283:272]``), -53.5 ps: their gated clock arrives at
  818 ps against 651 ps at the L0 registers.

From the arbiter's ``_108_`` to the L0 data pins every path shares a
select tree of four BUFx6f and BUFx24 stages and an AO222, OR3 and OA221
per bit, about 470 ps. The cells of that tail and of the id compares were
mostly LVT and RVT (41 of the 268 cells on paths under 15 ps), although
the SLVT share of the top is 13.6% against a limit of 32%. The L0
multiplexer column has no free site, so the fifth round's larger buffers
were legalized away from their loads (top ECO 05).

The three slew pins lay at the end of nets whose round-4 repeaters had
been put halfway on the straight line from driver to load, over a lane,
and legalized up to 36.7 um away. The nets run along the channels: from
the east channel into the strip under lane 3 (``ring_in_frame``, 223 um),
from the east channel into the strip between lanes 3 and 2
(``scan_in[3]``, 116 um), and up the middle channel (169 um).

2. Changes
==========

.. table:: Steps of the sixth round

   ======================== ======================================================================
   Step                     Edit
   ======================== ======================================================================
   Hold cells               each load of a hold cell with setup slack under 15 ps moves to the
                            hold cell's input net (18 loads); a hold cell left without loads is
                            deleted after the timing work
   SLVT                     every editable cell on a path under 15 ps (300 paths an endpoint,
                            registers included, hold and clock cells excluded) becomes its SLVT
                            flavour, pass after pass (170 cells in four passes)
   Sizing in place          the 150 cells of worst output slack on paths under 15 ps try the
                            smallest and the largest stronger master of their function that fits
                            in the free span of their row; each keeps the better when it gains
                            (41 sized)
   Extraction               every net back on the extraction, the nets whose pins changed on the
                            estimate, after a whole estimate that sets the estimator afresh
   Long nets                repeaters along the channels for nets over 300 ps, each at the free
                            place nearest its point on the L-shaped route with fewer points over
                            a macro
   Hold                     hold at the pin, in two passes, as in the fourth round
   ======================== ======================================================================

A swap between flavours keeps footprint and pins (the L, R and SL LEF
macros differ only in their implant layers), so the swapped cells neither
move nor have their nets routed again, and their nets keep the extraction.
The round's net signatures and its list of edited cells are blind to the
flavour. Cells sized in place keep the extraction of their nets too; the
router makes those nets again.

3. Results
==========

The round's own summaries, on the extraction of ``eco4`` with the changed
nets estimated (the round's log, ``eco.log`` of variant ``eco6``):

.. table:: Round 6 before its route

   ===================== ========== ============================ =============
   After                 Setup (ps) Hold SS/TT/FF (ps)           Slew > 320 ps
   ===================== ========== ============================ =============
   start (``eco4``)      -72.5      +17.7 / +16.5 / +12.1        3
   hold cell loads       -62.4      -42.6 / -26.3 / -24.3        3
   SLVT                  -1.4       -42.6 / -26.3 / -24.2        3
   sizing in place       +15.6      -42.6 / -26.3 / -24.2        3
   repeaters             +15.6      -42.6 / -26.3 / -24.2        0
   hold at the pin       +15.6      +14.3 / +16.2 / +12.1        0
   ===================== ========== ============================ =============

Hold at the pin gave 95 endpoints and then 9 a delay cell each (106
cells); three hold cells were left without loads and deleted. Port skew
stayed at 54.7 ps. The four channel repeaters were legalized 0.0 um from
their places. 151 cells were placed and 259 nets made again.

The detailed route stopped at its second iteration (26 markers) on a pin
without access point (DRT-1231,
``g_entry[1].primary_operation[312]`` SI). The round moved its own cells
within 3 um of the pin 2 um off and routed again; the restarted route
began with 11,787 markers and ended, after 57 iterations, with 16 (cut
spacing on V4 to V6 and shorts on M2 and M3, on 14 signal nets).

Sign-off's slack and electrical checks on ``eco6`` (``signoff run
--only slack,electrical``, its own folder, -j 4, 210 s each):

.. table:: Sign-off checks on the sixth round

   ============== ==================================================================
   Check          Result
   ============== ==================================================================
   Setup          +0.8 ps (func and shift, SS): met on every endpoint
   Hold           -36.2 ps at FF, ``scan_in[19]`` to ``u_ring_reset_sync/meta`` SI,
                  4 endpoints (-16.1 ps at SS)
   Slew           51 pins over 320 ps at SS (54 at FF), worst
                  ``u_lookup/place7615/A`` 417.1 ps at SS: all but one are loads of
                  ``place7616``, which the round sized from BUFx6f to BUFx10 in place;
                  none is a lane pin
   ============== ==================================================================

The stock final report of the variant read setup -1.4 ps. The setup path
is closed by the round's edits; the hold and slew misses lie on nets that
the route made again. The select net of ``place7616`` was among the 259
nets made again, since its driver changed size, and its new route, after
the restart, loads 75 pins through far more resistance than the
extraction that the round had kept for it. The scan input into the ring
reset synchronizer missed hold by 36.1 ps in the same way on the trial of
top ECO 04.

4. Findings
===========

- An SLVT swap is the cheapest edit on a routed block: 170 cells took the
  issue path from -62.4 ps to -1.4 ps without moving a cell or a wire.
- A cell sized in place still changes its pins, so its nets are routed
  again and their extraction is not kept. A size whose pins match, or a
  route that keeps the old wires of such nets, is needed before its
  estimate can be trusted.
- A restart of the detailed route after DRT-1231 reworks most of the
  die. The restart should destroy only the wires of the nets that it
  moves and keep the rest.
- Next: take the SLVT swaps and the hold-cell loads alone (no sizing) with
  the channel repeaters, route with the old wires kept, and size only
  cells whose pins match.
