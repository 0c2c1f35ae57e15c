.. ==========================================================================
.. specification.rst   Design specification, floorplan and clocking
.. ==========================================================================

=====================================
Frostfish-DEDUP design specification
=====================================

Frostfish-DEDUP is the inline deduplication engine of the controller's write
path. It cuts four streams of write data into content-defined chunks,
fingerprints each chunk with SHA-256 and looks the fingerprint up in a cached
part of the chunk index. Each chunk gets a verdict, and the engine applies
reference-count decrements from the mapping layer as well. The full index is
held by the index manager outside the block. The engine asks it for entries
that the cache lacks and reports each change to it. The block is built in ASAP7
and closes at 900 MHz at the SS corner (0.63 V, 100 C).

Ports, records, registers and ordering rules are those of the interface
specification and are not repeated here. Figures marked as estimates are
planning figures until the first synthesis corrects them.

1. Design
=========

The engine is built on two levels. ``dedup_lane`` is a hardened partition,
placed four times as ``u_lane0`` to ``u_lane3``. A lane takes one 128-bit
write stream, hashes it in three contexts and sends one fingerprint record
for each chunk to the top. ``dedup_top`` holds the four lanes, the bloom
prefilter, the bucket cache and the lookup pipeline that turns fingerprint
records and decrements into verdicts.

The main figures of the engine are listed below.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Process and macros
     - ASAP7, ``fakeram_256x128`` and ``fakeram_256x64``
   * - Core clock
     - 900 MHz (1,111 ps), setup at SS 0.63 V 100 C, hold at FF
   * - Ring clock and scan shift
     - 100 MHz
   * - Lanes and contexts
     - 4 lanes of 3 contexts
   * - Hashing rate of one context
     - one 64-byte block in 65 cycles
   * - Peak hashing rate
     - 12 x 64 / 65 bytes a cycle, 10.6 GB/s
   * - Lookup rate
     - one operation every second cycle
   * - Verdict latency without a fetch
     - 5 cycles
   * - Macros
     - 12 staging buffers in the lanes, 4 bucket and 4 bloom macros in the top
   * - Cells, synthesized
     - 58,985 a lane and 37,538 in the top, 273,478 in all
   * - Outlines
     - lane 107.568 x 216.0 um, top 317.088 x 444.96 um

The cell counts are those of the base runs' synthesis and replace the
estimate of 27,000 cells a lane and 15,000 in the top. Each context of a
lane maps to about 17,900 cells, of which the SHA-256 engine takes 10,749 and
the Gear table 3,480, because the speed-mapped 32-bit adders and the table
decode map into many small ASAP7 cells. The top maps to 37,538 cells, 11,197
of them flops. The counts at placement and after the ECO are given in
section 6.1.

The number of contexts is the lane parameter ``CONTEXTS``, and it stays 3.
Three contexts keep the twenty macros of this specification and its
throughput. Two contexts would still give 41,108 cells a lane, 1.5 times the
estimate, and the peak would fall to 7.1 GB/s, which is below the throughput
target of section 11.

The limits of this specification are held in
``signoff/dedup_lane.limits.toml`` and ``signoff/dedup_top.limits.toml``,
which the sign-off configurations ``signoff/dedup_lane.toml`` and
``signoff/dedup_top.toml`` include. Section 11 lists the targets that these
files do not carry.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

Two clocks enter at the south edge, and the SDC clock names equal the port
names. Their figures in each mode are listed below.

.. table:: Clocks

   ============ ====== ========= ================= ================
   Clock        Mode   Period    Setup uncertainty Hold uncertainty
   ============ ====== ========= ================= ================
   ``clk``      func   1.111 ns  33 ps             8 ps
   ``ring_clk`` func   10 ns     300 ps (3%)       8 ps
   ``clk``      shift  10 ns     300 ps            8 ps
   ``ring_clk`` shift  10 ns     300 ps            8 ps
   ============ ====== ========= ================= ================

The two clocks are asynchronous in both modes. The mode is set by case
analysis on ``test_mode``, which is 0 in ``func`` and 1 in ``shift``, and on
``scan_en``, which is 0 in ``func``. In ``shift`` the constraints time
``scan_en`` as an input against both clocks with the scan ports' budget,
because the kit's clock gates pass no rising edge while their SE pin is held
at 1. The capture cycle is then timed at the shift clock as well. In ``shift`` the tester drives both
clocks at 100 MHz. Each scan
chain holds registers of one clock only, so no lockup latch is needed.

The only paths between the clocks are the crossings of section 2.3. They are
bounded by a maximum delay of one core period that ignores clock latency
(1.111 ns in ``func``, 10 ns in ``shift``), and are not checked for hold. One
core period is enough because each
crossing holds its data steady until its synchronized request or acknowledge
arrives.

2.2 Resets
----------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n``
for ``ring_clk``, which is asynchronous at the pin. The top takes each one
through a two-stage synchronizer and distributes it as a registered
synchronous reset, which each lane registers once more at its input.
Registers use a synchronous reset because the ASAP7 scan flop has no
asynchronous reset. A reset therefore acts only while its clock runs.

A clock-gate enable is forced on while its domain is in reset, so a gated
register still gets the edge that clears it. A reset pulse is seen once it
spans two edges of the synchronizer. It then reaches the lane registers two
edges later, and one edge in reset clears a register. The minimum lengths of
the interface specification, section 8, leave a wide margin over these
figures.

