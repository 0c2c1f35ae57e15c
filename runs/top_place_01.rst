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
macros at mid height and bloom macros south of them. The top's own logic is
36,035 cells and 9,941 flops after synthesis (``synth_cells_top.rpt``).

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

The second placement (variant ``transport``, four threads) gave the figures
below at the slow corner with the flow SDC and ideal clocks.

.. table:: Top placement at SS

   ====================== =============== =============== ==================
   Stage                  base WNS (ps)   transport (ps)  transport TNS (ps)
   ====================== =============== =============== ==================
   Floorplan (repaired)   +174.4          +187.1          0
   Global placement       -900.9          +50.4 (clk)     0 (clk)
   Detailed placement     -                -19.8          -19.8
   ====================== =============== =============== ==================

The one path that misses after detailed placement runs from ``scan_in[8]``
into ``u_lane2``. The flow SDC leaves ``scan_en`` free so that shift paths
are repaired too, and so times this scan input at the functional clock. In
the sign-off modes the scan inputs are held by case analysis in ``func`` and
timed at 10 ns in ``shift``. The functional paths of the ``clk`` group are
all met. The project's floorplan check (``checks/floorplan_top.tcl``) passes
on this database. Utilization is 78% of the core with the lanes counted as
macros.

Left open: the strip's channel beside the east lanes holds 2,130 logic cells
besides repeaters and registers, which the check counts but does not fail,
and no clock tree or routing has been run at the top.
