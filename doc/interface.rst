.. ==========================================================================
.. interface.rst   Ports, records, registers and ordering rules
.. ==========================================================================

==========================================
Frostfish-DEDUP interface specification
==========================================

The engine takes four streams of write data, cuts each stream into
content-defined chunks, fingerprints each chunk with SHA-256 and returns a
verdict for each fingerprint: new chunk, candidate duplicate, count
decremented, chunk freed or entry not found. It also applies reference-count
decrements from the mapping layer. The full index lives in the index manager
outside the block. The engine caches part of it and keeps the index manager
informed of each change.

Everything in this document can be observed at the ports of ``dedup_top`` or
``dedup_lane`` or in the ring registers. Internal structure is described in
the design specification only where it decides an outcome at the ports.

1. Conventions
==============

1.1 Handshakes
--------------

Every stream port uses valid and ready. A transfer happens at a rising edge of
``clk`` at which both are 1. A source must not lower ``valid`` or change the
data before the transfer, and ``valid`` must not depend on ``ready``. A sink
may raise or lower ``ready`` at any time. The outputs of the engine follow the
same rules, and each ``*_valid`` and ``*_ready`` output of the engine is
driven from a register.

1.2 Bit and byte order
----------------------

Buses are little-endian in bit numbering. Byte ``k`` of a 128-bit beat is
``wr_data[8k+7:8k]``, and byte 0 is the first byte of the beat in stream
order. A SHA-256 digest is carried as a 256-bit number whose most significant
byte is the first byte of the digest as the SHA-256 standard prints it, so
``H0`` of the final hash value lies in bits ``[255:224]`` and ``H7`` in
bits ``[31:0]``.

2. Ports
========

2.1 Top level
-------------

The ports of ``dedup_top`` are listed below by interface. ``N`` runs from 0
to 3. The edge is the side of the outline on which the pins are placed.

.. table:: ``dedup_top`` ports

   ======================= === ===== ====================================
   Port                    Dir Edge  Function
   ======================= === ===== ====================================
   ``clk``                 in  south Core clock, 900 MHz in ``func``
   ``rst_n``               in  south Core reset, active low, asynchronous
   ``ring_clk``            in  south Register ring clock, 100 MHz
   ``ring_rst_n``          in  south Ring reset, active low, asynchronous
   ``wrN_valid``           in  west  Write beat valid, lane N
   ``wrN_ready``           out west  Write beat accepted, lane N
   ``wrN_data[127:0]``     in  west  Write beat, 16 bytes
   ``wrN_ctx[1:0]``        in  west  Context of the beat
   ``wrN_last``            in  west  Last beat of the context's stream
   ``dec_valid``           in  east  Decrement valid
   ``dec_ready``           out east  Decrement accepted
   ``dec_data[287:0]``     in  east  Decrement record (section 3.3)
   ``vd_valid``            out east  Verdict valid
   ``vd_ready``            in  east  Verdict taken
   ``vd_data[319:0]``      out east  Verdict record (section 3.2)
   ``im_req_valid``        out north Index request valid
   ``im_req_ready``        in  north Index request taken
   ``im_req_data[511:0]``  out north Index request (section 4.1)
   ``im_fill_valid``       in  north Index fill valid
   ``im_fill_ready``       out north Index fill accepted
   ``im_fill_data[511:0]`` in  north Index fill (section 4.2)
   ``ring_in_data``        in  south Ring serial data in
   ``ring_in_frame``       in  south Ring frame marker in
   ``ring_out_data``       out south Ring serial data out
   ``ring_out_frame``      out south Ring frame marker out
   ``scan_en``             in  south Scan shift enable
   ``test_mode``           in  south Test mode
   ``scan_in[19:0]``       in  south Scan chain inputs
   ``scan_out[19:0]``      out south Scan chain outputs
   ======================= === ===== ====================================

