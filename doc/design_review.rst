.. ==========================================================================
.. design_review.rst   Failing cases found in the plan, and fixes
.. ==========================================================================

=================================
Frostfish-DEDUP design review
=================================

The implementation plan of the engine was reviewed before design work,
against the requirements alone. Each finding is a failing case worked through
the plan step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. Every finding was accepted and the plan was
changed. The design specification and the interface specification carry the
result.

The last column of each table names the testbench run, model, ``signoff``
check or project script that covers the case. Every testbench run named there
passes the ``signoff`` bench check at both levels, and both Murphi models pass
(``make model``). Edge numbers follow the design specification, section 4.2.
Operation A is registered at its input at edge 0 and enters L0 at edge 1, and
operation B follows in the next slot.

1. Review of the plan
=====================

The findings of the review are listed below.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two lanes look up one absent digest in consecutive slots. B passes the
       issue check before the miss of A is registered at edge 4, reads the
       unchanged row and misses too, so the second fill overwrites the
       increment of A or installs a second entry with the same tag.
     - serious
     - An operation on the same row in the slot right after a miss sends no
       MISS. It is held behind that miss and replayed after it.
     - pipeline model, ``test=directed``
   * - 2
     - New chunks A and B share a partition-0 bloom row but not a bucket row.
       B reads the bloom word at edge 4, before the write of A at edge 5, and
       writes it back at edge 7 without the bit of A, so a repeated lookup of
       A is reported NEW again.
     - serious
     - Five registered row-equal bits, one for the bucket row and one for
       each bloom partition, each selecting its own forwarded word.
     - ``test=directed``, both pairings and a repeated lookup of each digest
   * - 3
     - The kit model of the macro stores the OR of the write data and the old
       row, and starts unknown. The first beat into a staging row leaves its
       0 bits unknown, and a count decremented from 2 reads back as 3.
     - serious
     - A model of each macro with the same ports and a plain write, named as
       the macro model in both sign-off configurations.
     - ``test=workload`` (staging rings wrapped), ``test=directed`` (count
       incremented and decremented)
   * - 4
     - After power-on the bucket rows hold random counts, so the first insert
       evicts a random entry. Gated registers get no edge in reset, scan
       writes random data into the macros, and a core reset alone loses the
       requests in flight to the index manager. Clearing the bloom instead
       would make every stored chunk look new.
     - serious
     - Start-up sweep that zeroes the bucket rows and sets the bloom to all
       ones, with the ports closed until it ends. Gate enables forced on in
       reset. ``test_mode`` holds the macro enables at 0. The index manager
       is reset with the engine.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       ``test=directed`` (start-up), ``test=scan``, four-state run
   * - 5
     - A hit compares 32 bits of the digest. Once the bloom has filled, a
       full row matches a new digest with a probability of 8 / 2\ :sup:`24`,
       about one false DUPLICATE every two seconds at 1.3 million chunks a
       second, and the new data would be dropped.
     - serious
     - DUPLICATE is a candidate. The verdict carries the full digest and the
       locator, and the mapping layer confirms the match against the digest
       it stored (interface specification, section 3.4).
     - ``test=directed``, two digests equal in row and tag
   * - 6
     - A 32-bit locator counter wraps after about 55 minutes of new data at
       full rate and reissues live locators, and a core reset restarts it at
       once. A count that reaches 0 in a write-back cache is never written
       back, so the index manager keeps a freed entry alive.
     - serious
     - Write-through cache with one UPDATE for each change. Locators are
       granted by the index manager in ranges, and the top holds a current
       and a next range.
     - message model, ``test=ranges`` (range used up, entries freed)
   * - 7
     - A lone lookup registered at its pin at edge 0 enters L0 at edge 2 when
       issue is allowed only at even edges. Its verdict is registered at
       edge 6, or 7 with a separate pin register, against a limit of 5.
     - serious
     - Issue at any edge whose read does not meet a write. The L3 verdict
       register is the east pin register.
     - ``test=directed``, ``test=ranges`` (latency assertion)
   * - 8
     - The lane units hold 7,000 to 8,500 flops, which as scan flops
       (0.3645 um2) take 2,600 to 3,100 um2 of the 4,600 um2 first allowed
       for all 27,000 cells. The lane would reach about 57% before the clock
       tree and repair, and 60 to 65% after.
     - serious
     - About 5,500 um2 of cells, a lane of about 95 x 190 um and a top of
       about 284 x 398 um, both corrected from the first synthesis.
     - ``signoff`` size at first synthesis, floorplan check (utilization)
   * - 9
     - The widths filled the top outline completely, leaving no room for the
       buffers of the 532 write-data ports. The stock tap step leaves rows
       under 14 um beside a macro without taps, which empties the 12 um
       channels where boundary registers and repeaters must be placed.
     - serious
     - A band of rows about 5 um wide along the west edge, and channel taps
       placed by the floorplan script. A channel is a gap between two lanes
       or between a lane and the logic strip. The 30 um between the macro
       columns of the strip is logic region, not a channel.
     - floorplan check in CI, ``signoff --early`` (taps)
   * - 10
     - The block draws about 110 mW at the typical corner, about 1.1 W/mm2.
       Scaled from a drop of 2.7% at 1.6 W/mm2 with one source point for each
       bump, the top alone drops about 1.9% against its share of 1.5%.
     - moderate
     - Each bump is modelled as the points of the M9 straps under its 16 um
       pad, which scales to about 0.9%.
     - ``signoff`` ir at the top
   * - 11
     - Only the context register groups were gated, about 61% of flops. The
       other 17,000 or so flops would draw about 12 mW with no traffic, the
       whole idle allowance.
     - moderate
     - Every register that loads only on a valid or an enable is gated, in
       lanes and top, and so are the macro clocks.
     - clock-gating count (at least 92%), idle-power script
   * - 12
     - Digest, locator, length, lane and context, a 12-bit sequence number
       and a code take 323 bits, which does not fit the 320-bit verdict.
     - moderate
     - An 8-bit sequence number, which covers the chunks that one context
       can have in flight. The verdict is 320 bits.
     - field checks of all runs, ``test=order``

