.. ==========================================================================
.. flow.rst   Implementation flow for blocks that adopt it
.. ==========================================================================

=====================================
Frostfish-DEDUP implementation flow
=====================================

The block is built with OpenROAD-flow-scripts (ORFS) on the ASAP7 platform,
driven from the root ``Makefile``. The technology settings are generated
from the installed kit and are shared by all levels, together with a
pre-route layer RC table and the setup and hold margins of each flow stage.
Each level (``dedup_lane``, ``dedup_top``) adds an ORFS configuration,
constraints and hook scripts. Misses that remain after routing are mended
by ECO scripts on the routed database, and the machine's ``signoff``
command is the sign-off of each level.

1. Technology set-up
====================

1.1 Generator
-------------

``make tech`` runs the generator, which reads the platform's Liberty, LEF,
``config.mk``, ``make_tracks.tcl`` and ``tapcell.tcl`` and writes the set-up
into ``build/tech/``. The root ``Makefile`` and each level's ``config.mk``
include ``build/tech/tech.mk``, and the set-up is written again whenever the
generator changes. The figures of this section come from a run into a
separate folder:

.. code-block:: text

   python3 flow/tech/make_tech.py --platform /opt/orfs/flow/platforms/asap7 --out build/flowdoc/tech
   make_tech: 606 cells in 3 flavours, 198 barred, written to build/flowdoc/tech

The generator stops if the corners differ in cells, if a don't-use pattern
matches no cell, if a required cell is missing or barred, if tracks lie
closer than the LEF pitch, or if a layer limit names no routing layer. The
files that it writes are listed below.

.. table:: Files written by make_tech.py

   ===================== ====================================================================
   File                  Content
   ===================== ====================================================================
   ``tech.mk``           30 ``TECH_*`` variables (sections 1.2 and 1.3)
   ``liberty.tcl``       ``define_corners slow fast typical``, 51 ``read_liberty`` lines, for
                         sessions outside the stock flow (checks, ECO scripts, RC fit)
   ``tracks_lane.tcl``   11 ``make_tracks`` lines, M1 to M5
   ``tracks_top.tcl``    15 ``make_tracks`` lines, M1 to M9
   ===================== ====================================================================

1.2 Cell lists
--------------

Cells are taken from the LVT flavour unless another is named. The cell
lists of ``tech.mk`` are given below.

.. table:: Cell lists in tech.mk

   ======================== ========================================================= ===========
   Variable                 Content                                                   Size
   ======================== ========================================================= ===========
   ``TECH_VT``              ``LVT RVT SLVT``                                          3
   ``TECH_DONT_USE``        ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, and ``DFFHQx4``,       5 patterns
                            ``DFFLQx4``, ``DFFASRHQNx1`` as ``<cell>_ASAP7_75t_*``
   ``TECH_CTS_BUFFERS``     ``BUFx4``, ``BUFx8``, ``BUFx12``                          3
   ``TECH_CTS_ROOT_BUFFER`` ``BUFx12``                                                1
   ``TECH_HOLD_CELLS``      ``HB1xp67`` to ``HB4xp67``, RVT                           4
   ``TECH_MIN_BUFFER``      ``BUFx2``, pins A and Y                                   1
   ``TECH_TIEHI``           ``TIEHIx1``, pin H                                        1
   ``TECH_TIELO``           ``TIELOx1``, pin L                                        1
   ``TECH_TAP_CELL``        ``TAPCELL``, also used as end cap                         1
   ``TECH_TAP_DISTANCE``    25 um, from the kit's ``tapcell.tcl``
   ``TECH_FILL_CELLS``      ``FILLERxp5``, ``FILLER`` and ``DECAPx1``, ``x2``,        21
                            ``x4``, ``x6``, ``x10``, in each flavour
   ``TECH_SCAN_FLOP``       ``SDFHx1``                                                1
   ======================== ========================================================= ===========

The kit's don't-use list is taken with ``SDF*`` and ``ICG*`` freed, for the
scan swap and the RTL's clock gates, and the three flops without a scan twin
are added. It bars 198 of the 606 cells.

The hold cells stay barred by the kit's ``*xp*`` pattern. A step that
repairs hold must call ``unset_dont_use`` on them before the repair and
``set_dont_use`` after it, or the repair falls back to plain buffers. The
platform's ``config.mk`` overwrites ``DONT_USE_CELLS``, so the list must be
passed on the ORFS command line (``DONT_USE_CELLS='$(TECH_DONT_USE)'``).

