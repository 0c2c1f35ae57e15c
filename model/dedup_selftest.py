#!/usr/bin/env python3
# ==========================================================================
# dedup_selftest.py   Self-checks of the reference model
# ==========================================================================

import random
import sys

from dedup_model import (
    BEAT_BYTES, CHUNK_MAX, CHUNK_MIN, CHUNK_NORMAL, COUNT_MAX, DROP_CONTEXT,
    GEAR, MASK64, MASK_LOOSE, MASK_STRICT,
    Code, DedupCache, Fill, FillType, Fingerprint, IndexManager, Lane,
    ModelError, RequestType, Verdict,
    bucket_row, bucket_tag, chunk_stream, digest_of,
)


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# ==========================================================================
# Digests and chunking
# ==========================================================================

def window_hash(window):
    value = 0
    for byte in window:
        value = ((value << 1) + GEAR[byte]) & MASK64
    return value


def brute_force_chunks(data):
    # The hash is rebuilt from the chunk's own last 64 bytes at every byte.
    chunks = []
    start = 0
    suppressed = 0
    for position in range(len(data)):
        size = position - start + 1
        rule = 0
        if position == len(data) - 1:
            rule = 1
        elif size == CHUNK_MAX:
            rule = 2
        else:
            value = window_hash(data[max(start, position - 63):position + 1])
            if size < CHUNK_MIN and not value & MASK_STRICT:
                suppressed += 1
            elif CHUNK_MIN <= size < CHUNK_NORMAL and not value & MASK_STRICT:
                rule = 3
            elif size >= CHUNK_NORMAL and not value & MASK_LOOSE:
                rule = 4
        if rule:
            chunks.append((start, size, rule))
            start = position + 1
    return chunks, suppressed


def synthetic_stream():
    # Seed 50198 gives a 64-byte window that meets the strict mask. It opens
    # the stream, where the minimum length must suppress the boundary.
    return (random.Random(50198).randbytes(64)
            + random.Random(1).randbytes(65536)
            + bytes(40000)
            + random.Random(2).randbytes(4992))


def test_sha256():
    digest = digest_of(b"abc")
    expect(digest == 0xBA7816BF8F01CFEA414140DE5DAE2223B00361A396177A9CB410FF61F20015AD,
           f"SHA-256('abc') = {digest:064x}")
    expect(digest >> 224 == 0xBA7816BF, "H0 is not in bits [255:224]")


def test_gear():
    expect(len(GEAR) == 256, f"table has {len(GEAR)} entries")
    expect(GEAR[0] == 0xE220A8397B1DCDAF, f"G[0] = {GEAR[0]:#018x}")
    expect(GEAR[1] == 0x6E789E6AA1B965F4, f"G[1] = {GEAR[1]:#018x}")
    expect(bin(MASK_STRICT).count("1") == 15 and bin(MASK_LOOSE).count("1") == 11, "mask widths")


def test_chunker():
    data = synthetic_stream()
    reference, suppressed = brute_force_chunks(data)
    model = chunk_stream(data)
    expect([(offset, length) for offset, length, _ in model] == [(start, size) for start, size, _ in reference],
           "boundaries differ from the brute-force chunker")
    expect(all(digest == digest_of(data[offset:offset + length]) for offset, length, digest in model),
           "chunk digest mismatch")
    rules = {rule for _, _, rule in reference}
    expect(rules == {1, 2, 3, 4}, f"stream exercises rules {sorted(rules)} only")
    expect(suppressed > 0, "no mask hit below the minimum length")
    return f"{len(model)} chunks, rules 1 to 4 seen, {suppressed} early mask hits suppressed"


def test_chunker_edges():
    # Zero runs never meet either mask. Each window below decides the
    # boundary alone, at the length where it ends.
    strict = random.Random(50198).randbytes(64)
    loose = random.Random(1486).randbytes(64)
    expect(not window_hash(strict) & MASK_STRICT, "strict window misses its mask")
    expect(not window_hash(loose) & MASK_LOOSE and window_hash(loose) & MASK_STRICT, "loose window")
    cases = (
        (bytes(2048 - 64) + strict + bytes(100),  [2048, 100]),
        (bytes(2047 - 64) + strict + bytes(6000), [8047]),
        (bytes(8192 - 64) + loose + bytes(100),   [8192, 100]),
        (bytes(8191 - 64) + loose + bytes(100),   [8291]),
        (bytes(32768 + 5),                        [32768, 5]),
        (bytes(32768),                            [32768]),
        (bytes(16),                               [16]),
    )
    for data, lengths in cases:
        model = [length for _, length, _ in chunk_stream(data)]
        reference = [size for _, size, _ in brute_force_chunks(data)[0]]
        expect(model == lengths and reference == lengths, f"lengths {model}, expected {lengths}")