A core reset clears the ``clk`` domain and starts the sweep of section 4.5. A
ring reset clears the ring nodes and the ring side of each crossing. Neither
reset disturbs the other domain. What each reset clears at the ports, and when
the ports open again, is given in the interface specification, section 8.

2.3 Crossings
-------------

The register ring is the only logic on ``ring_clk``. Each of its five nodes
exchanges requests and read data with the ``clk`` domain through four-phase
request and acknowledge handshakes. The request and the acknowledge each pass
a two-stage synchronizer, and the data is held in a register from the request
until the acknowledge falls.

The data registers of the crossings have no reset. A reset on one side can
then break off a handshake without changing data that the other side may be
sampling. A request that is still raised when the core leaves reset is served
again, which repeats a ring write. This is harmless because a ring write only
clears a counter. A read whose acknowledge has not arrived when the data field
reaches the node returns ``0xFFFFFFFF``, which is the case while the core is in
reset.

3. Lane
=======

A lane holds three contexts, each with its staging buffer, chunker, block
buffer and SHA-256 engine. The units are listed below in the order of the data
flow.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Ingress (``lane_ingress``)
     - Skid buffer on the write stream. Writes each beat into the staging
       buffer of its context and lowers ``wr_ready`` when that buffer cannot
       take the beat. Beats for context 3 are accepted, dropped and counted.
   * - Staging buffer
     - One ``sram_256x128`` a context, used as a 4 KiB ring of 16-byte rows.
   * - Chunker (``lane_chunker``)
     - Gear rolling hash over one byte a cycle, with the boundary rule of the
       interface specification, section 5.2.
   * - Block buffer
     - Assembles a 64-byte block while SHA-256 works on the previous one, and
       appends the padding at a boundary.
   * - SHA-256 (``lane_sha256``)
     - One round a cycle, 64 rounds and one cycle of final addition.
   * - Egress (``lane_egress``)
     - Round-robin over the finished digests of the contexts onto ``fp_*``.
   * - Ring node (``ring_node``)
     - The node of the lane in the register ring, with its crossings.

3.1 Ingress and staging
-----------------------

A staging macro has a single port, which serves both ingress writes and
context reads. A read is granted whenever the read buffer of the context has
room, and writes take the other cycles, so hashing does not starve. A context
reads at most one row every 16 cycles, while ingress can deliver a beat every
cycle, so ``wr_ready`` carries the back-pressure. A beat for a full context
waits in the skid buffer and also holds back the beats behind it for other
contexts.

3.2 Chunker
-----------

The chunker keeps a 64-bit hash and takes one byte a cycle. Its 256-entry
table of 64-bit constants is generated by ``model/gear_table.py`` into
``rtl/lane_gear_table.sv``. The table is indexed with the byte a cycle ahead
and its output is registered, so the one-cycle recurrence holds only the
shift, the 64-bit add and the masked zero test.

3.3 Block buffer and SHA-256
----------------------------

The block buffer fills the next block while the SHA-256 engine works on the
previous one from its schedule registers. The schedule is a 16-word shift
register. A block takes 64 rounds and one cycle of final addition, 65 cycles
in all. The chunker can deliver a byte every cycle, a little faster than the
engine takes them, and it waits when the block buffer is full. A chunk of
``n`` bytes occupies ``ceil((n + 9) / 64)`` blocks with its padding.

3.4 Egress and ring node
------------------------

Egress serves the contexts in round-robin order and registers the record at
the east pins. Records of one context leave in chunk order. The ring node
delays data and frame by one ``ring_clk`` cycle and serves the lane registers
of the interface specification, section 7.2, under the node number
``lane_id``.

4. Top
======

The top holds the registers at its ports, the lookup pipeline with its
tables, and the top node of the ring. Its units are listed below.

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Port registers
     - Registers of all top ports but write data, placed next to the pins.
   * - Write-data buffers
     - Port buffers in the west band. Write data is registered in the lane
       ingress.
   * - Lane record registers
     - Two registers for each lane's fingerprint record, one beside the
       lane and one beside the issue logic, since the record crosses the
       die between them.
   * - Lane arbiter
     - Round-robin over the registered fingerprint records of lanes 0 to 3.
   * - Issue
     - Starts at most one operation every second cycle and applies the wait
       rules of section 4.1.
   * - Lookup pipeline
     - Stages L0 to L3 over the four bucket and four bloom macros.
   * - Forwarding
     - Five row-equal bits and a forwarding register for the words written
       last.
   * - Miss table
     - Four entries, each with a place for one held operation.
   * - Fill buffer
     - One place for each miss-table entry and one for a grant or bloom row.
   * - Locator ranges
     - Current and next range of locators.
   * - Start-up sweep
     - Row counter that clears the cache and sets the bloom after a core
       reset.
   * - Request and verdict queues
     - Queues in front of the ``im_req`` and ``vd`` pin registers.
   * - Ring node
     - Node 4 with the top registers and the ring input register.

4.1 Issue
---------

An operation reads its rows at the edge after it issues and writes them four
edges after it issues. It may issue at any edge at which its read does not
meet the write of an earlier operation. The next issue can therefore come two
edges after the last one, or four or more, and an idle pipeline issues at
once. A fill replay or a held operation goes first, then the decrement port
and the lane arbiter take turns.

An operation waits at issue in the following cases:

- its bucket row equals the row of a listed miss,
- it is a lookup whose lane, context and sequence number equal those of a
  listed operation,
- it is a lookup and the locators left do not cover the lookups in flight
  (interface specification, section 4.4),
- the miss table has no free entry for it and for each operation ahead of it
  in the pipeline,