Scan chains 4N to 4N+3 run through lane N (its chains 0 to 3), chains 16 to
18 through the top's ``clk`` registers and chain 19 through the top's
``ring_clk`` registers. Until scan is inserted the scan outputs are 0.

2.2 Lane partition
------------------

``dedup_lane`` is instantiated four times as ``u_lane0`` to ``u_lane3``. Its
ports are listed below.

.. table:: ``dedup_lane`` ports

   ================== === ===== ======================================
   Port               Dir Edge  Function
   ================== === ===== ======================================
   ``clk``            in  south Core clock
   ``rst_n``          in  south Core reset from the top, synchronous
   ``ring_clk``       in  south Ring clock
   ``ring_rst_n``     in  south Ring reset from the top, synchronous
   ``lane_id[1:0]``   in  east  Lane number, tied at the top
   ``wr_valid``       in  west  Write beat valid
   ``wr_ready``       out west  Write beat accepted
   ``wr_data[127:0]`` in  west  Write beat
   ``wr_ctx[1:0]``    in  west  Context of the beat
   ``wr_last``        in  west  Last beat of the stream
   ``fp_valid``       out east  Fingerprint record valid
   ``fp_ready``       in  east  Fingerprint record taken
   ``fp_data[283:0]`` out east  Fingerprint record (section 3.1)
   ``ring_in_data``   in  south Ring data from the previous node
   ``ring_in_frame``  in  south Ring frame from the previous node
   ``ring_out_data``  out south Ring data to the next node
   ``ring_out_frame`` out south Ring frame to the next node
   ``scan_en``        in  south Scan shift enable
   ``test_mode``      in  south Test mode
   ``scan_in[3:0]``   in  south Scan inputs, chains 0 to 2 on ``clk``,
                                chain 3 on ``ring_clk``
   ``scan_out[3:0]``  out south Scan outputs
   ================== === ===== ======================================

The lane's ``rst_n`` and ``ring_rst_n`` come from the top's reset registers
and are registered again at the lane's input. Every lane output is driven
from a register, and every lane input is registered before it reaches logic,
``lane_id`` aside, which is static.

3. Records
==========

3.1 Fingerprint record
----------------------

A lane sends one fingerprint record for each chunk on ``fp_data``. Its
fields are listed below.

.. table:: Fingerprint record, 284 bits

   ============= ====== ====================================
   Bits          Field  Content
   ============= ====== ====================================
   ``[255:0]``   digest SHA-256 of the chunk's bytes
   ``[271:256]`` length Chunk length in bytes, 1 to 32,768
   ``[273:272]`` ctx    Context that received the stream
   ``[275:274]`` lane   Lane number (``lane_id``)
   ``[283:276]`` seq    Chunk sequence number of the context
   ============= ====== ====================================

The sequence number of each context is 0 for the first chunk after a core
reset and increases by one, modulo 256, with each chunk of that context.

3.2 Verdict record
------------------

The verdict record on ``vd_data`` carries the fields below.

.. table:: Verdict record, 320 bits

   ============= ======= ==================================
   Bits          Field   Content
   ============= ======= ==================================
   ``[255:0]``   digest  Digest of the operation
   ``[287:256]`` locator Chunk locator (section 4.4)
   ``[303:288]`` length  Chunk length, 0 for a decrement
   ``[305:304]`` ctx     Context, 0 for a decrement
   ``[307:306]`` lane    Lane, 0 for a decrement
   ``[315:308]`` seq     Sequence number, 0 for a decrement
   ``[319:316]`` code    Outcome, table below
   ============= ======= ==================================

The verdict codes are listed below.

.. table:: Verdict codes

   ==== =========== =================================================
   Code Name        Meaning
   ==== =========== =================================================
   1    NEW         Chunk not in the index. Stored under the locator,
                    with a reference count of 1.
   2    DUPLICATE   Candidate duplicate of the chunk at the locator,
                    whose count was incremented.
   3    DECREMENTED Count of the entry decremented, still above 0.
   4    FREED       Count reached 0. The locator is free.
   5    NOT_FOUND   The index holds no entry with this digest and
                    locator. Nothing changed.
   ==== =========== =================================================

