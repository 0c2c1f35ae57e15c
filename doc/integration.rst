.. ==========================================================================
.. integration.rst   Chip integration of the fingerprint engine
.. ==========================================================================

====================================
Frostfish-DEDUP integration notes
====================================

``dedup_top`` is a hard block that fingerprints the controller's write data
and decides for each chunk whether it is new or a candidate duplicate. It
sits between the write path on its west edge, the mapping layer on its east
edge and the index manager on its north edge. Clocks, resets, the register
ring and scan enter at the south edge. The block contains four instances of
the hardened lane ``dedup_lane`` and eight SRAM macros. The ports and records
are defined in the interface specification, and the structure behind them in
the design specification.

1. Instantiation
================

The block is instantiated once, as ``dedup_top``, with no parameters. The
number of contexts in a lane is fixed when the block is built. All ports must
be connected. In functional mode ``scan_en`` and ``test_mode`` are driven to 0.

The ``*_valid`` and ``*_ready`` outputs are driven from registers. The inputs
of the core clock domain are registered next to their pins, except write data,
which passes a port buffer and is registered inside the lanes. A ``ready``
input selects the next state of its queue's pin register instead of being
registered itself (design specification, section 8.3).

Bits 292 to 507 of ``im_req_data`` are driven to 0 by tie cells, and bits 96
to 507 of ``im_fill_data`` connect to nothing inside the block. These pins
have no timing arc in the top's Liberty views, and neither has ``test_mode``,
which is constant in each mode. ``scan_en`` has a hold arc only, because the
views are written from the flow constraints, which time it for hold alone.

2. Clocks and resets
====================

2.1 Clocks
----------

The clocks that the chip provides are listed below. The two clocks are
asynchronous to each other in both modes.

.. table:: Clocks

   ============ ====== ========= ================= ================
   Clock        Mode   Period    Setup uncertainty Hold uncertainty
   ============ ====== ========= ================= ================
   ``clk``      func   1.111 ns  33 ps             8 ps
   ``ring_clk`` func   10 ns     300 ps            8 ps
   ``clk``      shift  10 ns     300 ps            8 ps
   ``ring_clk`` shift  10 ns     300 ps            8 ps
   ============ ====== ========= ================= ================

2.2 Clock latency
-----------------

The latency from each clock pin to the sinks of each level is given below,
at SS, TT and FF, as late rising arrivals with an ideal edge at the pin. It
was measured by ``make handoff`` (``flow/scripts/handoff_views.tcl``, one
corner per session) on the final databases with their hand-off SPEF, lane
ECO round 3 (``eco3``) and the top's final database (``eco7r``). Each cell gives the mean
with the earliest and latest sink in parentheses, in ps.

.. table:: Clock latency

   ========== ============ =============== ======= ======================= ======================= =======================
   Level      Clock        Sinks           Count   SS                      TT                      FF
   ========== ============ =============== ======= ======================= ======================= =======================
   top        ``clk``      top registers   11,079  770.0 (604.1 to 923.0)  585.1 (473.5 to 738.5)  481.1 (398.5 to 630.3)
   top        ``clk``      SRAMs           8       625.6 (582.4 to 680.1)  474.7 (446.4 to 514.0)  390.0 (369.9 to 421.5)
   top        ``clk``      lane ``clk``    4       418.9 (387.1 to 479.7)  324.3 (299.2 to 377.0)  270.4 (246.6 to 317.1)
   top        ``ring_clk`` top registers   63      443.7 (410.2 to 603.2)  344.4 (318.3 to 469.4)  287.9 (266.2 to 391.7)
   top        ``ring_clk`` lane            4       214.1 (201.7 to 225.7)  183.0 (165.0 to 199.1)  165.1 (143.8 to 183.9)
                           ``ring_clk``
   lane       ``clk``      registers       8,042   369.5 (322.6 to 474.1)  279.4 (244.8 to 362.6)  227.6 (198.7 to 304.9)
   lane       ``clk``      SRAMs           3       237.7 (215.2 to 254.2)  177.8 (161.6 to 187.3)  143.5 (130.9 to 150.3)
   lane       ``ring_clk`` registers       58      174.6 (160.7 to 182.9)  133.5 (124.0 to 139.7)  110.3 (103.5 to 115.2)
   ========== ============ =============== ======= ======================= ======================= =======================