1.3 Corners and layers
----------------------

Each corner takes five families (AO, INVBUF, OA, SEQ, SIMPLE) in each of
the three flavours, 15 files, at the release that all flavours and corners
of a family share. The two SRAMs have a typical view only, which serves all
corners (``TECH_SRAM_256X128_LIB``, ``TECH_SRAM_256X64_LIB`` and their
``_LEF`` files). The corners are listed below.

.. table:: Corners

   ========= ===== ======== ======================== ===============================
   Corner    Kit   ORFS     Variable                 Use
   ========= ===== ======== ======================== ===============================
   slow      SS    slow     ``TECH_SLOW_LIBS``       Setup
   fast      FF    fast     ``TECH_FAST_LIBS``       Hold
   typical   TT    none     ``TECH_TYPICAL_LIBS``    Clock-pin slew, idle power
   ========= ===== ======== ======================== ===============================

The layer limits are set for each level in the generator (``LEVEL_LAYERS``),
which writes ``TECH_<LEVEL>_MIN_LAYER``, ``_MAX_LAYER``,
``_MIN_CLOCK_LAYER``, ``_SUPPLY_LAYER`` and ``_TRACKS`` for each level. A
new block uses one of the two levels or adds a new entry. The limits are
listed below.

.. table:: Layer limits

   ======= ========== ========== ============ ========================
   Level   Signals    Clocks     Supply pins  Track file
   ======= ========== ========== ============ ========================
   lane    M2 to M5   M4 to M5   M5           ``tracks_lane.tcl``
   top     M2 to M7   M4 to M7   M9           ``tracks_top.tcl``
   ======= ========== ========== ============ ========================

The track files keep the kit's tracks up to the top layer of the level. M2
carries seven track lines in a 0.270 um period.

2. Layer RC table
=================

``flow/tech/layer_rc.tcl`` gives the resistance (kohm/um) and capacitance
(fF/um) of each layer, the resistance of each via and the RC of wires
without a layer. It is read as ``LAYER_PARASITICS_FILE`` by the ORFS stages
and as ``LAYER_RC`` by the ECO scripts, the lane views and the project
checks. Its banner names the run that it was fitted from, or states that it
still holds the kit's starting values. M8 and M9 carry power only and take
the resistance of the extraction rules, because the flow's drop analysis
stops on a layer without resistance (PSM-0021).

At least 90% of the nets longer than 20 um must have a global-route
capacitance within 10% of their extraction (design specification, section
11), which ``make targets-lane-rc`` (or ``targets-top-rc``) checks on the
base run.

The table is fitted by ``flow/tech/fit_layer_rc.py`` on a routed base run,
whose global route and extraction describe the same nets. ECO variants are
not used, since they reroute some nets. For the lane the script is run as
follows:

.. code-block:: text

   python3 flow/tech/fit_layer_rc.py --run dedup_lane_base \
       --database build/flow/dedup_lane/results/asap7/dedup_lane/base/6_final.odb \
       --grt-database build/flow/dedup_lane/results/asap7/dedup_lane/base/5_1_grt.odb \
       --spef build/flow/dedup_lane/results/asap7/dedup_lane/base/6_final.spef

The script takes these steps:

1. It extracts the routed database with the kit's ``rcx_patterns.rules``
   unless ``--spef`` is given, and reads each net's routed length on each
   layer and its via counts.
2. It splits each net's global-route estimate by layer, with one estimate a
   layer at 1 fF/um. The split must reproduce the estimate of the present
   table within 1%, which holds for ``--grt-database`` but not for guides
   read into a routed database.
3. It fits the capacitance of each layer that carries at least 1% of the
   length to the extraction of the nets longer than 20 um, by non-negative
   least squares in relative error. Nets more than 15% off are dropped from
   the next pass until the fit settles, because the pin-dense nets, whose
   global route carries extra M2, pull a plain fit down.
4. It fits resistance to routed lengths and via counts, and gives wires
   without a layer the length-weighted mean of their net kind.
5. It reports the share within 10% before and after, and for a fit on
   alternate nets. The candidate is written to
   ``build/tech/rc_fit/layer_rc.tcl`` and overwrites
   ``flow/tech/layer_rc.tcl`` only if it is no worse.