Codes 0 and 6 to 15 are never sent.

3.3 Decrement record
--------------------

The decrement record on ``dec_data`` carries the fields below.

.. table:: Decrement record, 288 bits

   ============= ======= ===========================
   Bits          Field   Content
   ============= ======= ===========================
   ``[255:0]``   digest  Digest of the stored chunk
   ``[287:256]`` locator Locator of the stored chunk
   ============= ======= ===========================

3.4 Duplicate confirmation
--------------------------

A ``DUPLICATE`` verdict rests on 32 bits of the digest (section 6.2). A new
chunk falsely matches a full bucket row with a probability of
8 / 2\ :sup:`24`, about 4.8 x 10\ :sup:`-7`. The mapping layer must therefore
compare the verdict's digest with the digest that it stored for the locator
before it drops the write. When they differ, it must undo the increment with a
decrement that carries the stored chunk's digest and the locator, and must
store the rejected chunk outside the index. The update that the engine sends
for such an undo names the locator (section 4.1), so the index manager's count
of the stored chunk returns to its true value.

4. Index manager interface
==========================

The engine sends miss, update and range requests on ``im_req`` and takes
fills, locator grants and the bloom image on ``im_fill``. The index manager
must apply the requests in the order in which they were transferred. A fill
answers one miss and must reflect every update transferred before that miss.

4.1 Requests
------------

Bits ``[511:508]`` give the request type, and unused bits are 0. The request
types and their fields are listed below.

.. table:: Index requests

   ==== ====== ==========================================
   Type Name   Fields
   ==== ====== ==========================================
   1    MISS   ``[255:0]`` digest, ``[257:256]`` miss tag
   2    UPDATE ``[255:0]`` digest, ``[287:256]`` locator,
               ``[291:288]`` action
   3    RANGE  none
   ==== ====== ==========================================

The update actions are listed below. The index manager files updates by
locator. Every update carries the operation's digest, which the index manager
uses only for ``INSERT``.

.. table:: Update actions

   ====== ========= ===========================================
   Action Name      Effect in the index
   ====== ========= ===========================================
   1      INSERT    New entry {digest, locator} with a count
                    of 1
   2      INCREMENT Count of the entry at the locator plus 1
   3      DECREMENT Count of the entry at the locator minus 1.
                    At 0 the entry and the locator are freed.
   ====== ========= ===========================================

Every change of a cached entry is sent as exactly one update, so the index
manager always holds the true counts. An entry that is evicted from the cache
needs no update.

4.2 Fills
---------

Bits ``[511:508]`` give the fill type, and unused bits are 0. The fill types
and their fields are listed below.

.. table:: Index fills

   ==== ========= =======================================================
   Type Name      Fields
   ==== ========= =======================================================
   1    FILL      ``[1:0]`` miss tag, ``[4]`` found, ``[63:32]``
                  locator, ``[95:64]`` count (the true count, at least 1)
   2    GRANT     ``[31:0]`` first locator, ``[63:32]`` number of
                  locators, at least 1
   3    BLOOM_ROW ``[63:0]`` bloom word, ``[71:64]`` row,
                  ``[73:72]`` partition
   4    BLOOM_END none
   ==== ========= =======================================================

The index manager must answer every RANGE request without waiting for a later
request, because a RANGE that waits stops the DECREMENTs behind it that would
free locators. A FILL gives the index manager's entry for the digest of the
miss with that tag, or ``found`` = 0 when it holds none. The index manager
must send exactly one FILL for each MISS, and only for a tag that is
outstanding. A tag is outstanding from the transfer of its MISS until its FILL
is taken. A fill for a tag that is not outstanding, any other type, and a
BLOOM_ROW after BLOOM_END are ignored and counted in the ring register
``fill_errors``. A GRANT while two ranges are held, a GRANT of 0 locators and
a second BLOOM_END are ignored without a count.