Inside the top, the registers of a lane are clocked at the arrival at its
``clk`` pin plus the latency of the lane itself. Each lane pin was set in the
top's second ECO round from the register pairs across that lane's pins, so
the pins no longer arrive together. ``make flat-timing``, which times the lane
registers directly on the final database with sign-off's SPEF, found lane
means of 788.8 to 884.7 ps against 786.1 ps for the top at SS, and at most
77.8 ps between the registers of any pair across a lane pin (87.1 ps at
FF).

2.3 Resets
----------

The resets that the chip provides are listed below.

.. table:: Resets

   ================ ====================================== ==================
   Port             Provided                               Minimum low time
   ================ ====================================== ==================
   ``rst_n``        active low, asynchronous               16 ``clk`` cycles
   ``ring_rst_n``   active low, asynchronous               4 ``ring_clk``
                                                           cycles
   ================ ====================================== ==================

Both resets are synchronized inside the block and act through synchronous
resets, so each clock must run while its reset is low. The constraints bound
the route from ``rst_n`` by one core period (1,111 ps) and from
``ring_rst_n`` by one ring period (10 ns), and neither carries a hold
requirement. The resets may be applied in any order and may overlap
(interface specification, section 8). After a core reset the block clears
its cache and sets its bloom, which takes 256 cycles. It then asks the index
manager for locator ranges. The write-data and decrement ports open only
after two GRANTs and a BLOOM_END have arrived (interface specification,
sections 4.3 and 8.1).

3. Port budgets
===============

The chip must meet the budgets below on its side of each port in ``func``.
They are those of the design specification, section 8.3. Every port is
timed with a ``BUFx2_ASAP7_75t_R`` driving each input and a 4 fF load on
each output.

.. table:: Port budgets

   ================= ============ ============ ======== =============
   Interface         Input delay  Output delay Edge     Clock
   ================= ============ ============ ======== =============
   ``wrN_*``         500 ps       500 ps       west     ``clk``
   ``dec_*``         444 ps       444 ps       east     ``clk``
   ``vd_*``          444 ps       444 ps       east     ``clk``
   ``im_req_*``      611 ps       611 ps       north    ``clk``
   ``im_fill_*``     611 ps       611 ps       north    ``clk``
   ``ring_*``        5 ns         5 ns         south    ``ring_clk``
   ``scan_in/out``   5 ns         5 ns         south    own chain
   ================= ============ ============ ======== =============

The scan budget applies in ``shift``. The budgets are measured from the
clock edge at the block's mean register latency, not from the edge at the
clock pin. The constraints place each budget against the register whose
clock arrives nearest that mean, named as ``-reference_pin``. The chip's
register at the other end of a port must therefore be timed with the
latency of section 2.2 in mind. At SS an edge that reaches it about 735 ps
after the edge at the ``clk`` pin is in step with the block.

4. Index manager
================

The index manager holds the full chunk index. The block sends it MISS, UPDATE
and RANGE requests on ``im_req`` and takes fills on ``im_fill``, with the
records of the interface specification, section 4. The index manager must:

- apply requests in the order in which they were transferred, filing each
  UPDATE by its locator,
- answer each MISS with one FILL that carries the miss tag and reflects all
  updates transferred before that miss,
- answer each RANGE request with a GRANT of at least one free locator,
- send one BLOOM_END after each core reset, with or without BLOOM_ROW fills
  before it, and send no BLOOM_ROW after it,
- be reset with the core reset of the block, because requests in flight are
  lost.

An index manager that serves one request at a time is supported.
``im_fill_ready`` does not wait for ``im_req_ready``, so a GRANT can be
offered before the next request is taken. Fills that break these rules are
ignored and counted in the ring register ``fill_errors``.

5. Mapping layer
================

The mapping layer takes verdicts on ``vd`` and sends decrements on ``dec``.
Verdicts can leave in a different order from their chunks, and each carries
its lane, context and sequence number, which identify the chunk. The mapping
layer must:

- store a chunk with a NEW verdict under the locator of the verdict,
- compare the digest of each DUPLICATE verdict with the digest that it
  stored for that locator before it drops the write,
- when the two differ, store the chunk outside the index and send a decrement
  with the stored digest and the locator, which undoes the increment,
- send one decrement, with digest and locator, for each reference that it
  drops, and free the locator on a FREED verdict.

