<!-- ======================================================================= -->
<!-- NOTES.md   Murphi models, scope, rules and results                      -->
<!-- ======================================================================= -->

# Murphi models of the index exchange and the lookup pipeline

## 1. Models

`messages.m` follows the messages between the top and the index manager from
reset to traffic. The engine side applies each operation at once and keeps
what the exchange depends on, namely its cache, bloom, locator ranges, miss
table and request queue. `pipeline.m` follows the lookup pipeline clock edge
by clock edge, with the SRAM read at the edge after L0 and the write at the
end of L3, the forwarding register, the row-equal bits, the miss table, the
fill buffer and the holds and replays of the interface specification,
section 6.4.

Both are checked with `rumur` by `make model` in this folder. The verifiers
are built and run in `build/murphi` on 4 threads, and each must finish within
300 s. `build/murphi/RESULT` begins with `PASS` only when both report no
error. `make faults` runs seeded faults that the models must catch.

## 2. Message model

### 2.1 Coverage

The start-up runs as specified: rows initialized, `im_fill_ready` raised, two
RANGE requests, two GRANTs, any BLOOM_ROW words and one BLOOM_END in any
order, then the ports open. After that the lookup source, the decrement
source and the index manager act in any order. The index manager applies
requests in order. It runs in one of two forms, chosen at reset: one that
takes a request only when no answer of its own is waiting, and one that
queues up to two answers. Each GRANT holds one or two locators, taken from
the lowest free locator up. The mapping layer sends lookups, releases of the
references that it holds and stray decrements that name a wrong locator or a
digest not stored.

A message that the receiving state does not expect is an error. The model
stops on a FILL for a tag that is not outstanding, a GRANT without a RANGE
request, a GRANT with both ranges held, a BLOOM_ROW after BLOOM_END, a second
BLOOM_END, an INSERT of a locator that was not granted or of a digest
already stored, and an update of a locator that is not live.

### 2.2 Size

The model is sized as follows.

| Item | Model | Design |
|---|---|---|
| Digests | 2, digest 0 stored before reset | 2^256 |
| Bucket rows, bloom words | 2 and 2 (one bit a word) | 256 and 4 x 256 |
| Locators | 5 | 2^32 |
| Locators in a GRANT | 1 or 2 | at least 1 |
| Miss table entries | 2 | 4 |
| Request queue | 2 requests | set by the RTL |
| Count | true count up to 3, cached count held at 2 | 255 held |

### 2.3 Checks

The properties below are checked in every reachable state.

| Property | Kind |
|---|---|
| Index manager's table, with every queued UPDATE applied, equals the mapping layer's references (digest, locator and count) | invariant |
| Every cached entry carries the reference's locator and count, or the held count | invariant |
| Every stored digest has its bloom bit set | invariant |
| After start-up, held ranges plus RANGE requests outstanding equal 2 | invariant |
| Every verdict equals the reference's verdict, and a NEW locator is not live | assertion |
| From every state, a state with the ports open, no entry listed and both queues empty can be reached | liveness |
| No state in which every rule leads back to the same state | deadlock |

The liveness property covers the start-up with the one-request-at-a-time
index manager and states that every MISS is answered. The assertion on
FILL states that it is answered once.

### 2.4 Left out

The engine side is not pipelined, and its cache is keyed by the whole digest,
so tag collisions and the victim choice are left to the pipeline model. The
extra place of the fill buffer is applied as the message is taken, since it
drains in the next cycle in every state. A faulty index manager is not
modelled, so the engine's path that ignores and counts a wrong fill is not
covered. Verdict back-pressure and a core reset during traffic are left out.

## 3. Pipeline model

### 3.1 Coverage

Each step of the model is one rising edge of `clk`. At every edge the L3
operation commits, L2 compares, L1 registers its read data and the
forwarding words, L0 reads the SRAMs and one operation may issue. A
follower's replay goes first, then a fill replay, then the decrement port and
the lookup source in turn. At the same edge the fill port can deliver one
FILL and the lookup source can register one record. The decrement source and
the GRANTs act between edges.

The index manager is reduced to its effect. It applies every request at the
edge at which the request is sent, and computes the FILL then, which delivers
the same data as an index manager that applies requests in order. The FILL
arrives at any later edge. A GRANT holds one locator and names any free one,
and locators are a symmetric type, so the checker merges states that differ
only in locator numbers. Request queue back-pressure is covered by the message
model.

The digests are chosen for the cases of the design review. Their fields are
listed below.

| Digest | Bucket row | Tag | Partition 0 word, bit | Partition 1 word, bit |
|---|---|---|---|---|
| 0 | 0 | 0 | 0, 0 | 0, 0 |
| 1 | 1 | 1 | 0, 1 | 1, 0 |
| 2 | 0 | 0 | 1, 0 | 0, 1 |

Digests 0 and 2 collide on row and tag, so a lookup of one can be a false
DUPLICATE of the other. Digests 0 and 1 share a partition 0 word across
bucket rows, and digests 0 and 2 share a bucket row with different partition
0 words, which are the two pairings of finding 2. The run starts either with
the bloom all ones (no image loaded) or with an exact image of digest 0.

### 3.2 Size

The model is sized as follows.

