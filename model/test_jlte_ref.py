# -----------------------------------------------------------------------------
# test_jlte_ref.py  Unit checks of the reference model
# -----------------------------------------------------------------------------

import pathlib
import unittest

import jlte_ref as ref

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_memh(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# -----------------------------------------------------------------------------
# Classifier
# -----------------------------------------------------------------------------

class ClassifyTest(unittest.TestCase):
    def test_lowest_entry_wins(self):
        entries = [ref.CamEntry(value=0x01, mask=0xFF, bin=4),
                   ref.CamEntry(value=0x01, mask=0xFF, bin=9)]
        self.assertEqual(ref.classify(entries, 0x01), (4, False))

    def test_invalid_entry_ignored(self):
        entries = [ref.CamEntry(value=0x01, mask=0xFF, bin=4, valid=False),
                   ref.CamEntry(value=0x01, mask=0xFF, bin=9)]
        self.assertEqual(ref.classify(entries, 0x01), (9, False))

    def test_no_match_is_forbidden(self):
        entries = [ref.CamEntry(value=0x01, mask=0xFF, bin=4)]
        self.assertEqual(ref.classify(entries, 0x02), (31, True))
        self.assertEqual(ref.classify([], 0), (31, True))

    def test_mask_zero_bits_ignored(self):
        entry = ref.CamEntry(value=0xFFFF_FFFF_0000_0001, mask=0x0000_0000_0000_00FF, bin=2)
        self.assertTrue(entry.matches(0x1234_5678_9ABC_DE01))
        self.assertFalse(entry.matches(0x1234_5678_9ABC_DE02))

    def test_bin_31_entry_not_forbidden(self):
        entries = [ref.CamEntry(value=0, mask=0, bin=31)]
        self.assertEqual(ref.classify(entries, 0x55), (31, False))

    def test_config_words_round_trip(self):
        entry = ref.CamEntry(value=0x0123_4567_89AB_CDEF, mask=0xFF00_0000_0000_00FF, bin=17)
        words = entry.config_words()
        self.assertEqual(words, [0x89AB_CDEF, 0x0123_4567, 0x0000_00FF, 0xFF00_0000, 0x31])
        self.assertEqual(ref.CamEntry.from_words(words), entry)


# -----------------------------------------------------------------------------
# Counters and drain
# -----------------------------------------------------------------------------

class CounterTest(unittest.TestCase):
    def setUp(self):
        self.tile = ref.Tile(entry_count=16)
        self.tile.write_config(ref.cam_config_address(0, 2), 0xFF)
        self.tile.write_config(ref.cam_config_address(0, 4), 0x20 | 5)
        self.tile.start(generation=1, run_number=3)

    def test_saturation(self):
        self.tile.counters[5] = ref.COUNT_MAX
        self.tile.classify_tuple(0)
        self.assertEqual(self.tile.counters[5], ref.COUNT_MAX)

    def test_drain_read_and_clear(self):
        for _ in range(3):
            self.tile.classify_tuple(0)
        self.assertEqual(self.tile.drain(5), 3)
        self.assertEqual(self.tile.drain(5), 0)
        self.assertEqual(self.tile.drain(ref.DRAIN_ITERATIONS), 3)

    def test_drain_meets_increment(self):
        self.tile.classify_tuple(0)
        self.assertEqual(self.tile.drain(5, increment_bin=5), 1)
        self.assertEqual(self.tile.counters[5], 1)

    def test_unused_index_reads_zero(self):
        self.assertEqual(self.tile.drain(40), 0)

    def test_forbidden_sticky_until_start(self):
        self.tile.classify_tuple(0x100)
        self.assertFalse(self.tile.forbidden_seen)
        self.tile.write_config(ref.cam_config_address(0, 0), 0x7)
        self.tile.classify_tuple(0)
        self.assertTrue(self.tile.forbidden_seen)
        self.tile.classify_tuple(0x7)
        self.assertTrue(self.tile.forbidden_seen)
        self.tile.write_config(ref.CFG_RUN, ref.run_word(ref.RUN_START, 2, 3))
        self.assertFalse(self.tile.forbidden_seen)
        self.assertEqual(self.tile.counters[31], 1)

    def test_iteration_limit(self):
        self.tile.write_config(ref.CFG_ITER, 2)
        self.tile.start(generation=2, run_number=3)
        self.tile.classify_tuple(0)
        self.assertTrue(self.tile.running)
        self.tile.classify_tuple(0)
        self.assertFalse(self.tile.running)


# -----------------------------------------------------------------------------
# Fabric formats and pass number
# -----------------------------------------------------------------------------

class FormatTest(unittest.TestCase):
    def test_tag(self):
        self.assertEqual(ref.encode_tag(2, 3, 15), 0xBF)
        self.assertEqual(ref.decode_tag(0xBF), (2, 3, 15))

    def test_tile_address(self):
        tile = ref.Tile(entry_count=16)
        tile.write_config(ref.CFG_BASE_LO, 0x8000_0000)
        tile.write_config(ref.CFG_BASE_HI, 0x0012)
        tile.start(generation=0, run_number=1)
        tile.classify_tuple(0)
        self.assertEqual(tile.address(3), 0x0012_8000_0000 + 0x40 + 0x18)

    def test_address_wraps(self):
        self.assertEqual(ref.request_address(0x1000, 1, 2), 0x1000 + 0x40 + 0x10)
        self.assertEqual(ref.request_address(ref.ADDRESS_MASK, 0, 1), 7)
        self.assertEqual(ref.request_address(0, 0x1FFFF, 7), (0xFFFF << 6) | 0x38)

    def test_request_encoding(self):
        data = ref.store_data(ref.pass_number(0xABC, 1), 0x5A)
        word = ref.encode_request(ref.KIND_STORE, 0x41, 0x1234_5678_9ABC, data)
        self.assertEqual(word & 0x3FF, 0x241)
        self.assertEqual((word >> 10) & 0x3F, 0)
        self.assertEqual(ref.decode_request(word),
                         {"tag": 0x41, "kind": 2, "address": 0x1234_5678_9ABC, "data": data})
        self.assertEqual(data, (0xABC001 << 40) | 0x5A)

    def test_program_and_run_words(self):
        self.assertEqual(ref.program_word(1, slot=5, tuple_byte=2, value=0xA5, skew_mask=0x3F),
                         1 | (5 << 2) | (2 << 5) | (0xA5 << 8) | (0x3F << 16))
        self.assertEqual(ref.run_word(ref.RUN_START, 3, 0xABC), 0x0ABC000D)

    def test_load_has_no_data(self):
        word = ref.encode_request(ref.KIND_LOAD, 0x01, 0x40, data=0xFFFF)
        self.assertEqual(word >> 64, 0)

    def test_response_encoding(self):
        word = ref.encode_response(0x8C, 0xDEAD_BEEF_0000_0042)
        self.assertEqual(ref.decode_response(word), (0x8C, 0xDEAD_BEEF_0000_0042))

    def test_stale_pass_reads_zero(self):
        current = ref.pass_number(7, 0)
        self.assertEqual(ref.observed_value(ref.store_data(current, 1), current), 1)
        self.assertEqual(ref.observed_value(ref.store_data(ref.pass_number(6, 0), 1), current), 0)
        self.assertEqual(ref.observed_value(ref.store_data(ref.pass_number(7, 1), 1), current), 0)

    def test_wrap_changes_pass(self):
        tile = ref.Tile(entry_count=16)
        tile.start(generation=1, run_number=9)
        tile.iteration = 0xFFFF
        old_pass = tile.current_pass
        tile.classify_tuple(0)
        self.assertEqual(tile.iteration, 0)
        self.assertEqual(tile.current_pass, old_pass + 1)
        tile.capture(2, ref.store_data(old_pass, 1))
        self.assertEqual(tile.tuple, 0)
        tile.capture(2, ref.store_data(tile.current_pass, 1))
        self.assertEqual(tile.tuple, 1 << 16)


# -----------------------------------------------------------------------------
# Histogram
# -----------------------------------------------------------------------------

class HistogramTest(unittest.TestCase):
    def counts(self, scale):
        return [[scale * (bin_index + 1) + tile for bin_index in range(35)]
                for tile in range(ref.TILE_COUNT)]

    def test_location(self):
        self.assertEqual(ref.sram_location(5, 0), (0, 20, 0))
        self.assertEqual(ref.sram_location(5, 1), (0, 20, 1))
        self.assertEqual(ref.sram_location(5, 31), (3, 23, 1))
        self.assertEqual(ref.hist_axi_address(1, 2), 0x08088)
        self.assertEqual(ref.config_axi_address(8, 0x04C), 0x60130)

    def test_first_drain_writes_then_adds(self):
        histogram = ref.Histogram(fill=(1 << 64) - 1)
        histogram.drain(5, self.counts(1), first=True)
        row = [sum(1 * (b + 1) + t for t in range(8)) for b in range(32)]
        self.assertEqual(histogram.row(5), row)
        histogram.drain(5, self.counts(1), first=False)
        self.assertEqual(histogram.row(5), [2 * value for value in row])
        self.assertEqual(histogram.row(4)[0], ref.COUNT_MAX)

    def test_even_and_odd_bins_both_kept(self):
        histogram = ref.Histogram()
        counts = [[0] * 35 for _ in range(8)]
        counts[3][6] = 10
        counts[3][7] = 20
        histogram.drain(2, counts, first=False)
        self.assertEqual(histogram.read(2, 6), 10)
        self.assertEqual(histogram.read(2, 7), 20)

    def test_saturation(self):
        histogram = ref.Histogram()
        counts = [[ref.COUNT_MAX] * 35 for _ in range(8)]
        histogram.drain(0, counts, first=True)
        histogram.drain(0, counts, first=False)
        self.assertEqual(histogram.row(0), [ref.COUNT_MAX] * 32)

    def test_drain_of_tiles(self):
        tiles = [ref.Tile(tile_id=index, entry_count=16) for index in range(8)]
        for index, tile in enumerate(tiles):
            tile.start(generation=1, run_number=0)
            for _ in range(index):
                tile.classify_tuple(0)
            tile.drop_response()
        histogram = ref.Histogram()
        sums = histogram.drain(3, ref.drain_tiles(tiles), first=True)
        self.assertEqual(sums[31], 28)
        self.assertEqual(histogram.tile_iterations, list(range(8)))
        self.assertEqual(histogram.tile_dropped, [1] * 8)
        self.assertEqual(tiles[7].counters, [0] * 35)

    def test_clear(self):
        histogram = ref.Histogram(fill=123)
        histogram.clear(9)
        self.assertEqual(histogram.row(9), [0] * 32)
        self.assertEqual(histogram.banks[0][ref.sram_location(8, 0)[1]], 123)

    def test_tile_registers_accumulate(self):
        histogram = ref.Histogram()
        histogram.drain(0, self.counts(1), first=True)
        histogram.drain(0, self.counts(1), first=False)
        self.assertEqual(histogram.tile_iterations[2], 2 * (33 + 2))
        self.assertEqual(histogram.tile_slips[0], 2 * 35)

    def test_feedback_least_lowest(self):
        counts = [5] * 32
        counts[9] = 1
        counts[12] = 1
        self.assertEqual(ref.feedback_bin(counts, 0xFFFFFFFF), 9)
        self.assertEqual(ref.feedback_bin(counts, 1 << 12 | 1), 12)
        self.assertIsNone(ref.feedback_bin(counts, 0))


# -----------------------------------------------------------------------------
# Committed case files
# -----------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):
    def check_case(self, name):
        words = read_memh(CASES / name)
        entry_count, iterations = words[0], words[1]
        self.assertLessEqual(entry_count, 16)
        self.assertLessEqual(iterations, 512)
        self.assertEqual(len(words), 2 + 5 * entry_count + 2 * iterations + 33)
        position = 2
        entries = [ref.CamEntry.from_words(words[position + 5 * e:position + 5 * e + 5])
                   for e in range(entry_count)]
        position += 5 * entry_count
        expected = [0] * 32
        forbidden = 0
        for i in range(iterations):
            tuple_value = words[position + 2 * i] | (words[position + 2 * i + 1] << 32)
            bin_index, is_forbidden = ref.classify(entries, tuple_value)
            expected[bin_index] += 1
            forbidden += int(is_forbidden)
        position += 2 * iterations
        self.assertEqual(words[position:position + 32], expected)
        self.assertEqual(words[position + 32], forbidden)
        return expected, forbidden

    def test_basic(self):
        expected, forbidden = self.check_case("classify_basic.memh")
        self.assertGreater(forbidden, 0)
        self.assertGreaterEqual(sum(1 for count in expected[:31] if count), 10)

    def test_random(self):
        _, forbidden = self.check_case("classify_random.memh")
        self.assertLess(forbidden, 256 // 3)


if __name__ == "__main__":
    unittest.main()
