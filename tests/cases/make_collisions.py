#!/usr/bin/env python3
# ==========================================================================
# make_collisions.py   Messages with chosen SHA-256 field collisions
# ==========================================================================
"""Writes tests/cases/collisions.hex for the directed testbench runs.

Each message is 48 bytes (three 16-byte beats, one SHA-256 block). A stream
that short is a single chunk, so its fingerprint is SHA-256 of the message.
Usage: make_collisions.py [OUTPUT]   (default: tests/cases/collisions.hex)
"""

import hashlib
import sys

MESSAGE_BYTES = 48

# ==========================================================================
# Digest fields
# ==========================================================================


def digest_of(message):
    return int.from_bytes(hashlib.sha256(message).digest(), "big")


def bucket_row(digest):
    return (digest >> 56) & 0xFF


def tag(digest):
    return (digest >> 64) & 0xFFFFFF


def row_and_tag(digest):
    return (digest >> 56) & 0xFFFFFFFF


def bloom_row(digest, partition):
    return (digest >> (14 * partition)) & 0xFF


def bloom_bit(digest, partition):
    return (digest >> (14 * partition + 8)) & 0x3F


def bloom_positions(digest):
    return {(p, bloom_row(digest, p), bloom_bit(digest, p)) for p in range(4)}


def message(label, counter):
    text = label.encode().ljust(24, b".")
    return text + counter.to_bytes(MESSAGE_BYTES - len(text), "big")


# ==========================================================================
# Searches
# ==========================================================================


def search(label, accept, used_rows):
    counter = 0
    while True:
        candidate = message(label, counter)
        digest = digest_of(candidate)
        if bucket_row(digest) not in used_rows and accept(digest):
            used_rows.add(bucket_row(digest))
            return candidate
        counter += 1


def row_and_tag_pair(label, used_rows):
    """Birthday search on digest bits [87:56]."""
    seen = {}
    counter = 0
    while True:
        candidate = message(label, counter)
        digest = digest_of(candidate)
        key = row_and_tag(digest)
        if key in seen and bucket_row(digest) not in used_rows:
            first = seen[key]
            if digest_of(first) != digest:
                used_rows.add(bucket_row(digest))
                return first, candidate
        seen[key] = candidate
        counter += 1


def bloom_row_pair(label, used_rows):
    """Same partition-0 bloom row, other bit, other bucket rows."""
    seen = {}
    counter = 0
    while True:
        candidate = message(label, counter)
        digest = digest_of(candidate)
        counter += 1
        if bucket_row(digest) in used_rows:
            continue
        for other in seen.get(bloom_row(digest, 0), []):
            other_digest = digest_of(other)
            if (bloom_bit(other_digest, 0) != bloom_bit(digest, 0)
                    and bucket_row(other_digest) != bucket_row(digest)):
                used_rows.add(bucket_row(digest))
                used_rows.add(bucket_row(other_digest))
                return other, candidate
        seen.setdefault(bloom_row(digest, 0), []).append(candidate)


def bucket_row_group(label, count, used_rows):
    """Messages on one bucket row with distinct tags and bloom rows."""
    group = [search(label, lambda digest: True, used_rows)]
    row = bucket_row(digest_of(group[0]))
    tags = {tag(digest_of(group[0]))}
    counter = 1 << 40
    while len(group) < count:
        candidate = message(label, counter)
        digest = digest_of(candidate)
        counter += 1
        if bucket_row(digest) != row or tag(digest) in tags:
            continue
        if any(bloom_row(digest, p) == bloom_row(digest_of(group[0]), p) for p in range(4)):
            continue
        group.append(candidate)
        tags.add(tag(digest))
    return group


# ==========================================================================
# Message list, in the order the testbench reads it
# ==========================================================================


def build():
    used_rows = set()
    named = []
    pair_a = row_and_tag_pair("false hit A", used_rows)
    named += [("A1", pair_a[0]), ("A2", pair_a[1])]
    pair_b = row_and_tag_pair("same tag B", used_rows)
    named += [("B1", pair_b[0]), ("B2", pair_b[1])]
    named.append(("X", search("absent X", lambda digest: True, used_rows)))
    pair_c = bloom_row_pair("bloom row C", used_rows)
    named += [("C1", pair_c[0]), ("C2", pair_c[1])]
    pair_d = bucket_row_group("bucket row D", 2, used_rows)
    named += [("D1", pair_d[0]), ("D2", pair_d[1])]
    victims = bucket_row_group("victim row V", 10, used_rows)
    named += [("V%d" % index, victim) for index, victim in enumerate(victims)]
    for label in ("S", "Q", "XB", "YB", "P"):
        named.append((label, search("single " + label, lambda digest: True, used_rows)))
    return named


def check(named):
    digests = {label: digest_of(text) for label, text in named}
    assert row_and_tag(digests["A1"]) == row_and_tag(digests["A2"])
    assert row_and_tag(digests["B1"]) == row_and_tag(digests["B2"])
    assert bloom_row(digests["C1"], 0) == bloom_row(digests["C2"], 0)
    assert bucket_row(digests["D1"]) == bucket_row(digests["D2"])
    assert tag(digests["D1"]) != tag(digests["D2"])

    # Only the decoys (A2, X, YB) may find all of their bloom bits set by others
    decoys = {"A2", "X", "YB"}
    for label, digest in digests.items():
        if label in decoys:
            continue
        others = set()
        for other_label, other_digest in digests.items():
            if other_label != label:
                others |= bloom_positions(other_digest)
        assert not bloom_positions(digest) <= others, label


def write(named, path):
    lines = [
        "// " + "=" * 74,
        "// collisions.hex   Directed test messages, generated",
        "// " + "=" * 74,
        "// Generated by tests/cases/make_collisions.py. Do not edit.",
        "// Three 128-bit beats a message, byte 0 of each beat in bits [7:0].",
    ]
    for index, (label, text) in enumerate(named):
        digest = digest_of(text)
        lines.append("// %d %s digest %064x" % (index, label, digest))
        for beat in range(MESSAGE_BYTES // 16):
            word = int.from_bytes(text[16 * beat:16 * beat + 16], "little")
            lines.append("%032x" % word)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    messages = build()
    check(messages)
    write(messages, sys.argv[1] if len(sys.argv) > 1 else "tests/cases/collisions.hex")