| Item | Model | Design |
|---|---|---|
| Bucket rows, entries a row | 2, 2 | 256, 8 |
| Bloom partitions, words, bits | 2, 2, 2 | 4, 256, 64 |
| Miss table entries | 2 | 4 |
| Sources | one lookup source, one decrement source | 4 lanes, 1 port |
| Sequence numbers | modulo 2 | modulo 256 |
| Locators | 6 | 2^32 |
| Count | true count up to 3, cached count held at 2 | 255 held |
| Records in one run | 4 | unbounded |

A run is bounded to four records because the unbounded model did not finish
in 5 minutes. Four records are enough for every case named above: two
lookups of one absent digest in consecutive slots, two new chunks followed by
a repeat, three lookups that wrap the sequence number, and a count driven to
the held value and decremented.

### 3.3 Checks

At every commit the operation is applied a second time, at once, to the SRAM
and index contents left by the commits before it. Its verdict, locator,
update, bucket row and bloom words must equal the pipeline's. With the per-row
order check, this equals a reference that applies each operation atomically
in its per-row arrival order. The other properties are listed below.

| Property | Kind |
|---|---|
| No row holds two entries with one tag | invariant |
| Every cached entry's locator is live in the index with the same count, or the held count | invariant |
| Every stored digest has its bloom bits set | invariant |
| No verdict leaves while an operation accepted earlier on its row is outstanding | assertion |
| No lookup issues while a lookup with its sequence number is in L0 to L2 | assertion |
| No SRAM read falls on a write edge | assertion |
| A miss always finds a free entry, a replay after a fill never misses, and a NEW always has a locator | assertion |
| One follower at most is listed behind a miss, and only before the miss replays | assertion |
| No state in which every rule leads back to the same state, except the end of a run with every record answered | deadlock |

### 3.4 Left out

Victim choice is not exercised, because no model row receives more tags than
it has entries. Verdict and request back-pressure, the lane arbiter's order
among lanes, the start-up and runs longer than four records are left out. A
livelock in which the pipeline cycles through different states without
progress would not be reported by the deadlock check.

## 4. Rules decided

The interface specification leaves the points below open. The models follow
these rules, and the RTL must follow them too. Cycle numbers count from an
operation A that enters L0 at edge 0.

1. A miss is listed from the edge at which the L2 result is registered (edge
   3), not from the edge at which the MISS is sent. An operation that issues
   at edge 4 must see the listing. The follower rule then covers exactly the
   operation that issued at edge 2.
2. The follower is held whatever its own result. It writes nothing, sends no
   request and gives no verdict, even when it would hit, because otherwise it
   completes before A on the same row.
3. An entry stays listed until the last replay that it holds (A's, then the
   follower's) has passed the compare stage. Both the row wait and the
   sequence-number hold apply to operations of a listed entry while they are
   being replayed.
4. The follower is replayed in the slot after A's replay, ahead of any other
   fill replay. A follower whose replay misses keeps the entry and its tag and
   sends a new MISS. A replay after a fill never misses.
5. A new operation issues only while the free miss-table entries outnumber the
   new operations in L0 to L2, so every one of them can miss.
6. A lookup issues only while the locators held exceed the lookups in L0 to
   L2 plus the listed lookups not yet replayed.
7. An operation never issues at an edge at which L0 or L2 holds an operation,
   which gives the spacing of 2 or at least 4 cycles.
8. A row-equal bit selects a forwarded word only if the operation in L3 writes
   that word. An operation that missed or was held writes nothing.
9. Per-row order is the order of issue into L0, because the decrement port and
   the lanes are separate inputs.

## 5. Findings

The first version of the pipeline model applied the sequence-number hold only
to listed operations that had not yet been replayed. The checker found a
lookup issuing while a replay with its sequence number was in L1, which gives
two outstanding verdicts with one number. With 8-bit numbers a context would
have to send 256 further chunks within the replay's four cycles, so the case
cannot arise in the design, but rule 3 closes it. With rule 3 the model
passes.

The first message model ran the index manager out of locators. A RANGE that
cannot be answered stops every request behind it, including the DECREMENTs
that would free locators, so the exchange deadlocks. The model now has
enough locators for the stored digests and both ranges. The index manager
must answer every RANGE request without waiting for a later request.

The seeded faults below are caught.

| Fault | Model | Reported |
|---|---|---|
| Bloom words forwarded by the bucket row-equal bit (finding 2) | pipeline | bloom words differ from the atomic reference |
| Slot after a miss not held (finding 1) | pipeline | verdict overtakes an earlier operation on its row |
| `im_fill_ready` waits for an empty request queue | messages | deadlock |

During development, removing the row wait or the sequence-number hold from
the lookup issue check was also caught.

## 6. Results

The runs give the following results on 4 threads.

| Model | Result | States | Rules fired | Time (s) |
|---|---|---|---|---|
| `messages` | pass | 14,738,700 | 41,277,076 | 187 |
| `pipeline` | pass | 6,221,370 | 26,362,814 | 173 |

The message model spends about two thirds of its time on the liveness
property. The machine was shared during the runs, and repeated runs took 160
to 190 s for each model, so the margin to the 300 s limit is about a third.
