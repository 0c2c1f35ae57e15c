.. ==========================================================================
.. lane_rebuild_02.rst   Lane ECO chain on the rebuilt lane
.. ==========================================================================

==================================================
Lane rebuild 02: the lane's ECO chain on a rebuild
==================================================

1. Runs
=======

Both runs start from the routed base of lane rebuild 01 (a clean clone of
``f577743`` with its own build folder under ``/var/cache``; setup -4.5 ps,
hold -3.0 ps, 12 slew pins, 34 clock pins over 60 ps, port skew 75.8 ps),
and run ``make lane-eco`` there after a ``git pull`` of main, at the
flow's pinned six threads.

- **2a** (commit ``a539c2b``, 10:12 to 11:47, 1 h 35 min). The lane
  rounds route through ``eco_route.tcl``: untouched clock trunks under
  the LEF's spacing in every round (the first round had routed them under
  their rule), and a stop on a pin without access point left to the
  marker route (``eco_markers.tcl``) in a session of its own, which now
  ends each round.
- **2b** (commits ``f79785e`` and ``0a60969``, from 11:48). The first
  round also moves a late port gate up the main tree and frees the hold
  cells behind it; the second and third split clock pins over 58 ps at
  TT; the third repairs signal slew. The second round was ended at 12:36
  after 20 minutes, when it was taken for the third, and made again from
  12:36; the first round's database was kept, and its date set after the
  commits that moved its slew code into ``eco_slew.tcl`` unchanged.

2. Run 2a: the chain in one piece
=================================

.. table:: Rounds of run 2a, each on the extraction of the one before

   ======= ======== ========= ========= ========== ========== =========================== =======
   Round   Minutes  Setup     Hold FF   Slew pins  Clock pin  Route                       Markers
                                        over 320   TT worst                               left
   ======= ======== ========= ========= ========== ========== =========================== =======
   1       25       -11.0     +12.0     0          57.7 ps    1,432 to 0 in 5 iterations  0
   2       43       -6.0      +15.0     2          62.2 ps    stopped (DRT-1231) at 18    0
                                                              markers; marker route of
                                                              734 nets, 33 to 0
   3       25       -50.4     +15.0     2          67.4 ps    clean                       0
   ======= ======== ========= ========= ========== ========== =========================== =======

Each row gives the round's figures after its edits, on its own estimate;
a figure that the round does not repair is the extraction of the round
before. The third round's start (the second round's result, extracted) is
the chain's result: setup -50.4 ps (``g_context[2].u_context/u_sha256/hash_q[26]``),
2 slew pins, clock-pin slew 67.4 ps and port skew 74.3 ps
(``u_ingress/port_data_q[101]``). ``make lane-eco`` ran in one piece for
the first time on a rebuild, and no round left a marker, but the lane it
made would fail sign-off on setup, slew, clock slew and port skew.

**Causes, read on its databases.**

- Port skew: the gated port clock of ``u_ingress`` (``u_port_gate``, an
  ICGx1 behind ``clknet_leaf_1_clk``, three BUFx12 levels below it) put
  all 131 ``port_data`` registers 71 to 74 ps after the mean at SS. The
  first round's fixed splits name the first build's regs group only. In an
  analysis session, moving the gate's clock pin one level up the main tree
  (onto ``delaynet_53_clk``, a delay chain that the tree builder had laid
  in) took them to 2 to 6 ps, but setup fell to -75.3 ps on
  ``wr_data[71]``: its input path holds a 182 ps HB4xp67 and two BUFx2
  laid in by hold repair against the late clock. Sizing the gate up did
  not help (ICGx5 +0.3 ps, ICGx8DC -5.6 ps).
- Clock slew: the first round judges its splits on the estimate (57.7 ps),
  and its route took another leaf, ``clknet_4_12__leaf`` of context 0's
  chunker, to 62.2 ps; the second round's route took it to 67.4 ps. No
  later round split clock pins.
- Slew: the first round's route left 3 pins over 320 ps at SS (2 after
  the second round), and only the first round repairs slew.
- Setup: -50.4 ps on one SHA-256 path of context 2 after the second round's
  route, whose marker route made 734 nets again; it was not traced further.

3. Run 2b: derived port and clock edits
=======================================

.. table:: Rounds of run 2b, each on the extraction of the one before

   ======= ======== ========= ========= ========== ========== ========== ==================
   Round   Minutes  Setup     Hold FF   Slew pins  Clock pin  Port skew  Route
                                        over 320   TT worst   SS
   ======= ======== ========= ========= ========== ========== ========== ==================
   start            -4.5      -3.0      12         212.0 ps   75.8 ps
   1       27       +37.0     +12.0     0          57.7 ps    34.6 ps    clean, 0 markers
   2       43       +27.3     +15.0     3          56.7 ps    53.4 ps    stopped (DRT-1231),
                                                                         marker route of
                                                                         918 nets, 0 left
   3       30       -19.4     +15.0     0          56.6 ps    56.6 ps    clean, 0 markers
   ======= ======== ========= ========= ========== ========== ========== ==================

**Round 1.** The five fixed clock splits, the move and six derived
splits applied as in run 2a. The port gate of ``u_ingress`` moved one
level up, which took its 131 port registers from 74.0 to 4.2 ps after the
mean, and 131 hold cells came off their input paths; hold repair then laid
in 116 buffers at the clocks as they are. Setup went from -11.0 to
+37.0 ps on the round's estimate and port skew from 75.8 to 34.6 ps. The
same edits in a trial session (``ECO_TRIAL=1``) before the run gave the
same figures.

