.. ==========================================================================
.. top_rebuild_03.rst   Rebuilt top: the later ECO rounds
.. ==========================================================================

=======================================================
Top rebuild 03: the rebuilt top's second round onward
=======================================================

1. Runs
=======

The runs continue top rebuild 02 in its clean clone under ``/var/cache``,
after a ``git pull`` of main, on the signed-off lane views that the top was
built on, from the first round's routed database (variant ``eco``). Each
round is its make target (``make <work>/eco2/6_final.odb`` and on), at
the pinned eight threads. Each is read by ``signoff run`` with the top's
configuration pointed at the round's ``6_final`` and at those views,
``--only parasitics,slack,clocks,electrical -j 6``, beside other runs.

Commit ``f3e62f4`` ends rounds 2 to 7 as round 1 ends: ``eco_route.tcl``
routes once, and a stop on a pin without access point is left to the
marker route in a session of its own (make function ``eco_markers``),
in place of each round's own restart in its session.

2. Second round, as committed at ``f3e62f4`` (2a)
==================================================

45 min in all: 14 s of extraction, 1 min of lane boundary latency, 10 min
of edits, placement and the incremental global route, 28.6 min of detailed
route (1,023 nets made again, no marker after its fifth iteration, peak
28.8 GB), a marker pass that read no marker, and 4 min of report and GDS.

.. table:: Round 2a on its estimate

   ====================== ========= ============ ==========
   Step                   Setup     Hold FF      Slew pins
   ====================== ========= ============ ==========
   start (round 1's       -69.0     -10.3        27
   extraction)
   hold cells off setup   -61.9     -33.3        26
   paths (7)
   lane clock balance     -95.3     -33.3        26
   slew repair            -79.2     -33.3        0
   setup repair           -38.5     -33.3        1
   hold repair            -38.5     +12.0        1
   ====================== ========= ============ ==========

The lane clock balance reckoned each delay stage at the 30.1 ps of a stage
of the lanes' chain. It took two stages out of the chain and gave each
lane pin ``round(gap / 30.1)`` stages back, but a stage beside a pin buffer
adds less: the pins landed at ``u_lane0`` 367.8 ps (target 358.9),
``u_lane1`` 393.3 (411.8), ``u_lane2`` 435.7 (470.8) and ``u_lane3`` 378.3
(353.6). ``u_lane2``'s target was held by its input setup slack
(-61.9 ps), so 35 ps early cost 34 ps of setup, and ``u_lane3`` stayed
25 ps above its pair limit.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 10 pins over; worst scan_hold_112010712/A 0.534 ns (at most 0.32)
                      slew/func/FF: 15 pins over; worst u_lookup/_2413_/B 0.4002 ns
   FAIL  slack        setup/func/SS: -0.055047 ns, u_lookup/u_miss_table/follower_valid[2]$_SDFFE_PP0P_/QN to
                      u_lookup/u_pipeline/l0_operation[99]$_DFF_P_/D; 76 of 23738 endpoints miss, by 0.5671 ns in all
                      hold/func/FF: -0.004255 ns, u_lane0/fp_data[56] to
                      g_lane_port[0].u_lane_port/record_data[56]$_DFF_P_/D; 29 of 23729 endpoints miss
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 959 s

The worst path carries a slew split of this round
(``slew_split_round2_1434318``, BUFx6f) into 42.3 fF, and the buffer behind
it takes 184.8 ps. The second worst, -27.3 ps, runs from ``scan_in[8]``
into ``u_lane2``'s ``scan_in[0]``, which the net reaches at 321 ps, so the
lane's view reads 151.9 ps of setup; its slack is what held ``u_lane2``'s
clock.

3. Lane clock balance measured
==============================

Commit ``1b39179`` measures the balance: the chain's stages come out one at
a time while the lane farthest above its target stays more than half a
stage over it, and each lane pin takes delay stages one at a time until it
reaches its target, where the setup slack into the lane holds the target,
or else lies within half its last stage. Trials of the round that stop
after the balance (``ECO_STOP_AFTER_LANES=1``, 4 threads, on the same
extraction):

.. table:: Lane clock balance trials

   ============================ ======== ======== ======== ======== =========
   Balance                      u_lane0  u_lane1  u_lane2  u_lane3  Setup
   ============================ ======== ======== ======== ======== =========
   targets                      358.9    411.8    470.8    353.6
   reckoned (2a)                367.8    393.3    435.7    378.3    -95.3
   measured, nearest            368.3    417.9    460.2    354.7    -72.1
   measured, held lanes at or   368.3    417.9    484.3    354.7    -61.1
   above their targets
   measured, inputs fed only    366.9    368.5    386.8    354.0    -141.4
   by ports left out
   ============================ ======== ======== ======== ======== =========

