.. ==========================================================================
.. top_rebuild_04.rst   Rebuilt top: scan inputs and lane hold cells
.. ==========================================================================

===========================================================
Top rebuild 04: scan inputs in func and lane hold cells
===========================================================

1. Runs
=======

The runs continue top rebuild 03 in its clean clone under ``/var/cache``,
from the first round's routed database (variant ``eco``) of the rebuilt
top, on the lane views that the top was built on. Each round is its make
target at the pinned eight threads. The round databases of rebuild 03 were
kept beside them as ``eco2b`` and ``eco3b``. Each round is read by
``signoff run`` with the top's configuration pointed at the round's
``6_final`` and at those views, ``--only parasitics,slack,clocks,electrical``
at -j 3, beside the next round.

2. Scan inputs in func
======================

Rebuild 03 left ``u_lane2``'s clock held 106 ps above its pair limit by the
setup of ``scan_in[8]`` into the lane. The top's func SDC gave the scan
inputs half the core period, and the lane's view times its ``scan_in`` pins
against ``clk`` whatever ``scan_en`` holds, so sign-off timed the path in
func too:

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)

The specification gives the scan ports a budget in shift only (design
specification, section 8.3). With ``scan_en`` held at 0, every load of a
scan input is the scan-data pin of a scan flop whose enable follows
``scan_en``. ``make scan-func-inputs`` proves this on both final netlists
of the first build:

.. code-block:: text

   scan_func_inputs: dedup_top   bits  20  SI loads    4  lane pins  16
   scan_func_inputs: dedup_lane  bits   4  SI loads    4  lane pins   0
   PASS

Its self-test fails a load moved to a D pin, an enable tied to another
net, an enable behind an inverter and a missing netlist, each with its own
message.

Commit ``0129fa5`` made the setup paths from the scan inputs false in func.
Sign-off of the first build's final top on it (``-j 4 --record``, 57 min)
passed 28 checks, with setup +18.0 ps against +11.4 ps in run 09, and failed
``crossings``, since a false path makes a port an asynchronous input there.
The figures that it wrote to ``runs/signoff.csv`` were not kept.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 294 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[14] (asynchronous)
           to u_lane3.scan_in[2] (clk), scan_in[15] (asynchronous) to u_lane3.scan_in[3] (ring_clk)

Commit ``ab4202c`` gives the inputs of the ``clk`` chains nine core cycles
in func instead, the 10 ns of the shift clock, with their hold check at the
launch edge. ``crossings`` then passes on the first build, and the early
run passes ``exceptions``, ``constrained`` and ``sdc``. Top sign-off run
11 on that commit (``-j 4 --record``, 58 min):

.. code-block:: text

   PASS  slack        33 of 33 items passed
   setup/func/SS: 0.018048 ns (at least 0), im_fill_data[1] to u_fill_buffer/pin_fields[1]$_DFF_P_/D
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other figure equals run 09 (hold +7.1 ps at FF, port skew 48.5 ps,
IR drop 0.94%). ``make handoff`` and ``make flat-timing`` on it pass in
15 min. Flat timing reads setup +2.2 ps at SS on ``wr2_data[107]`` into
``u_lane2``'s ingress register, which sign-off reads at +19.3 ps on the
boundary views, hold +6.1 ps at FF, and 77.8 and 87.1 ps of skew across
the hierarchy.

3. Hold cells ahead of the lanes
================================

With the scan inputs relaxed, a trial of the second round that stops after
the lane clock balance (``ECO_STOP_AFTER_LANES=1``, four threads) still
held ``u_lane2`` at 459.3 ps, 81 ps above its pair limit, by the write
path into it:

.. code-block:: text

   wr2_data[55] (in)                     99.4   1386.6
   hold33600/Y (HB4xp67_ASAP7_75t_R)    186.2   1572.8
   input996/Y (BUFx2_ASAP7_75t_L)        34.3   1607.1
   u_lane2/wr_data[55] (dedup_lane)       0.2   1607.3
   slack (MET)                                    21.5

At FF the same path kept 116.4 ps of hold, 54 ps more than the hold cell's
own delay. Earlier stages had laid such cells on the write paths, and the
second round took out only those under the setup margin. Commit
``cff9fc3`` takes out every hold cell whose output reaches only lane
inputs through buffers, and puts it back where hold at those inputs then
falls under the margin in some corner, before the balance.

.. table:: Lane clock balance trials on the first round's extraction (SS, ps)

   ============================== ======== ======== ======== ======== =======
   Balance                        u_lane0  u_lane1  u_lane2  u_lane3  Setup
   ============================== ======== ======== ======== ======== =======
   targets                        358.9    378.1    377.8    353.6
   rebuild 03, as committed       368.3    417.9    484.3    354.7    -61.1
   scan inputs relaxed            368.3    369.7    460.2    354.7    -61.1
   and lane hold cells out        366.9    368.5    386.8    354.0    -61.1
   ============================== ======== ======== ======== ======== =======

