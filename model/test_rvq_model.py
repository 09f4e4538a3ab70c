import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rvq_model as model  # noqa: E402

ONE = 0x3F80
POSITIVE_INFINITY = 0x7F80
NEGATIVE_INFINITY = 0xFF80
QUIET_NAN = 0x7FC0
LARGEST = 0x7F7F


def popcount_sign(index, row):
    return -1 if bin(index & row).count("1") % 2 else 1


def single(position, word):
    elements = [0] * model.ELEMENTS
    elements[position] = word
    return elements


def beams_from(residuals, valid=None):
    beams = []
    for index, residual in enumerate(residuals):
        usable = valid is None or valid[index]
        error = 0 if usable else model.INVALID_ERROR
        beams.append(model.Beam(tuple(residual), error, index + 1))
    return beams


def far_codebook(seed=7):
    rng = np.random.default_rng(seed)
    magnitude = rng.integers(80, 128, (model.CODEWORDS, 8))
    return magnitude * rng.choice((-1, 1), (model.CODEWORDS, 8))


class FrontEndTest(unittest.TestCase):
    def test_all_zero(self):
        result = model.front_end([0] * model.ELEMENTS)
        self.assertEqual(result.scale, 0x0000)
        self.assertEqual(result.quantized, [0] * model.ELEMENTS)

    def test_single_one(self):
        result = model.front_end(single(5, ONE))
        self.assertEqual(result.largest, 127)
        self.assertEqual(result.peak, 2048)
        self.assertEqual(result.scale, ONE)
        expected = [127 * popcount_sign(5, row) for row in range(model.ELEMENTS)]
        self.assertEqual(result.quantized, expected)

    def test_infinity_and_nan_count_as_zero(self):
        elements = single(0, ONE)
        elements[1] = POSITIVE_INFINITY
        elements[2] = QUIET_NAN
        elements[3] = NEGATIVE_INFINITY
        elements[4] = 0xFFC1
        reference = model.front_end(single(0, ONE))
        result = model.front_end(elements)
        self.assertEqual(result.fixed[:5], [2048, 0, 0, 0, 0])
        self.assertEqual(result.scale, reference.scale)
        self.assertEqual(result.quantized, reference.quantized)

    def test_only_special_values(self):
        elements = [POSITIVE_INFINITY, QUIET_NAN, 0x0001, 0x8040] * 32
        result = model.front_end(elements)
        self.assertEqual(result.largest, 0)
        self.assertEqual(result.scale, 0x0000)
        self.assertEqual(result.quantized, [0] * model.ELEMENTS)

    def test_subnormals_count_as_zero(self):
        elements = [0x0001 + index % 127 for index in range(model.ELEMENTS)]
        elements[9] = ONE
        result = model.front_end(elements)
        self.assertEqual(result.quantized, model.front_end(single(9, ONE)).quantized)
        self.assertEqual(result.scale, ONE)

    def test_shift_limits(self):
        elements = [0] * model.ELEMENTS
        elements[0] = 140 << 7
        elements[1] = (140 - 11) << 7 | 0x7F
        elements[2] = 0x8000 | (140 - 11) << 7
        elements[3] = (140 - 12) << 7 | 0x7F
        elements[4] = 0x8000 | (140 - 1) << 7 | 0x40
        fixed, largest = model.fixed_point(elements)
        self.assertEqual(largest, 140)
        self.assertEqual(fixed[:5], [2048, 1, -1, 0, -1536])

    def test_largest_exponent_single(self):
        result = model.front_end(single(77, 0x7F00))
        self.assertEqual(result.scale, 0x7F00)

    def test_scale_saturates(self):
        elements = single(0, 0x7F00)
        elements[1] = 0x7F00
        result = model.front_end(elements)
        self.assertEqual(result.peak, 4096)
        self.assertEqual(result.scale, 0x7F7F)

    def test_smallest_normal(self):
        result = model.front_end(single(3, 0x0080))
        self.assertEqual(result.scale, 0x0080)

    def test_peak_at_maximum(self):
        result = model.front_end([LARGEST] * model.ELEMENTS)
        self.assertEqual(result.peak, 128 * 4080)
        self.assertEqual(result.scale, 0x7F7F)
        self.assertEqual(result.quantized[0], 127)
        self.assertEqual(result.quantized[1:], [0] * (model.ELEMENTS - 1))

    def test_peak_at_maximum_negative(self):
        result = model.front_end([LARGEST | 0x8000] * model.ELEMENTS)
        self.assertEqual(result.quantized[0], -127)
        self.assertEqual(result.scale, 0x7F7F)

    def test_scale_truncates_fraction(self):
        self.assertEqual(model.scale_bf16(3000, 127), 0x3FBB)
        self.assertEqual(model.scale_bf16(5, 138), 0x40A0)
        self.assertEqual(model.scale_bf16(1, 10), 0x0000)
        self.assertEqual(model.scale_bf16(0, 200), 0x0000)

    def test_rounding(self):
        quantized = model.round_int8([1000, 500, -500, 3, 4, -1000, 0], 1000)
        self.assertEqual(quantized, [127, 63, -63, 0, 1, -127, 0])

    def test_rounding_all_zero(self):
        self.assertEqual(model.round_int8([0, 0, 0], 0), [0, 0, 0])


