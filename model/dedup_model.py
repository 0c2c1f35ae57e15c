#!/usr/bin/env python3
# ==========================================================================
# dedup_model.py   Reference model of the deduplication engine
# ==========================================================================

import argparse
import hashlib
import sys
from dataclasses import dataclass
from enum import IntEnum

from gear_table import gear_table

# ==========================================================================
# Constants
# ==========================================================================

MASK64           = (1 << 64) - 1
GEAR             = gear_table()

CHUNK_MIN        = 2048
CHUNK_NORMAL     = 8192
CHUNK_MAX        = 32768
MASK_STRICT      = 0x0003590703530000
MASK_LOOSE       = 0x0000D90003530000

BEAT_BYTES       = 16
CONTEXTS         = 3
DROP_CONTEXT     = 3
SEQUENCE_MODULUS = 256

BLOOM_PARTITIONS = 4
BLOOM_ROWS       = 256
BUCKET_ROWS      = 256
ROW_ENTRIES      = 8
COUNT_MAX        = 255
TYPE_LSB         = 508


class Code(IntEnum):
    NEW         = 1
    DUPLICATE   = 2
    DECREMENTED = 3
    FREED       = 4
    NOT_FOUND   = 5


class RequestType(IntEnum):
    MISS   = 1
    UPDATE = 2
    RANGE  = 3


class Action(IntEnum):
    INSERT    = 1
    INCREMENT = 2
    DECREMENT = 3


class FillType(IntEnum):
    FILL      = 1
    GRANT     = 2
    BLOOM_ROW = 3
    BLOOM_END = 4


class ModelError(Exception):
    pass


# ==========================================================================
# Record layouts
# ==========================================================================

FINGERPRINT_FIELDS = (
    ("digest",     0, 256),
    ("length",   256,  16),
    ("ctx",      272,   2),
    ("lane",     274,   2),
    ("seq",      276,   8),
)

VERDICT_FIELDS = (
    ("digest",     0, 256),
    ("locator",  256,  32),
    ("length",   288,  16),
    ("ctx",      304,   2),
    ("lane",     306,   2),
    ("seq",      308,   8),
    ("code",     316,   4),
)

DECREMENT_FIELDS = (
    ("digest",     0, 256),
    ("locator",  256,  32),
)

REQUEST_FIELDS = {
    RequestType.MISS:      (("digest", 0, 256), ("tag", 256, 2)),
    RequestType.UPDATE:    (("digest", 0, 256), ("locator", 256, 32), ("action", 288, 4)),
    RequestType.RANGE:     (),
}

FILL_FIELDS = {
    FillType.FILL:         (("tag", 0, 2), ("found", 4, 1), ("locator", 32, 32), ("count", 64, 32)),
    FillType.GRANT:        (("first", 0, 32), ("number", 32, 32)),
    FillType.BLOOM_ROW:    (("word", 0, 64), ("row", 64, 8), ("partition", 72, 2)),
    FillType.BLOOM_END:    (),
}


def pack_fields(record, layout):
    value = 0
    for name, lsb, width in layout:
        field = int(getattr(record, name))
        if not 0 <= field < 1 << width:
            raise ValueError(f"{name} = {field} does not fit in {width} bits")
        value |= field << lsb
    return value


def unpack_fields(value, layout):
    return {name: (value >> lsb) & ((1 << width) - 1) for name, lsb, width in layout}


@dataclass
class Fingerprint:
    digest: int
    length: int
    ctx:    int
    lane:   int
    seq:    int

    def pack(self):
        return pack_fields(self, FINGERPRINT_FIELDS)

    @classmethod
    def unpack(cls, value):
        return cls(**unpack_fields(value, FINGERPRINT_FIELDS))


@dataclass
class Verdict:
    digest:  int
    locator: int
    length:  int
    ctx:     int
    lane:    int
    seq:     int
    code:    Code

    def pack(self):
        return pack_fields(self, VERDICT_FIELDS)

    @classmethod
    def unpack(cls, value):
        fields = unpack_fields(value, VERDICT_FIELDS)
        fields["code"] = Code(fields["code"])
        return cls(**fields)


@dataclass
class Decrement:
    digest:  int
    locator: int

    def pack(self):
        return pack_fields(self, DECREMENT_FIELDS)

    @classmethod
    def unpack(cls, value):
        return cls(**unpack_fields(value, DECREMENT_FIELDS))


