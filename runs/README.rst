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
   top_place_01a   top    global place     -900.9    -         -         -          -     -              top_place_01.rst
   top_place_01b   top    detailed place   -19.8     -19.8     -         -          -     108,528        top_place_01.rst
   =============== ====== ================ ========= ========= ========= ========== ===== ============== ==================

Areas are cells and macros as the flow reports them.
