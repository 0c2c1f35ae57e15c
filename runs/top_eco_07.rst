.. ==========================================================================
.. top_eco_07.rst   Seventh top ECO round: clone, SLVT, port skew, hold
.. ==========================================================================

=====================================================================
Top ECO 07: round 7 on the sixth round's route
=====================================================================

The seventh round (``eco7``, ``flow/scripts/eco_top_round7.tcl`` with
``eco_top_round7_procs.tcl``, ``make top-eco``) works on the extraction
of the sixth (``eco6``), whose setup sign-off had met at +0.8 ps. It mends
what the sixth round's restarted route broke: hold on the ring clock, one
select net over the slew limit, the port skew of the fill buffer's pin
registers, and the 16 router markers.

1. Cause
========

Read on sign-off's own parasitics of ``eco6`` (SS and FF, in analysis
sessions of OpenSTA on sign-off's SPEF and the functional SDC):

- **Slew.** The L0 select net ``u_lookup/net7615`` (BUFx10
  ``place7616``, 75 loads, 68 fF) ran 74 um up the L0 column, from its
  driver at y = 219 um to ``place7615`` at y = 293 um, on M2 and M3 (141
  and 130 wire segments, 22 on M4). Its far pins read up to 417.1 ps at
  SS, and the critical path spent 211 ps from ``place7616`` to
  ``place7615``.
- **Hold.** The ring clock's split cluster that clocks
  ``u_ring_reset_sync``, ``ring_data_q`` and ``ring_frame_q`` arrived
  40 ps later against the input budget's reference register than on
  ``eco4`` (139 against 99 ps at FF), and the data path from
  ``scan_in[19]`` was 20 ps shorter: -36.2 ps against +24.1 ps on
  ``eco4``.
- **Port skew.** The fill buffer's 96 pin registers, behind a useful-skew
  delay stage ahead of their clock gate, lay 59.7 to 64.7 ps after the
  mean arrival (limit 55.6 ps); on ``eco4`` the worst was 54.7 ps. Their
  data pins had 21.5 ps of setup slack.
- **Markers.** The 16 markers (cut spacing on V4 to V6, shorts on M2 and
  M3) lay on 17 signal nets in the miss table and pipeline between x =
  237 and 268 um.

2. Changes
==========

.. table:: Steps of the seventh round

   ================= =========================================================================
   Step              Edit
   ================= =========================================================================
   Markers           the signal nets named by the sixth round's router markers are made
                     again, so that the router routes them from new guides (17 nets)
   Driver clones     a net over 300 ps at SS with a single-input driver gets a clone of the
                     driver for the farther half of its loads, at the free place nearest
                     their centre, fed from the driver's input net; kept when the slack
                     through both drivers is no worse and the load slew falls under 300 ps
   Long nets         repeaters along the channels for nets still over 300 ps, as in the
                     sixth round
   SLVT              setup-path cells under 15 ps and the registers that capture them
                     become SLVT (same footprint and pins)
   Port skew         a port register later than 50 ps behind a useful-skew delay stage has
                     the stages from that delay down to its clock pin swapped to SLVT, top
                     down, until it lies within 50 ps; undone if setup falls under 5 ps
   SLVT              the same swaps again for the paths that the earlier clock now shortens
   Hold              hold at the pin, in two passes, as in the sixth round
   ================= =========================================================================

3. Results
==========