- the request queue or the verdict queue has no place for it.

Operations on other rows go ahead of a waiting operation. The rules at the
ports are given in the interface specification, section 6.4.

4.2 Lookup pipeline
-------------------

The work of each stage is listed below.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Operation register. The row addresses go to the eight macros, which
       read at the next edge. The row-equal bits of section 4.3 are
       registered with the operation.
   * - L1
     - The read data is registered (512 bucket bits and 4 x 64 bloom bits).
   * - L2
     - Forwarding muxes, bloom bit test, eight-way tag compare and victim
       choice, registered. A miss is listed in the miss table at this edge.
   * - L3
     - Count update or insert drives the new row and bloom words to the
       macros, which write at the end of L3. The same words load the
       forwarding register, the verdict loads the east pin register and an
       update request enters the request queue, all at that edge.

The table below follows an operation A that was registered at its input at
edge 0 and issues at once, and an operation B on the same row in the next
slot. The input register is the ``dec_data`` pin register or, for a lane's
record, its second register beside the issue logic.

.. list-table:: Edges of two operations on one row in consecutive slots
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Operation A
     - Operation B
   * - 0
     - Registered at the input
     -
   * - 1
     - Issues into L0
     -
   * - 2
     - Macros read the rows of A
     -
   * - 3
     - L1 holds the data of A
     - Issues into L0, row-equal bits against A registered
   * - 4
     - L2 holds compare and victim, a miss is listed
     - Macros read the rows of B, before the write of A
   * - 5
     - Macros write, forwarding register and verdict loaded
     - L1 holds the data of B
   * - 6
     -
     - L2 holds the result, taken with the forwarded words of A
   * - 7
     -
     - Macros write, verdict loaded

The verdict of A is valid after edge 5, five cycles after its input was
registered.

4.3 Forwarding
--------------

An operation in the slot right after another reads its rows before the write
of the one ahead, and takes the new words from the forwarding register
instead. Five row-equal bits are computed at issue against the operation one
slot ahead: one for the bucket row and one for each bloom partition row. Each
selects its own word in L2, because two operations can share a bloom word
without sharing a bucket row and the reverse. An operation that issues four or
more edges after the one ahead reads the written rows from the macros and
needs no forwarding.

4.4 Misses and fills
--------------------

A lookup that is bloom positive without a match, and a decrement that does not
find its entry, take a free entry of the miss table and send one MISS with the
entry number as its tag. The miss is listed at the L2 edge, so the next
operation that could read the row from the macros already sees it. The
operation in the slot right after the miss has passed the issue check too
early to see it. If it is on the same row it sends no MISS, takes the held
place of the entry and is replayed right after the missing operation, with
forwarding between the two.

A fill is taken into the fill buffer, which has one place for each miss-table
entry and one for a grant or bloom row. A FILL always has its place, so
``im_fill_ready`` depends only on the last place and does not wait for
``im_req_ready``. A replay re-enters L0 with the entry of the fill, which is
installed as for an insert. Any new lookup or decrement can miss, so none
issues without a free entry in reserve. Replays go on while the table is full,
and a held operation that misses again takes the entry freed by the replay
ahead of it.

4.5 Locator ranges and start-up
-------------------------------

The top holds a current and a next range of locators, and each NEW verdict
takes the next locator of the current range. The rules of the interface
specification, section 4.4, decide when a RANGE request is sent and when
lookups wait.

After a core reset the sweep writes zeros into all bucket rows and ones into
all bloom words, one row of all eight macros a cycle, for 256 cycles. It then
raises ``im_fill_ready`` and queues two RANGE requests. The ports open once two
GRANTs and the BLOOM_END have been taken (interface specification, section
4.3). The progress can be read in the top ``status`` register.

4.6 Request and verdict queues
------------------------------

Each queue ends in the pin register of its port. A verdict or request enters
the pin register at once when the queue behind it is empty, which keeps the
five-cycle latency. Each queue is deep enough for all operations in the
pipeline, and an operation issues only when its place in both queues is
assured. Back-pressure on ``vd_ready`` or ``im_req_ready`` therefore stops
issue and drops nothing.

5. Memories
===========

All 20 macros are listed below. Each is instantiated through a wrapper, as are
the clock gates and the synchronizers.

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 16 18 10 16 22

   * - Use
     - Wrapper
     - Macro
     - Count
     - Size (um)
     - Content
   * - Staging buffer
     - ``sram_256x128``
     - ``fakeram_256x128``
     - 12, 3 a lane
     - 16.72 x 84.0
     - 4 KiB ring of one context
   * - Bucket cache
     - ``sram_256x128``
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - entries 2k and 2k+1 of each row in macro k
   * - Bloom prefilter
     - ``sram_256x64``
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - partition p in macro p

The macros have a typical timing view only, so timing paths through them
carry a 10% derate at all corners, late and early. Read data arrives 218 ps
after the clock edge, setup and hold are 50 ps, and with the derate these
become 240 ps and 55 ps. Figures that rest on these views are estimates.
The pins lie on the west edge of the macro on M4. The macro obstructs M1 to
M4, so M5 and higher layers cross it.

The behavioural model shipped with the kit ORs each write into the stored row
and starts unknown, which would hide count updates and staging-ring wraps.
Simulation therefore uses a model of each macro with the same ports and a plain
write. It is named as the macro model in both sign-off configurations.

While ``test_mode`` is 1 each wrapper holds the chip enable and write enable
of its macro at 0, so scan shift leaves the contents unchanged.

