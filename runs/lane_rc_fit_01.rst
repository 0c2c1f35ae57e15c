.. ==========================================================================
.. lane_rc_fit_01.rst   Pre-route layer RC fitted to OpenRCX
.. ==========================================================================

==================================================
Layer RC fit 01: global route against extraction
==================================================

1. Run
======

``fit_layer_rc.py`` extracted the routed lane of the ICGx5 run
(``FLOW_VARIANT=icg``, ``5_2_route.odb`` after two detailed-route passes)
with OpenRCX and the kit's ``rcx_patterns.rules``. It fitted the
resistance and capacitance a micron of each layer that carries at least 1%
of the routed length, and the resistance of each via, to the extracted
totals of every net. It then estimated every net from the same run's
global-route guides, once with the old table and once with the fitted one,
and compared each estimate with extraction. The command was:

.. code-block:: text

   python3 flow/tech/fit_layer_rc.py --database .../icg/5_2_route.odb \
       --guides .../icg/route.guide --run dedup_lane_icg_route --threads 4

2. Results
==========

The script extracted 62,016 routed nets in 1 min 45 s and fitted M2 to M5.
Its comparison on the 3,934 nets longer than 20 um reads:

.. code-block:: text

   fit_layer_rc: 62016 routed nets, layers fitted: M2 M3 M4 M5
   Table         Nets  Within 10%  Median est/ext
   before        3934       48.2%           1.072
   after         3934       44.3%           0.969
   fit_layer_rc: the fit is worse than the present table; it stays at flow/tech/layer_rc.tcl

The fitted values and the present ones are given below (kohm and fF a um).

.. table:: Fitted layer RC against the present table

   ===== ============== ============== ============== ==============
   Layer R, present     R, fitted      C, present     C, fitted
   ===== ============== ============== ============== ==============
   M2    4.623E-02      3.004E-02      1.845E-01      1.614E-01
   M3    3.633E-02      3.137E-02      1.540E-01      1.563E-01
   M4    2.031E-02      1.800E-02      1.894E-01      1.484E-01
   M5    1.930E-02      1.899E-02      1.716E-01      1.362E-01
   ===== ============== ============== ============== ==============

The fit takes the median of estimate over extraction from 1.072 to 0.969,
but fewer nets land within 10%, so the script kept the present table and
left the candidate in its work folder. Neither table meets the
specification's target of 90% of these nets within 10%, and
``flow/tech/layer_rc.tcl`` is still the platform's starting table.

3. Notes
========

The spread is not a matter of the layer values. Each net's estimate follows
its global-route guides, while extraction follows the detailed routes, and
this database still has 2,306 router markers and the detours of an
unfinished route. The fit should be run again on a clean routed lane, and
the agreement judged per layer before the table replaces the present one.
Until then the stages after placement keep the platform's values, and
``detail_place_post_lane.tcl`` sources the table after the stock step's own
RC file, so that a fitted table will reach the placed timing too.
