.. ==========================================================================
.. README.rst   Table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

Every run that decided something is listed below, with a record of its cause
and fix beside it. Setup figures are at the slow corner (SS, 0.63 V, 100 C)
with the flow SDC, and hold figures at the fast corner. A dash means that the
stage did not produce the figure.

.. table:: Runs

   =============== ====== ================ ========= ========= ========= ========== ===== ============== ==================
   Run             Level  Stage reached    WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)     Record
   =============== ====== ================ ========= ========= ========= ========== ===== ============== ==================
   lane_synth_01   lane   synthesis        -         -         -         -          -     11,628         lane_synth_01.rst
   lane_place_01   lane   detailed place   +158.9    0         -         0 (trial)  -     11,976         lane_place_01.rst
   lane_cts_01     lane   clock tree       +34.6     0         -7.6      -          -     12,982         lane_cts_01.rst
   lane_route_01   lane   detailed route   +7.7      0         -0.1      0          2,306 12,982         lane_route_01.rst
   lane_rc_fit_01  lane   RC fit           -         -         -         -          -     -              lane_rc_fit_01.rst
   top_place_01a   top    global place     -900.9    -         -         -          -     -              top_place_01.rst
   top_place_01b   top    detailed place   -19.8     -19.8     -         -          -     108,528        top_place_01.rst
   top_place_01c   top    detailed place   -47.0     -47.0     -         0 (trial)  -     108,525        top_place_01.rst
   lane_cts_02     lane   clock tree       +27.7     0         +9.0      -          -     12,354         lane_route_02.rst
   lane_route_02   lane   detailed route   +7.7      0         -8.4      0          0     12,943         lane_route_02.rst
   lane_signoff_01 lane   sign-off         +7.7      0         -8.4      -          0     12,943         lane_route_02.rst
   lane_signoff_02 lane   sign-off         +7.7      0         -8.4      -          0     12,943         lane_route_02.rst
   lane_eco_01     lane   ECO route        -14.8     -         +6.1      0          832   -              lane_eco_01.rst
   lane_rc_fit_02  lane   RC fit           -         -         -         -          -     -              lane_rc_fit_02.rst
   top_place_02    top    detailed place   -17.2     -102.9    -         -          -     108,556        top_cts_01.rst
   top_cts_01a     top    clock tree       -525.7    stopped   -         -          -     -              top_cts_01.rst
   top_cts_01b     top    clock tree       -148.1    -22,418   -39.2     -          -     109,017        top_cts_01.rst
   top_grt_01      top    global route     -149.0    -28,964   0         0          -     -              top_route_01.rst
   top_route_01    top    final            -141.6    -23,977   73 ends   0          0     110,189        top_route_01.rst
   top_signoff_01  top    sign-off         -141.6    -24,050   -29.6     -          0     -              top_route_01.rst
   top_pdn_01      top    grid, drop       -         -         -         -          -     -              top_pdn_01.rst
   lane_eco_02     lane   ECO route        +5.8      0         -17.6     0          623   -              lane_eco_02.rst
   lane_eco_03     lane   ECO, 3 rounds    +5.4      0         +12.5     0          0     -              lane_eco_03.rst
   lane_signoff_03 lane   sign-off         +5.4      0         +12.5     -          0     12,872         lane_eco_03.rst
   lane_signoff_04 lane   sign-off         +5.4      0         +12.5     -          0     12,872         lane_eco_03.rst
   top_place_03    top    detailed place   0         0         -         -          -     108,510        top_route_02.rst
   top_cts_03      top    clock tree       -86.9     -16,728   +9.6      -          -     108,975        top_route_02.rst
   top_grt_03      top    global route     -17.2     -632      +0.8      20         -     -              top_route_02.rst
   top_grt_04      top    global route     -20.7     -574      -50.3     0          -     -              top_route_03.rst
   top_route_03    top    detailed route   -35.3     -622      -51.2     -          0     -              top_route_03.rst
   top_eco_01      top    ECO route        -53.6     -2,043    -12.3     -          0     -              top_route_03.rst
   top_signoff_02  top    sign-off         -53.6     -2,043    -12.3     -          0     -              top_route_03.rst
   top_signoff_03  top    sign-off         -53.6     -2,043    -12.3     -          0     -              top_route_03.rst
   lane_rc_fit_03  both   RC fit           -         -         -         -          -     -              lane_rc_fit_03.rst
   margins_01      both   stage margins    -         -         -         -          -     -              stage_margins_01.rst
   lane_place_04   lane   global place     -         -         -         -          -     11,628         stage_margins_01.rst
   top_eco_02      top    ECO route        -68.6     -2,654    -2.4      -          0     -              top_eco_02.rst
   top_eco_03      top    ECO, stopped     +0.4 est  -         -21.9 est -          -     -              top_eco_02.rst
   top_signoff_04  top    sign-off         -68.6     -2,654    -2.4      -          0     -              top_eco_02.rst
   top_signoff_05  top    sign-off         -68.6     -2,654    -2.4      -          0     -              top_eco_02.rst
   top_eco_04      top    ECO route        -22.8     -198      -36.1     -          30    -              top_eco_04.rst
   lane_signoff_05 lane   sign-off         +5.4      0         +12.5     -          0     12,872         lane_eco_03.rst
   top_eco_05a     top    ECO route        -72.5     -1,926    +9.7      -          0     -              top_eco_05.rst
   top_eco_05b     top    ECO route        -72.5     -1,924    +12.1     -          0     -              top_eco_05.rst
   top_signoff_06  top    sign-off         -72.5     -1,924    +12.1     -          0     -              top_eco_05.rst
   top_eco_05c     top    ECO, trial       -61.1     -1,242    -         -          0     -              top_eco_05.rst
   top_signoff_07  top    sign-off         -72.5     -1,924    +12.1     -          0     -              top_eco_05.rst
   top_eco_06      top    ECO              +0.8      0         -36.2     -          16    -              top_eco_06.rst
   top_eco_07      top    ECO              +12.7     0         +10.1     -          249   -              top_eco_07.rst
   top_eco_07r     top    ECO route        +18.0     0         +7.1      -          0     -              top_eco_07.rst
   top_signoff_08  top    sign-off         +18.0     0         +7.1      -          0     -              top_eco_07.rst
   correlation_01  both   RC, margins      -         -         -         -          -     -              correlation_01.rst
   lane_rebuild_1a lane   detailed route   -4.5      -         -3.0      -          0     -              lane_rebuild_01.rst
   lane_rebuild_1b lane   ECO, stopped     -11.0     -         +12.0     -          654   -              lane_rebuild_01.rst
   top_signoff_09  top    sign-off         +11.4     0         +7.1      -          0     -              boundary_views_01.rst
   lane_rebuild_2a lane   ECO route        -50.4     -         +12.4     -          0     -              lane_rebuild_02.rst
   lane_rebuild_2b lane   sign-off         -20.1     -44.9     +14.3     -          0     -              lane_rebuild_02.rst
   top_rebuild_01  top    detailed route   -38.0     -         -110.5    0          0     -              top_rebuild_01.rst
   lane_rebuild_03 lane   sign-off         +62.6     0         +11.7     -          0     8,862          lane_rebuild_03.rst
   top_rebuild_2a  top    sign-off         -20.9     -         -36.8     -          0     -              top_rebuild_02.rst
   top_rebuild_2b  top    sign-off         -69.0     -1,587    -10.3     -          0     -              top_rebuild_02.rst
   lane_scan_1     lane   global route     -         -         -         GRT-0232   -     -              lane_scan_order_01.rst
   top_rebuild_3a  top    sign-off         -55.0     -567      -4.3      -          -     -              top_rebuild_03.rst
   top_rebuild_3b  top    sign-off         -80.4     -682      -11.3     -          -     -              top_rebuild_03.rst
   top_rebuild_3c  top    sign-off         -206.5    -3,113    met       -          -     -              top_rebuild_03.rst
   top_signoff_10  top    sign-off         +18.0     0         +7.1      -          0     -              top_rebuild_04.rst
   top_signoff_11  top    sign-off         +18.0     0         +7.1      -          0     -              top_rebuild_04.rst
   top_rebuild_4a  top    sign-off         -17.3     -455      +4.3      -          -     -              top_rebuild_04.rst
   top_rebuild_4b  top    sign-off         -14.5     -122      +11.3     -          -     -              top_rebuild_04.rst
   top_rebuild_4c  top    sign-off         -14.5     -122      +12.0     -          -     -              top_rebuild_04.rst
   top_rebuild_4d  top    sign-off         -9.2      -66       +11.7     -          -     -              top_rebuild_04.rst
   top_rebuild_4e  top    sign-off         -9.2      -66       +12.0     -          0     -              top_rebuild_04.rst
   lane_signoff_06 lane   sign-off         +62.6     0         +11.7     -          0     8,862          lane_rebuild_04.rst
   lane_signoff_07 lane   sign-off         +62.6     0         +11.7     -          0     8,862          lane_rebuild_04.rst
   shift_sdc_01    lane   hand-off views   +62.3     -         +10.4     -          -     -              shift_constraints_01.rst
   top_rebuild_5a  top    sign-off         -14.5     -15       -218.3    -          0     -              top_rebuild_05.rst
   lane_rebuild_5a lane   ECO round 1      +37.0     -         +12.0     -          0     -              lane_rebuild_05.rst
   lane_rebuild_5b lane   ECO round 2      +66.8     -         +15.0     -          0     -              lane_rebuild_05.rst
   lane_rebuild_6a lane   ECO round 1      +37.0     -         +12.0     -          0     -              top_rebuild_06.rst
   lane_rebuild_6b lane   ECO round 2      +66.8     -         +15.0     -          0     -              top_rebuild_06.rst
   top_rebuild_6a  top    clock tree       +10.0     0         -70.5     -          -     -              top_rebuild_06.rst
   =============== ====== ================ ========= ========= ========= ========== ===== ============== ==================