4.3 Start-up
------------

After a core reset the engine writes zeros into all bucket rows and ones into
all bloom words, which takes 256 cycles. It then raises ``im_fill_ready`` and
sends two RANGE requests. The index manager may send BLOOM_ROW fills, each of
which replaces one 64-bit word of one bloom partition, and must then send one
BLOOM_END, with or without rows before it. ``fp_ready`` and ``dec_ready`` stay
0, and no lane record is accepted, until two GRANTs and the BLOOM_END have
been taken. ``im_fill_ready`` never waits for ``im_req_ready``, so an index
manager that serves one request at a time can take the first RANGE request,
offer its GRANT and take the second request after that.

Because the bloom starts as all ones, every lookup before the image is loaded
reaches the tag compare and, on a tag miss, the index manager. A reset
therefore never makes a stored chunk look new. Image rows are accepted only
before BLOOM_END, because a row written during traffic could clear the bit of
a chunk inserted after the image was built.

4.4 Locator ranges
------------------

The engine holds a current and a next range. Each NEW verdict takes the next
locator of the current range. Locators of a range count modulo 2^32. When the NEW verdict that takes the last locator
of the current range is registered, the next range becomes current, and one
RANGE request enters the request queue in the next cycle that carries no other
request. An operation that could end as NEW issues only while enough locators
remain for every operation in flight, so a NEW verdict always has a locator.
When both ranges are used up, lookups wait until a GRANT arrives, and
decrements go on.

5. Chunking and fingerprints
============================

5.1 Streams and contexts
------------------------

Each lane has three contexts, 0 to 2. The beats of one context form one stream
at a time, ended by a beat with ``wr_last`` = 1. Beats of different contexts
may be interleaved freely. Every stream is a whole number of 16-byte beats.
A beat whose ``wr_ctx`` is 3 is accepted, dropped and counted in the ring
register ``dropped_beats``.

5.2 Chunk boundaries
--------------------

Each context runs a 64-bit Gear hash over its stream, one byte at a time:

   h = (h << 1) + G[b]    (modulo 2\ :sup:`64`)

where ``b`` is the byte and ``G`` is the table of section 5.3. ``h`` is 0 at
the start of each stream. After the byte at position ``n`` of the current
chunk (counting from 1) the chunk ends when the first of these holds:

1. the byte is the last byte of the stream,
2. ``n`` = 32,768,
3. 2,048 <= ``n`` < 8,192 and ``(h & 0x0003590703530000)`` = 0,
4. ``n`` >= 8,192 and ``(h & 0x0000D90003530000)`` = 0.

So no chunk is shorter than 2 KiB unless it ends a stream, and none is longer
than 32 KiB. The strict mask has 15 bits and the loose mask 11, which gives
an average near 8 KiB. Since ``h`` depends only on the last 64 bytes, clearing
it at every chunk start would give the same boundaries.

5.3 Gear table
--------------

``G[i]`` is the i-th output (from 0) of the SplitMix64 generator started from
state 0. For each output the state is increased by ``0x9E3779B97F4A7C15``, and
the output is the state mixed by ``z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9``,
``z = (z ^ (z >> 27)) * 0x94D049BB133111EB`` and ``z ^ (z >> 31)``. The first
entries are ``G[0]`` = ``0xE220A8397B1DCDAF`` and ``G[1]`` =
``0x6E789E6AA1B965F4``.

5.4 Fingerprint
---------------

The fingerprint of a chunk is the SHA-256 digest of its bytes in stream order,
with the standard padding. Each context hashes one 64-byte block in 65 cycles,
so the twelve contexts of the engine hash up to 12 x 64 / 65 bytes a cycle,
10.6 GB/s at 900 MHz, less the padding blocks. The records of one context
leave its lane in chunk order. Records of different contexts and lanes are
ordered by the lane's and the top's round-robin arbiters.