@dataclass
class Request:
    kind:    int
    digest:  int = 0
    locator: int = 0
    action:  int = 0
    tag:     int = 0

    def pack(self):
        return pack_fields(self, REQUEST_FIELDS[self.kind]) | self.kind << TYPE_LSB

    @classmethod
    def unpack(cls, value):
        kind = RequestType(value >> TYPE_LSB)
        return cls(kind, **unpack_fields(value, REQUEST_FIELDS[kind]))


@dataclass
class Fill:
    kind:      int
    tag:       int = 0
    found:     int = 0
    locator:   int = 0
    count:     int = 0
    first:     int = 0
    number:    int = 0
    word:      int = 0
    row:       int = 0
    partition: int = 0

    def pack(self):
        return pack_fields(self, FILL_FIELDS.get(self.kind, ())) | self.kind << TYPE_LSB

    @classmethod
    def unpack(cls, value):
        kind = value >> TYPE_LSB
        return cls(kind, **unpack_fields(value, FILL_FIELDS.get(kind, ())))


# ==========================================================================
# Digest fields
# ==========================================================================

def digest_of(data):
    return int.from_bytes(hashlib.sha256(data).digest(), "big")


def bucket_row(digest):
    return (digest >> 56) & 0xFF


def bucket_tag(digest):
    return (digest >> 64) & 0xFFFFFF


def bloom_positions(digest):
    return [((digest >> 14 * partition) & 0xFF, (digest >> (14 * partition + 8)) & 0x3F)
            for partition in range(BLOOM_PARTITIONS)]


# ==========================================================================
# Chunking and fingerprints
# ==========================================================================

class Chunker:

    def __init__(self):
        self.hash = 0
        self.chunk = bytearray()

    def feed(self, data, last=False):
        chunks = []
        for byte in data:
            self.hash = ((self.hash << 1) + GEAR[byte]) & MASK64
            self.chunk.append(byte)
            size = len(self.chunk)
            if size < CHUNK_MIN:
                continue
            mask = MASK_STRICT if size < CHUNK_NORMAL else MASK_LOOSE
            if size == CHUNK_MAX or not self.hash & mask:
                chunks.append(bytes(self.chunk))
                self.chunk.clear()

        if last:
            if self.chunk:
                chunks.append(bytes(self.chunk))
                self.chunk.clear()
            self.hash = 0
        return chunks


def chunk_stream(data):
    chunks = []
    offset = 0
    for chunk in Chunker().feed(data, last=True):
        chunks.append((offset, len(chunk), digest_of(chunk)))
        offset += len(chunk)
    return chunks


class Lane:

    def __init__(self, lane):
        self.lane = lane
        self.chunkers = [Chunker() for _ in range(CONTEXTS)]
        self.sequence = [0] * CONTEXTS
        self.chunks = 0
        self.beats = 0
        self.dropped_beats = 0

    def beat(self, data, ctx, last):
        if isinstance(data, int):
            data = data.to_bytes(BEAT_BYTES, "little")
        if len(data) != BEAT_BYTES:
            raise ValueError(f"a beat holds {BEAT_BYTES} bytes, not {len(data)}")
        if ctx == DROP_CONTEXT:
            self.dropped_beats += 1
            return []

        self.beats += 1
        records = []
        for chunk in self.chunkers[ctx].feed(data, last):
            records.append(Fingerprint(digest_of(chunk), len(chunk), ctx, self.lane, self.sequence[ctx]))
            self.sequence[ctx] = (self.sequence[ctx] + 1) % SEQUENCE_MODULUS
        self.chunks += len(records)
        return records


# ==========================================================================
# Index manager
# ==========================================================================