The rows of top route 03 and after give sign-off's own figures (func mode,
SS setup, FF hold); the global-route row and the stopped third ECO round
give the flow's own estimate. Top ECO 05a to 05c are the third, fourth and
fifth rounds of top ECO 05, read by sign-off's slack checks (05c stopped
after them); top ECO 06 is the sixth round, read by sign-off's slack and
electrical checks, with the router's markers left by its route; top ECO 07 is the seventh round, read by sign-off's slack, electrical and clock checks, with the router's markers left by its restarted route, and top ECO 07r its marked nets routed again, read by sign-off's slack, electrical, clock and routing checks; top sign-off run 08 is the whole sign-off on it (SIGNOFF PASS) after its names step, and run 09 the same on the lane's boundary views (SIGNOFF PASS); top sign-off run 07 repeats run 06 on the fourth round with
the slew pins on a row of ``signoff/pending``. Lane sign-off run 05 repeats run 04 on the
same database with the outline goal of the limits files added. Top
sign-off run 04 failed its ``levels`` check on an old lane sign-off report
kept in another output folder of ``build/signoff``, and run 05 followed its
removal. Top sign-off run
02 failed only on rows of ``signoff/pending`` that the ECO had left with
nothing to cover, and run 03 followed their removal.

Top rebuild 3a and 3b are the rebuilt top's second round before and after
its lane clock balance was measured, and 3c its third round, each read by
sign-off's parasitics, slack, clocks and electrical checks.

