#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  Classifier case files for the testbench
# -----------------------------------------------------------------------------

import argparse
import pathlib
import random

import jlte_ref as ref

ENTRY_LIMIT     = 16
ITERATION_LIMIT = 512
FULL            = ref.TUPLE_MASK


def byte_tuple(*values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


# -----------------------------------------------------------------------------
# Hand-chosen case
# -----------------------------------------------------------------------------

def basic_case():
    entries = [
        # byte 0 equal to 1; shadows entry 1, which is a subset of it
        ref.CamEntry(value=byte_tuple(1),            mask=0xFF,               bin=3),
        ref.CamEntry(value=byte_tuple(1, 1),         mask=0xFFFF,             bin=5),
        # narrow entry ahead of a wider one
        ref.CamEntry(value=byte_tuple(2, 2),         mask=0xFFFF,             bin=7),
        ref.CamEntry(value=byte_tuple(2),            mask=0xFF,               bin=9),
        # full mask over both words
        ref.CamEntry(value=0x0807060504030209,       mask=FULL,               bin=12),
        # invalid entry with a tuple that only it would match
        ref.CamEntry(value=0x1111111111111111,       mask=FULL,               bin=20, valid=False),
        # value bits outside the mask are ignored
        ref.CamEntry(value=0xFFFFFFFFFFFFFF03,       mask=0xFF,               bin=14),
        # upper word only
        ref.CamEntry(value=0x0300000000000000,       mask=0xFF00000000000000, bin=30),
        # nibble mask across the word boundary
        ref.CamEntry(value=0x0000000AB0000000,       mask=0x0000000FF0000000, bin=0),
        # single bit
        ref.CamEntry(value=0x0000800000000000,       mask=0x0000800000000000, bin=17),
        # lower and upper halves of the same bytes
        ref.CamEntry(value=byte_tuple(4, 0, 0, 0, 4), mask=byte_tuple(0xFF, 0, 0, 0, 0xFF), bin=19),
        ref.CamEntry(value=byte_tuple(4),            mask=0xFF,               bin=22),
        # allowed outcome counted in bin 31 without being forbidden
        ref.CamEntry(value=byte_tuple(5, 5),         mask=0xFFFF,             bin=31),
        ref.CamEntry(value=byte_tuple(6, 0, 6),      mask=byte_tuple(0xFF, 0, 0xFF), bin=24),
        ref.CamEntry(value=byte_tuple(0, 0, 0, 0, 0, 0, 0, 7), mask=0xFF00000000000000, bin=26),
        # all-zero mask matches every tuple, but it is invalid
        ref.CamEntry(value=0,                        mask=0,                  bin=28, valid=False),
    ]

    tuples = []

    def add(tuple_value, repeat):
        tuples.extend([tuple_value] * repeat)

    add(byte_tuple(1),                        2)   # entry 0
    add(byte_tuple(1, 1),                     2)   # entry 0 over entry 1
    add(byte_tuple(1, 1, 1, 1, 1, 1, 1, 1),   1)   # entry 0
    add(byte_tuple(2, 2),                     3)   # entry 2 over entry 3
    add(byte_tuple(2, 3),                     5)   # entry 3
    add(byte_tuple(2, 0, 0, 0, 0, 0, 0, 3),   1)   # entry 3 over entry 7
    add(0x0807060504030209,                   8)   # entry 4
    add(0x0807060504030208,                   1)   # entry 4 with bit 0 wrong: forbidden
    add(0x8807060504030209,                   1)   # entry 4 with bit 63 wrong: forbidden
    add(0x1111111111111111,                   2)   # invalid entry 5: forbidden
    add(byte_tuple(3),                        4)   # entry 6
    add(byte_tuple(3, 0xFF, 0xFF, 0xFF),      1)   # entry 6
    add(0x0300000000000000,                   8)   # entry 7
    add(0x03000000000000FF,                   1)   # entry 7
    add(0x0000000AB0000000,                   6)   # entry 8
    add(0x0000000ABFFFFFFF,                   1)   # entry 8, unmasked bits set
    add(0x0000000BB0000000,                   1)   # nibble wrong: forbidden
    add(0x0000800000000000,                   1)   # entry 9
    add(0xFFFF80FFFFFFFF00,                   1)   # entry 9
    add(byte_tuple(4, 0, 0, 0, 4),            1)   # entry 10 over entry 11
    add(byte_tuple(4, 0, 0, 0, 5),            2)   # entry 11
    add(byte_tuple(5, 5),                     2)   # entry 12, bin 31 allowed
    add(byte_tuple(5, 6),                     1)   # forbidden
    add(byte_tuple(6, 9, 6),                  3)   # entry 13
    add(byte_tuple(6, 9, 7),                  1)   # forbidden
    add(byte_tuple(9, 0, 0, 0, 0, 0, 0, 7),   1)   # entry 14
    add(0,                                    3)   # forbidden, invalid entry 15 would match
    add(FULL,                                 1)   # entry 9

    # interleave so that equal tuples are not back to back
    order = random.Random(0x4A4C).sample(range(len(tuples)), len(tuples))
    return entries, [tuples[index] for index in order]


# -----------------------------------------------------------------------------
# Seeded random case
# -----------------------------------------------------------------------------

def random_mask(generator):
    """Mask of whole bytes and single bits, never fewer than 24 compared bits."""
    while True:
        mask = 0
        for position in range(8):
            choice = generator.getrandbits(2)
            if choice == 0:
                mask |= 0xFF << (8 * position)
            elif choice == 1:
                mask |= generator.getrandbits(8) << (8 * position)
        if bin(mask).count("1") >= 24:
            return mask


def random_case(seed=0x1E5):
    generator = random.Random(seed)
    entries = []
    for index in range(ENTRY_LIMIT):
        value = generator.getrandbits(64)
        mask = random_mask(generator)
        # a few entries widen an earlier one, so the lower index must win
        if index >= 4 and generator.getrandbits(2) == 0:
            earlier = entries[generator.getrandbits(2)]
            value = earlier.value
            mask = earlier.mask & random_mask(generator)
        valid = generator.getrandbits(3) != 0
        bin_index = generator.getrandbits(5)
        entries.append(ref.CamEntry(value=value, mask=mask, bin=bin_index, valid=valid))

    # three in four tuples from a valid entry, one in sixteen from an invalid one
    valid_entries = [entry for entry in entries if entry.valid]
    invalid_entries = [entry for entry in entries if not entry.valid] or valid_entries
    tuples = []
    for _ in range(256):
        choice = generator.getrandbits(4)
        if choice < 12:
            entry = valid_entries[generator.getrandbits(8) % len(valid_entries)]
        elif choice == 12:
            entry = invalid_entries[generator.getrandbits(8) % len(invalid_entries)]
        else:
            entry = ref.CamEntry(value=0, mask=0, bin=0)
        tuple_value = (entry.value & entry.mask) | (generator.getrandbits(64) & ~entry.mask & FULL)
        tuples.append(tuple_value)
    return entries, tuples


# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

def case_words(entries, tuples):
    assert len(entries) <= ENTRY_LIMIT and len(tuples) <= ITERATION_LIMIT
    counts, forbidden = ref.expected_counts(entries, tuples)
    sections = [
        ("entry count and iteration count", [len(entries), len(tuples)]),
        ("CAM entries", [word for entry in entries for word in entry.config_words()]),
        ("tuples", [word for value in tuples for word in (value & 0xFFFFFFFF, value >> 32)]),
        ("expected bin counts", counts),
        ("expected forbidden count", [forbidden]),
    ]
    return sections, counts, forbidden


def write_case(path, title, entries, tuples):
    sections, counts, forbidden = case_words(entries, tuples)
    lines = ["// Generated by model/gen_cases.py; do not edit",
             f"// {title}: {len(entries)} entries, {len(tuples)} iterations, {forbidden} forbidden"]
    for label, words in sections:
        lines.append(f"// {label}")
        lines.extend(f"{word:08x}" for word in words)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the classifier case files.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_case(out / "classify_basic.memh", "classify_basic", *basic_case())
    write_case(out / "classify_random.memh", "classify_random", *random_case())


if __name__ == "__main__":
    main()