A DUPLICATE verdict rests on 32 bits of the digest, and the interface
specification, section 3.4, gives the rate of false matches.

6. Register ring
================

The ring is a serial bus on ``ring_clk`` that the ring master drives at
``ring_in_data`` and ``ring_in_frame`` and reads back at ``ring_out_data`` and
``ring_out_frame``, six cycles later. Lanes 0 to 3 are nodes 0 to 3 and the
top is node 4. A frame is 48 bits with the frame signal at 1 on each bit, and
frames are separated by at least one idle cycle. The addressed node places
read data in the frame as it passes, so a read completes in one frame. A
write, which only clears a counter, takes effect within 10 ``clk`` cycles
after the frame has passed. The frame layout and the registers are given in
the interface specification, section 7.

A read of a core register while the core is in reset returns ``0xFFFFFFFF``.
After a ring reset the next frame may be sent 4 ``ring_clk`` cycles after
``ring_rst_n`` rises.

7. Test mode and scan
=====================

For scan shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run
at 100 MHz. While ``test_mode`` is 1 the block holds the enables of all its
SRAMs at 0, so their contents survive the shift. After test mode both inputs
return to 0, and the block must get a core reset before traffic. Scan also
loads the ring registers, so a ring reset must follow as well before the ring
is used.

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Their
lengths were traced on the top's final netlist by ``make scan-top``, which
shifted a pattern through every chain without error. They are listed below.
An inverted chain returns the complement of the bits shifted in.

In ``func`` the scan inputs reach only the scan-data pins of scan flops whose
enable follows ``scan_en``, so the block's functional SDC gives the setup
paths from the ``clk`` chains' inputs nine core cycles (the 10 ns of the
shift clock) and keeps their hold check. ``make scan-func-inputs``
proves this on the final netlists of both levels. A parent must hold
``scan_en`` at 0 in its own functional mode for the multicycle path to stand.

.. table:: Scan chains

   ============== ================= ============ ======== ==========
   Chains         Registers         Clock        Length   Inverted
   ============== ================= ============ ======== ==========
   4N             lane N            ``clk``      2,681    yes
   4N+1           lane N            ``clk``      2,680    no
   4N+2           lane N            ``clk``      2,681    yes
   4N+3           lane N            ``ring_clk`` 58       no
   16, 17, 18     top               ``clk``      3,693    yes
   19             top               ``ring_clk`` 63       yes
   ============== ================= ============ ======== ==========

Each chain holds registers of one clock and has no lockup latch. A chip chain
that joins chains of different clocks needs a lockup latch at the join.

8. Physical integration
=======================

8.1 Outline and pins
--------------------

The block measures 317.088 x 444.96 um, width by height, and a lane
107.568 x 216.0 um. The pins of the top's final database were counted by
edge and layer by ``make handoff`` (``flow/scripts/handoff_layout.tcl``),
with the results below. Positions run along the edge from the south-west
corner.

.. table:: Pins of ``dedup_top``

   ======= ====== ====== =========================== =====================================
   Edge    Layer  Pins   Span (um)                   Interface
   ======= ====== ====== =========================== =====================================
   west    M4     266    y 99.660 to 345.324         write data of lanes 0 to 3
   west    M6     266    y 99.664 to 345.296         write data of lanes 0 to 3
   east    M4     306    y 49.884 to 306.828         decrement and verdict
   east    M6     306    y 50.320 to 307.216         decrement and verdict
   north   M5     514    x 124.716 to 315.468        index request and fill
   north   M7     514    x 124.752 to 315.472        index request and fill
   south   M5     25     x 50.364 to 282.588         clocks, resets, ring, scan and test
   south   M7     25     x 51.344 to 283.600         clocks, resets, ring, scan and test
   ======= ====== ====== =========================== =====================================

The 2,222 signal pins alternate between the two layers of their edge. The
north edge is the densest, with 1,028 pins over 191 um. The lane's 439 pins
were counted the same way: 133 on the west edge on M4, 288 on the east edge
on M4 and 18 on the south edge on M5.

8.2 Layers and keep-outs
------------------------

The top routes signals on M2 to M7 and carries its power mesh on M8 and M9.
A lane routes on M2 to M5 and has its grid up to M5. The LEF abstract of the
top obstructs M1 to M9 over the whole outline, so no chip signal and no chip
power strap may cross the block. Pins are reached from outside the outline
on their own layer.