**Round 2.** On the first round's extraction: setup +38.0 ps, hold at FF
-14.9 ps, 3 slew pins, clock-pin slew 63.8 ps, port skew 61.5 ps
(``u_ingress/ready_q``). The root buffer of the regs group took port skew
to 53.4 ps, the clock splits took 3 pins over 58 ps off their leaves
(56.7 ps after), and hold repair took hold to +15.0 ps and setup to
+27.3 ps. Its route stopped at the same pin as in run 2a
(``g_context[1].u_context/u_block_buffer/block_q[272]`` SI), and the
marker route made 918 nets again.

**Round 3.** On the second round's extraction: setup -19.4 ps, hold at FF
+8.3 ps, 5 slew pins, clock-pin slew 56.6 ps (nothing over 58 ps to
split) and port skew 56.6 ps (``u_ingress/ready_q``). Slew repair took
the 5 pins to 0 and hold repair took hold to +15.0 ps; setup and port
skew were left as they were, since the round repairs neither. 12 cells
were placed and 22 nets routed, clean.

The setup miss is ``wr_data[13]`` into ``u_ingress/port_data_q[13]``
(four more bits of the bus within -12 ps): the path still holds the
base's hold cells ``hold3551`` (HB4xp67, 121 ps), ``hold10362`` and
``hold10363`` and one that an ECO round's hold repair laid in, ``hold11839``
(HB4xp67, 180 ps), ahead of the input buffer ``input49``. The first
round frees hold cells only from the data pin back to the first cell
that is not a hold cell, so it stopped at ``input49`` on this path and
left the chain ahead of it. The round's estimate of the second round
read +27.3 ps of setup where the extraction read -19.4 ps.

4. Sign-off of the rebuilt lane
===============================

``signoff run signoff/dedup_lane.toml -j 6 --record`` in the clone on
run 2b's third round (19 min; the clone has no copy of the locked limits
beside it, so ``lock`` read N/A, and ``--record`` wrote the clone's own
``runs/signoff.csv``, not this one): SIGNOFF FAIL, 24 checks pass and 3
fail. DRC, LVS, routing, IR drop, power and the function checks pass.

.. table:: Failed checks on the rebuilt lane

   ============ ===================================================================
   Check        Item
   ============ ===================================================================
   slack        setup func SS -20.1 ps, ``wr_data[13]`` to
                ``u_ingress/port_data_q[13]``; 4 of 16,721 endpoints, -44.9 ps
                in all
   clocks       port skew SS 56.7 ps against 55.6 ps,
                ``u_ingress/ready_q`` 56.7 ps after the mean; 2 of 429 port
                registers over
   electrical   slew SS: 4 pins over 320 ps, ``hold3820/A`` 410.0 ps and
                ``hold12019/Y`` 402.6 ps
   ============ ===================================================================

Hold at FF is +14.3 ps, and the other figures are within their limits.

**Project targets** (``make targets-lane`` in the clone, on run 2b's
third round):

.. table:: Targets on the rebuilt lane

   ================= ======================================== ==========================
   Target            Rebuilt lane                             First build (ECO round 3)
   ================= ======================================== ==========================
   Utilization       57.90%, over the 57% bound (fail)        56.9%
   Gated flops       99.57%                                   99.6%
   SLVT share        26.01%                                   20.0%
   Idle power        3.35%                                    3.2%
   RC correlation    54.70% (fail)                            54.4%
   Stage margins     placement 85.8% (95th percentile         clock tree 90.7%
                     415.8 ps), clock tree 85.0% (146.1 ps);  (138.4 ps)
                     synthesis, floorplan, global route
                     within (fail)
   ================= ======================================== ==========================

5. Findings
===========

- ``make lane-eco`` runs in one piece on a rebuilt lane: three rounds,
  each routed clean, one of them after a stop on DRT-1231, made good by
  the marker route in a session of its own (run 2a: 734 nets, run 2b:
  918 nets, each clean).
- Untouched clock trunks routed under the LEF's spacing took the first
  round's route from a stall at 654 markers (lane rebuild 01) to no
  marker after five iterations.
- The gate move mends the late port clock of ``u_ingress`` at its
  cause: port skew 75.8 to 34.6 ps and setup -11.0 to +37.0 ps in the
  first round. The later rounds' clock splits keep clock-pin slew under
  58 ps after each route.
- The rebuilt lane misses sign-off on three items, all on the ingress
  input paths and the regs group:

  - The hold cells ahead of an input buffer stay: the first round frees
    hold cells from the data pin back to the first cell that is not one,
    which on ``wr_data[13]`` is ``input49``. Freeing through single-load
    buffers up to the port is the next edit.
  - The third round's hold repair lays in hold cells after its slew
    repair, and two of them (``hold12019``, and ``hold3820`` behind an
    older one) drive over 320 ps. Slew repair after hold repair is the
    next edit.
  - ``u_ingress/ready_q`` of the regs group is 56.7 ps late (61.5 ps
    before the second round's root buffer, the worst 53.4 ps on that
    round's estimate after it); no round splits a late port register that
    is not behind a gate.

- Of the project's targets the rebuilt lane also misses utilization
  (57.90% against the 57% bound: the rebuild's clock tree, repairs and
  ECO cells) beside the RC correlation and the stage margins.
- The second round's estimate of setup was 44 to 47 ps better than the
  extraction of its result (run 2a -6.0 against -50.4 ps, run 2b +27.3
  against -19.4 ps); its marker route remade 734 and 918 nets.
