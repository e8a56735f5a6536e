#!/usr/bin/env python3
"""Reference model of the Joinery-MCE line format and metadata addressing."""

import argparse
import random
import struct
import sys

VALUES = 16
LINE_BITS = 1024
BURST_BITS = 256
BEAT_BITS = 128
MAX_COMPRESSED_BITS = 768
FIXED_BITS = 64 + 11 + 16 + 44

DELTA_LOW = -8
DELTA_HIGH = 7
DICT_ENTRIES = 4

SAME = 0
DELTA = 1
DICTIONARY = 2
LITERAL = 3

PREFIX = {
    SAME: (1, 0b0),
    DELTA: (2, 0b01),
    DICTIONARY: (3, 0b011),
    LITERAL: (3, 0b111),
}
INDEX_BITS = {SAME: 0, DELTA: 4, DICTIONARY: 2, LITERAL: 11}

LINE_ADDRESS_BITS = 26
GROUP_LINES = 32
REGION_GROUPS_PER_LINE = 16


def split_line(line):
    return [(line >> (64 * i)) & (2**64 - 1) for i in range(VALUES)]


def join_line(values):
    line = 0
    for i, v in enumerate(values):
        line |= (v & (2**64 - 1)) << (64 * i)
    return line


def fields(value):
    return (value >> 63) & 1, (value >> 52) & 0x7FF, value & (2**52 - 1)


def kept_nibbles(x):
    k = 0
    while x >> (4 * k):
        k += 1
    return k


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width == 0:
            return
        assert 0 <= value < (1 << width), (value, width)
        self.value |= value << self.length
        self.length += width


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def get(self, width):
        if width == 0:
            return 0
        result = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return result


def build_dictionary(exponents):
    base = exponents[0]
    entries = []
    previous = base
    for e in exponents:
        candidate = e != previous and not (DELTA_LOW <= e - base <= DELTA_HIGH)
        if candidate and e not in entries and len(entries) < DICT_ENTRIES:
            entries.append(e)
        previous = e
    used = len(entries)
    return entries + [0] * (DICT_ENTRIES - used), used


def classify(exponents):
    """Case and index of each value, with the dictionary entries."""
    base = exponents[0]
    entries, _ = build_dictionary(exponents)
    cases = []
    previous = base
    for e in exponents:
        if e == previous:
            cases.append((SAME, 0))
        elif DELTA_LOW <= e - base <= DELTA_HIGH:
            cases.append((DELTA, (e - base) & 0xF))
        elif e in entries:
            cases.append((DICTIONARY, entries.index(e)))
        else:
            cases.append((LITERAL, e))
        previous = e
    return cases, entries


def analyse(line):
    values = split_line(line)
    signs = [fields(v)[0] for v in values]
    exponents = [fields(v)[1] for v in values]
    mantissas = [fields(v)[2] for v in values]
    xors = []
    previous = 0
    for m in mantissas:
        xors.append(m ^ previous)
        previous = m
    kept = [kept_nibbles(x) for x in xors]
    cases, entries = classify(exponents)
    prefix_bits = sum(PREFIX[c][0] for c, _ in cases)
    index_bits = sum(INDEX_BITS[c] for c, _ in cases)
    size = FIXED_BITS + prefix_bits + index_bits + 4 * sum(kept)
    return {
        "signs": signs,
        "exponents": exponents,
        "xors": xors,
        "kept": kept,
        "cases": cases,
        "dictionary": entries,
        "prefix_bits": prefix_bits,
        "index_bits": index_bits,
        "size": size,
    }


def compressed_size(line):
    return analyse(line)["size"]


def header_bits(line):
    a = analyse(line)
    return FIXED_BITS + a["prefix_bits"] + a["index_bits"]