A table is adopted by committing it with a layer RC fit record in ``runs/``
that gives the command and the figures before and after. A new table takes
effect only on a new run from placement, which is then fitted again.

3. Stage margins
================

Each stage repairs setup to its margin instead of to zero slack, because its
estimate is expected to lose that much by sign-off. The margins are held in
``flow/tech/stage_margins.mk`` in ps, and each level's ``config.mk``
includes the file. Each margin is named ``MARGIN_SETUP_<STAGE>`` or
``MARGIN_HOLD_<STAGE>``. The stages and the step that applies each margin
are listed below.

.. table:: Stage margins

   ========== ======= ====== ==================================================================
   Stage      Setup   Hold   Applied by
   ========== ======= ====== ==================================================================
   SYNTH      yes     no     ``ABC_CLOCK_PERIOD_IN_PS``, the functional ``clk`` period less
                             the margin, set in ``config.mk``
   FLOORPLAN  yes     no     ``SETUP_SLACK_MARGIN`` of ``do-2_1_floorplan``, hold margin 0
   PLACE      yes     no     ``repair_timing -setup_margin`` in the top's global-placement hook
   CTS        yes     yes    ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` of ``do-4_1_cts``
   GRT        yes     yes    ``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` of ``do-5_1_grt``
   ROUTE      yes     yes    Not applied, since detailed routing has no repair
   ========== ======= ====== ==================================================================

The step margins are target-specific exports, which reach the repair
because each ORFS step runs as a separate make goal.

The loss of a stage at an endpoint is its setup slack at that stage less its
slack at sign-off (SS, extracted, propagated clocks, 5% OCV). Each margin is
the 95th percentile of its stage's loss over the 1,000 worst sign-off setup
endpoints. The derivation is given in the design specification, section 8.5.

``make targets-lane-margins`` (or ``targets-top-margins``) checks this rule.
It times the stage databases of the base run (``1_synth``, ``2_floorplan``,
``3_place``, ``4_cts``, ``5_1_grt``) as the flow times them, and the final
database of the last ECO with its SPEF as the sign-off reference. An
endpoint that a stage lacks counts as over the margin. Detailed routing and
hold are not compared.

4. Hooks
========

4.1 Stage hooks
---------------

The scripts that ORFS calls, as named in ``flow/dedup_lane/config.mk`` and
``flow/dedup_top/config.mk``, are listed below in flow order.

.. table:: Stage hooks

   ===== ========================= ============================== ==================================================
   Level Variable                  Script                         Action
   ===== ========================= ============================== ==================================================
   lane  ``FOOTPRINT_TCL``         ``floorplan_lane.tcl``         Pins by edge in bus order, on every fourth track
   lane  ``MACRO_PLACEMENT_TCL``   ``macros_lane.tcl``            Staging SRAMs at mid height, one a context slice
   lane  ``TAPCELL_TCL``           ``tapcell_lane.tcl``           Stock taps, and taps in rows under 14 um
   lane  ``PDN_TCL``               ``pdn_lane.tcl``               M1 and M2 rails, M5 straps as the supply pins
   lane  ``POST_FLOORPLAN_TCL``    ``scan_swap.tcl``              DFFHQN and DFFLQN swapped for their scan twins
   lane  ``POST_GLOBAL_PLACE_TCL`` ``global_place_lane.tcl``      Chains stitched by location, supplies connected
   lane  ``POST_DETAIL_PLACE_TCL`` ``detail_place_post_lane.tcl`` Layer RC table read again, placed timing
   lane  ``PRE_CTS_TCL``           ``cts_pre.tcl``                Clock wires estimated with the RC of M5
   lane  ``POST_CTS_TCL``          ``cts_repair.tcl``             Flow SDC read again, SRAM gates sized, setup and
                                                                  hold repaired, cells legalized
   lane  ``PRE_GLOBAL_ROUTE_TCL``  ``global_route_pre_lane.tcl``  Capacity left out of M2 to M5, routing layers
   top   ``FOOTPRINT_TCL``         ``floorplan_top.tcl``          Lanes, the two SRAM columns and the pins
   top   ``TAPCELL_TCL``           ``tapcell_top.tcl``            Row slivers beside macros removed, channel taps
   top   ``PDN_TCL``               ``pdn_top.tcl``                Rails and straps up to the M9 supply pins, joined
                                                                  to the lanes and SRAMs
   top   ``POST_FLOORPLAN_TCL``    ``scan_swap.tcl``              As in the lane
   top   ``PRE_GLOBAL_PLACE_TCL``  ``global_place_pre_top.tcl``   ``scan_en`` held out, placement timed in ``func``
   top   ``POST_GLOBAL_PLACE_TCL`` ``global_place_top.tcl``       ``scan_en`` tree, chains, setup repair
   top   ``POST_DETAIL_PLACE_TCL`` ``timing_top.tcl``             Slow-corner setup report
   top   ``PRE_CTS_TCL``           ``cts_pre_top.tcl``            ``cts_pre.tcl``, lane clock pins taken off the net
   top   ``POST_CTS_TCL``          ``cts_top.tcl``                Lane trunk balanced against the lane views, then
                                                                  ``cts_repair.tcl``
   top   ``PRE_GLOBAL_ROUTE_TCL``  ``global_route_pre_top.tcl``   Capacity left out of M2 to M7, routing layers
   top   ``POST_GLOBAL_ROUTE_TCL`` ``global_route_post_top.tcl``  Lanes balanced again on global-route parasitics,
                                                                  repair with unchanged cells locked, full reroute
   ===== ========================= ============================== ==================================================

