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

FIT_RESULTS

3. Notes
========

FIT_NOTES
