.. ==========================================================================
.. top_place_01.rst   First top placements and the lane record path
.. ==========================================================================

=================================================
Top placement 01: the lane record path and fix
=================================================

The top was synthesized on the lane's Liberty views (written from the placed
lane, one corner a session) and placed on its designed floorplan: die
317.088 x 444.96 um (height over width 1.403), the four lanes in a 2 x 2
array on the west behind a 5.2 um port band, channels of 10.4 um between the
lane columns and between the east lanes and the logic strip and 4.3 um
between the lane rows, and the strip's eight macros in two columns whose pin
edges face the pipeline between them (west column MY, east column R0), bucket
macros at mid height and bloom macros south of them. The top's own logic was
36,035 cells and 9,941 flops after the first synthesis, and is 38,375 cells,
11,089 flops and 54 clock gates with the change below
(``synth_cells_top.rpt``).

The first placement (``make top-place``, variant ``base``) missed by far at
global placement:

::

   u_lookup/u_pipeline/l0_operation[293]$_DFF_P_/D   1054.75  1955.60  -900.85 (VIOLATED)

The worst paths started at the lane record registers, which the placer put
beside each lane's ``fp_*`` pins, and ran through about 700 ps of buffered
wire across the east lanes and the channel, the issue checks (sequence-number
and row compare against the miss table), the arbiter and the 300-bit L0
select, whose sources were then spread over the die. The record must cross
the die in any case, so the RTL now registers it twice: once beside the lane
and once beside the issue logic (``u_transport`` in ``dedup_top.sv``). A
lane's verdict leaves one cycle later, six cycles after the first register;
the decrement port's five cycles are unchanged. The bench passes every run
with the change.

The second placement (variant ``transport``, four threads, lane views from
the placed lane) and the third (``make top-views top-place top-detail``,
variant ``base``, lane views from the lane's clock-tree database, which carry
its 322 to 477 ps of clock insertion at SS) gave the figures below at the
slow corner with the flow SDC and ideal top clocks.

.. table:: Top placement at SS

   ====================== ============ ================= =================
   Stage                  first (ps)   transport (ps)    base, CTS views
   ====================== ============ ================= =================
   Floorplan (repaired)   +174.4       +187.1            -
   Global placement       -900.9       +50.4 (clk)       +50.1
   Detailed placement     -            -19.8             -47.0
   ====================== ============ ================= =================

In both later runs the one path that misses after detailed placement runs
from ``scan_in[8]`` into ``u_lane2`` (TNS equals WNS). The worst functional
path of the base run, ``l1_equal_row`` through the compare into
``l2_entry_locator[0]``, has +47.9 ps. The flow SDC leaves ``scan_en`` free so that shift paths
are repaired too, and so times this scan input at the functional clock. In
the sign-off modes the scan inputs are held by case analysis in ``func`` and
timed at 10 ns in ``shift``. The functional paths of the ``clk`` group are
met. The project's floorplan check (``checks/floorplan_top.tcl``) passes on
both databases, and fails on a copy with one bucket macro turned to R0.
Utilization is 78% of the core with the lanes counted as macros. A trial
global route of the base run shows no overflow at 14.4% use (M3 highest at
32%) and reads -76.0 ps on the same scan path, -1.9 ps on the worst
functional one.

Left open: the strip's channel beside the east lanes holds about 2,130 logic
cells besides repeaters and registers, which the check counts but does not
fail (a fence around the strip's logic made global placement ignore the
fixed SRAMs and was taken out); the fill decode reads ``im_fill_data`` before
its first register; the scan path above also appears in the lane's timing
model in ``func``; and no clock tree or routing has been run at the top.