Both levels set ``SKIP_CTS_REPAIR_TIMING = 1``, and the top also sets
``SKIP_INCREMENTAL_REPAIR = 1``, because their hooks repair instead. The
chains are stitched by ``scan_stitch.tcl``, which both global-placement
hooks source. The lane views that the top reads (LEF, one Liberty a corner
and the mean insertion delay) are written by ``lane_views.tcl`` through
``make top-views``.

4.2 Rules for hooks
-------------------

A hook for a new block must follow these rules:

- Hooks run inside a procedure, so flags that the SDC reads are set as
  globals (``set ::clock_tree_built 1``).
- ``SDC_FILE`` is unset after synthesis. A hook that reads the constraints
  again uses ``FLOW_SDC``, which ``config.mk`` sets to the same file.
- The flow SDC places the port budgets at the mean register arrival once
  ``::clock_tree_built`` is set, so a hook that repairs after the tree is
  built reads it again first.
- The stock detailed placement sources the platform's RC over the table, so
  ``POST_DETAIL_PLACE_TCL`` must source ``LAYER_PARASITICS_FILE`` again
  before it times the design.
- A session that reports one corner reads only that corner's Liberty,
  because a session with several corners mixes them in clock arrivals and
  slews.
- Extraction runs in a separate session, because a detailed route after
  ``extract_parasitics`` in the same session breaks connectivity on
  untouched nets.
- Legalization after a repair locks the cells that the repair neither added
  nor resized, so that only new cells move.

4.3 ECO scripts
---------------

The ECO works on the routed database in ORFS variants, one a round
(``eco`` to ``eco3`` at the lane; ``eco`` to ``eco4``, ``eco6``, ``eco7``
and ``eco7r`` at the top), and each round ends with the stock report and
GDS steps of its variant. Only new, resized and moved cells are
placed, and only nets whose pins changed are
routed again. The scripts, run by ``make lane-eco`` and ``make top-eco``,
are listed below.