6. Floorplan
============

6.1 Outlines
------------

Aspect ratios are height over width, as the flow's ``CORE_ASPECT_RATIO``
counts them. The outlines are derived below from the cell area of the lane's
first synthesis.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 16 56 28

   * - Level
     - Content
     - Outline
   * - ``dedup_lane``
     - 58,985 cells with 8,100 flops, 7,500 um2, and 590 um2 more once the
       flops are swapped for scan flops. Three macros, 4,213 um2. At 54%
       this needs 22,783 um2.
     - 107.568 x 216.0 um, 2:1
   * - ``dedup_top``
     - Height 3.24 + 216 + 4.32 + 216 + 3.24 um of core for two lanes.
       Width 442.8 / 1.4 on the 0.432 um grid, 316.224 um, which is
       5.184 (west band) + 107.568 + 10.368 + 107.568 + 10.368 (channels)
       + 75.168 (logic strip) um.
     - 317.088 x 444.96 um, 1.4:1

The long side of a lane is vertical because of its 84 um macros. A lane only
90 um tall would be cut by full-height macro walls, and M1 to M5 cannot cross
them horizontally. In a 216 um lane each macro leaves at least 132 um of
height for M2 and M4.

The logic strip of the top is 75.168 x 442.8 um, 33,284 um2. It holds the
eight macros (8,427 um2) and the top's cells, 5,632 um2 at synthesis, so it
is filled to at most 42%.

Lane utilization is the area of the standard cells and the macros over the
core area, measured on the placed lane. Taps count as standard cells, and
fill and decap cells are left out. The target is 54%. Global placement
removes the synthesis buffers and adds port buffers, and later repair adds
buffers back, so the area moves by a few percent between stages. The
floorplan check therefore accepts 50% to 58% on the placed lane, and the
target check accepts 51% to 57% on the final database. The measured figures
are listed below.

.. table:: Lane utilization

   ======================== ============ ============ ============ ===========
   Database                 Cells (um2)  Macros (um2) Core (um2)   Utilization
   ======================== ============ ============ ============ ===========
   Placed, base run         7,762.1      4,213.4      22,817.6     52.5%
   Final, ECO round 3       8,769.8      4,213.4      22,817.6     56.9%
   ======================== ============ ============ ============ ===========

The figures come from ``make targets-lane`` on ECO round 3, which reads the
base run's placed database as well. The cell counts of both levels at each
stage are listed below. They leave out macros, taps, fill and decaps.

.. table:: Cell counts

   ========= ============ ============ ==================
   Level     Synthesized  Placed       Final, after ECO
   ========= ============ ============ ==================
   Lane      58,985       54,113       62,196
   Top       37,538       39,805       66,054
   ========= ============ ============ ==================

The counts were taken by master type in an OpenROAD session on the base
runs' ``1_synth.odb`` and ``3_place.odb`` and on the final databases of lane
ECO round 3 and the top's ECO. The synthesized and final counts equal those
that ``signoff`` reports. The top's buffers and ties grow from 5,368 at
placement to 31,138 in its final database.

6.2 Placement
-------------

The lanes form a 2 x 2 array on the west side of the top, all in R0 so that
one abstract serves the four. ``u_lane0`` is placed south-west, ``u_lane1``
north-west, ``u_lane2`` north-east and ``u_lane3`` south-east. The ring runs
from the south edge up the west column, down the east column and back to the
south edge. A band of rows about 5 um wide along the west edge holds the
write-data port buffers. Each lane has its write-data pins on its west edge
and ``fp_*`` on its east edge. The write data of the east column and the
fingerprints of the west column cross the neighbouring lane on M6 and M7,
which the lanes leave free.

A channel is a gap between two lanes, or between a lane and the logic strip.
It holds only routing, repeaters, taps and boundary registers, and it is at
most 12 um wide. The register of the top that holds the fingerprint record of
each lane is placed in the channel at the east edge of that lane. The stock
tap step leaves rows under 14 um beside a macro without taps, which would
leave the channels without taps. The floorplan script therefore places the
taps of the channels itself. Rows beside a macro are at least 14 um high or
are removed.

In the logic strip the eight macros are placed in two columns, about 30 um
apart, with their pin edges facing the pipeline between them. The west column
is mirrored (MY) and the east column is in R0. The bucket macros are placed at
mid height and the bloom macros south of them. The gap between the columns is
the logic region of the top, not a channel. The index-manager registers are
placed at the north end of the strip and the verdict and decrement registers
along its east side.

Inside a lane the three staging macros face the logic of their contexts, with
ingress at the west edge and egress at the east edge.

6.3 Pins
--------

The pins of the top and of a lane are listed below by edge.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 14 10 36 10 14 16

   * - Level
     - Edge
     - Interface
     - Pins
     - Edge (um)
     - Layers
   * - top
     - west
     - write data of lanes 0 to 3
     - 532
     - 445.0
     - M4, M6
   * - top
     - east
     - decrement and verdict
     - 612
     - 445.0
     - M4, M6
   * - top
     - north
     - index request and fill
     - 1,028
     - 317.1
     - M5, M7
   * - top
     - south
     - clocks, resets, ring, scan and test
     - 50
     - 317.1
     - M5, M7
   * - lane
     - west
     - write data
     - 133
     - 216.0
     - M4
   * - lane
     - east
     - fingerprint record and ``lane_id``
     - 288
     - 216.0
     - M4
   * - lane
     - south
     - clocks, resets, ring, scan and test
     - 18
     - 107.6
     - M5