def pack(line):
    """Compressed bit string of a line, whatever its size."""
    a = analyse(line)
    w = BitWriter()
    for k in a["kept"]:
        w.put(k, 4)
    w.put(a["exponents"][0], 11)
    for case, _ in a["cases"]:
        length, code = PREFIX[case]
        w.put(code, length)
    for s in a["signs"]:
        w.put(s, 1)
    for entry in a["dictionary"]:
        w.put(entry, 11)
    for case, index in a["cases"]:
        w.put(index, INDEX_BITS[case])
    for x, k in zip(a["xors"], a["kept"]):
        w.put(x, 4 * k)
    assert w.length == a["size"]
    return w.value, w.length


def encode(line):
    """Stored image (bit 0 first) and burst count of a written line."""
    size = compressed_size(line)
    if size > MAX_COMPRESSED_BITS:
        return line, 4
    bits, length = pack(line)
    return bits, (length + BURST_BITS - 1) // BURST_BITS


def decode(stored, bursts):
    """Restored line from a stored image of the given burst count."""
    if bursts == 4:
        return stored & ((1 << LINE_BITS) - 1)
    assert 1 <= bursts <= 3
    stored &= (1 << (BURST_BITS * bursts)) - 1
    r = BitReader(stored)
    kept = [r.get(4) for _ in range(VALUES)]
    base = r.get(11)
    cases = []
    for _ in range(VALUES):
        if r.get(1) == 0:
            cases.append(SAME)
        elif r.get(1) == 0:
            cases.append(DELTA)
        elif r.get(1) == 0:
            cases.append(DICTIONARY)
        else:
            cases.append(LITERAL)
    signs = [r.get(1) for _ in range(VALUES)]
    entries = [r.get(11) for _ in range(DICT_ENTRIES)]
    exponents = []
    previous = base
    for case in cases:
        index = r.get(INDEX_BITS[case])
        if case == SAME:
            e = previous
        elif case == DELTA:
            delta = index - 16 if index & 0x8 else index
            e = (base + delta) & 0x7FF
        elif case == DICTIONARY:
            e = entries[index]
        else:
            e = index
        exponents.append(e)
        previous = e
    values = []
    mantissa = 0
    for i in range(VALUES):
        mantissa ^= r.get(4 * kept[i])
        values.append((signs[i] << 63) | (exponents[i] << 52) | mantissa)
    return join_line(values)


def burst_code(bursts):
    return bursts - 1


def bursts_of_code(code):
    return code + 1


def stored_beats(stored, bursts):
    """The controller beats of a stored line, beat 0 first."""
    return [(stored >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1) for b in range(2 * bursts)]


def line_fields(address):
    return {
        "line_in_group": address & 0x1F,
        "set": (address >> 5) & 0xFF,
        "tag": (address >> 13) & 0x1FFF,
        "group": address >> 5,
    }


def line_burst_address(address, burst=0):
    return 4 * address + burst


def region_contains(address, base):
    return (address >> 17) == base