8.3 Power pins and IR drop
--------------------------

The supply pins of the top are its M9 straps. The mesh is listed below, as
built by ``flow/scripts/pdn_top.tcl``.

.. table:: Top power mesh

   ====== ============ ========= ========= ============ =======================
   Layer  Direction    Width     Pitch     VDD to VSS   Straps
   ====== ============ ========= ========= ============ =======================
   M9     vertical     1.6 um    10.8 um   1.0 um       29 VDD, 30 VSS (pins)
   M8     horizontal   1.6 um    10.8 um   1.0 um       internal
   ====== ============ ========= ========= ============ =======================

The IR analysis of the block assumes bumps 50 um apart over it, each with a
16 um pad on the M9 straps (design specification, section 9). The static
drop allowed for each rail is 2% inside the block, of which the top may use
1.5% from the bumps to the lane pins and a lane 0.5% from its M5 pins. The
drop measured at TT is given below. The two levels add, so the worst point
inside a lane may lie up to 1.30% below the bump. The drop outside the block
comes on top of that.

.. table:: Static IR drop

   ======= ========= ============================= ==============================
   Level   Limit     Measured, each rail           Run
   ======= ========= ============================= ==============================
   top     1.5%      0.94% (6.60 mV)               top sign-off run 09
   lane    0.5%      0.36% (2.53 mV)               lane sign-off run 04
   ======= ========= ============================= ==============================

9. Power
========

The power of each level at full load and with the clocks running and no
traffic is listed below, all at TT. The full-load figure of sign-off comes
from the activity of its workload test. The idle figures come from
``make targets-lane`` on lane ECO round 3 and ``make targets-top`` on the
top's final database (``eco7r``), with set activities (all nets toggling in 20% of cycles at full
load, all nets static and all clock gates closed at idle) for standard cells
only.

.. table:: Power at TT

   ======= ===================== ====================== ============== ==========
   Level   Full load, sign-off   Standard cells, full   Standard       Idle over
                                 load (set activity)    cells, idle    full load
   ======= ===================== ====================== ============== ==========
   top     134.7 mW              44.90 mW               1.84 mW        4.1%
   lane    30.4 mW               35.21 mW               1.13 mW        3.2%
   ======= ===================== ====================== ============== ==========

The top's 134.7 mW (top sign-off run 09) contains 132.7 mW of macros, which
are the four lanes at their own sign-off figure (lane sign-off run 04) and the
eight SRAMs at the figures of the design specification, section 9. The
set-activity columns of the top count its own standard cells, without the
lanes.

10. Estimates
=============

The SRAM macros have a typical timing view only, and their power is taken
from the design specification rather than from a model. The figures that
rest on them are therefore estimates:

- each slack at SS and FF of a path that starts or ends at a macro pin, in
  the lanes and in the top, which the constraints derate by 10% late and
  early in place of a corner view,
- the macro share of the power figures of section 9 (1.6 mW for each
  ``fakeram_256x128`` and 0.9 mW for each ``fakeram_256x64``),
- the static IR drop of section 8.3, whose currents include those macro
  figures.

No port of either level is timed through a macro, since every port is
registered or passes a port buffer, so the port arcs of the Liberty views do
not rest on the SRAM model. The idle figures of section 9 leave the macros
out.

11. Hand-off views
==================

11.1 Status of the databases
----------------------------

``make handoff`` builds the views below from the final databases of both
levels: lane ECO round 3 (``LANE_FINAL_VARIANT``, default ``eco3``) and the
top's final database, the marker route of its seventh ECO round
(``TOP_FINAL_VARIANT``, default ``eco7r``).

The lane of the present sources is signed off: its rebuilt ECO round 3
passed lane sign-off run 07 (SIGNOFF PASS). The top of the present sources
has not been built to its final database, so no hand-off of the present
sources has been made, and the top's figures in this section come from the
first build's final database (top sign-off runs 09 and 11), whose RTL and
shift constraints predate the present ones. Each input pin of both levels'
Liberty views carries the cell libraries' 320 ps transition limit.

