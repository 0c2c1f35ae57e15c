.. ==========================================================================
.. lane_synth_01.rst   First lane synthesis and the context count
.. ==========================================================================

==================================================
Lane synthesis 01: cell count and context count
==================================================

The lane was synthesized at full size from its first run, with the flow's
hierarchical settings (LVT, RVT and SLVT, empty adder map, ABC speed script
at 1,111 ps less the 150 ps synthesis margin), once with three contexts
(``make lane-synth``) and once with two (the same target with
``FLOW_VARIANT=ctx2 VERILOG_TOP_PARAMS="CONTEXTS 2"``). The plan's estimate
was 27,000 cells a lane.

The counts from ``reports/.../synth_stat.txt`` of the two runs follow.

.. table:: Lane synthesis by context count

   ======== ====== ===== ========================== ============= ===================
   Contexts Cells  Flops Standard-cell area (um2)   Macros        Peak hashing (MB/s)
   ======== ====== ===== ========================== ============= ===================
   3        58,988 8,100 7,500                      3 x 256x128   10,600
   2        41,108 5,846 5,240                      2 x 256x128   7,060
   ======== ====== ===== ========================== ============= ===================

Each context costs about 17,900 cells, of which the SHA-256 engine takes
10,749 and the Gear table 3,480. The count is far above the estimate with
either choice, because the speed-mapped 32-bit adders and the table decode
map into many small ASAP7 cells. Two contexts come nearer the estimate, but
they give at most 8 x 64 / 65 bytes a cycle, about 7,060 MB/s at 900 MHz,
which misses the specification's throughput goal of 10,300 MB/s. Three
contexts stay inside the specification's cell limit (54,000 planned, with
the size check's factor of 1.5), so ``CONTEXTS`` stays at 3.

The outline was corrected from the measured area. Standard cells of 7,500
um2 (8,100 of them scan flops after the swap) and three macros of 4,213 um2
with taps at the specification's 54% need a core of about 22,800 um2, so the
lane is 107.568 x 216.0 um (2:1) in place of the plan's 95 x 190 um, and
placement reads 53.6%.

Not checked here: the speed of the narrower variant after placement, and
the top's cell count, which is recorded with the top's runs.
