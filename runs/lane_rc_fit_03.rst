.. ==========================================================================
.. lane_rc_fit_03.rst   Fitted layer RC adopted for both levels
.. ==========================================================================

==================================================
Layer RC fit 03: fitted table adopted, both levels
==================================================

1. Adopted table
================

``flow/tech/layer_rc.tcl`` is now written by ``fit_layer_rc.py`` and names
the run behind each layer in its header. M2 to M5 were fitted on the base
lane run as in layer RC fit 02, and the values are the same. The lane routes
no signal above M5, so M6 and M7 were fitted on the base top run with M2 to
M5 held at the lane's values (``--layers M6 M7``). Both runs compare
``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with the flow's
``6_final.spef``. The commands were:

.. code-block:: text

   python3 flow/tech/fit_layer_rc.py --database .../dedup_lane/base/6_final.odb \
       --grt-database .../dedup_lane/base/5_1_grt.odb --spef .../dedup_lane/base/6_final.spef \
       --run dedup_lane/base --threads 2
   python3 flow/tech/fit_layer_rc.py --database .../dedup_top/base/6_final.odb \
       --grt-database .../dedup_top/base/5_1_grt.odb --spef .../dedup_top/base/6_final.spef \
       --run dedup_top/base --layers M6 M7 --threads 2

The capacitance of each layer is listed below (fF/um).

.. table:: Layer capacitance

   ===== ========= ========= =============
   Layer Platform  Adopted   Fitted on
   ===== ========= ========= =============
   M2    0.1845    0.1511    lane, base
   M3    0.1540    0.1450    lane, base
   M4    0.1894    0.1761    lane, base
   M5    0.1716    0.1860    lane, base
   M6    0.1761    0.0968    top, base
   M7    0.1470    0.2029    top, base
   ===== ========= ========= =============

M6 is low because it runs over the lane blocks, whose own top layer is M5.
A fit of the top's extraction on its routed lengths gives the same pair
(0.0959 and 0.2021 fF/um), so the values are not an artifact of the global
route. The top's nets do want other values for the lower layers as well. A
fit of M2 to M7 on the top alone places 45.9% of its nets within 10%, but
its M2 to M5 values (0.1357, 0.1416, 0.1740, 0.2060) place 52.1% of the
lane's nets, against 54.4% with the lane's own. The lane's values are kept,
since one table serves both levels.

2. Results
==========

``rc_correlation.tcl`` was run on the base runs of both levels with the
present table and with the adopted one. The results are given below.

.. table:: Check results

   ========================= ========= ========= ========= =========
   Figure                    Lane,     Lane,     Top,      Top,
                             present   adopted   present   adopted
   ========================= ========= ========= ========= =========
   Nets over 20 um           4,023     4,023     9,296     9,296
   Within 10%                42.28%    54.44%    31.47%    41.87%
   Mean error                +17.04%   +10.74%   +12.43%   +3.65%
   Median error              +10.29%   +3.53%    +5.65%    -1.16%
   ========================= ========= ========= ========= =========

Both levels still fail the specification's 90%.

.. code-block:: text

   FAIL rc_correlation 54.44%        (lane)
   FAIL rc_correlation 41.87%        (top)

3. Attempt on the pin M2
========================

The global route carries about twice the M2 of the detailed route on the
counted nets (39,636 against 19,723 um on the lane, 47,814 against 25,669 um
on the top). Most of the excess is in the stubs that the estimate draws on
M2 from each pin to the centre of its gcell (0.57 um). On ``net4155`` the
stubs alone hold 31.9 of its 40.4 um of estimated M2. The estimate of
the flow's own global route agrees with the one rebuilt from the guides that
the check uses (39,951 against 39,636 um of M2 after a new route of
``5_1_grt.odb`` in one session), so the excess is what the flow's repair
sees.

The attempt gave M2 the capacitance of a routed micron (0.1837 fF/um, from
a fit of the lane's extraction on its routed lengths) scaled by the ratio of
routed to estimated M2 (0.498), which is 0.0914 fF/um. M3 to M5 were then
fitted again with M2 held (``--layers M3 M4 M5``), and M6 and M7 kept their
adopted values. The attempt is worse than the adopted table at both levels,
as the results below show.

.. table:: Attempt against the adopted table

   ========================= ========= ========= ========= =========
   Figure                    Lane,     Lane,     Top,      Top,
                             adopted   attempt   adopted   attempt
   ========================= ========= ========= ========= =========
   M2 (fF/um)                0.1511    0.0914    0.1511    0.0914
   Within 10%                54.44%    49.59%    41.87%    40.12%
   Median error              +3.53%    +1.98%    -1.16%    -0.46%
   ========================= ========= ========= ========= =========

A low M2 mends the pin-dense nets but takes the rest of the nets below
their extraction, because the stub length follows the pin count and not
the wire length. The attempt was not adopted.

The clock nets were looked at first. ``set_wire_rc -clock`` has no effect
on ``estimate_parasitics -global_routing``. The clock net ``clk`` read
18.72 fF before and after its value was set to 1 fF/um, and the estimate
has no per-net or per-rule layer values, so the clock rule cannot be given
to the estimate from the table. Only a change of routing could reach it.

4. Causes that remain
=====================

The spread of coupling between nets is the main cause at both levels. On
the lane the adopted table applied to the routed lengths instead of the
estimated ones still places only 55.6% of the nets within 10%, so removing
every length error, the pin M2 included, would gain little with a table
of one value a layer. The target of 90% is out of reach of the present
estimate. The causes are listed below with the figure that measures each.

.. table:: Causes left with the adopted table

   =========================== ============================================
   Cause                       Figure
   =========================== ============================================
   Coupling spread             55.6% within 10% even on routed lengths
   Clock nets                  lane 21.7% of 203 within, top 52.1% of 884
   Extra M2 at pins            2.0x the routed M2 on the lane, 1.9x on top
   Lower layers on the top     45.9% with the top's own M2 to M5 values
   =========================== ============================================

Only a change of the estimate or of routing can go further. Routing the
clock without the doubled spacing would make the clock nets extract like
the estimate, and a global route with M2 left to pin access would remove
the stubs, but both need a new run and neither was judged here.

5. Notes
========

The table feeds placement, the clock tree and the repair after global
routing at both levels, and the ECO scripts. The figures above apply it to
the guides of the existing base runs. No flow was run again with it, so its
effect on timing and on the routes is not known, and the runs' own figures
still come from the platform table.

Resistance was fitted on routed lengths and vias as before, for M6, M7 and
V6 on the top. It is not compared with extraction by the check. With
``--layers`` the script keeps the wire values of its input table, so the
signal and clock wire values come from the lane run.

The check was run through ``make targets-lane-rc targets-top-rc`` with its
output in a scratch folder after the table was replaced. It reads
``flow/tech/layer_rc.tcl`` itself, so its figure is the flow's table. Its
self-test on the lane SPEF scaled by 1.5 still fails as required
(``FAIL rc_correlation 6.83%``, ``make targets-selftest`` in a scratch
folder).