.. table:: ECO scripts

   ========================= ========= ======================================================================
   Script                    Level     Action
   ========================= ========= ======================================================================
   ``eco_lane_extract.tcl``  lane, top Extraction of a routed round with the sign-off rules and via resistances
   ``eco_clock_slew.tcl``    lane      Clock pins over the slew limit at the typical corner
   ``eco_lane.tcl``          lane      Clock-pin slew and port-skew splits, late port gates moved up their tree with
                                       the hold cells on their input paths freed, signal slew and hold (``eco``)
   ``eco_lane_round2.tcl``   lane      Root buffer of the ``regs`` clock group, clock splits and hold (``eco2``)
   ``eco_lane_round3.tcl``   lane      Clock splits, late port registers lifted up their tree, signal slew and hold
                                       on the extracted clocks (``eco3``)
   ``eco_port.tcl``          lane      Port register offsets from the mean arrival, and the lift of late ones
   ``eco_top.tcl``           top       Clock splits (chains that hold port registers climb the tree), port-skew
                                       stages, slew, setup and hold (``eco``)
   ``eco_top_round2.tcl``    top       Hold cells off setup paths and ahead of the lanes, lane clock pins, port skew,
                                       slew, setup, hold (``eco2``)
   ``lane_boundary_latency`` top       Latency inside the lane to the registers behind each lane pin
   ``eco_top_round3.tcl``    top       Repeaters on long nets, split stages ahead of late port registers, setup-path
                                       buffers to their loads, hold cells on setup paths stepped down, hold at the pin
                                       (``eco3``)
   ``eco_top_round4.tcl``    top       Repeaters on long nets and into the lanes' pins, each legalized before it is
                                       judged, split stages, hold at the pin (``eco4``)
   ``eco_top_round5.tcl``    top       The fourth round's steps with buffers of high fanout on setup paths sized up,
                                       each legalized and judged where it stays (``eco5``)
   ``eco_top_round6.tcl``    top       Setup-path loads of hold cells moved ahead of them, setup-path cells swapped
                                       to SLVT and sized up in place, repeaters along the channels, hold at the pin
                                       (``eco6``, with ``eco_top_round6_procs.tcl``)
   ``eco_top_round7.tcl``    top       Nets with router markers made again, a clone of the driver for the farther
                                       half of a net over the slew target, repeaters along the channels, SLVT swaps
                                       of setup-path cells and their capture registers and of the useful-skew stages
                                       ahead of late port registers, hold at the pin (``eco7``, with
                                       ``eco_top_round7_procs.tcl``)
   ``eco_route.tcl``         lane, top The detailed route of every lane and top round:
                                       untouched clock trunks routed under the LEF's spacing; a stop at a pin without
                                       access point left to the marker route
   ``eco_markers.tcl``       lane, top Nets named by a route's markers, and nets without wires, made again and
                                       routed by a first detailed route in a session of their own, in up to three
                                       passes (make function ``eco_markers``, after each lane and top round and in
                                       ``eco7r``)
   ``eco_names.tcl``         top       A net that shares an instance's name renamed with the suffix ``_out``, failing
                                       if a clash remains (``eco7r``, after its route)
   ``liberty_limits.tcl``    lane, top Transition limit of the cell libraries on the input pins of a timing model
   ========================= ========= ======================================================================

Nets that an edit touches are estimated from placement, and the other nets
keep the extraction. The rules below hold for every round after the
first; the figure after each rule is the measurement that set it, with
its run record in ``runs/``.

- The estimate of a single net (``est::estimate_parasitic_net``) does not
  mark its delays stale; each estimate is followed by
  ``sta::delays_invalid``, or an edit is judged on the timing from before
  it. The estimate crashes OpenROAD until the resizer is set up, which an
  insertion or a removal does, or a whole estimate from placement read
  back from the extraction.
- After trial edits every net is read from the extraction again, and only
  the nets that the round changed stay estimated. (An edit taken back left
  its nets on the estimate, up to 32 ps of setup worse than the
  extraction.)
- New and moved cells are legalized, with every other cell locked, before
  their nets are estimated, so that an edit is judged where it will stay.
  (Buffers moved onto a full column on the estimate landed 17 to 25 um
  away: -68.6 ps to +8.2 ps on the estimate, -72.5 ps after the route;
  top ECO 05.)
- A buffer of high fanout on a setup path is sized up in place, within the
  free span of its row, rather than moved. A resized cell's pins change and
  the router makes its nets again, so its slew is judged after the route.
  (BUFx6f to BUFx12f: -72.5 to +4.8 ps on the estimate; one rerouted
  select net left 50 slew pins at sign-off; top ECO 05 and 06.)
- A cell on a setup path changes flavour before anything moves. The L, R
  and SL flavours of an ASAP7 cell share footprint and pins and differ
  only in implant layers, so a swap to SLVT keeps placement, wires and
  extraction. (170 swaps: -62.4 to -1.4 ps; top ECO 06.)
- A net over the slew target at a load 40 um or more from its driver
  gets repeaters along the channels: of the two L-shaped routes from
  driver to load, the one with fewer points over a macro, with one
  repeater for each started 100 um after the first, each at the free
  place nearest its point. A point on the straight line can lie over a
  macro. An input port that drives its net alone counts as its driver.
  (Once the second round had taken the hold cells off the write paths
  into ``u_lane2``, a port drove 120 um to the lane's input buffer, 325.1
  ps at sign-off; one repeater took it to 15.6 ps; top rebuild 04.)