The north edge is the densest, with its 1,028 pins between x 124.7 and
315.5 um, about one pin every 0.19 um, half of them on M5 and half on M7.
They run east to the strip on M6 above the northern lanes.

6.4 Routing layers
------------------

The layers of each level are listed below.

.. table:: Routing layers

   ============== ============ ==========================================
   Level          Signals      Power
   ============== ============ ==========================================
   ``dedup_lane`` M2 to M5     Grid up to M5, power pins on M5
   ``dedup_top``  M2 to M7     Mesh on M8 and M9, joined to the lane
                               pins through M6 and M7
   ============== ============ ==========================================

7. Clock distribution
=====================

A lane has no clock gate at its root, because a root gate would add insertion
delay against the skew budget at the lane ports. Gates are placed at register
groups. Every register that loads only on a valid or an enable is behind a
gate, in lanes and top alike, and so are the macro clocks. At least 92% of
flops must be gated. The test enable of the gates is driven by ``scan_en``, so
all registers shift in ``shift``.

Skew across the hierarchy must stay within 100 ps. The lane abstract carries
the insertion delay from its ``clk`` pin to its registers, and the tree of the
top is balanced against it. The registers on both sides of each lane port are
then clocked within the budget.

The tree builder is given only the registers, gates and SRAM gates of the top.
Left to itself it put the four lanes on one macro tree with the top's clock
gates and delayed every top register to the latest lane register of the views,
1,071 ps after the port at SS. The lanes' ``clk`` pins are therefore taken off
the net before the tree is built and are given a separate trunk afterwards.
The trunk consists of a root buffer at the centre of the four pins, in the
channel between the lane columns, and one branch buffer for each lane row. The
lane views record the mean late arrival at the lane's registers at each
corner, and the side that arrives early then takes delay buffers at its root,
beside the clock port, until the two means lie within 10 ps at SS. The
``ring_clk`` tree, at 10 ns, is left to the builder with the lanes on it.

The balance is made on placement parasitics. On the routed and extracted
top, flat timing found the lanes' registers 88 ps after the top's at SS, and
the worst pair across a lane port 116.3 ps apart, over the 100 ps limit. The
balance must therefore be repeated on the top's global route.

8. Timing budget
================

8.1 Cycle
---------

At the slow corner the period is 1,111 ps. The uncertainty takes 33 ps, and
the 5% derates take about 50 ps of a full-cycle path, which leaves about
1,028 ps for logic, clock-to-output and setup.

8.2 Long paths
--------------

The known long paths and their plan are listed below.

.. list-table:: Long paths
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Plan
   * - Bucket read, eight-way compare, count update, forwarding mux
     - Split over L1 to L3, with registers at the macro outputs. Each
       forwarding mux selects whole words with a registered row-equal bit.
   * - Bloom read-modify-write
     - Bit test in L2 and bit set in L3, beside the bucket path.
   * - L3 to the macros
     - Count update and entry replacement into the macro inputs, which need
       55 ps of setup with the derate.
   * - SHA-256 round
     - One cycle. Carry-save addition of the five terms of T1, then one
       carry-propagate adder each for the new ``a`` and ``e``.
   * - Chunker
     - One cycle of shift, 64-bit add and masked zero test, with the table
       output registered a cycle ahead.
   * - Lane and top ports
     - Registered at the pin on both sides.

Before routing starts, the placed design at SS, with scan flops, clock gates,
5% OCV and uncertainty, must be no more than 5% of the period (56 ps) short of
meeting setup.

8.3 Port budgets
----------------

The budgets of the top's ports in ``func`` are listed below with the time left
inside the block after the budget and the uncertainty. A ``ready`` signal
takes the budget of its interface.

.. table:: Port budgets of the top

   ================= ============ ============ ===========
   Interface         Input delay  Output delay Left inside
   ================= ============ ============ ===========
   ``wrN_*``         500 ps       500 ps       578 ps
   ``dec_*``         444 ps       444 ps       634 ps
   ``vd_*``          444 ps       444 ps       634 ps
   ``im_req_*``      611 ps       611 ps       467 ps
   ``im_fill_*``     611 ps       611 ps       467 ps
   ``ring_*``        5 ns         5 ns         4.7 ns
   ``scan_in/out``   5 ns         5 ns         4.7 ns
   ================= ============ ============ ===========

The scan budget applies in ``shift``. In ``func``, ``scan_en`` is 0 and every
load of a scan input is the scan-data pin of a scan flop whose enable follows
``scan_en``, so the scan inputs of the ``clk`` chains are given nine core
cycles there, the 10 ns of the shift clock, and keep their hold check. With 467 to 634 ps left, each port of
the top's logic is registered next to its pin. A ``ready`` input instead
selects the next state of its queue's pin register and pointers, because a
register at the pin would break the handshake rules of the interface
specification, section 1.1. It reaches no clock-gate enable. Write data
passes the top through a port buffer and is registered in the lane ingress.

8.4 Lane budgets
----------------

A lane port budget is the budget of the top plus what the top spends between
its pin or register and the lane. Write data passes a port buffer and up to
120 um of M6 and M7 to the far lane column, about 55 ps at SS with the derate,
and 100 ps is allowed for it. The top registers the fingerprint record of each
lane in the channel at the east edge of that lane. The register, one repeater
and at most 12 um of wire take about 90 ps, and 150 ps is left to the top. The
core reset comes from one top register that serves all four lanes over up to
300 um of buffered wire, about 400 ps with its clock-to-output. The lane
budgets are listed below.