2. Later review of the plan
===========================

A second review of the plan found the cases listed below. All five were
accepted, and the fixes are in the interface specification.

.. list-table:: Findings of the later review
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A new chunk falsely matches the tag of a stored chunk. Its DUPLICATE
       increments the count of the stored chunk, and an update filed by the
       new digest changes the wrong count in the index.
     - serious
     - Updates name the entry by locator. The mapping layer undoes a
       rejected DUPLICATE with a decrement that carries the digest and
       locator of the stored chunk (interface specification, sections 3.4
       and 4.1).
     - ``test=directed``
   * - 14
     - The 8-bit sequence number of a context wraps while an older chunk of
       that context waits on a miss, so two outstanding verdicts carry one
       sequence number.
     - serious
     - A lookup whose lane, context and sequence number equal those of a
       listed operation waits at issue (interface specification, section
       6.4).
     - ``test=order``, pipeline model
   * - 15
     - An insert or fill can leave two entries with one tag in a row, and a
       decrement that matches the tag with another locator has no outcome.
     - serious
     - Inserts and fills replace the entry with the same tag. A locator
       mismatch is a miss, and its fill gives NOT_FOUND unless the index
       holds the digest under that locator (interface specification,
       section 6.3).
     - ``test=directed``, pipeline model
   * - 16
     - A bloom image row loaded during traffic clears the bit of a chunk
       inserted after the image was built, so that chunk is later reported
       NEW again.
     - serious
     - Image rows are accepted only before BLOOM_END, and ``fp_ready`` and
       ``dec_ready`` stay 0 until then (interface specification, section
       4.3).
     - ``test=directed`` and ``test=ranges``, message model
   * - 17
     - An index manager that serves one request at a time takes the first
       RANGE request and offers its GRANT before it takes the second. The
       engine held ``im_fill_ready`` at 0 until start-up had ended, which
       needs both GRANTs, so neither side moves.
     - serious
     - ``im_fill_ready`` rises as soon as the rows are initialized and does
       not wait for ``im_req_ready`` (interface specification, section
       4.3).
     - ``test=directed`` and ``test=ranges``, message model
