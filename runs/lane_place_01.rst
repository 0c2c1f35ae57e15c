.. ==========================================================================
.. lane_place_01.rst   First lane floorplan and placement
.. ==========================================================================

=========================================
Lane placement 01: floorplan and timing
=========================================

The lane was taken through its designed floorplan and placement with
``make lane-place`` (four threads): the outline of run lane_synth_01
(107.568 x 216.0 um, core 106.704 x 213.84 um), the three staging macros
upright at mid height with their pins facing west into their contexts, write
data on the west edge, records on the east edge, clocks, resets, ring and
scan on the south edge, M5 straps as the supply pins, the scan swap at the
floorplan and four chains stitched by location after global placement.

The first global placement stopped in the post-placement hook:

::

   Error: global_place.tcl, 78 can't read "::env(MIN_BUF_CELL_AND_PORTS)"

The hook read a variable that the flow exports only later. It now takes the
buffer from the technology set-up. The project's placement check then found
that cells added after the power grid (placement and port buffers) had no
supply connection, because the stock flow connects supplies only in its final
report. The hook now runs ``global_connect`` after placement.

The slow-corner figures with the flow SDC and ideal clocks follow.

.. table:: Lane placement at SS

   ======================= ========= ========= ============== =============
   Stage                   WNS (ps)  TNS (ps)  Utilization    Cells
   ======================= ========= ========= ============== =============
   Floorplan (repaired)    +354.6    0         53.6%          58,988
   Global placement        +168.8    0         52.5%          54,113
   Detailed placement      +158.9    0         52%            54,113
   ======================= ========= ========= ============== =============

The worst setup path after detailed placement starts at
``u_ingress/read_index_q[0]`` (fanout 56 through a chain of placement
buffers) and ends at a staging macro's ``wd_in``, arriving at 869 ps against
about 1,028 ps required. A trial global route of the legalized placement on
M2 to M5 gave zero overflow at 24.8% usage. The lane's floorplan and scan
check (``checks/floorplan_lane.tcl``) passes: chains of 2,681, 2,680, 2,681
and 58 flops, every flop on the chain of its clock, no row under 14 um beside
a macro.

Left open: the placer spreads each context across the width instead of
beside its macro (see the picture in ``runs/images/dedup_lane_placed.png``),
and hold was not judged before the clock tree.