.. table:: Port budgets of a lane

   ======================== ========== ============ ======================
   Interface                Top        Top share    Lane
   ======================== ========== ============ ======================
   ``wr_*``                 500 ps     100 ps       600 ps
   ``fp_*``, ``fp_ready``   none       150 ps       150 ps
   ``rst_n``                none       400 ps       400 ps
   ``ring_*``               5 ns       none         5 ns
   ``scan_in/out``          5 ns       200 ps       half period + 200 ps
   ======================== ========== ============ ======================

The scan ports of a lane take half the period of their clock, as at the top's
pins, plus 200 ps for the port buffer and up to 300 um of route in the top.
The flat timing across the hierarchy, checked by a project script, decides
whether the split holds.

8.5 Stage margins
-----------------

Each stage of the flow times the design on its own estimate, and its repair
aims at a setup margin instead of zero slack. The margin is the slack that
the stage is expected to lose by sign-off. The loss of a stage at an
endpoint is its slack on the stage's database, timed as the flow times it
there, less the sign-off slack in ``func`` at SS. The target of section 11
counts the 1,000 worst sign-off setup endpoints, and an endpoint that a
stage does not have counts as over its margin.

Each margin is the loss that 950 of these endpoints do not exceed, at the
level where it is larger, rounded up to 5 ps. The losses were measured on
the stage databases of the base runs against sign-off of the final
databases, lane sign-off run 04 on ECO round 3 and top sign-off run 03 on
the top's ECO (stage margins run 01). The margins are listed below with the
loss of each level in ps.

.. table:: Setup margins

   ============= ============ ====================== ========= ========= ========
   Stage         Clocks       Parasitics             Lane loss Top loss  Margin
   ============= ============ ====================== ========= ========= ========
   Synthesis     ideal        none                   660.9     418.0     665 ps
   Floorplan     ideal        none                   650.2     407.1     655 ps
   Placement     ideal        placement estimate     297.7     286.0     300 ps
   Clock tree    propagated   placement estimate     122.0     61.1      125 ps
   Global route  propagated   global-route estimate  36.7      76.5      80 ps
   Route         propagated   extracted in the flow  0.0       0.0       5 ps
   ============= ============ ====================== ========= ========= ========

Synthesis takes its margin as the clock of ABC, 1,111 ps less the margin.
The synthesis and floorplan databases have no scan-data endpoints, because
the chains are stitched at global placement. Three of the lane's 1,000 worst
endpoints and one of the top's are such endpoints and count as over the
margin.

The stage databases were built before the ECO, so each loss holds the
change that the ECO made as well. Against the base run's own final database
the top loses 25.7 ps at global route, and the global-route margin would be
30 ps. The flow's extraction agrees with sign-off within 0.01 ps at every
endpoint of both levels, so the route margin is the rounding step. The
margins apply from the next build of each level. The hold margins were not
measured and stay 15 ps after the clock tree, 10 ps after global route and
6 ps after routing.

9. Power and IR drop
====================

For static IR analysis each ``fakeram_256x128`` counts 1.6 mW and each
``fakeram_256x64`` 0.9 mW, 29.2 mW for the 20 macros. A lane carries 4.8 mW of
macros and the top 10.0 mW.

The static drop of 2% a rail is split between the levels, since their drops
add. A lane may drop 0.5% from its M5 pins, and the top 1.5% from the bumps to
the lane pins and its cells. Each rail is fed from bumps 50 um apart, and
each bump is modelled as the points of the M9 straps under its 16 um pad. A
single point for each bump would overstate the drop in the top by about a
factor of two.

With the clock running and no traffic, the standard cells may draw at most
15% of their power at full load. The clock gating of section 7 serves this
target.

10. Verification
================

10.1 Reference model and model checking
---------------------------------------

The reference model in ``model/`` gives the chunk boundaries, digests and
verdicts of the interface specification. The testbench compares each record
and verdict against it.

The exchange with the index manager and the row ordering of the pipeline are
model-checked in Murphi with two models, which ``make model`` runs outside CI
with ``rumur``. The message model holds the engine and the index manager with
MISS, FILL, UPDATE, RANGE, GRANT, BLOOM_ROW and BLOOM_END, and treats any
message that a state does not expect as an error. The pipeline model follows
L0 to L3 cycle by cycle with the miss table, the forwarding register, the
row-equal bits, the held operations and the issue rules, with no other stall
or bypass. Both run at two rows, two outstanding misses and two sources, the
smallest size at which requests collide. They check that a row holds one
entry for a tag, that counts equal those of the index, that operations on one
row complete in order, and that no state deadlocks.

The models leave out the full sizes (256 rows, four misses, five sources),
reduce digests, counts and locators to a few values each, and leave out the
chunker and SHA-256 datapaths. A model that runs for more than five minutes is
cut down further, and its cut is recorded in this section. Each counterexample
becomes a testbench case in ``tests/cases/``.

10.2 Testbench
--------------

The top-level testbench is self-checking and is written from this
specification and the interface specification, independently of the RTL. It
drives the ports of ``dedup_top`` with models of the controller write path,
the mapping layer, the index manager and the ring master. Each lane is tested
in place, through its ``fp_*`` record stream inside the top. Test inputs that
the project writes are kept in ``tests/cases/`` and files from elsewhere in
``tests/fixtures/``. A run is selected with ``test=NAME``.