69 of the 72 hold cells ahead of the lanes came out. No lane is held any
more, each lies within 9 ps of its target, and the worst setup stays on
the issue path.

4. Second round (2c)
====================

46 min in all: 25 s of extraction and lane boundary latency, 41.6 min of
edits and route (28.5 min of detailed route, peak 26.0 GB), a marker pass
that read no marker, and 3.6 min of report and GDS.

.. table:: Round 2c on its estimate

   ====================== ========= ================== ==========
   Step                   Setup     Hold SS/TT/FF      Slew pins
   ====================== ========= ================== ==========
   start (round 1's       -69.0     12.1/10.7/-10.3    27
   extraction)
   hold cells off setup   -61.1     -33.8/-34.2/-33.3  26
   paths (7)
   lane hold cells (69)   -61.1     -33.8/-34.2/-33.3  26
   lane clock balance     -61.1     -33.8/-34.2/-33.3  26
   slew repair            -61.1     -33.8/-34.2/-33.3  0
   setup repair           -6.3      -33.8/-34.2/-33.3  0
   hold repair            -6.3      12.4/12.0/12.0     0
   ====================== ========= ================== ==========

.. code-block:: text

   FAIL  electrical   slew/func/SS: 11 pins over; worst scan_hold_112010712/A 0.5524 ns (at most 0.32),
                      hold34729/Y 0.5302 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.017316 ns (at least 0), im_req_ready to
                      u_request_queue/out_data[93]$_DFFE_PP_/D; 63 of 23718 endpoints miss, by 0.4551 ns in all
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 1902 s

Hold passes at every corner (+4.3 ps at FF). Against rebuild 03's second
round (setup -80.4 ps, hold -11.3 ps) the estimate and sign-off now agree
within 11 ps on setup.

5. Third round (3c)
===================

64 min in all, with 27.1 min of detailed route (peak 26.1 GB) and a
marker pass that read no marker. The round moved 10 buffers on setup paths
to their loads and repaired hold at the pin on 89 endpoints.

.. table:: Round 3c on its estimate

   ====================== ========= ================== ==========
   Step                   Setup     Hold SS/TT/FF      Slew pins
   ====================== ========= ================== ==========
   start (2c's            -17.5     12.4/11.8/4.3      11
   extraction)
   long nets (9)          -17.5     12.4/11.8/4.3      1
   setup-path buffers     -7.6      12.4/11.8/4.3      1
   hold at the pin (89)   -7.4      12.4/12.3/12.0     1
   ====================== ========= ================== ==========

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst u_lookup/slew_repeater_round3_334827/A 0.3288 ns
                      (at most 0.32), input1034/A 0.3251 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.014499 ns (at least 0), u_lookup/u_miss_table/follower_valid[2]$_SDFFE_PP0P_/QN
                      to u_lookup/u_pipeline/l0_operation[184]$_DFF_P_/D; 31 of 23738 endpoints miss, by 0.1218 ns in all
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 1892 s

Hold passes at every corner. The estimate read the start of the round
within 0.2 ps of the second round's sign-off, and its end within 7 ps of
the third's. What remains is the issue path into the L0 select, which the
fourth round leaves as it is and the sixth and seventh work on, and two
pins a few ps over the slew limit.

Flat timing of this round, with hand-off SDCs written from it by
``handoff_sdc.tcl`` and sign-off's SPEF of the top, the lane read from its
final netlist and the flow's SPEF (``make flat-timing`` with the round's
files named, 10 min), fails only the top's own setup (-14.5 ps, the issue
path). The skew across the hierarchy is 63.2 ps at SS and 64.3 ps at FF,
against 77.8 and 87.1 ps on the first build:

.. code-block:: text

   Corner/mode   Setup WNS    Setup TNS   Hold WNS     Hold TNS Cross setup Cross hold Cross skew
   slow/func         -14.5       -138.0       12.4          0.0        20.7       59.2       63.2
   fast/func         174.2          0.0        7.6          0.0       212.7        7.6       64.3

6. Fourth round (4c)
====================

38 min in all, 26.5 min of it in detailed route (peak 26.0 GB). The round
put one repeater on a long net and six delay cells for hold at the pin;
its route changed 14 nets.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst input1034/A 0.3251 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.014497 ns (at least 0), u_lookup/u_miss_table/follower_valid[2]$_SDFFE_PP0P_/QN
                      to u_lookup/u_pipeline/l0_operation[184]$_DFF_P_/D; 31 of 23738 endpoints miss, by 0.1218 ns in all
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 1921 s

Hold passes (+12.0 ps at FF). ``input1034`` is the input buffer of ``wr2_data[8]`` beside ``u_lane2``.
Its hold cell came out in the second round, and the port then drove the
whole 120 um of the net. The channel repeaters of the sixth and seventh
rounds took only nets with a cell as their driver. Commit ``1de43f7``
lets them take a net that an input port drives alone. A session on this
round's database that stops after the repeaters put one on each of 7
such nets over the 300 ps target, and took ``input1034/A`` from 325.1 to
15.6 ps, with +55.0 ps of setup on the path. The seventh round ran with
the change; the sixth had started before it.