class StageSearchTest(unittest.TestCase):
    def test_duplicate_codewords_take_lower_index(self):
        codebook = far_codebook()
        codebook[9] = (3, 1, 4, 1, 5, 9, 2, 6)
        codebook[5] = codebook[9]
        codebook[200] = codebook[9]
        beams = model.first_beams(np.array((3, 1, 4, 1, 5, 9, 2, 7)))
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path & 0xFF for beam in chosen[:3]], [5, 9, 200])
        self.assertEqual([beam.error for beam in chosen[:3]], [1, 1, 1])

    def test_equal_residuals_take_lower_beam(self):
        codebook = far_codebook()
        codebook[17] = (10, 10, 10, 10, 10, 10, 10, 10)
        residual = (11, 10, 10, 10, 10, 10, 10, 10)
        beams = beams_from([residual, residual, residual, (-100,) * 8])
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path for beam in chosen[:3]], [0x111, 0x211, 0x311])

    def test_codeword_before_beam(self):
        codebook = far_codebook()
        codebook[40] = (0,) * 8
        codebook[41] = (0,) * 8
        residual = (1, 0, 0, 0, 0, 0, 0, 0)
        beams = beams_from([residual, residual, (-90,) * 8, residual])
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path for beam in chosen], [0x128, 0x228, 0x428, 0x129])

    def test_even_codeword_of_high_beam_before_odd_of_low_beam(self):
        codebook = far_codebook()
        codebook[64] = (20, 0, 0, 0, 0, 0, 0, 0)
        codebook[65] = (-20, 0, 0, 0, 0, 0, 0, 0)
        beams = beams_from([(-22, 0, 0, 0, 0, 0, 0, 0), (60,) * 8, (-60,) * 8, (22, 0, 0, 0, 0, 0, 0, 0)])
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path for beam in chosen[:2]], [0x440, 0x141])
        self.assertEqual(chosen[0].error, chosen[1].error)
        alternative = model.stage_search(beams, codebook, "beam_before_odd")
        self.assertEqual([beam.path for beam in alternative[:2]], [0x141, 0x440])

    def test_fifth_equal_candidate_dropped(self):
        codebook = far_codebook()
        for code in (3, 30, 90, 130, 250):
            codebook[code] = (2, 2, 2, 2, 2, 2, 2, 2)
        beams = model.first_beams(np.array((2, 2, 2, 2, 2, 2, 2, 3)))
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path & 0xFF for beam in chosen], [3, 30, 90, 130])
        later = model.stage_search(beams, codebook, "new_wins")
        self.assertEqual([beam.path & 0xFF for beam in later], [250, 130, 90, 30])

    def test_order_is_distance_first(self):
        codebook = far_codebook()
        codebook[200] = (5, 5, 5, 5, 5, 5, 5, 5)
        codebook[2] = (5, 5, 5, 5, 5, 5, 5, 7)
        beams = beams_from([(5, 5, 5, 5, 5, 5, 5, 6), (5, 5, 5, 5, 5, 5, 5, 5), (100,) * 8, (100,) * 8])
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([(beam.path, beam.error) for beam in chosen[:3]], [(0x2C8, 0), (0x102, 1), (0x1C8, 1)])

    def test_invalid_beams_never_chosen(self):
        codebook = far_codebook()
        codebook[7] = (9,) * 8
        beams = beams_from([(0,) * 8, (9,) * 8, (9,) * 8, (9,) * 8], valid=[True, False, False, False])
        chosen = model.stage_search(beams, codebook)
        self.assertTrue(all(beam.path >> 8 == 1 for beam in chosen))

    def test_residual_saturates_and_error_does_not(self):
        codebook = np.tile(np.array((-128, 127, 0, 0, 0, 0, 0, 0)), (model.CODEWORDS, 1))
        beams = model.first_beams(np.array((127, -128, 0, 0, 0, 0, 0, 0)))
        chosen = model.stage_search(beams, codebook)
        self.assertEqual([beam.path for beam in chosen], [0, 1, 2, 3])
        self.assertEqual(chosen[0].error, 2 * 255 * 255)
        self.assertEqual(chosen[0].residual[:2], (127, -128))

    def test_path_shifts_codes_in(self):
        rng = np.random.default_rng(3)
        codebooks = [far_codebook(seed) for seed in range(4)]
        codes = [17, 250, 0, 129]
        residual = np.array((30, -20, 10, 0, 5, -5, 1, 2))
        for stage, code in enumerate(codes):
            following = np.zeros(8, dtype=np.int64) if stage == 3 else rng.integers(-3, 4, 8)
            codebooks[stage][code] = residual - following
            residual = following
        path, history = model.encode_subvector(np.array((30, -20, 10, 0, 5, -5, 1, 2)), codebooks)
        self.assertEqual(model.path_codes(path), codes)
        self.assertEqual(history[-1][0].error, 0)