The workload run measures throughput as the bytes accepted on the write
ports over a window that starts 3,000 cycles after the ports open, divided by
the window's simulated time at 1.111 ns a cycle, in units of 10\ :sup:`6`
bytes a second. Every lane offers a beat in every cycle of the window, so the
staging buffers stay full and the accepted bytes equal the bytes hashed, to
within one staging ring a context. The run prints ``FIGURE throughput_mbps``
and gives the activity for power analysis. The padding costs about 0.6 block
a chunk, about 0.5% of the peak at an average chunk of 8 KiB.

10.3 Other checks
-----------------

Besides the testbench, the following are run:

- a four-state simulation in Icarus, in which no control output is unknown
  after reset,
- a scan shift simulation through all 20 chains of the scan-inserted
  netlist,
- the installed ``signoff`` command on both levels, with
  ``signoff run --only lock,design,bench`` and ``signoff run --early`` in CI,
- the project scripts for the targets of section 11 that ``signoff`` does not
  measure, and for flat timing across the hierarchy.

10.4 Test plan
--------------

The testbench runs are listed below with what they drive and check, and the
findings of the design-review record that they cover.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Stimulus and checks
     - Review findings
   * - ``test=workload``
     - All twelve contexts busy with long random streams, a quarter of them
       repeated, an empty bloom image and a prompt index manager.
       Throughput, power activity and register reads under load.
     - 3
   * - ``test=directed``
     - Start-up held back until BLOOM_END, ignored fills, every outcome of
       the interface specification, section 6.3, one absent digest from two
       lanes in consecutive slots, both bloom pairings, two digests equal in
       row and tag, the undo decrement, a decrement with another locator,
       the row that each NOT_FOUND leaves (the fill's entry installed when
       it finds the digest, the row kept when it does not), seen by the
       MISS requests and the latency of the operations that follow,
       victim choice, count saturation, beats for context 3, unknown
       registers, the five-cycle latency, the hashing rate of a chunk
       staged behind a padded one.
     - 1, 2, 3, 5, 7, 13, 15, 16
   * - ``test=order``
     - One miss held while 256 further chunks of its context pass,
       decrements waiting on the held row, all four miss-table entries in
       use.
     - 14
   * - ``test=early_fill``
     - A MISS held at ``im_req`` under an all-ones bloom while FILLs for
       all four tags arrive, its own tag last, one cycle after it appears
       and again later after a core reset. ``fill_errors`` counts all four,
       no verdict leaves before the MISS is taken, and the FILL that then
       answers it is accepted.
     - none
   * - ``test=arbiter``
     - Records of all four lanes held behind BLOOM_END, two and three
       contexts of one lane finishing together, an idle lane, after power-on
       and after a core reset. The lane order of the verdicts against round
       robin, without assuming the first lane.
     - none
   * - ``test=ranges``
     - An index manager that serves one request at a time, ranges of two
       locators used up (lookups wait, decrements go on), random range sizes
       with many frees.
     - 6, 7, 17
   * - ``test=stress``
     - Random back-pressure on every port, random fill order, short
       streams, wrong decrements, with (seed 2) and without (seed 1) a bloom
       image.
     - 1, 6
   * - ``test=reset_core``
     - Core resets at minimum, random and long length in traffic, an access
       in the first ready cycle, ring reads during the reset, an unknown
       register read while a read left waiting by the reset is answered.
     - 4
   * - ``test=reset_ring``
     - Ring resets at minimum length cutting frames, a reset in every cycle
       of a crossing into ``clk``, a stream that reaches the 32 KiB limit.
     - 4
   * - ``test=reset_both``
     - Random start, then both resets at minimum length alone and
       overlapping in both orders.
     - 4
   * - ``test=scan``
     - ``shift`` mode at 100 MHz with random scan data, then both resets,
       then traffic that finds the stored chunks again.
     - 4

Every run checks each verdict's digest, length, lane, context and sequence
number against testbench models of the chunker and SHA-256, every verdict and
update against a reference index, the port rules of section 1.1 of the
interface specification and the index manager's counts at the end. The
requirements and the checks that cover them are listed below.

.. list-table:: Coverage of the requirements
   :header-rows: 1
   :widths: 45 55

   * - Requirement
     - Covered by
   * - Four lanes of three contexts, write streams, staging
     - every run, ``test=workload``
   * - Chunk boundaries at 2, 8 and 32 KiB, SHA-256 fingerprints
     - every run, ``test=reset_ring`` for the 32 KiB limit
   * - Peak hashing rate, throughput at least 10,300 MB/s
     - ``test=workload``, ``test=directed``, goal in the top limits
   * - Bloom prefilter and bucket cache outcomes
     - ``test=directed``, ``test=stress``
   * - One operation every two cycles, also on one bucket
     - ``test=directed``, pipeline model
   * - Misses and fills with the index manager
     - ``test=directed``, ``test=order``, ``test=early_fill``,
       ``test=ranges``, message model
   * - Verdict within 5 cycles without a fetch
     - ``test=directed``, ``test=ranges``
   * - Chunker hash update and boundary test in one cycle
     - ``signoff`` slack at SS
   * - Register ring at 100 MHz, asynchronous
     - every run, ``test=reset_ring``, ``signoff`` crossings
   * - Resets of each domain
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       four-state run
   * - Scan shift mode
     - ``test=scan``, scan shift simulation, ``signoff`` slack in ``shift``
   * - Clocks, uncertainties and port budgets
     - ``signoff`` sdc and slack
   * - Edges, outlines, macro orientation, routing layers, chains
     - floorplan checks in CI
   * - Cell estimates
     - ``signoff`` size at first synthesis
   * - Static IR drop and macro powers
     - ``signoff`` ir
   * - Technology set-up from the kit, RC fit, stage margins
     - project RC and stage-margin scripts on the final databases