The views' setup and hold arcs are scalars, each taken at one transition
at its input pin. Where a net reaches a lane pin slowly, the cells behind
the pin are slower than a view written at an ideal transition says: on
the lane's sign-off SPEF the hold cell behind ``scan_in[1]`` takes
119.5 ps at a 20 ps input transition and 183.4 ps at 200 ps. The lane is
therefore built into the top on views written at an ideal transition
(``build/views/dedup_lane``), and signed off in it on boundary views
(``build/views/dedup_lane_boundary``, ``make lane-boundary-views``),
whose setup arcs are taken at the transition that the final top delivers
at each lane input: the worst of the four lanes, both edges and both
modes, on the top's final SPEF, plus 5%. Their hold arcs stay at an ideal
transition, which gives the larger hold requirement.

.. table:: Boundary transitions on ``eco7r`` (``make lane-boundary-views``)

   ========= ================= ======================================== ==========================
   Corner    Lane inputs       Largest transition                       Largest change of a setup
                                                                        arc against the ideal view
   ========= ================= ======================================== ==========================
   SS        145               293.6 ps (``rst_n``, ``u_lane1``)        +91.8 ps (``ring_in_frame``)
   TT        145               276.0 ps                                 +69.8 ps (``scan_in[1]``)
   FF        145               266.8 ps                                 +56.9 ps (``scan_in[1]``)
   ========= ================= ======================================== ==========================

On the path from ``scan_in[5]`` into ``u_lane1`` (200.2 ps at the pin, a
hold cell of 249.8 ps behind it), top sign-off read +85.3 ps of setup on
the ideal views (run 08), reads +11.4 ps on the boundary views (run 09),
and flat timing reads +0.2 ps. The remaining 11.2 ps between the
boundary view and flat timing were not traced. Paths into a lane pin are
therefore judged by flat timing (``make flat-timing``) as well.
``make boundary-check`` measures the transitions again on sign-off's
SPEF of each corner and fails if a lane input sees more than its boundary
view was written at; the largest share on ``eco7r`` is 95.4% (FF).
A chip that drives the top's ports more slowly than the top's SDC
(``BUFx2_ASAP7_75t_R`` at each input) needs the boundary views written
again.

11.2 Views
----------

Each level has a folder, ``build/handoff/dedup_lane`` and
``build/handoff/dedup_top``, with a ``manifest.txt`` that names the source and
command of each file and a ``check.rpt`` from the read-back check. The lane
views are given for reference, since the top GDS already contains the lanes.
The views of a level and how each was made are listed below.