7. Sixth round (6c)
===================

45 min in all, 26.9 min of it in detailed route (peak 26.6 GB). The
round swapped 75 cells of the issue path to SLVT (-14.5 to -6.3 ps on its
estimate), sized 13 buffers up in place and put one repeater along a
channel; no hold cell was needed.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst input1034/A 0.3251 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.009218 ns (at least 0), im_req_ready to
                      u_request_queue/out_data[279]$_DFFE_PP_/D; 25 of 23738 endpoints miss, by 0.06639 ns in all
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed, 1872 s

Hold passes (+11.7 ps at FF). The issue path now meets, and the worst
path runs from the ``im_req_ready`` port, behind its 611 ps budget, to the
request queue's pin registers, whose clock arrives early:

.. code-block:: text

                              0.6110    1.3976 v input external delay
     1   25.6595    0.1555    0.0852    1.4828 v im_req_ready (in)
     ...                                          (7 SLVT stages)
                    0.0116    0.0001    1.7253 v u_request_queue/out_data[279]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
     ...
     8    4.5562    0.0161    0.0326    1.7625 ^ clkbuf_leaf_4_u_request_queue/head_clk/Y (BUFx8_ASAP7_75t_L)
                    0.0162    0.0005    1.7630 ^ u_request_queue/out_data[279]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                       -0.0092   slack (VIOLATED)

Every cell on the path is already SLVT, so the seventh round's swaps find
nothing to take. The queue's head gate carries one useful-skew stage from
the second round's port skew step. A session on ``eco7r`` with sign-off's
SPEF found the ``im_req_data`` outputs that these registers launch at
+209.8 ps, so a later clock at the gate would cost nothing there. The
same session read hold at the registers' D pins from the port at
+14.6 ps, but on the SS SPEF in every corner, so the fast corner's hold
that a later clock tightens is not known. The rounds have no step that
weighs the two; none was written.

8. Seventh round and marker route (7c, 7rc)
===========================================

The seventh round took 43 min (26.8 min of detailed route, peak 26.6 GB)
and the marker route with the names step and report 4 min more; neither
route left a marker, and no net was renamed. The fourth round to ``eco7r``
ran as one ``make`` of 2 h 12 min. The round put a repeater on each of the
7 port-driven write nets over 300 ps, found no cell of the worst paths
left to swap to SLVT, and ended at -9.5 ps on its estimate.

Sign-off of ``eco7r`` (``--only parasitics,slack,clocks,electrical``, -j 8):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 89 s
   PASS  electrical   13 of 13 items passed, 89 s
   FAIL  slack        setup/func/SS: -0.009218 ns (at least 0), im_req_ready to
                      u_request_queue/out_data[279]$_DFFE_PP_/D; 25 of 23738 endpoints miss, by 0.06639 ns in all
   PASS  clocks       16 of 16 items passed, 988 s

Hold passes at +12.0 ps (FF), port skew is 39.6 ps and clock-pin slew
46.9 ps at TT. The 25 misses are the ``im_req_ready`` paths of section 7,
which the seventh round did not change. DRC, LVS, IR drop and the checks
of function were not run on the rebuild.

Flat timing of ``eco7r``, made as for the third round (10 min), fails only
the top's own setup, on the same ports:

.. code-block:: text

   Corner/mode   Setup WNS    Setup TNS   Hold WNS     Hold TNS Cross setup Cross hold Cross skew
   slow/func          -9.5        -74.7       12.4          0.0        20.8       59.2       63.2
   fast/func         176.2          0.0        8.6          0.0       212.3        8.6       64.3
   fast/shift       1004.2          0.0        7.0          0.0      4248.5        8.6       64.3

9. Findings
===========

- The scan inputs of the ``clk`` chains are timed in func with nine core
  cycles, proven on the netlists by ``make scan-func-inputs``. A false
  path would have served timing but failed sign-off's ``crossings``.
- A hold cell that an earlier stage laid on a path into a lane can set
  that lane's clock floor long after hold stops needing it. Taking such
  cells out ahead of the balance let every lane reach its target, and the
  skew across the hierarchy fell from a conflict of 106 ps over the pair
  limit to 63.2 ps in all.
- Each round's estimate now reads the next round's start within a few ps
  (2c -6.3 against -17.3 ps at sign-off, 3c -7.4 against -14.5, 6c -6.6
  against -9.2, 7c -9.5 against -9.2).
- The rebuilt top's chain to ``eco7r`` runs in one ``make`` and routes
  clean in every round, and misses only setup by 9.2 ps on 25 paths from
  ``im_req_ready``. No round weighs a later clock at a gate against the
  hold of the same port paths, so the miss stays open. DRC, LVS and IR
  drop were not run on the rebuild.