class UnitTest(unittest.TestCase):
    def loaded_unit(self, seed=11):
        unit = model.RvqUnit()
        rng = np.random.default_rng(seed)
        books = rng.integers(-128, 128, (2, model.STAGES, model.CODEWORDS, 8))
        for kv in range(2):
            for stage in range(model.STAGES):
                for index in range(64):
                    user = model.user_field(model.TYPE_CODEBOOK, kv, stage, index)
                    unit.accept(user, 0, model.codebook_beat(books[kv, stage, 4 * index:4 * index + 4]))
        unit.accept(model.TYPE_SWAP, 0, 0)
        return unit, books

    def vector(self, unit, kv, seed, types=None, last_at=7, length=8):
        rng = np.random.default_rng(seed)
        words = model.vector_beats([int(word) for word in rng.integers(0x3000, 0x4000, model.ELEMENTS)])
        outcome = None
        for index in range(length):
            beat_type = kv if types is None else types[index]
            outcome = unit.accept(beat_type, int(index == last_at), words[index % 8])
        return outcome

    def test_undefined_codebook(self):
        unit = model.RvqUnit()
        with self.assertRaises(model.UndefinedCodebook):
            self.vector(unit, model.TYPE_KEY, 1)

    def test_good_vector_format(self):
        unit, books = self.loaded_unit()
        result = self.vector(unit, model.TYPE_VALUE, 2)
        self.assertEqual(result.codebook_set, model.SET_B)
        self.assertEqual(result.beats[2] >> 17, 0)
        self.assertEqual((result.beats[2] >> 16) & 1, 1)
        self.assertEqual(result.beats[2] & 0xFFFF, result.front.scale)
        self.assertEqual(result.beats[0] & 0xFFFFFFFF, result.paths[0])
        self.assertEqual(result.beats[1] >> 224, result.paths[15])
        codes = model.path_codes(result.paths[3])
        path, _ = model.encode_subvector(result.front.subvector(3), books[1])
        self.assertEqual(model.path_codes(path), codes)

    def test_malformed_packets(self):
        unit, _ = self.loaded_unit()
        for last_at in range(7):
            self.assertIsNone(self.vector(unit, 0, 3, last_at=last_at, length=last_at + 1))
        self.assertIsNotNone(self.vector(unit, 0, 4))
        self.assertIsNone(self.vector(unit, 0, 5, last_at=8, length=9))
        self.assertIsNotNone(self.vector(unit, 0, 6))
        self.assertIsNone(self.vector(unit, 0, 5, last_at=15, length=16))
        self.assertIsNotNone(self.vector(unit, 1, 6))

    def test_reserved_beats_do_not_end_packets(self):
        unit, _ = self.loaded_unit()
        rng = np.random.default_rng(8)
        words = model.vector_beats([int(word) for word in rng.integers(0x3000, 0x4000, model.ELEMENTS)])
        outcome = None
        for index, word in enumerate(words):
            outcome = unit.accept(model.TYPE_KEY, int(index == 7), word)
            self.assertIsNone(unit.accept(4 + index % 4, 1, word))
        self.assertIsNotNone(outcome)

    def test_mixed_types_take_last(self):
        unit, _ = self.loaded_unit()
        result = self.vector(unit, 0, 9, types=[1, 0, 1, 0, 1, 0, 1, 0])
        self.assertEqual(result.kv, model.TYPE_KEY)

    def test_swap_inside_vector_and_rewrite(self):
        unit, books = self.loaded_unit()
        rng = np.random.default_rng(12)
        words = model.vector_beats([int(word) for word in rng.integers(0x3000, 0x4000, model.ELEMENTS)])
        unit.accept(model.TYPE_KEY, 0, words[0])
        garbage = model.codebook_beat(np.full((4, 8), 5))
        for stage in range(model.STAGES):
            for index in range(64):
                user = model.user_field(model.TYPE_CODEBOOK, model.TYPE_KEY, stage, index)
                unit.accept(user, 0, garbage)
                unit.accept(user, 0, model.codebook_beat(books[0, stage, 4 * index:4 * index + 4]))
        unit.accept(model.TYPE_SWAP, 1, 0)
        outcome = None
        for index in range(1, 8):
            outcome = unit.accept(model.TYPE_KEY, int(index == 7), words[index])
        self.assertEqual(outcome.codebook_set, model.SET_A)
        reference = [model.encode_subvector(outcome.front.subvector(index), books[0])[0] for index in range(16)]
        self.assertEqual(outcome.paths, reference)

    def test_reset(self):
        unit, _ = self.loaded_unit()
        unit.accept(model.TYPE_KEY, 0, 1)
        unit.reset()
        self.assertEqual(unit.active_set, model.SET_A)
        with self.assertRaises(model.UndefinedCodebook):
            self.vector(unit, 0, 3)

    def test_reset_keeps_landed_writes(self):
        unit, books = self.loaded_unit()
        self.assertIsNotNone(self.vector(unit, 0, 4))
        unit.drained()
        unit.reset()
        unit.accept(model.TYPE_SWAP, 0, 0)
        result = self.vector(unit, 1, 5)
        self.assertEqual(result.codebook_set, model.SET_B)
        path, _ = model.encode_subvector(result.front.subvector(7), books[1])
        self.assertEqual(result.paths[7], path)

    def test_reset_drops_writes_in_flight(self):
        unit, books = self.loaded_unit()
        self.assertIsNotNone(self.vector(unit, 0, 4))
        user = model.user_field(model.TYPE_CODEBOOK, 1, 2, 9)
        unit.accept(model.TYPE_SWAP, 0, 0)
        unit.accept(user, 0, model.codebook_beat(books[1, 2, 36:40]))
        unit.drained()
        unit.reset()
        unit.accept(model.TYPE_SWAP, 0, 0)
        self.assertIsNotNone(self.vector(unit, 0, 6))
        with self.assertRaises(model.UndefinedCodebook):
            self.vector(unit, 1, 7)


if __name__ == "__main__":
    unittest.main()