class IndexManager:

    def __init__(self, range_size=1024, first_locator=0):
        self.entries = {}
        self.locators = {}
        self.range_size = range_size
        self.next_locator = first_locator

    def serve(self, request):
        if request.kind == RequestType.MISS:
            locator = self.locators.get(request.digest)
            if locator is None:
                return Fill(FillType.FILL, tag=request.tag)
            return Fill(FillType.FILL, tag=request.tag, found=1, locator=locator,
                        count=self.entries[locator][1])

        if request.kind == RequestType.RANGE:
            first = self.next_locator
            self.next_locator += self.range_size
            return Fill(FillType.GRANT, first=first, number=self.range_size)

        self.update(request.action, request.digest, request.locator)
        return None

    def update(self, action, digest, locator):
        if action == Action.INSERT:
            if locator in self.entries:
                raise ModelError(f"INSERT at live locator {locator:#x}")
            if digest in self.locators:
                raise ModelError(f"INSERT of a digest already held at {self.locators[digest]:#x}")
            self.entries[locator] = [digest, 1]
            self.locators[digest] = locator
            return

        entry = self.entries.get(locator)
        if entry is None:
            raise ModelError(f"update of free locator {locator:#x}")
        entry[1] += 1 if action == Action.INCREMENT else -1
        if entry[1] == 0:
            del self.entries[locator]
            del self.locators[entry[0]]

    def bloom_image(self):
        words = {}
        for digest in self.locators:
            for partition, (row, bit) in enumerate(bloom_positions(digest)):
                words[partition, row] = words.get((partition, row), 0) | 1 << bit
        return [Fill(FillType.BLOOM_ROW, word=words.get((partition, row), 0), row=row, partition=partition)
                for partition in range(BLOOM_PARTITIONS) for row in range(BLOOM_ROWS)]


# ==========================================================================
# Lookup cache
# ==========================================================================

@dataclass
class Entry:
    tag:     int = 0
    locator: int = 0
    count:   int = 0