- Clock delay is measured after each stage that an edit adds or takes
  out, not reckoned from a stage delay read elsewhere. (A delay stage
  beside a lane's pin buffer adds 24.1 ps against the 30.1 ps of a stage
  of the lanes' chain; reckoned, two stages left ``u_lane2`` 35 ps early
  and setup at -95.3 ps, measured -61.1 ps on the round's estimate; top
  rebuild 03.)
- A hold cell whose output reaches only lane inputs, through buffers,
  comes out ahead of the lane clock balance, and goes back where hold at
  those inputs then falls under the margin in some corner. Such a cell
  sets the floor of its lane's clock through the setup of its path. (69
  of 72 came out, among them an HB4xp67 of 186 ps on the write path into
  ``u_lane2`` with 54 ps of hold to spare without it; every lane then
  reached its target within 9 ps, where ``u_lane2`` had been held 81 ps
  above its pair limit; top rebuild 04.)
- A hold cell's load whose setup slack is under the margin moves to the
  hold cell's input net, and hold at the pin then gives the endpoints
  behind it delay cells on branches of their own.
- A net over the slew target whose driver has a single input splits
  between the driver and a clone of it, placed at the free place nearest
  the centre of the farther half of the loads and fed from the driver's
  input net, so that no stage is added. (75 loads, 417 ps at the far
  pins: 79.6 ps, setup +5.4 ps; top ECO 07.)
- A port register later than the target behind a useful-skew delay stage
  has the stages from that delay down to its clock pin swapped to SLVT,
  which keeps the clock wires; setup paths that the earlier clock shortens
  are swapped after it. (Port skew 64.7 to 49.0 ps; top ECO 07.)
- A detailed route that stops on DRT-1231 and restarts in the same
  session starts from far more markers than a first route and can stall.
  The marked nets are then made again and routed by a first detailed route
  in a session of their own (``eco_markers.tcl``). (About 12,000
  against 1,000 markers at the start; stalled at 249; 154 nets then
  routed clean in four iterations; top ECO 07.) No round therefore
  restarts its route: it notes the pin, takes the wires off the
  pin's net and leaves every net without wires to the marker route
  (``eco_route.tcl``). Each round ends with the marker route, which
  passes at once when the round's route ended clean, and fails the round
  after three passes that leave markers. (The lane's first round on a
  rebuild restarted in the same session from 16,840 markers and stalled
  at 654; lane rebuild 01.)
- A cell that an ECO creates takes a name of its own and its output net
  another (``<cell>_out``): a Verilog netlist cannot hold a wire and an
  instance of one name, and Yosys and Verilator refuse it. The names step
  after the last route of a chain renames any net that still shares an
  instance's name.
- A hold cell on a path under the setup margin steps down through the
  smaller hold cells while hold at its output keeps the hold margin. Hold
  is then repaired at the pin: each endpoint under the margin gets a delay
  cell of its own ahead of its data pin when that pin's setup slack allows,
  and otherwise ahead of the pin on its worst hold path with the most setup
  slack. A hold cell at a driver delays every branch of its net. (Up to
  128 ps on the issue path; top ECO 02.)
- Moved, resized and new cells are legalized with every other cell
  locked; a cell counts as moved when its location differs from the
  round's start.
- Untouched clock trunks are routed under the LEF spacing and get their
  double-spacing rule back afterwards, because the router holds their
  stored pin vias to the rule. (The lane's first round on a rebuild:
  2,135 markers after the first iteration with the rule on, 1,432 with it
  lifted and none after five iterations; lane rebuild 02.)
- Hold cells on the input path of a port register whose clock moved
  earlier are freed back to the port, through the input buffer, which
  stays. Hold is then repaired on the clocks as they are. (Four hold cells
  ahead of ``input49`` left ``wr_data[13]`` 20.1 ps short of setup at
  sign-off when the walk stopped at the buffer; lane rebuild 02.)
- Nets that freed cells leave empty are destroyed only after the
  incremental global route. (Destroyed during it, 404 such nets crashed
  the global router in its update of the dirty routes; lane rebuild 03.)
- Slew is repaired again after hold repair, and hold once more, since
  hold cells can drive pins over the limit. (Two hold cells of the last
  lane round at 410.0 and 402.6 ps; lane rebuild 02.)
- An ungated port register over the port-skew target in the last lane
  round moves its clock pin above the buffer that drives it, at most
  twice, and a move that makes it early by more than the target is taken
  back. (``u_ingress/ready_q`` 56.7 ps late; lane rebuild 02.)