Stages beside the pin buffers add 24.1 to 24.9 ps. The third row is the
committed rule. The last trial left the inputs that only the top's ports
feed (``scan_in``, the write path) out of the setup floor: every lane then
lies within 9 ps of its target, but setup falls to -141.4 ps on those
inputs. The round was not run on from there, and the rule was not kept. ``u_lane1`` and ``u_lane2`` stay held
above their pair limits by 40 and 106 ps on the committed rule, so the
skew across the hierarchy is still open on the rebuild.

4. Second round, as committed at ``1b39179`` (2b)
==================================================

The round was started twice into the same folder, 15 minutes apart; the
first run was killed out of memory at its route's second iteration, when
both routes held 25 GB, and the second ran on. The two runs read the same
inputs, so the second's database stands; the round's log holds both runs'
lines for those 15 minutes.

.. table:: Round 2b on its estimate

   ====================== ========= ============ ==========
   Step                   Setup     Hold FF      Slew pins
   ====================== ========= ============ ==========
   lane clock balance     -61.1     -33.3        26
   slew repair            -61.1     -33.3        0
   setup repair           -6.3      -33.3        2
   hold repair            -6.3      +12.0        2
   last slew repair       -13.8     +12.0        2
   ====================== ========= ============ ==========

46 min in all (22:56 to 23:43): 12 min of extraction, lane boundary
latency and edits, 28.5 min of detailed route (1,014 nets made again, no
marker after its fifth iteration, peak 29.2 GB), a marker pass that read
no marker, and 4 min of report and GDS.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 11 pins over; worst scan_hold_112010712/A 0.7968 ns (at most 0.32)
                      slew/func/TT: 8 pins over; worst u_lane2/scan_in[0] 0.6716 ns
                      capacitance/func/SS: 1 pins over; worst hold34516/Y 32.26 fF (at most 23.04)
   FAIL  slack        setup/func/SS: -0.080388 ns, u_lookup/u_miss_table/follower_valid[2]$_SDFFE_PP0P_/QN to
                      u_lookup/u_pipeline/l0_operation[99]$_DFF_P_/D; 77 of 23738 endpoints miss, by 0.6815 ns in all
                      output_setup/func/SS: -0.000227 ns, u_lane2/scan_out[1] to scan_out[9]
                      hold/func/FF: -0.011294 ns, wr2_data[0] to u_lane2/wr_data[0]; 8 of 23729 endpoints miss
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed

On its estimate the round ended 24.7 ps better than round 2a, and at
sign-off 25.3 ps worse. The worst path is 2a's: from the miss table's
follower valid through ``u_issue`` and ``u_arbiter`` into the L0
operation select, where a slew split of this round,
``slew_split_round2_1434324`` (BUFx6f), sits beside the two buffers ahead
of it and drives 44.3 fF of wire to ``place6507``, which reads 209.3 ps.
The split put the buffer at the driver, not along the wire; moving the
buffers of setup paths to their loads and repeating long nets is the third
round's work.

5. Third round (``f3e62f4``)
============================

62 min in all (23:43 to 00:45): 28 min of extraction and edits, 27.3 min
of detailed route (179 nets made again, no marker after its fifth
iteration, peak 26.4 GB), a marker pass that read no marker, and 4 min of
report and GDS.

.. table:: Round 3 on its estimate

   ====================== ========= ============ ==========
   Step                   Setup     Hold FF      Slew pins
   ====================== ========= ============ ==========
   start (round 2b's      -80.4     -14.2        11
   extraction)
   long nets (11          -33.8     -14.2        3
   repeaters)
   buffers of setup paths -33.9     -14.2        3
   moved (10)
   hold cells stepped     -31.2     -14.2        3
   down, extraction again
   hold at the pin (69    -31.2     +12.0        11
   delay cells)
   ====================== ========= ============ ==========