6. Lookup and cache
===================

6.1 Operations
--------------

A fingerprint record is a lookup. A decrement record is a decrement. The
engine accepts at most one operation every second cycle from all sources
together. A fill replay or a held operation goes first, then the decrement
port and the lane arbiter take turns, and the lane arbiter serves lanes 0 to
3 in round-robin order.

6.2 Digest fields
-----------------

The engine uses digest bits directly as hash values. The fields are listed
below.

.. table:: Digest fields

   ================== =================================================
   Bits               Use
   ================== =================================================
   ``[14p+7:14p]``    Bloom partition ``p`` (0 to 3), row
   ``[14p+13:14p+8]`` Bloom partition ``p``, bit within the 64-bit word
   ``[63:56]``        Bucket row
   ``[87:64]``        Tag
   ================== =================================================

A lookup is bloom positive when all four partition bits are 1. A bucket row
holds eight entries. Entry ``e`` lies in bits ``[64e+63:64e]`` of the row,
with the tag in ``[23:0]``, the locator in ``[55:24]`` and the count in
``[63:56]``. A count of 0 marks a free entry, and 255 means 255 or more.
An entry matches an operation when it is not free and its tag equals the
operation's tag. Because every insert and fill replaces an entry with the
same tag, no row holds two entries with one tag.

6.3 Outcomes
------------

The outcome of each operation follows from the state of its row and bloom
words when it passes the compare stage. Each change is written to the row,
and each change of an entry is sent as one UPDATE. The outcomes of a lookup
are listed below.

.. table:: Outcomes of a lookup

   ======================== ===================================
   Case                     Outcome
   ======================== ===================================
   Bloom negative           ``NEW``. The four bloom bits are
                            set. An entry {tag, next locator,
                            count 1} replaces the matching
                            entry, else the first free entry,
                            else the victim. UPDATE INSERT.
   Bloom positive, match    ``DUPLICATE`` with the entry's
                            locator. Count plus 1, held at 255.
                            UPDATE INCREMENT.
   Bloom positive, no match MISS, then replay after the fill
   Replay, fill found       The fill's entry is installed as
                            for an insert, with its count held
                            at 255, then treated as a match:
                            ``DUPLICATE``, count plus 1, UPDATE
                            INCREMENT.
   Replay, fill not found   As bloom negative: ``NEW``
   ======================== ===================================

The outcomes of a decrement are listed below.

.. table:: Outcomes of a decrement

   ============================================================= ==================================
   Case                                                          Outcome
   ============================================================= ==================================
   Match, same locator, count 2 to 254                           ``DECREMENTED``. Count minus 1.
                                                                 UPDATE DECREMENT.
   Match, same locator, count 1                                  ``FREED``. Entry freed. UPDATE
                                                                 DECREMENT.
   Match with count 255, match with another locator, or no match MISS, then replay after the fill
   Replay, found, same locator                                   The fill's count ``c`` is used.
                                                                 ``FREED`` if ``c`` = 1, and the
                                                                 entry that matches the
                                                                 operation's tag, if any, is
                                                                 freed, else ``DECREMENTED`` and
                                                                 the entry is installed with
                                                                 ``min(c-1, 255)``. UPDATE
                                                                 DECREMENT.
   Replay, found, other locator                                  ``NOT_FOUND`` with the operation's
                                                                 locator. The fill's entry is
                                                                 installed. No update.
   Replay, not found                                             ``NOT_FOUND`` with the operation's
                                                                 locator. No update.
   ============================================================= ==================================

The bloom is not read for a decrement. Bloom bits are set only by inserts and
by the image, and are never cleared in operation. The victim of a full row is
the entry with the lowest count, the lowest entry number among equals.

6.4 Misses and order
--------------------