def way_word_location(group, base):
    """Where the way word of a group lives in the metadata region."""
    region_line = (base << 17) + group // REGION_GROUPS_PER_LINE
    burst = (group // 4) % 4
    beat = (group // 2) % 2
    strobe = 0x00FF if group % 2 == 0 else 0xFF00
    return {
        "region_line": region_line,
        "byte": 8 * (group % REGION_GROUPS_PER_LINE),
        "burst": burst,
        "beat": beat,
        "strobe": strobe,
        "burst_address": 4 * region_line + burst,
    }


def code_location(address, base):
    """Region line and bit position within it of a line's 2-bit code."""
    group = address >> 5
    location = way_word_location(group, base)
    bit = 8 * location["byte"] + 2 * (address & 0x1F)
    return location["region_line"], bit


def way_word(codes):
    word = 0
    for line, code in enumerate(codes):
        word |= (code & 3) << (2 * line)
    return word


def value_bits(sign, exponent, mantissa):
    return (sign << 63) | (exponent << 52) | mantissa


def double_bits(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


def random_line(rng, style=None):
    style = style or rng.choice(["random", "smooth", "integers", "repeat", "sparse", "mixed"])
    if style == "random":
        return rng.getrandbits(LINE_BITS)
    if style == "smooth":
        start = rng.uniform(-1e3, 1e3)
        step = rng.uniform(-1, 1) * 10 ** rng.randint(-6, 2)
        return join_line([double_bits(start + step * i) for i in range(VALUES)])
    if style == "integers":
        return join_line([double_bits(float(rng.randint(-4096, 4096))) for _ in range(VALUES)])
    if style == "repeat":
        v = rng.getrandbits(64)
        return join_line([v] * VALUES)
    if style == "sparse":
        return join_line([rng.getrandbits(64) if rng.random() < 0.25 else 0 for _ in range(VALUES)])
    values = []
    for _ in range(VALUES):
        sign = rng.getrandbits(1)
        exponent = rng.choice([0, 0x7FF, 1023, 1022, 1030, rng.getrandbits(11)])
        kept = rng.randint(0, 13)
        values.append(value_bits(sign, exponent, rng.getrandbits(4 * kept)))
    return join_line(values)


def corner_lines():
    """Hand-made lines at the format's range ends."""
    lines = []
    zero = 0
    lines.append(("zero", zero))
    lines.append(("ones", (1 << LINE_BITS) - 1))
    base = 1023
    lines.append(("delta ends", join_line([value_bits(0, base + d, 0) for d in [0, -8, 7, -8, 7, 0, -1, 1, -8, 7, -8, 7, 0, 7, 0, -8]])))
    lines.append(("delta outside", join_line([value_bits(0, base + d, 0) for d in [0, -9, 8, -9, 8, -9, 8, -9, 8, -9, 8, -9, 8, -9, 8, -9]])))
    lines.append(("exponent 0 and 2047", join_line([value_bits(i & 1, 0 if i % 3 else 0x7FF, i) for i in range(VALUES)])))
    lines.append(("subnormals and nans", join_line([value_bits(i & 1, 0 if i < 8 else 0x7FF, (1 << 51) | i) for i in range(VALUES)])))
    lines.append(("kept 13", join_line([value_bits(0, 1023, (0xF << 48) ^ (i * 0x1111111111111) & (2**52 - 1)) for i in range(VALUES)])))
    return lines


def self_test(count, seed):
    rng = random.Random(seed)
    checked = 0
    failures = 0
    samples = [line for _, line in corner_lines()]
    samples += [random_line(rng) for _ in range(count)]
    for line in samples:
        stored, bursts = encode(line)
        size = compressed_size(line)
        expect_bursts = 4 if size > MAX_COMPRESSED_BITS else (size + 255) // 256
        if bursts != expect_bursts or decode(stored, bursts) != line:
            failures += 1
        if bursts < 4 and stored >> (BURST_BITS * bursts):
            failures += 1
        checked += 1

    a = analyse(join_line([value_bits(0, 1023, 0)] * VALUES))
    if a["size"] != FIXED_BITS + 16:
        failures += 1
    if encode(0) != (0, 1):
        failures += 1
    if decode(0, 1) != 0:
        failures += 1
    one = join_line([double_bits(1.0)] + [0] * 15)
    if encode(one) != ((1023 << 64) | (0b011 << 76), 1) or compressed_size(one) != 155:
        failures += 1
    for group, base, expect in [(0, 0, (0, 0, 0, 0x00FF)), (5, 1, ((1 << 17), 1, 0, 0xFF00)), (38, 2, ((2 << 17) + 2, 1, 1, 0x00FF))]:
        loc = way_word_location(group, base)
        if (loc["region_line"], loc["burst"], loc["beat"], loc["strobe"]) != expect:
            failures += 1
    print(f"mce_format self-test: {checked} lines, {failures} failures")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.count, args.seed) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