def test_lane():
    data = synthetic_stream()
    other = random.Random(3).randbytes(24576)
    lane = Lane(2)
    records = []
    for index in range(len(data) // BEAT_BYTES):
        beat = data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        records += lane.beat(int.from_bytes(beat, "little"), 0, index == len(data) // BEAT_BYTES - 1)
        if index < len(other) // BEAT_BYTES:
            beat = other[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
            records += lane.beat(beat, 1, index == len(other) // BEAT_BYTES - 1)
        if index % 100 == 0:
            records += lane.beat(bytes(BEAT_BYTES), DROP_CONTEXT, False)

    for ctx, stream in ((0, data), (1, other)):
        got = [(record.length, record.digest, record.seq) for record in records if record.ctx == ctx]
        want = [(length, digest, seq) for seq, (_, length, digest) in enumerate(chunk_stream(stream))]
        expect(got == want, f"context {ctx} records differ from the stream's chunks")
    expect(all(record.lane == 2 for record in records), "lane field")
    expect(lane.dropped_beats == len(range(0, len(data) // BEAT_BYTES, 100)), "dropped_beats")
    expect(lane.beats == (len(data) + len(other)) // BEAT_BYTES and lane.chunks == len(records), "beat counters")

    sequence = [lane.beat(bytes([index % 256]) * BEAT_BYTES, 2, True)[0].seq for index in range(300)]
    expect(sequence == [index % 256 for index in range(300)], "sequence numbers do not wrap at 256")

    record = records[-1]
    packed = record.pack()
    expect(packed >> 276 == record.seq and (packed >> 256) & 0xFFFF == record.length
           and (packed >> 272) & 3 == record.ctx and Fingerprint.unpack(packed) == record,
           "fingerprint record packing")
    verdict = Verdict(record.digest, 0x12345678, record.length, record.ctx, record.lane, record.seq, Code.FREED)
    packed = verdict.pack()
    expect(packed >> 316 == 4 and (packed >> 256) & 0xFFFFFFFF == 0x12345678 and Verdict.unpack(packed) == verdict,
           "verdict record packing")


# ==========================================================================
# Lookup cache
# ==========================================================================

def crafted_digest(generator, row, tag):
    digest = generator.getrandbits(256)
    digest &= ~(0xFF << 56 | 0xFFFFFF << 64)
    return digest | row << 56 | tag << 64


def test_cache_directed():
    generator = random.Random(4)
    index = IndexManager(range_size=3)
    cache = DedupCache(index)
    expect(cache.status == 0b0011, f"status {cache.status:#06b} before BLOOM_END")
    try:
        cache.lookup(Fingerprint(1, 16, 0, 0, 0))
        expect(False, "lookup accepted before BLOOM_END")
    except ModelError:
        pass

    cache.take_fill(Fill(FillType.FILL, tag=1))
    cache.take_fill(Fill(7))
    cache.load_image(IndexManager().bloom_image())
    cache.take_fill(Fill(FillType.BLOOM_ROW, word=MASK64, row=0, partition=0))
    expect(cache.fill_errors == 3 and cache.bloom[0][0] == 0, "ignored fills")
    expect(cache.status == 0b1111, f"status {cache.status:#06b} after start-up")

    def lookup(digest):
        return cache.lookup(Fingerprint(digest, 4096, 1, 3, 0))

    # Bloom negative needs no fetch
    digests = [crafted_digest(generator, 7, tag) for tag in range(1, 10)]
    verdict = lookup(digests[0])
    expect(verdict.code == Code.NEW and verdict.locator == 0 and cache.misses == 0, "bloom negative lookup")
    expect(lookup(digests[0]).code == Code.DUPLICATE and cache.misses == 0, "cached duplicate")

    # Bloom and row layout
    fields = sum((10 + partition | (40 + partition) << 8) << 14 * partition for partition in range(4))
    probe = generator.getrandbits(256) & ~((1 << 88) - 1) | 0xABCDEF << 64 | 12 << 56 | fields
    locator = lookup(probe).locator
    expect(all(cache.bloom[partition][10 + partition] == 1 << (40 + partition) for partition in range(4)),
           "bloom bits not at the digest fields")
    expect(cache.row_word(12) == 0xABCDEF | locator << 24 | 1 << 56, f"row word {cache.row_word(12):#x}")

    # Victim is lowest count, lowest entry
    for digest, extra in zip(digests[1:8], (1, 0, 1, 0, 2, 1, 1)):
        lookup(digest)
        for _ in range(extra):
            lookup(digest)
    victim_locator = cache.rows[7][2].locator
    verdict = lookup(digests[8])
    expect(verdict.code == Code.NEW and cache.rows[7][2].tag == 9 and cache.rows[7][4].tag == 5,
           "victim is not the lowest count at the lowest entry")
    verdict = lookup(digests[2])
    expect(verdict.code == Code.DUPLICATE and verdict.locator == victim_locator and cache.misses == 1
           and index.entries[verdict.locator][1] == 2, "evicted entry not refetched")

    # Saturation at 255
    hot = digests[0]
    hot_locator = lookup(hot).locator
    for _ in range(297):
        lookup(hot)
    expect(cache.match(cache.rows[7], 1).count == 255 and index.entries[hot_locator][1] == 300, "saturation")
    misses = cache.misses
    codes = {cache.decrement(hot, hot_locator).code for _ in range(50)}
    expect(codes == {Code.DECREMENTED} and cache.misses - misses == 46, f"{cache.misses - misses} fetches for 50 decrements")
    expect(cache.match(cache.rows[7], 1).count == 250 and index.entries[hot_locator][1] == 250, "count after decrements")

    # False duplicate and its undo
    stored = digests[5]
    stored_locator = index.locators[stored]
    before = index.entries[stored_locator][1]
    impostor = stored ^ 1 << 200
    verdict = lookup(impostor)
    expect(verdict.code == Code.DUPLICATE and verdict.locator == stored_locator and verdict.digest == impostor,
           "32-bit match not reported as DUPLICATE")
    expect(cache.decrement(stored, stored_locator).code == Code.DECREMENTED
           and index.entries[stored_locator][1] == before, "undo did not restore the count")

    # Decrements that find nothing
    requests = len(cache.requests)
    expect(cache.decrement(stored, stored_locator + 1000).code == Code.NOT_FOUND, "other locator")
    expect(cache.decrement(crafted_digest(generator, 7, 99), 5).code == Code.NOT_FOUND, "absent digest")
    expect([request.kind for request in cache.requests[requests:]] == [RequestType.MISS] * 2,
           "NOT_FOUND sent an update")
    expect(index.entries[stored_locator][1] == before, "NOT_FOUND changed a count")

    # A fill for another locator is still installed
    evicted = [crafted_digest(generator, 9, tag) for tag in range(1, 10)]
    for digest in evicted:
        lookup(digest)
    expect(cache.match(cache.rows[9], 1) is None, "first entry of row 9 not evicted")
    misses = cache.misses
    expect(cache.decrement(evicted[0], 0xFFFF).code == Code.NOT_FOUND, "wrong locator")
    expect(lookup(evicted[0]).code == Code.DUPLICATE and cache.misses == misses + 1, "fill not installed")

    # Both ranges used up
    class WithheldGrants(IndexManager):
        def serve(self, request):
            if request.kind == RequestType.RANGE and self.next_locator >= 2 * self.range_size:
                return None
            return super().serve(request)

    cache = DedupCache(WithheldGrants(range_size=2))
    cache.load_image()
    new = [cache.lookup(Fingerprint(crafted_digest(generator, 1, tag), 16, 0, 0, 0)) for tag in range(4)]
    expect([verdict.locator for verdict in new] == [0, 1, 2, 3] and not cache.ranges, "range hand-over")
    try:
        cache.lookup(Fingerprint(new[0].digest, 16, 0, 0, 0))
        expect(False, "lookup issued with no locator left")
    except ModelError:
        pass
    expect(cache.decrement(new[0].digest, 0).code == Code.FREED, "decrement blocked with no locator left")
    cache.take_fill(Fill(FillType.GRANT, first=100, number=1))
    expect(cache.lookup(Fingerprint(new[0].digest, 16, 0, 0, 0)).locator == 100, "late GRANT not used")


def run_against_index(cache, index, truth, generator, pool, hot, operations):
    codes = set()
    next_locator = cache.granted[0][0]
    peak = 0
    for _ in range(operations):
        choice = generator.random()
        if choice < 0.6:
            digest = hot if generator.random() < 0.3 else generator.choice(pool)
            verdict = cache.lookup(Fingerprint(digest, 2048, 0, 1, 0))
            if digest in truth:
                expect(verdict.code == Code.DUPLICATE and verdict.locator == truth[digest][0],
                       f"lookup gave {verdict.code.name}, index holds the chunk")
                truth[digest][1] += 1
            else:
                expect(verdict.code == Code.NEW and verdict.locator == next_locator,
                       f"lookup gave {verdict.code.name} at {verdict.locator}, expected NEW at {next_locator}")
                truth[digest] = [verdict.locator, 1]
                next_locator += 1
        else:
            if choice < 0.9 and truth:
                digest = generator.choice(sorted(truth))
                locator = truth[digest][0]
            else:
                digest = generator.choice(pool)
                locator = generator.randrange(next_locator + 2)
            verdict = cache.decrement(digest, locator)
            if digest in truth and truth[digest][0] == locator:
                truth[digest][1] -= 1
                want = Code.DECREMENTED if truth[digest][1] else Code.FREED
                if not truth[digest][1]:
                    del truth[digest]
            else:
                want = Code.NOT_FOUND
            expect(verdict.code == want, f"decrement gave {verdict.code.name}, expected {want.name}")
        codes.add(verdict.code)
        peak = max(peak, truth.get(hot, [0, 0])[1])

        expect(index.entries == {locator: [digest, count] for digest, (locator, count) in truth.items()},
               "index manager counts differ from the true index")
        for row in {bucket_row(digest) for digest in pool}:
            tags = [entry.tag for entry in cache.rows[row] if entry.count]
            expect(len(tags) == len(set(tags)), f"row {row} holds one tag twice")
            for entry in cache.rows[row]:
                if entry.count:
                    digest, count = index.entries.get(entry.locator, (None, 0))
                    expect(digest is not None and bucket_tag(digest) == entry.tag
                           and entry.count == min(count, COUNT_MAX), f"stale entry at locator {entry.locator}")
    return codes, peak


def test_cache_index():
    generator = random.Random(5)
    pool = [crafted_digest(generator, row, tag) for tag, row in enumerate([3, 200] * 20)]
    hot = pool[0]
    index = IndexManager(range_size=5)
    truth = {}
    summary = []
    for image in ("empty", "none", "index", "none"):
        cache = DedupCache(index)
        cache.load_image({"none": (), "empty": IndexManager().bloom_image(), "index": index.bloom_image()}[image])
        codes, peak = run_against_index(cache, index, truth, generator, pool, hot, 1500)
        expect(codes == set(Code), f"image {image}: codes {sorted(code.name for code in codes)} only")
        expect(peak > COUNT_MAX, f"image {image}: hot count peaked at {peak}")
        expect(cache.misses > 0, f"image {image}: no MISS sent")
        summary.append(f"{image} {cache.misses}")
    return "MISS count by image: " + ", ".join(summary)


# ==========================================================================
# Runner
# ==========================================================================

def selftest():
    tests = (
        ("sha256",         test_sha256),
        ("gear",           test_gear),
        ("chunker",        test_chunker),
        ("chunker-edges",  test_chunker_edges),
        ("lane",           test_lane),
        ("cache-directed", test_cache_directed),
        ("cache-index",    test_cache_index),
    )
    failures = 0
    for name, test in tests:
        try:
            note = test()
            print(f"PASS  {name:<15} {note or ''}".rstrip())
        except Exception as error:
            failures += 1
            print(f"FAIL  {name:<15} {type(error).__name__}: {error}")
    print(f"selftest: {len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(selftest())