A miss takes one of the four entries of the miss table and sends one MISS with
the entry's number as its tag. The operation is replayed when its fill
arrives. While an entry is listed:

- a new operation whose bucket row equals the entry's row waits at issue,
  while operations on other rows go ahead,
- a lookup whose lane, context and sequence number equal those of a listed
  operation waits at issue, so that two verdicts with one sequence number are
  never outstanding together,
- an operation that was issued in the slot right after the missing one, on the
  same row, sends no MISS. It is listed behind the miss and replayed after it,
  and may then miss on its own.

The details below are those of the pipeline and message models (section 10),
and the RTL follows them. Edges count from the edge at which an operation
enters L0.

- A miss is listed from the edge at which its compare result is registered,
  so an operation that enters L0 three edges later sees it. Only the
  operation that entered L0 two edges after it can be a follower.
- A follower writes nothing, sends nothing and gives no verdict, even when it
  would hit, and is replayed in the slot after its leader's replay.
- An entry stays listed until the last replay that it holds has passed the
  compare stage. A follower whose replay misses keeps the entry and sends its
  own MISS. A replay after a fill never misses.
- A new operation issues only while the free miss-table entries outnumber the
  new operations in L0 to L2, and a lookup only while the locators held
  exceed the lookups in L0 to L2 plus the listed lookups not yet replayed.
- No operation enters L0 at an edge at which L0 or L2 holds one, which gives
  the spacing of two or at least four cycles.
- A forwarded word is used only if the operation in L3 writes that word.
- Order on a row is the order of entry into L0.

Operations on one bucket row therefore complete in the order in which they
issue, which keeps the chunk order of a context and is free between the
decrement port and the lanes and between contexts. Operations on different rows may overtake each other, so
verdicts can leave out of order, and each carries its lane, context and
sequence number. Two operations on one row accepted in consecutive slots see
each other's changes, and so do operations that share only a bloom word.

A fill is taken into a buffer that has one place for each miss-table entry and
one for a grant or bloom row, so ``im_fill_ready`` depends only on that last
place.

6.5 Latency
-----------

An operation that finds the pipeline idle and needs no fetch gives its verdict
at ``vd_data`` five cycles after its record was registered at the input of the
issue logic. For a decrement that register is the ``dec_data`` pin register,
so the verdict is valid five cycles after the edge at which ``dec_valid`` and
``dec_ready`` were both 1. A lane's record is registered first beside the lane
and then, one cycle later, beside the issue logic, because it crosses the die
between the two. Its verdict therefore leaves six cycles after the lane's
``fp_data`` was first registered in the top. A replay enters L0 at the second
edge after its FILL's transfer, or at the first free slot after it, so with an
idle pipeline its verdict is valid six cycles after that transfer. The update
request of a change
enters the request queue in the same cycle as its verdict enters the verdict
register. Back-pressure on ``vd_ready`` or ``im_req_ready`` stops new
operations from issuing and never drops a verdict or a request.

7. Register ring
================

7.1 Frames
----------

The ring is a serial bus in the ``ring_clk`` domain that passes through the
top's input register, the lanes 0 to 3 and the top's node, in that order. Each
node delays data and frame by one ``ring_clk`` cycle, so a bit entered at
``ring_in_data`` leaves ``ring_out_data`` six cycles later. A frame is 48
bits, sent most significant bit first with ``ring_in_frame`` = 1 on each of
its bits. At least one cycle with ``ring_in_frame`` = 0 must separate frames.
The fields of a frame are listed below.

.. table:: Ring frame

   =========== ======== =====================================================
   Bits        Field    Content
   =========== ======== =====================================================
   ``[47:45]`` node     0 to 3 for lanes 0 to 3, 4 for the top
   ``[44]``    write    1 for a write, 0 for a read
   ``[43:40]`` register Register number in the node
   ``[39:32]`` gap      Passed unchanged, gives time for a read
   ``[31:0]``  data     Read data as the frame leaves the node, or write data
   =========== ======== =====================================================