The round's own summaries, on the extraction of ``eco6`` with the changed
nets estimated (the round's report, ``eco.rpt`` of variant ``eco7``):

.. table:: Round 7 before its route

   ===================== ========== ====================== ============= ==========
   After                 Setup (ps) Hold SS/TT/FF (ps)     Slew > 320 ps Port skew
   ===================== ========== ====================== ============= ==========
   start (``eco6``)      +0.8       -16.1 / -29.5 / -36.9  51            64.7 ps
   driver clone          +6.2       -16.1 / -29.5 / -36.9  1             64.7 ps
   channel repeaters     +6.2       -16.1 / -29.5 / -36.9  0             64.7 ps
   SLVT                  +15.5      -16.1 / -29.5 / -36.9  0             64.7 ps
   port skew             +8.1       -16.1 / -29.5 / -36.9  0             49.0 ps
   SLVT again            +13.9      -16.1 / -29.5 / -36.9  0             49.0 ps
   hold at the pin       +13.9      +18.9 / +17.4 / +12.0  0             49.0 ps
   ===================== ========== ====================== ============= ==========

The clone of ``place7616`` took 38 of the 75 loads and ``place7615``;
the load slew fell from 417.1 to 79.6 ps on the estimate. Five channel
repeaters were legalized 0.0 um from their places. 11, then 7 cells and 1
capture register became SLVT; the port-skew step swapped the useful-skew
delay stage of the fill buffer's pin gate (BUFx4) and the gate itself
(ICGx1). Hold at the pin gave 161 endpoints a delay cell each (164
cells). 170 cells were placed and 351 nets made again.

The detailed route stopped in its first iteration, at 70% with 249
markers, on a pin without access point (DRT-1231,
``u_lookup/u_pipeline/forward_row[35]`` SE), 2.2 um from the pin on which
the sixth round's route had stopped, in the densest rows of the miss table
and pipeline, where that route had left its shorts. No cell of this round
stood within 3 um, so the round moved the flop itself to the nearest free
place, made its five nets again and routed again. The restarted route
began with 12,002 markers, fell to 275 in four iterations and stayed at
249 for the 60 after (shorts on M2, M3 and M6, end-of-line keep-outs and
cut spacing, many on the nets of this round's repeaters and clone); the
route took 56 min, the round about 120 min.

Sign-off's slack, electrical and clock checks on ``eco7`` (``signoff run
--only slack,electrical,clocks``, its own folder, -j 4):

.. table:: Sign-off checks on the seventh round

   ============== ==================================================================
   Check          Result
   ============== ==================================================================
   Setup          +12.7 ps (func, SS), ``im_fill_data[1]`` to
                  ``u_fill_buffer/pin_fields[1]``; TT +127.0 ps, FF +177.9 ps;
                  shift +886.8 ps
   Hold           +10.1 ps at FF (+18.9 at TT, +20.9 at SS), the same in shift
   Slew           1 pin over 320 ps at SS, ``u_lookup/u_pipeline/u_memories/place9013/A``
                  332.4 ps, on a net with router markers
   Clocks         pass: port skew 48.3 ps at SS (limit 55.6 ps), 0 of 1,033 port
                  registers over; clock slew 53.4 ps at TT (limit 60 ps)
   ============== ==================================================================

The slack check failed only on its pending row, which has nothing left to
fail on this database. The stock final report of the variant read setup
+19.2 ps. The routing and DRC checks were not run on ``eco7``: its 249
markers fail them.

4. Marker route (``eco7r``)
===========================

``flow/scripts/eco_top_markers.tcl`` (variant ``eco7r``) read the 249
markers of the round's route, made their 154 signal nets again, and
routed them in a session of its own: the first detailed route began with
2,034 markers and ended after four iterations with none (44 min, peak
27.4 GB; the variant about 55 min with its report and GDS). No net was
left without wires. The stock final report read setup +20.8 ps.

Sign-off's slack, electrical, clock and routing checks on ``eco7r``
(``signoff run --only slack,electrical,clocks,routing``, its own folder,
-j 8):

.. table:: Sign-off checks on the marker route

   ============== ==================================================================
   Check          Result
   ============== ==================================================================
   Setup          +18.0 ps (func, SS), ``im_fill_data[1]`` to
                  ``u_fill_buffer/pin_fields[1]``; TT +127.3 ps, FF +177.4 ps;
                  shift +898.6 ps
   Hold           +7.1 ps at FF, ``reply_q[27]`` to the ring node's
                  acknowledge synchronizer (+17.7 at TT, +20.7 at SS), the same
                  in shift
   Slew           no pin over 320 ps at any corner
   Clocks         pass: port skew 48.5 ps at SS (limit 55.6 ps), 0 of 1,033 port
                  registers over; clock slew 53.4 ps at TT (limit 60 ps)
   Routing        pass: no open, no short (nets with a non-default rule held to
                  the LEF's spacing)
   ============== ==================================================================

The slack and electrical checks failed only on their pending rows, which
have nothing left to fail on ``eco7r``. DRC, LVS, IR drop, power, the
function checks and the whole sign-off were not run on it, nor flat
timing, scan, the targets or the hand-off views.

5. Findings
===========

- A clone of a select net's driver for its farther loads mends a long
  net on thin layers without a stage: slew 417.1 to 79.6 ps and setup
  +5.4 ps on the estimate.
- SLVT swaps of a useful-skew delay stage and its clock gate move a late
  register group earlier with no wire change: port skew 64.7 to 49.0 ps
  on the estimate, 48.3 ps at sign-off.
- A detailed route restarted in the same session after DRT-1231 stalls
  (249 markers), while a first route of the marked nets in a session of
  its own ends clean in four iterations. The DRT-1231 pins of the sixth
  and seventh rounds lie 2.2 um apart in the same dense rows.
- Flat timing with the mode SDCs counts the top's port budgets from the
  mean over every register, the lanes' among them (812.2 ps at SS against
  786.1 ps for the top's own). The hand-off SDC names the top register
  that sign-off chose at the top's mean, and is what chip integration
  reads.

6. Final database and sign-off (top sign-off run 08)
====================================================

``eco7r`` became the top's final database (``TOP_FINAL_RESULTS``, the
sign-off configuration, the hand-off, flat timing, scan and target
scripts). The first whole sign-off on it stopped in ``structure`` and
``crossings``: Yosys refused the netlist, since the round's driver clone
and its output net were both named ``clone_round7_1``, and Verilator
refused it in the scan check for the same reason. A names step
(``flow/scripts/eco_names.tcl``, in the rule of ``eco7r`` after the marker
route) renamed the net to ``clone_round7_1_out`` with no other change,
and the variant's report and GDS were made again (6 min). The round's
clone procedure now names its net so.

Top sign-off run 08 (``signoff run signoff/dedup_top.toml -j 8
--record``, 46 min, 2,690 s of it in DRC, beside the other checks) reads
**SIGNOFF PASS**: 29 checks pass, 5 are not applicable.

.. table:: Top sign-off run 08 on ``eco7r``

   ============== ==================================================================
   Check          Result
   ============== ==================================================================
   Setup          +18.0 ps (func, SS), ``im_fill_data[1]`` to
                  ``u_fill_buffer/pin_fields[1]``; TT +127.3 ps, FF +177.4 ps;
                  shift +898.6 ps; output setup +51.8 ps
   Hold           +7.1 ps at FF, ``reply_q[27]`` to the ring node's acknowledge
                  synchronizer (+17.7 at TT, +20.7 at SS), the same in shift;
                  output hold +27.3 ps at FF on ``vd_data[124]``
   Electrical     no pin over 320 ps, worst 309.9 ps at SS; no capacitance over
   Clocks         port skew 48.5 ps at SS (limit 55.6 ps), 0 of 1,033 port
                  registers over; clock slew 53.4 ps at TT (limit 60 ps)
   Layout         routing (0 of 68,591 nets open, 0 shorts), DRC (258 rules), LVS
   IR drop        0.94% (VDD), 0.94% (VSS), limit 1.5%
   Power          134.7 mW on the workload at TT
   Function       bench, coverage, mutants, gate simulation, equivalence, RTL
   Goals          throughput 10,579 MB/s, die 141,091 um2
   ============== ==================================================================

Its figures are in ``runs/signoff.csv``.

7. Checks on the final database
===============================

.. table:: Project checks on ``eco7r``

   ====================== ======================================================
   Check                  Result
   ====================== ======================================================
   ``make flat-timing``   PASS: setup +0.2 ps (func, SS), hold +6.1 ps (func,
                          FF), +7.0 ps (shift, FF); skew across the lane pins
                          77.8 ps at SS and 87.1 ps at FF (limit 100 ps); on
                          sign-off's SPEF and the hand-off SDCs
   ``make scan-top``      PASS: 20 chains shift
   ``make handoff``       PASS: views of both levels read back; the top's
                          hand-off SDC reads setup +14.2 ps and hold +7.1 ps at
                          func, where sign-off reads +18.0 and +7.1 ps
   ``make targets-top``   channels 10.4 um, gated flops 99.0%, SLVT 13.8%, idle
                          power 4.1% pass; RC correlation 41.9% and stage
                          margins (placement 92.9%, global route 91.6%) fail
   ====================== ======================================================

Flat timing was run three ways on ``eco7r``:

.. table:: Flat timing on ``eco7r``

   ============================ ============ ============ ==================
   SPEF, SDC                    Setup SS     Hold FF      Verdict
   ============================ ============ ============ ==================
   sign-off's, hand-off         +0.2 ps      +6.1 ps      PASS
   flow's, hand-off             -0.3 ps      +6.3 ps      FAIL
   sign-off's, mode             -27.8 ps     -5.9 ps      FAIL
   ============================ ============ ============ ==================

The worst setup path in each runs from ``scan_in[5]`` through
``wire3399`` into ``u_lane1`` and its hold cell ``hold9909``
(HB4xp67, 249.8 ps) to a scan register's SI pin. Top sign-off reads it
at the lane pin with +85.3 ps (analysis session of OpenSTA on sign-off's
SPEF of run 08): the lane view's setup arc at ``scan_in[1]`` is a
scalar, -110.2 ps, written with an ideal transition at the pin, and the
net reaches the pin with 200.2 ps. An analysis session on the lane's
sign-off SPEF (SS, functional SDC, ``set_assigned_transition`` at the
hold cell's input) shows the cause: ``hold9909`` takes 119.5 ps at a
20 ps input transition, the transition of the lane SDC's BUFx2 driver,
147.8 ps at 100 ps, 183.4 ps at 200 ps and 213.7 ps at 300 ps, and the
path's lane-level slack falls from +17.1 ps to -47.3 ps at 200 ps. The
next flat path, ``wr2_data[107]`` into ``u_lane2`` (73.0 ps at the pin),
reads +2.2 ps flat and +43.0 ps at the lane pin in top sign-off; the
slower edge explains part of that gap and the rest was not traced. Of the
588 lane input pins, 32 see more than 100 ps at SS and 14 more than
200 ps (worst 293.0 ps). The
hold miss with the mode SDC is the
output ``vd_data[159]`` in shift at FF, whose budget counts from the
later mean over all registers.