- A clock-split chain of the top's first round that holds port registers
  climbs the tree one buffer at a time, at most eight, while one of them
  is over the port-skew target, and a buffer that the splits leave with
  no load is removed. (The reset synchronizer, 142.8 um from its leaf,
  188.2 ps late behind four stages and 43.0 ps after six climbs on the
  estimate; its emptied wire buffer stopped the route with DRT-0222; top
  rebuild 02.)
- When the detailed route of a top round stops at a pin without access
  point (DRT-1231), the cells that the round placed within 3 um of the
  pin's cell move 2 um off, or the pin's own cell when none stands beside it, and the route
  starts again. Destroying the wires of the pin's net instead lets the
  router rework much of the die when the net is large. (A scan enable with
  thousands of pins: the clock tree came out about 31 ps later.)

5. Settings per technology and per block
========================================

The ORFS variables that a block takes from the technology set-up are listed
below. A block sets them as shown and does not write the values itself.

.. table:: Variables from the technology set-up

   ================================================= ===============================================
   ORFS variable                                     Set to
   ================================================= ===============================================
   ``ASAP7_USE_VT``                                  ``$(TECH_VT)``
   ``CORNER``, ``CORNERS``                           ``WC``, ``slow fast``
   ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``            ``$(TECH_SLOW_LIBS)``, ``$(TECH_FAST_LIBS)``,
                                                     each with the macro views
   ``LAYER_PARASITICS_FILE``                         ``flow/tech/layer_rc.tcl``
   ``TIEHI_CELL_AND_PORT``, ``TIELO_CELL_AND_PORT``  ``$(TECH_TIEHI)``, ``$(TECH_TIELO)``
   ``MIN_BUF_CELL_AND_PORTS``                        ``$(TECH_MIN_BUFFER)``
   ``TAP_CELL_NAME``, ``FILL_CELLS``                 ``$(TECH_TAP_CELL)``, ``$(TECH_FILL_CELLS)``
   ``CTS_BUF_LIST``, ``CTS_ARGS``                    ``$(TECH_CTS_BUFFERS)``, with ``-root_buf
                                                     $(TECH_CTS_ROOT_BUFFER)`` in ``CTS_ARGS``
   ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``      ``$(TECH_<LEVEL>_MIN_LAYER)``, ``_MAX_LAYER``
   ``MIN_CLK_ROUTING_LAYER``, ``MAKE_TRACKS``        ``$(TECH_<LEVEL>_MIN_CLOCK_LAYER)``, ``_TRACKS``
   ``DONT_USE_CELLS``                                ``$(TECH_DONT_USE)``, on the command line
   ================================================= ===============================================

The root buffer is named in ``CTS_ARGS`` because the stock step leaves it to
the tree builder.

The settings that each block makes for itself are listed below.

.. table:: Settings of a block

   ==================== ==============================================================================
   Group                Settings
   ==================== ==============================================================================
   Design               ``DESIGN_NAME``, ``VERILOG_FILES``, ``SDC_FILE`` and ``FLOW_SDC`` (the flow
                        SDC), macro views in ``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS``
   Synthesis            ``SYNTH_HIERARCHICAL``, ``SYNTH_ARGS``, ``ADDER_MAP_FILE``,
                        ``SYNTH_MEMORY_MAX_BITS``, ``ABC_CLOCK_PERIOD_IN_PS``
   Floorplan            ``DIE_AREA`` and ``CORE_AREA`` on a grid of 0.432 um in x and 2.16 um in y,
                        ``MACRO_ROWS_HALO_X`` and ``_Y``, the footprint, macro, tap and grid scripts
   Placement            ``PLACE_DENSITY``, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``
   Scan                 ``SCAN_CHAINS`` (chain:clock pairs), ``SCAN_SYNC_FIRST_STAGE``
   Clock tree, route    ``CTS_ARGS``, ``SKIP_CTS_REPAIR_TIMING``, the stage hooks
   Constraints          ``<block>_common.sdc`` (boundary, derates, budgets), ``_func.sdc``,
                        ``_shift.sdc``, and ``_flow.sdc``, which sources the functional file
   Checks, sign-off     ``checks/floorplan_<block>.tcl``, ``signoff/<block>.toml`` and its limits
                        file, ``designs/<block>.json``, Makefile targets
   ==================== ==============================================================================

