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
ring and scan enter at the south edge. The ports and records are defined in
the interface specification, and the structure behind them in the design
specification.

1. Instantiation
================

The block is instantiated once, as ``dedup_top``, with no parameters. The
number of contexts in a lane is fixed when the block is built. All ports must
be connected. In functional mode ``scan_en`` and ``test_mode`` are driven to 0.

The ``*_valid`` and ``*_ready`` outputs are driven from registers. The inputs
of the core clock domain are registered next to their pins, except write data,
which is registered inside the lanes. The chip must meet the port budgets of
the design specification, section 8.3, on its side of each port.

2. Clocks and resets
====================

The clocks and resets that the chip provides are listed below.

.. table:: Clocks and resets

   ================ ====================================== ==================
   Port             Provided                               Minimum reset
   ================ ====================================== ==================
   ``clk``          900 MHz in ``func``, 100 MHz in
                    ``shift``
   ``ring_clk``     100 MHz, asynchronous to ``clk``
   ``rst_n``        active low, asynchronous               16 ``clk`` cycles
   ``ring_rst_n``   active low, asynchronous               4 ``ring_clk``
                                                           cycles
   ================ ====================================== ==================

Both resets are synchronized inside the block and act through synchronous
resets, so each clock must run while its reset is low. The resets may be
applied in any order and may overlap (interface specification, section 8).
After a core reset the block clears its cache and sets its bloom, which takes
256 cycles. It then asks the index manager for locator ranges. The write-data
and decrement ports open only after two GRANTs and a BLOOM_END have arrived
(interface specification, sections 4.3 and 8.1).

3. Index manager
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

4. Mapping layer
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

5. Register ring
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

6. Test mode and scan
=====================

For scan shift, ``test_mode`` and ``scan_en`` are set to 1 and both clocks run
at 100 MHz. While ``test_mode`` is 1 the block holds the enables of all its
SRAMs at 0, so their contents survive the shift. After test mode both inputs
return to 0, and the block must get a core reset before traffic. Scan also
loads the ring registers, so a ring reset must follow as well before the ring
is used.

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. They
are assigned as listed below.

.. table:: Scan chains

   ============== ================= ============
   Chains         Registers         Clock
   ============== ================= ============
   4N to 4N+2     lane N            ``clk``
   4N+3           lane N            ``ring_clk``
   16 to 18       top               ``clk``
   19             top               ``ring_clk``
   ============== ================= ============

Each chain holds registers of one clock and has no lockup latch. A chip chain
that joins chains of different clocks needs a lockup latch at the join. Until
scan is inserted the scan outputs are 0.

7. Hand-off views
=================

``make handoff`` builds the views below from the final databases of both
levels. The lane views are given for reference, since the top GDS already
contains the lanes.

.. table:: Hand-off views

   ==================== ==============================================
   View                 Path
   ==================== ==============================================
   GDS                  ``build/handoff/dedup_top.gds``
   LEF abstract         ``build/handoff/dedup_top.lef``
   Liberty, slow corner ``build/handoff/dedup_top_ss.lib``
   Liberty, fast corner ``build/handoff/dedup_top_ff.lib``
   Netlist              ``build/handoff/dedup_top.v``
   SPEF, slow corner    ``build/handoff/dedup_top_ss.spef``
   SPEF, fast corner    ``build/handoff/dedup_top_ff.spef``
   SDC, functional      ``build/handoff/dedup_top_func.sdc``
   SDC, scan shift      ``build/handoff/dedup_top_shift.sdc``
   Lane views           ``build/handoff/dedup_lane.*``, same set
   ==================== ==============================================

The slow corner is SS at 0.63 V and 100 C with maximum RC, and the fast corner
is FF with minimum RC. The SRAM macros have a typical timing view only, so
the Liberty figures of paths through them are estimates.

8. Physical integration
=======================

The outline is about 284 x 398 um, width by height, and is corrected from the
first synthesis. The pins stand on the edges given above: write data on the
west, verdicts and decrements on the east, the index manager on the north,
and clocks, resets, ring and scan on the south. The pin counts and layers
of each edge are given in the design specification, section 6.3.

The block uses all routing layers up to M9, so no chip signal may cross it.
Its power mesh is on M8 and M9. The IR analysis of the block assumes power
bumps 50 um apart over it, each with a 16 um pad on the M9 straps, and uses
2% of each rail inside the block. The drop outside the block comes on top of
that.