The addressed node replaces the data field of a read with the register's
value. If the value has not crossed from the ``clk`` domain by the time the
data field reaches the node, which happens when the core is in reset, the
node sends ``0xFFFFFFFF`` instead. A write takes effect within 10 ``clk``
cycles after the frame has passed the addressed node. A frame to an unknown
register reads 0, also during a core reset, and a write to it does nothing.
Accesses may be repeated without harm, since a write only clears a counter.

7.2 Registers
-------------

Every register reads as 32 bits. A write of any value clears a counter.
Counters stop at ``0xFFFFFFFF``. The registers of a lane and of the top are
listed below.

.. table:: Lane registers (node = lane number)

   ======== ================= =========================================
   Register Name              Content
   ======== ================= =========================================
   0        ``chunks``        Fingerprint records sent
   1        ``dropped_beats`` Beats dropped for context 3
   2        ``beats``         Transfers on ``wr`` with ``wr_ctx`` 0 to 2
   ======== ================= =========================================

.. table:: Top registers (node = 4)

   ======== =============== ========================================
   Register Name            Content
   ======== =============== ========================================
   0        ``status``      Bit 0 rows initialized, bit 1 two ranges
                            held, bit 2 BLOOM_END taken, bit 3 ports
                            open (read only)
   1        ``verdicts``    Verdicts sent
   2        ``misses``      MISS requests sent
   3        ``fill_errors`` Fills ignored (section 4.2)
   ======== =============== ========================================

A counter counts its event one ``clk`` cycle after the transfer, and
``fill_errors`` two cycles after the fill's transfer.

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` must be held low for at least 16 ``clk`` cycles. It passes a
two-stage synchronizer and two distribution registers, so it takes effect
within eight cycles after it falls and ends within eight cycles after it
rises. While it is in effect every ``*_ready`` and ``*_valid`` output in the
``clk`` domain is 0. The lanes are held in reset until the 256 rows are
written, so ``wrN_ready`` rises about 260 cycles after the reset ends.
``dec_ready`` and the lanes' records wait for the rest of the start-up of
section 4.3. A core reset clears all streams in progress, all staged bytes,
all records and verdicts in flight, the miss table, the locator ranges and all
counters, and restarts the sequence numbers. The cache and the bloom are
rewritten by the start-up. Requests in flight to the index manager are lost,
so the index manager must be reset with the engine. A core reset does not
disturb the ring. A ring read of a ``clk``-domain register during a core reset
returns ``0xFFFFFFFF``.

8.2 Ring reset
--------------

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles. It is
synchronized in the same way. It clears the ring nodes, so a frame in the ring
is lost, and the ring's side of each crossing. It leaves the ``clk`` domain,
its counters and its traffic alone. A ring access that a ring reset cuts off
may or may not have taken effect. The ring master may send the next frame 4
``ring_clk`` cycles after ``ring_rst_n`` rises.

8.3 Both resets
---------------

The two resets may be applied in any order and may overlap. Each has the
effect given above, and the first access after each may come in the first
cycle in which the port is ready again.

9. Test mode
============

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. While ``test_mode`` is 1 the chip enable and write enable of each
SRAM are held at 0, so scan cannot disturb their contents. In functional mode
both inputs are 0. After test mode the engine must get a core reset and a ring
reset before traffic.

10. Protocol models
===================

The exchange with the index manager and the lookup pipeline are checked with
Murphi models (``make model``). The message model covers start-up, misses,
fills, updates, locator ranges and the bloom image, with an index manager
that serves one request at a time or queues them. The pipeline model follows
L0 to L3 edge by edge at two rows, two miss-table entries and two sources.
Both check ownership, counts and locators against an atomic reference,
per-row order and deadlock. Their sizes and what they leave out are given
beside the models.