The cell padding leaves one free site on each side of a cell, because the M1
pins of abutting cells that rise to M2 otherwise break the M2 end-of-line
rule. The flow SDC leaves ``scan_en`` and ``test_mode`` free, so that repair
at the functional clock also covers the shift paths.

6. Bring-up of a new block
==========================

6.1 To a placed database
------------------------

A new block reaches a placed and checked database in these steps:

1. Run ``make tech`` and read ``build/tech/tech.mk``. Add a level to
   ``LEVEL_LAYERS`` if neither existing level fits.
2. Write ``flow/<block>/config.mk``. It sets ``PROJECT_ROOT``, includes
   ``build/tech/tech.mk`` and ``flow/tech/stage_margins.mk``, and sets the
   variables of section 5.
3. Write the four constraint files and the floorplan, tap and grid scripts.
   The hooks of section 4 are taken over where the block has the same need.
4. Add Makefile targets on the pattern of ``lane-synth`` and ``lane-place``.
   ORFS is called with ``DESIGN_CONFIG``, ``WORK_HOME=build/flow/<block>``,
   ``NUM_CORES`` and ``DONT_USE_CELLS='$(TECH_DONT_USE)'``.
5. Run synthesis and placement to ``3_3_place_gp.odb``, then
   ``checks/check_placed.tcl`` (SDC warnings, unconstrained endpoints,
   macros, supply pins) and the block's floorplan check. ``make lane-place``
   does all three for the lane.
6. Run ``signoff run signoff/<block>.toml --early <results>/3_3_place_gp.odb``
   (``make early-lane`` for the lane).

Steps 5 and 6 are added to ``make ci``. A floorplan check written for the
block must be seen to fail once on a broken database before its pass
counts.

6.2 To GDS and sign-off
-----------------------

The placed block is completed in these steps:

1. Build the clock tree, route and finish (``make lane-cts lane-route
   lane-final``). Detailed routing runs on ``ROUTE_CORES`` (8) threads and
   the other steps on ``NUM_CORES`` (4). The top's detailed route and ECO
   rounds run alone and take ``TOP_ROUTE_CORES`` (12).
2. Mend the misses that remain on the routed database with ECO rounds
   (``make lane-eco``), each extracted in a separate session. A round
   takes its clock edits from the sinks that ``eco_clock_slew.tcl``
   lists: the sinks of one leaf net over the clock-slew limit move to a
   clone of the leaf buffer at their centre, fed from the buffer's input
   net, so that they keep the tree's depth. Lists written by hand for one
   build of a tree apply only where their nets and sinks exist; alone,
   they stopped the lane's first round on a rebuilt tree (lane rebuild
   01). A clock gate whose port registers all arrive later than the port
   skew target has its clock pin moved up the main tree, and the hold
   cells that were laid in on their input paths against the late clock
   come out before hold is repaired again (lane rebuild 02). The later
   rounds split clock pins over 58 ps at TT on their own extraction,
   since a route can take pins that the first round left under the limit
   over it, and the last round repairs signal slew again. The chain does
   not yet free hold cells ahead of an input buffer, repair slew after its
   last hold repair, or split a late port register outside a gate; each
   left a miss on the rebuilt lane (lane rebuild 02).
3. Point ``[files]`` of ``signoff/<block>.toml`` at the final database and
   GDS, and run ``signoff run signoff/<block>.toml`` (``make signoff-lane``).
4. Run the project checks and their self-tests (``make targets-lane
   targets-selftest scan-lane scan-selftest``). They include the RC
   correlation of section 2 and the stage comparison of section 3.
5. Fit the layer RC table on the base run (section 2). An adopted table
   needs a new run from placement.

A detailed route of a block the size of the top needs about 27 GB and must
run alone on the machine.

A hardened block is timed in its parent through Liberty views whose setup
and hold arcs are scalars, each taken at the transition that the view's
SDC sets at the input (OpenSTA's ``write_timing_model``). The parent is
built on views taken at an ideal transition, which it needs before it is
routed, and signed off on boundary views: once the parent is final,
``make lane-boundary-views`` measures the transition at every input of
the block (the worst instance, both edges and modes, plus 5%) and writes
the block's Liberty again with it as ``set_input_transition -max``; hold
arcs stay at an ideal transition. ``make boundary-check`` repeats the
measurement on sign-off's SPEF. (Setup arcs up to 92 ps larger at SS on
the lane; top setup +18.0 ps on ideal views, +11.4 ps on boundary views,
+0.2 ps flat; boundary views 01.)