.. code-block:: text

   FAIL  electrical   slew/func/SS: 80 pins over; worst u_lane2/wr_data[99] 0.8304 ns (at most 0.32),
                      hold_round3_3134656/Y 0.8203 ns
                      capacitance/func/SS: 17 pins over; worst hold_round3_3134656/Y 34.96 fF (at most 23.04)
   FAIL  slack        32 of 33 items passed
                      setup/func/SS: -0.20646 ns, wr2_data[126] to u_lane2/wr_data[126];
                      72 of 23738 endpoints miss, by 3.113 ns in all
   PASS  parasitics   3 of 3 items passed

The hold misses that round 2b left at FF were on the write path into
``u_lane2`` (``wr2_data[0]`` to ``u_lane2/wr_data[0]``), whose clock the
balance holds late. Hold at the pin put HB1xp67 cells on those nets, and
after the route such a cell drives 32.0 fF to the lane pin: 394.4 ps, a
740 ps transition and setup -206.5 ps. The estimate had read 11 slew pins.
The L0 select path stood at -31.2 ps on the estimate.

6. Long nets ahead of the lane clock balance, a trial
=====================================================

A trial of round 2 that repeats long nets, the nets into the lanes among
them, before the balance (the fourth round's ``repeat_long_nets`` in two
legalized passes, 33 repeaters) and stops after the balance: the setup
slack into ``u_lane2`` went from -61.9 to -39.3 ps, so the lane was still
held at 470.8 ps, 93 ps above its pair limit, and the balance ended as on
the committed rule (setup -61.1 ps, 2 slew pins against 26). The change was
not kept. ``u_lane2``'s clock is held by the port paths into it
(``scan_in[8]`` behind a 0.556 ns input delay), which a repeater does not
mend; its pair limit and those paths' setup cannot both be met by the lane
clock alone on this placement.

7. Clock-gate delay in the fourth round, a trial
================================================

The third round's extraction showed the L0 operation registers capturing
at -80.4 ps while the paths that they launch had +279.4 ps, their gate's
clock arriving 130 ps before the miss table's. Commits ``6760950``,
``4784ab3`` and ``f827942`` gave the fourth round a step that delays such
a clock gate: a stage at a time ahead of its clock pin, legalized and
measured, kept while capture improves, launch stays over the setup margin
and hold at capture within one hold cell's delay (35 ps) of its margin.

The fourth round ran on them from 00:45. On its estimate:

.. table:: Round 4 on its estimate, with the clock-gate delay

   ======================== ========= ================== ==========
   Step                     Setup     Hold SS/TT/FF      Slew pins
   ======================== ========= ================== ==========
   start (round 3's         -207.9    12.4/13.0/11.1     80
   extraction)
   long nets                -28.0     12.4/13.0/11.1     1
   clock-gate delay         -51.0     -16.2/-2.5/-5.6    1
   ======================== ========= ================== ==========

One stage went ahead of each of three gates: the L0 gate (363 registers,
capture -28.0 to -2.7 ps, launch +250.7 ps), the request queue's head gate
(296, -36.7 to -13.8 ps) and the verdict queue's head gate (320, -30.1 to
-6.4 ps), each 24.8 to 26.8 ps. Every register that the step measures
improved, yet the worst setup of the top fell from -28.0 to -51.0 ps, on
endpoints that the step does not measure. They were not traced: a session
that compared every endpoint's slack before and after the step stopped on
an infinite slack in its own comparison. The hold repair at the pin that
follows then ran for more than 100 minutes on the registers of the three
gates (the third round's took a few minutes for 68 endpoints) and had not
ended at 02:27, when the round was stopped before its route; it has no
result.

The step was taken out of the flow again (this record's commit), since
it made the estimate worse by a cause not found and cost the hold repair
over an hour.

8. Findings
===========

- With one route each and the marker route after it, the second and third
  rounds take 46 and 62 minutes on the rebuild, against 75 and 72 on the
  first build, and each routes clean.
- The lane clock balance must measure its stages, and it must meet two
  bounds that conflict on this placement: the pair limit of the skew
  across the hierarchy, and the setup of the port paths into the lane. On
  the rebuild ``u_lane2`` stays 106 ps above its pair limit, so flat
  timing's skew check would fail there (flat timing was not run on these
  rounds), and its late clock calls for hold cells on the write path,
  which the third round's route lengthened into its worst setup.
- Each round's estimate still parts from its sign-off: 2b -13.8 against
  -80.4 ps, the third round -31.2 against -206.5 ps, on buffers and hold
  cells that the legalizer or the route put away from their loads.
- The rebuilt top is not closed after three rounds; the fourth, sixth and
  seventh were not run on it.