class DedupCache:
    # Each operation completes before the next starts, and a MISS is answered
    # at once. Feed operations in the order in which their verdicts leave the
    # engine, because operations on other rows overtake each other and NEW
    # verdicts take locators in verdict order. A MISS then appears later in
    # the request list than the engine sends it.

    def __init__(self, index_manager):
        self.index_manager = index_manager
        self.bloom = [[MASK64] * BLOOM_ROWS for _ in range(BLOOM_PARTITIONS)]
        self.rows = [[Entry() for _ in range(ROW_ENTRIES)] for _ in range(BUCKET_ROWS)]
        self.ranges = []
        self.granted = []
        self.ranges_requested = 0
        self.bloom_ended = False
        self.pending_tags = set()
        self.fills = {}
        self.requests = []
        self.verdicts = 0
        self.misses = 0
        self.fill_errors = 0

        for _ in range(2):
            self._request(Request(RequestType.RANGE))

    # ----------------------------------------------------------------------
    # Fills and start-up
    # ----------------------------------------------------------------------

    @property
    def ports_open(self):
        return len(self.granted) >= 2 and self.bloom_ended

    @property
    def status(self):
        return 1 | (len(self.ranges) == 2) << 1 | self.bloom_ended << 2 | self.ports_open << 3

    def load_image(self, rows=()):
        for fill in rows:
            self.take_fill(fill)
        self.take_fill(Fill(FillType.BLOOM_END))

    def take_fill(self, fill):
        if fill.kind == FillType.FILL and fill.tag in self.pending_tags:
            if fill.found and fill.count == 0:
                raise ModelError("FILL found with a count of 0")
            self.pending_tags.remove(fill.tag)
            self.fills[fill.tag] = fill
        elif fill.kind == FillType.GRANT:
            if len(self.granted) == self.ranges_requested:
                raise ModelError("GRANT without a RANGE request")
            if fill.number < 1 or fill.first + fill.number > 1 << 32:
                raise ModelError(f"bad GRANT of {fill.number} at {fill.first:#x}")
            self.granted.append((fill.first, fill.number))
            self.ranges.append([fill.first, fill.first + fill.number])
        elif fill.kind == FillType.BLOOM_ROW and not self.bloom_ended:
            self.bloom[fill.partition][fill.row] = fill.word
        elif fill.kind == FillType.BLOOM_END and not self.bloom_ended:
            self.bloom_ended = True
        else:
            self.fill_errors += 1

    # ----------------------------------------------------------------------
    # Requests
    # ----------------------------------------------------------------------

    def _request(self, request):
        self.requests.append(request)
        if request.kind == RequestType.RANGE:
            self.ranges_requested += 1
        reply = self.index_manager.serve(request)
        if reply is not None:
            self.take_fill(reply)

    def _miss(self, digest):
        # The tag is always 0 because the model never has two misses outstanding.
        tag = 0
        self.misses += 1
        self.pending_tags.add(tag)
        self._request(Request(RequestType.MISS, digest=digest, tag=tag))
        fill = self.fills.pop(tag, None)
        if fill is None:
            raise ModelError("no FILL for a MISS")
        return fill

    def _update(self, action, digest, locator):
        self._request(Request(RequestType.UPDATE, digest=digest, locator=locator, action=action))

    # ----------------------------------------------------------------------
    # Rows and bloom
    # ----------------------------------------------------------------------

    def row_word(self, row):
        word = 0
        for number, entry in enumerate(self.rows[row]):
            word |= (entry.tag | entry.locator << 24 | entry.count << 56) << 64 * number
        return word

    def match(self, row, tag):
        return next((entry for entry in row if entry.count and entry.tag == tag), None)

    def _install(self, row, tag, locator, count):
        slot = self.match(row, tag)
        if slot is None:
            # A freed entry takes no place and never evicts a victim.
            if count == 0:
                return None
            slot = next((entry for entry in row if not entry.count), None)
        if slot is None:
            slot = min(row, key=lambda entry: entry.count)
        slot.tag, slot.locator, slot.count = tag, locator, count
        return slot

    def _bloom_positive(self, digest):
        return all(self.bloom[partition][row] >> bit & 1
                   for partition, (row, bit) in enumerate(bloom_positions(digest)))

    def _verdict(self, code, digest, locator, record=None):
        self.verdicts += 1
        if record is None:
            return Verdict(digest, locator, 0, 0, 0, 0, code)
        return Verdict(digest, locator, record.length, record.ctx, record.lane, record.seq, code)

    def _check_open(self):
        if not self.ports_open:
            raise ModelError("ports closed until two GRANTs and BLOOM_END are taken")

    # ----------------------------------------------------------------------
    # Operations
    # ----------------------------------------------------------------------

    def lookup(self, record):
        self._check_open()
        if not self.ranges:
            raise ModelError("no locator left, lookups wait for a GRANT")
        digest = record.digest
        row = self.rows[bucket_row(digest)]
        tag = bucket_tag(digest)

        if not self._bloom_positive(digest):
            return self._new(record, row, tag)

        entry = self.match(row, tag)
        if entry is None:
            fill = self._miss(digest)
            if not fill.found:
                return self._new(record, row, tag)
            entry = self._install(row, tag, fill.locator, min(fill.count, COUNT_MAX))

        entry.count = min(entry.count + 1, COUNT_MAX)
        self._update(Action.INCREMENT, digest, entry.locator)
        return self._verdict(Code.DUPLICATE, digest, entry.locator, record)

    def _new(self, record, row, tag):
        digest = record.digest
        current = self.ranges[0]
        locator = current[0]
        for partition, (bloom_row, bit) in enumerate(bloom_positions(digest)):
            self.bloom[partition][bloom_row] |= 1 << bit
        self._install(row, tag, locator, 1)
        self._update(Action.INSERT, digest, locator)

        current[0] += 1
        if current[0] == current[1]:
            self.ranges.pop(0)
            self._request(Request(RequestType.RANGE))
        return self._verdict(Code.NEW, digest, locator, record)

    def decrement(self, digest, locator):
        self._check_open()
        row = self.rows[bucket_row(digest)]
        tag = bucket_tag(digest)

        # Fetch the true count when the cached one is 255, because 255 stands
        # for 255 or more.
        entry = self.match(row, tag)
        if entry is not None and entry.locator == locator and entry.count < COUNT_MAX:
            count = entry.count - 1
        else:
            fill = self._miss(digest)
            if not fill.found or fill.locator != locator:
                if fill.found:
                    self._install(row, tag, fill.locator, min(fill.count, COUNT_MAX))
                return self._verdict(Code.NOT_FOUND, digest, locator)
            count = fill.count - 1

        self._install(row, tag, locator, min(count, COUNT_MAX))
        self._update(Action.DECREMENT, digest, locator)
        return self._verdict(Code.FREED if count == 0 else Code.DECREMENTED, digest, locator)


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Frostfish-DEDUP reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    chunk = commands.add_parser("chunk", help="print offset, length and digest of each chunk")
    chunk.add_argument("file")
    commands.add_parser("selftest", help="run the model's own checks")
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        from dedup_selftest import selftest
        return selftest()

    with open(arguments.file, "rb") as handle:
        data = handle.read()
    if len(data) % BEAT_BYTES:
        print(f"note: {len(data)} bytes is not a whole number of beats", file=sys.stderr)
    for offset, length, digest in chunk_stream(data):
        print(f"{offset:10d} {length:6d} {digest:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