Top sign-off runs 10 and 11 read the first build's final top once the scan
inputs' setup in func was relaxed: run 10 with a false path failed only
``crossings``, which took the scan inputs as asynchronous, and run 11 with a
multicycle path passed (SIGNOFF PASS, recorded in ``signoff.csv``). Top
rebuild 4a is the rebuilt top's second round with that multicycle path and
the hold cells ahead of the lanes taken out, 4b to 4d its third, fourth
and sixth rounds and 4e its final database ``eco7r``, read like 3a to 3c.

Lane rebuild 1a is the rebuilt lane's routed base and 1b its first ECO
round with derived clock edits, read on the round's own extraction with
the changed nets estimated, and the router's markers of its stalled
restart.
Lane rebuild 2a is the whole lane ECO chain on the rebuild with the
marker route, read on the third round's extraction of the second round's
result; 2b is the chain with derived port-gate and clock-slew edits, read
by sign-off in the rebuild's clone (SIGNOFF FAIL on slack, clocks and
electrical). Top rebuild 01 gives the flow's own global-route metrics and the detailed router's markers.
Lane rebuild 03 is the lane ECO chain on the same rebuild with the hold
cells freed back to the port, slew repaired after hold and late port
registers lifted, read by sign-off in the rebuild's clone (every design
check passes; ``record`` fails on the first build's figures). Top rebuild
2a is the rebuilt top's routed base and 2b its first ECO round after the
marker route, each read by sign-off's slack, clock and electrical checks
in the rebuild's clone on the views that the top was built on.

Lane sign-off runs 06 and 07 read the lane rebuilt on the present
sources (its ECO round 3): run 06 failed only ``record``, which held the
first build's figures, and run 07, the same with ``--record``, passed
(SIGNOFF PASS, recorded in ``signoff.csv``). Shift SDC 01 gives the worst
func slacks at SS setup and FF hold that the hand-off read-back check reads
on that lane's hand-off views; its shift slacks are in its record.

Top rebuild 5a is the routed base of the top of the present sources,
read by sign-off's parasitics, slack, clocks and electrical checks on the
lane views that it was built on.

Lane rebuild 5a and 5b are the first two ECO rounds of the lane built
again from an empty build folder, on the rounds' own estimates (``eco.rpt``,
hold at FF) with the marker route's count. They equal the rounds of lane
rebuild 04.

Lane rebuild 6a and 6b are the same two rounds of the lane built once
more from an empty build folder, read as 5a and 5b. Top rebuild 6a is the
top of the present sources at its clock tree, placed on the views of that
lane's routed base, on the clock-tree hook's own report (placement
parasitics, flow SDC, port budgets from the built tree).

Lane sign-off run 03 failed only on the rows of ``signoff/pending`` that the
ECO had left with nothing to cover. Run 04, after their removal, passed
(SIGNOFF PASS, recorded in ``signoff.csv``).

Areas are cells and macros as the flow reports them, except for the clock
tree and route rows, which give standard-cell area. The clock-tree figures
are on placement parasitics, the route figures extracted, and the DRC count
of the route is the detailed router's.