11. Targets
===========

The limits files hold the clocks, uncertainties, port budgets, drivers and
loads, routing layers and macro powers. The remaining targets are listed below
with the check that measures them. The IR shares and the throughput goal among
them are also held in the limits files.

.. list-table:: Targets and checks
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Measured by
   * - Lane utilization
     - 54% at placement, section 6.1
     - floorplan check on the placed lane, target check on the final
       database
   * - Channel width in the top
     - at most 12 um
     - floorplan check
   * - Skew across the hierarchy
     - 100 ps
     - ``signoff`` clocks, flat timing script
   * - Idle standard-cell power
     - at most 15% of full load
     - idle-power script
   * - Flops behind clock gates
     - at least 92%
     - clock-gating count
   * - SLVT cells
     - at most 32%
     - SLVT count script
   * - Static IR drop
     - 2% a rail, 0.5% lane and 1.5% top
     - ``signoff`` ir
   * - Global-route net capacitance
     - within 10% of extraction for 90% of nets over 20 um
     - RC correlation script
   * - Stage margins
     - slack lost from each stage to sign-off within its margin of
       section 8.5, for 95% of the 1,000 worst endpoints
     - stage-margin script
   * - Throughput
     - at least 10,300 MB/s
     - ``test=workload``

12. RTL freeze
==============

The RTL is frozen at commit ``c139f45``, which registers the index fill port
at its pin. Both levels were routed to GDS and run through ``signoff`` on
it, with coverage of 100% of lines and branches at both levels and the mutant
checks passed (lane 26 of 30 and 19 of 20, top 29 of 30 and 20 of 20).

A later change of the RTL needs a reason from a report, a review or a failing
test, and is recorded with it. The changes made since the freeze (commit
``16e9b8f`` for the first four) are listed below. The reasons of the first
four come from the sign-off timing of the routed top (top route 01,
-141.6 ps at SS on 327 endpoints).

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Effect on behavior
   * - The free-entry and locator checks compare the registered counts
       first, and the update cycle's release, allocation and late lookups
       only select the result.
     - The adders of both checks lay on the issue path into the L0
       operation select (318 endpoints, about 1,100 ps of logic and wire).
     - None. The old count wrapped to 7 when an entry was allocated with
       none free, which the reserve rule of section 4.1 makes unreachable.
   * - The L0 operation mux is steered by picks that leave out the slot,
       entry and locator checks, which every lane shares. The checks then
       reach only the clock-gate enable of L0, the grants and the takes.
     - As above. The 317-bit select was driven from the grants, after all
       the checks.
     - None. L0 loads only when an operation issues, and the picks then
       equal the grants.
   * - ``im_req_ready`` and ``vd_ready`` reach only the D inputs of the pin
       register and of the queue's pointers. A push is written into the
       queue's body slot even when it passes straight to the pin register,
       and the pin register's clock runs whenever an item waits.
     - ``im_req_ready`` reached the queue's clock-gate enables from the pin
       (8 endpoints, -107 ps). A register at the pin would need ``valid``
       to fall after a transfer, which section 1.1 of the interface
       specification forbids, or half the transfer rate.
     - None at the ports.
   * - The ``verdicts`` and ``misses`` counters count a transfer one cycle
       after it.
     - The same ready pins reached the counters' clock-gate enables.
     - A counter read sees a transfer one cycle later. A transfer in the
       cycle before a clear now counts after the clear.
   * - A FILL is taken only for a tag whose MISS has been transferred. The
       fill buffer keeps a bit for each tag, which the MISS transfer sets
       and the taking of the FILL clears, and takes the transfer and its
       tag a cycle late from the ``misses`` counter's register.
     - A failing test (``test=early_fill``). A FILL for a listed tag whose
       MISS still waited in the request queue was taken as its answer, and
       the MISS left afterwards for an entry that was by then free.
     - A FILL for a tag whose MISS has not been transferred is ignored and
       counted in ``fill_errors`` (interface specification, section 4.2).

The fifth change alters the behavior at the ports. It is checked by
``test=early_fill``, which fails on the RTL before it, and by the other
testbench runs. The first three changes were checked against the frozen RTL
by formal equivalence (``make freeze-check``, in CI). The issue checks, grants, takes,
arbiter state and, whenever an operation issues, the L0 operation were proven
equal in one step from any register state, except in the count's wrap. Both
queue sizes were proven equal at the pins by k-induction, under the claim
rules of section 4.6. Seeded faults in the miters fail as they must. The wrap
was not reached within 20 cycles of a reset in a bounded run, which is no
proof that it cannot occur. The testbench then passed at both levels with the
mutant scores unchanged. One branch of the new free-entry check (a release and
an allocation in the same cycle) is not reached by the testbench, because both
come from the one result in the update cycle, so the top's branch coverage on
the present sources is 631 of 632 (sign-off coverage in ``make ci``).

A review of the change found that ``result_new`` is not qualified by the
valid bit of L2, so a NEW verdict counts against the locators until the
next operation reaches L2. Lookups can then wait for one locator more than
they need. The behavior is the frozen RTL's and is not changed here.

The arbiter's first lane after a core reset is not stated in section 4.1 of
this specification or in the interface specification. The RTL starts at
lane 0. ``test=arbiter`` checks the round-robin order without assuming it.