.. table:: Hand-off views

   ================================= ================================================ ==================================================
   File                              Made by                                          Read back by
   ================================= ================================================ ==================================================
   ``<level>.gds``                   the flow's final GDS, copied. The top's has the  KLayout: one top cell of the die size, and in the
                                     lanes of ECO round 3 merged in.                  top four ``dedup_lane`` instances with layout
   ``<level>.lef``                   ``write_abstract_lef -bloat_occupied_layers``.   OpenROAD with the kit's technology LEF: macro of
                                     The lane's is the view that the top was built    the die size, pins equal to the Liberty's
                                     and signed off on (``make top-views``).
   ``<level>_slow.lib``,             ``write_timing_model``, one corner per session,  OpenROAD: cell of the level, pin names and
   ``_typical.lib``, ``_fast.lib``   on the hand-off SPEF with the flow SDC less its  directions equal to the LEF's
                                     ``set_driving_cell``. The lane's are the
                                     boundary views that the top was signed off
                                     on, with the boundary transitions of the
                                     corner; the top's see each lane through them.
   ``<level>.v``                     ``write_verilog`` without power pins and         OpenSTA with the kit's Liberty at SS and FF
                                     without tap, fill and decap cells                (the top's with the lane views): every instance
                                                                                      linked
   ``<level>.spef``                  ``extract_parasitics`` with the kit's            OpenSTA ``read_spef`` on the netlist: every
                                     ``rcx_patterns.rules`` and the sign-off via      driver with a load annotated
                                     resistances
   ``<level>_func.sdc``,             the mode SDC read in OpenROAD on the final       OpenSTA on the netlist and SPEF at SS and FF:
   ``<level>_shift.sdc``             database and SPEF with all three corners, then   both clocks, no warning
                                     written out by ``write_sdc``
   ================================= ================================================ ==================================================

The lane's LEF and Liberty views are written again from its final database by
``make handoff`` and must equal, byte for byte, the LEF in
``build/views/dedup_lane`` and the Liberty in
``build/views/dedup_lane_boundary``, or the hand-off stops. Both netlists are equal to the flow's
``6_final.v`` of the same variant, on which the scan check of section 7 ran.

The kit has a single RC corner, so one SPEF serves SS, TT and FF, as in
sign-off. The mode SDCs call a procedure of the sign-off installation to
find the reference register of the port budgets. ``write_sdc`` gives the
evaluated commands with that register as ``-reference_pin``, so the hand-off
SDC needs nothing beside the netlist. Sign-off chooses the register again at
each corner, whereas one register serves all corners here. In ``func`` the
chosen register lies within 0.8 ps of the mean at every corner for ``clk``
and 7.2 to 8.8 ps before it for ``ring_clk`` (top). The hand-off Liberty
views place the budgets with the register of their own corner.

11.3 Read-back check
--------------------

``make handoff`` ends with the read-back check of each folder
(``flow/scripts/handoff_check.py``, also ``make handoff-check``). It fails
if a view is missing or empty, if any tool step ends in an error, if a
warning is printed while a hand-off view is read, or if a flop has no setup
check in a mode, as happens behind the kit's clock gates when ``scan_en`` is
held at 1. ``make handoff-selftest`` runs it on eight copies of the lane
folder, one intact and seven each with one view missing or damaged, and
passes only if the intact copy passes and every damaged one fails at its own
step.

The shift SDC leaves ``scan_en`` free with an input delay (design
specification, section 2.1). Held at 1 by case analysis, as in the first
build's shift SDC, it holds the SE pin of every clock gate, and OpenSTA then
disables the arc of the kit's ``ICGx*`` cells that carries the rising edge of
GCLK, so every register behind a gate has no clock. On the rebuilt lane that
SDC leaves 8,068 of 8,100 flops without a setup check, and the check fails
on it; ``signoff`` mends the arc in its own copy of the Liberty, so sign-off
was not affected (run record Shift constraints 01).

The worst slacks that the check reads are listed below, beside sign-off's.
The lane rows come from the hand-off steps run by hand on the rebuilt lane
(netlist, SPEF and SDCs as ``make handoff`` writes them, the check's timing
step at SS and FF), since ``make handoff`` also needs the top's final
database. The top rows come from ``make handoff`` on the first build, with
the shift SDC that held ``scan_en`` at 1.

.. table:: Slacks read on the hand-off views

   ======= ====== ====== ========== ========== ==========================
   Level   Mode   Corner Setup (ps) Hold (ps)  Sign-off setup, hold (ps)
   ======= ====== ====== ========== ========== ==========================
   lane    func   SS     +62.3      +16.4      +62.6, +16.4 (run 07)
   lane    func   FF     +206.3     +10.4      +204.3, +11.7 (run 07)
   lane    shift  SS     +3657.5    +25.0      +3657.8, +25.0 (run 07)
   lane    shift  FF     +3955.2    +10.4      +3953.2, +11.7 (run 07)
   top     func   SS     +7.5       +20.7      +11.4, +20.7 (run 09)
   top     func   FF     +178.7     +7.1       +177.4, +7.1 (run 09)
   top     shift  SS     +903.8     +49.1      +898.6, +20.7 (run 09)
   top     shift  FF     +996.9     +17.4      +996.9, +7.1 (run 09)
   ======= ====== ====== ========== ========== ==========================

On the lane, the hand-off views and sign-off agree within 0.3 ps at SS in
both modes. At FF both modes read the same hold path, from ``scan_in[0]``
into a scan-data pin, 1.3 ps apart: its input delay counts from a reference
register's clock arrival, which sign-off chooses again at each corner,
whereas the hand-off SDC names one register for all corners (section
11.2). Shift hold equals func hold in both readings, as every register is
timed in both modes. Shift setup is set by ``scan_en`` at its 5.2 ns
budget.

The top rows show what the earlier shift SDC did: the check then read
shift hold only on the ungated flops (1.0% of the top's), +49.1 ps at SS
and +17.4 ps at FF, against sign-off's +20.7 and +7.1 ps. Top shift hold
should be taken from sign-off until the top of the present sources is
handed off. In ``func`` the top's hand-off views read setup 3.9 ps below
sign-off at SS; the cause of that difference was not traced. The hand-off
views were not run through ``signoff``.
