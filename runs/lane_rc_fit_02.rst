.. ==========================================================================
.. lane_rc_fit_02.rst   Global-route capacitance against OpenRCX, base lane
.. ==========================================================================

===================================================
Layer RC fit 02: global-route estimate on base lane
===================================================

1. Run
======

The comparison was made on the base lane run (``FLOW_VARIANT=base``). The
estimate is ``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` with
its own guides, and the extraction is the flow's ``6_final.spef``. The
population is the 4,023 nets longer than 20 um of routed wire in
``6_final.odb``. Each net's estimate was split by layer with one estimate a
layer at 1 fF/um, and the sum over layers reproduces the full estimate to
within 1 ppm. The check ``rc_correlation.tcl`` reads the following with the
present table:

.. code-block:: text

   Routed nets over 20.0 um               4023
   Compared                               4023
   Within 10.0%                           1701
   Mean error                           17.04%
   Median error                         10.29%
   FAIL rc_correlation 42.28%

Every one of the 4,023 nets exists in ``5_1_grt.odb`` with the same pins, so
no net was made or changed after global routing in this run.

2. Cause
========

Each miss was put in one class. Clock nets form their own class. For a
signal net, the length class applies when its estimated length is more than
10% off the routed length and that ratio is the larger factor of the error.
The remaining misses fall in the capacitance per um class. The counts with
the present table are given below.

.. table:: Misses by class, present table

   =========================== ===== ======= =========== ============
   Class                       Nets  Misses  Share of    Median
                                             misses      error
   =========================== ===== ======= =========== ============
   Capacitance per um          3,145   1,557      67.1%        +6.1%
   Length, extra M2 at pins      669     595      25.6%       +23.5%
   Clock nets                    203     165       7.1%       +30.3%
   Length, detour on M3 to M5      6       5       0.2%       +13.4%
   =========================== ===== ======= =========== ============

The capacitance per um class is set by coupling. Coupling is 57% of the
extracted capacitance of the median net (36% to 77% between the 5th and 95th
percentiles), and a net's capacitance per um follows its coupling share with
a correlation of 0.82. The extracted capacitance per routed um has quartiles
of 0.152 and 0.183 fF/um around a median of 0.167 fF/um. About half of the
nets are therefore more than 9% from the median value before the length is
considered. A table with one value a layer cannot follow this, even on the
routed lengths. Fitted to the routed lengths, such a table places 49% of the
nets within 10%, and the best table found by direct search places 62%.

The length class comes from M2. The estimate carries 39,636 um of M2 on
these nets against 19,723 um in the detailed route, and about 0.43 um of
extra M2 a pin. The other layers agree within 6%. The worst nets have many
pins in a small area and read up to three times their extraction. An example
is ``net4155``, the scan-enable net of 44 flip-flops and a clock gate placed
in a column, with 23.4 um routed and 40.4 um of estimated M2.

Clock nets are routed with ``CTS_NDR_0``, which doubles the spacing, and
extract at 0.146 fF/um against 0.168 fF/um for signal nets. The estimate
does not know the rule, so they read 30% high.

3. Fit
======

The previous fit regressed extraction on the detailed-route lengths, while
the check applies the table to the global-route lengths, which hold twice
the M2. On this run its table places 44.2% of the nets within 10%. A plain
least-squares fit on the global-route lengths is worse. It is pulled down by
the pin-dense nets and sets M2 at 0.066 fF/um, which leaves 36% within 10%.

``fit_layer_rc.py`` now fits capacitance against each net's own estimated
lengths, over the nets that the check counts, weighted by length. It drops
nets more than 15% off from the next pass until the fit settles. The
candidate table is written by the script and is not committed. Its layer
values are compared with the present ones below (fF/um).

.. table:: Fitted capacitance

   ===== ========= ==========
   Layer Present   Candidate
   ===== ========= ==========
   M2    0.1845    0.1511
   M3    0.1540    0.1450
   M4    0.1894    0.1761
   M5    0.1716    0.1860
   ===== ========= ==========

The results of the check with both tables are listed below. The split
figures fit on every other net by name and test on the others.

.. table:: Check results

   ============================== ========= ==========
   Figure                         Present   Candidate
   ============================== ========= ==========
   Within 10%, in sample          42.28%    54.44%
   Mean error                     +17.04%   +10.74%
   Median error                   +10.29%   +3.53%
   Within 10%, fitted half        n/a       54.9%
   Within 10%, held-out half      n/a       53.2%
   ============================== ========= ==========

A direct search over the four values found no better table (54.2% at
best), so the candidate is at the limit of a table with one value a layer.
It remains far below the specification's 90%.

4. Notes
========

Resistance is still fitted on routed lengths and via counts. On those it
brings the median of fitted over extracted net resistance from 1.079 to
0.999, but it has not been compared with the global-route estimate, and the
check does not look at it.

The layer lengths come from ``5_1_grt.odb`` (``--grt-database``). With
``route.guide`` read into ``6_final.odb`` (``--guides``), the full estimate
agrees with it, but the estimates at 1 fF/um on one layer hold about half the
length and do not add up to it, whether taken in one session or in one
session a layer. The cause was not found. The script now stops when the layer
lengths do not reproduce the present table's estimate within 1%.

The check took ``FINAL_DATABASE`` and ``SPEF`` from the ECO run but
``GRT_DATABASE`` from the base run, so that a net that the ECO rebuffered
would have been compared with another net's estimate. It now takes all three
from the base run. The check also reads the SPEF into the session that holds
the estimate and does not test that every compared net was annotated. A net
left out of the SPEF keeps its estimate after ``read_spef`` (tried with a
SPEF of one net) and would count as within. That case does not occur in the
base run, whose figures were reproduced with the estimate and the extraction
in separate sessions, but the check stays open to it.

The candidate table is not adopted. The table feeds placement, the clock
tree and global-route repair, so adopting it means a new lane run and a new
fit on that run, and even then the target stays out of reach of a table
with one value a layer.
