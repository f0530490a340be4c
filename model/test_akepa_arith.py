import pathlib
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from akepa_arith import (  # noqa: E402
    accumulate,
    accumulator_bits,
    accumulator_value,
    bf16_from_float,
    bf16_scale,
    clamp_bf16,
    clamp_fp32,
    exponent_sum,
    fp32_from_float,
    lane_term,
    normalize,
    preload_convert,
)
import akepa_model as model  # noqa: E402

TOP = (1 << 39) - 1
BOTTOM = -(1 << 39)


class ClampTest(unittest.TestCase):

    def test_bf16(self):
        self.assertEqual(clamp_bf16(0x3F80), 0x3F80)
        self.assertEqual(clamp_bf16(0x8080), 0x8080)
        self.assertEqual(clamp_bf16(0x0000), 0)
        self.assertEqual(clamp_bf16(0x8000), 0)
        self.assertEqual(clamp_bf16(0x0001), 0)
        self.assertEqual(clamp_bf16(0x807F), 0)
        self.assertEqual(clamp_bf16(0x7F80), 0x7F7F)
        self.assertEqual(clamp_bf16(0xFF80), 0xFF7F)
        self.assertEqual(clamp_bf16(0x7FC0), 0x7F7F)
        self.assertEqual(clamp_bf16(0xFFFF), 0xFF7F)

    def test_fp32(self):
        self.assertEqual(clamp_fp32(0x3F800000), 0x3F800000)
        self.assertEqual(clamp_fp32(0x80000000), 0)
        self.assertEqual(clamp_fp32(0x007FFFFF), 0)
        self.assertEqual(clamp_fp32(0x807FFFFF), 0)
        self.assertEqual(clamp_fp32(0x7F800000), 0x7F7FFFFF)
        self.assertEqual(clamp_fp32(0xFF800000), 0xFF7FFFFF)
        self.assertEqual(clamp_fp32(0x7FC00001), 0x7F7FFFFF)
        self.assertEqual(clamp_fp32(0xFFFFFFFF), 0xFF7FFFFF)


class ScaleTest(unittest.TestCase):

    def test_exact(self):
        self.assertEqual(bf16_scale(0x3F80, 0x3F80), 0x3F80)
        self.assertEqual(bf16_scale(0xBFC0, 0x3F80), 0xBFC0)
        self.assertEqual(bf16_scale(0xBF80, 0xC000), 0x4000)

    def test_tie_without_top_bit(self):
        # 1.015625 * 1.25 = 1.26953125, halfway between 0x3FA2 and 0x3FA3
        self.assertEqual(bf16_scale(0x3F82, 0x3FA0), 0x3FA2)
        # 1.0078125 * 1.5 = 1.51171875, halfway between 0x3FC1 and 0x3FC2
        self.assertEqual(bf16_scale(0x3F81, 0x3FC0), 0x3FC2)

    def test_tie_with_top_bit(self):
        # P = 0x8280: kept 0x82 even, guard set, sticky clear
        self.assertEqual(bf16_scale(0x3F90, 0x3FE8), 0x4002)
        # P = 0x8B80: kept 0x8B odd
        self.assertEqual(bf16_scale(0x3F90, 0x3FF8), 0x400C)

    def test_guard_and_sticky(self):
        # P = 0x7FFE: kept 0xFF, guard and sticky set, the carry gives 2.0
        self.assertEqual(bf16_scale(0x3F81, 0x3FFE), 0x4000)

    def test_range(self):
        self.assertEqual(bf16_scale(0x0080, 0x3F80), 0x0080)
        self.assertEqual(bf16_scale(0x0080, 0x3F00), 0)
        self.assertEqual(bf16_scale(0x8080, 0x3F00), 0)
        self.assertEqual(bf16_scale(0x7F7F, 0x4000), 0x7F7F)
        self.assertEqual(bf16_scale(0xFF00, 0x4000), 0xFF7F)
        self.assertEqual(bf16_scale(0x7F7F, 0x3F81), 0x7F7F)

    def test_zero(self):
        self.assertEqual(bf16_scale(0x0000, 0x3F80), 0)
        self.assertEqual(bf16_scale(0xBF80, 0x0000), 0)


class ExponentTest(unittest.TestCase):

    def test_sum(self):
        self.assertEqual(exponent_sum(100, 120, 127, 130), 257)
        self.assertEqual(exponent_sum(130, 130, 127, 127), 260)
        self.assertEqual(exponent_sum(0, 200, 127, 127), 254)
        self.assertEqual(exponent_sum(200, 0, 127, 127), 254)
        self.assertEqual(exponent_sum(100, 100, 0, 200), 200)
        self.assertEqual(exponent_sum(100, 100, 127, 0), 200)
        self.assertEqual(exponent_sum(0, 0, 0, 0), 0)
        self.assertEqual(exponent_sum(254, 254, 254, 255), 509)


class LaneTest(unittest.TestCase):

    def test_aligned(self):
        self.assertEqual(lane_term(0x3F80, 0x3F80, 254), 1 << 31)
        self.assertEqual(lane_term(0xBF80, 0x3F80, 254), -(1 << 31))
        self.assertEqual(lane_term(0xBF80, 0xBF80, 254), 1 << 31)
        self.assertEqual(lane_term(0x7F7F, 0x7F7F, 508), 65025 << 17)
        self.assertEqual(lane_term(0x3FFF, 0x3F80, 255), (255 * 128) << 16)

    def test_long_shifts(self):
        self.assertEqual(lane_term(0x3FFF, 0x3FFF, 286), 1)
        self.assertEqual(lane_term(0xBFFF, 0x3FFF, 286), -1)
        self.assertEqual(lane_term(0x3FFF, 0x3FFF, 287), 0)
        self.assertEqual(lane_term(0x3F80, 0x3F80, 285), 1)
        self.assertEqual(lane_term(0x3F80, 0x3F80, 286), 0)
        self.assertEqual(lane_term(0x3F80, 0x3F80, 400), 0)

    def test_zero(self):
        self.assertEqual(lane_term(0x0000, 0x3F80, 254), 0)
        self.assertEqual(lane_term(0x3F80, 0x0000, 254), 0)

    def test_exponent_too_small(self):
        with self.assertRaises(ValueError):
            lane_term(0x3F80, 0x3F80, 253)


class AccumulateTest(unittest.TestCase):

    def test_add(self):
        self.assertEqual(accumulate(5, -7), -2)
        self.assertEqual(accumulate(TOP - 20, 20), TOP)
        self.assertEqual(accumulate(BOTTOM + 20, -20), BOTTOM)

    def test_saturate(self):
        self.assertEqual(accumulate(TOP - 10, 20), TOP)
        self.assertEqual(accumulate(TOP, 1 << 33), TOP)
        self.assertEqual(accumulate(BOTTOM + 10, -20), BOTTOM)
        self.assertEqual(accumulate(BOTTOM, -(1 << 33)), BOTTOM)
        self.assertEqual(accumulate(TOP, -1), TOP - 1)

    def test_bits(self):
        self.assertEqual(accumulator_bits(-1), (1 << 40) - 1)
        self.assertEqual(accumulator_bits(BOTTOM), 1 << 39)
        self.assertEqual(accumulator_value(1 << 39), BOTTOM)
        self.assertEqual(accumulator_value(TOP), TOP)


class PreloadTest(unittest.TestCase):

    def test_aligned(self):
        self.assertEqual(preload_convert(0x3F80, 0x3F800000, 254), 1 << 31)
        self.assertEqual(preload_convert(0xBF80, 0x3F800000, 254), -(1 << 31))
        self.assertEqual(preload_convert(0x3F80, 0xBF800000, 254), -(1 << 31))
        self.assertEqual(preload_convert(0xBF80, 0xBF800000, 254), 1 << 31)
        self.assertEqual(preload_convert(0x3F80, 0x3F800001, 255), (1 << 30) + 128)

    def test_long_shifts(self):
        self.assertEqual(preload_convert(0x3FFF, 0x3FFFFFFF, 286), 1)
        self.assertEqual(preload_convert(0x3FFF, 0x3FFFFFFF, 287), 0)
        self.assertEqual(preload_convert(0x3F80, 0x3F800000, 285), 1)
        self.assertEqual(preload_convert(0x3F80, 0x3F800000, 286), 0)

    def test_zero(self):
        self.assertEqual(preload_convert(0x0000, 0x3F800000, 254), 0)
        self.assertEqual(preload_convert(0x3F80, 0x00000000, 254), 0)


class NormalizeTest(unittest.TestCase):

    def test_exact(self):
        self.assertEqual(normalize(0, 254), 0)
        self.assertEqual(normalize(1 << 31, 254), 0x3F800000)
        self.assertEqual(normalize(-(1 << 31), 254), 0xBF800000)
        self.assertEqual(normalize(3, 254), 0x30C00000)
        self.assertEqual(normalize(1, 159), 0x00800000)

    def test_ties(self):
        self.assertEqual(normalize((1 << 24) + 1, 254), 0x3C000000)
        self.assertEqual(normalize((1 << 24) + 3, 254), 0x3C000002)
        self.assertEqual(normalize(-((1 << 24) + 3), 254), 0xBC000002)

    def test_guard_and_sticky(self):
        self.assertEqual(normalize((1 << 30) + 0x41, 254), 0x3F000001)
        self.assertEqual(normalize((1 << 30) + 0x40, 254), 0x3F000000)
        self.assertEqual(normalize((1 << 30) + 0xC0, 254), 0x3F000002)
        self.assertEqual(normalize((1 << 30) + 0x3F, 254), 0x3F000000)

    def test_carry(self):
        self.assertEqual(normalize((1 << 25) - 1, 254), 0x3C800000)
        self.assertEqual(normalize(TOP, 254), 0x43800000)
        self.assertEqual(normalize(BOTTOM, 254), 0xC3800000)

    def test_overflow(self):
        self.assertEqual(normalize(1 << 31, 382), 0x7F800000)
        self.assertEqual(normalize(-(1 << 31), 382), 0xFF800000)
        self.assertEqual(normalize(1 << 31, 381), 0x7F000000)
        self.assertEqual(normalize((1 << 25) - 1, 388), 0x7F800000)

    def test_underflow(self):
        self.assertEqual(normalize(1, 158), 0)
        self.assertEqual(normalize(-(1 << 31), 127), 0)
        # the rounding carry comes before the range check
        self.assertEqual(normalize((1 << 25) - 1, 134), 0x00800000)
        self.assertEqual(normalize((1 << 25) - 2, 134), 0)


class RingTest(unittest.TestCase):

    def test_write_response(self):
        packet = model.write_packet(0x40, [3, 1])
        self.assertEqual(packet, [0x0140, 0x0002, 3, 1])
        self.assertEqual(model.ring_response(packet), [0x0340, 0x0002, 3, 1])

    def test_malformed(self):
        packet = model.write_packet(0x40, [1, 2, 3, 4, 5])
        self.assertEqual(model.ring_response(packet)[1], 0x3005)
        self.assertEqual(model.ring_response([0x0100, 0x0000])[1], 0x3000)
        self.assertEqual(model.ring_response([0x0100, 0x0002, 7])[1], 0x3002)
        self.assertEqual(model.ring_response([0x0043, 0x0001, 0])[1], 0x3001)

    def test_read_and_hops(self):
        self.assertEqual(model.ring_response(model.read_packet(), read_value=0x18), [0x0280, 0x0001, 0x0018])
        self.assertEqual(model.ring_node([0x0940, 0x0001, 5]), [0x0540, 0x0001, 5])
        self.assertEqual(model.ring_node([0x0340, 0x0001, 5]), [0x0340, 0x0001, 5])

    def test_refusals(self):
        registers = model.Registers()
        self.assertEqual(registers.request(model.write_packet(0x41, [1]))[1], "refused")
        self.assertTrue(registers.sticky_error)
        self.assertEqual(registers.request(model.write_packet(0x42, [1]))[1], "done")
        self.assertFalse(registers.sticky_error)

        self.assertEqual(registers.request(model.write_packet(0x3F, [0x3F00, 2, 1]))[1], "done")
        self.assertEqual(registers.queued[1], 2)
        self.assertEqual(registers.queued[0][63], 0x3F00)
        self.assertEqual(registers.request(model.write_packet(0x00, [0x3F80]))[1], "refused")
        self.assertEqual(registers.request(model.write_packet(0x41, [1]))[1], "refused")
        self.assertEqual(registers.table[0], 0)
        self.assertEqual(registers.status(), 0x1C)


def zero_matrix():
    return np.zeros((64, 64), dtype=np.int64)


def head_beats(pairs):
    beats = []
    for pair in pairs:
        beats += model.pack_matrix(pair.key)
        beats += model.pack_matrix(pair.value)
        beats += model.pack_state(pair.checkpoint)
        beats += model.pack_matrix(pair.query_odd)
        beats += model.pack_matrix(pair.output_gradient_odd)
        beats += model.pack_matrix(pair.query_even)
        beats += model.pack_matrix(pair.output_gradient_even)
    return beats


def random_pair(rng):
    def matrix():
        return np.array([[bf16_from_float(rng.gauss(0.0, 1.0)) for _ in range(64)] for _ in range(64)],
                        dtype=np.int64)

    checkpoint = np.array([[fp32_from_float(rng.gauss(0.0, 1.0)) for _ in range(64)] for _ in range(64)],
                          dtype=np.int64)
    return model.Pair(matrix(), matrix(), checkpoint, matrix(), matrix(), matrix(), matrix())


class BlockTest(unittest.TestCase):

    def test_zero_head(self):
        rng = random.Random(7)
        checkpoint = np.array([[rng.getrandbits(32) for _ in range(64)] for _ in range(64)], dtype=np.int64)
        checkpoint[0, 0:4] = [0x7F800000, 0xFFC00000, 0x00000001, 0x80000000]
        pair = model.Pair(zero_matrix(), zero_matrix(), checkpoint,
                          zero_matrix(), zero_matrix(), zero_matrix(), zero_matrix())

        packets = [model.write_packet(16 * index, [0] * 16) for index in range(4)]
        packets.append(model.write_packet(0x40, [1, 1]))
        result = model.run_block(packets, head_beats([pair]))

        stored = np.vectorize(clamp_fp32)(checkpoint)
        zeros = model.pack_state(zero_matrix())
        expected = zeros + zeros + zeros + model.pack_state(stored) + zeros
        self.assertEqual(result.east, expected)
        self.assertEqual(result.outcomes, ["done"] * 5)
        self.assertEqual(result.responses[4], [0x0340, 0x0002, 1, 1])

    def test_table_reuse(self):
        rng = random.Random(8)
        table = [bf16_from_float(0.9 ** (entry + 1)) for entry in range(64)]
        packets = [model.write_packet(16 * index, table[16 * index:16 * index + 16]) for index in range(4)]
        packets += [model.write_packet(0x40, [1, 1]), model.write_packet(0x40, [1, 1])]
        pairs = [random_pair(rng), random_pair(rng)]
        result = model.run_block(packets, head_beats(pairs), [0, 0, 0, 0, 0, 1])

        self.assertEqual(len(result.jobs), 2)
        self.assertEqual(result.jobs[1].table, table)
        self.assertEqual(result.jobs[1].first_beat, model.PAIR_BEATS)
        self.assertEqual(len(result.east), 10 * 1024)

    def test_start_missing(self):
        packets = [model.write_packet(0x40, [1, 1]), model.write_packet(0x40, [1, 1])]
        beats = [0] * (2 * model.PAIR_BEATS)
        with self.assertRaises(ValueError):
            model.run_block(packets, beats)

    def test_vector_phase_matches_scalar(self):
        rng = random.Random(9)
        table = [0x3F80] * 63 + [0x3FFF]
        pairs = [random_pair(rng), random_pair(rng)]

        # one row block close to saturation in both directions
        for position in range(64):
            pairs[0].key[position, 0:8] = 0x3FFF
            pairs[0].value[position, :] = [0x3FFF if column < 32 else 0xBFFF for column in range(64)]
        pairs[0].checkpoint[0:8, :] = [0x3FFFFFFF if column < 32 else 0xBFFFFFFF for column in range(64)]

        statistics = model.Statistics()
        vector = model.run_head(table, pairs, statistics)
        scalar = model.run_head(table, pairs, scalar=True)
        self.assertGreater(statistics.positive_saturations, 0)
        self.assertGreater(statistics.negative_saturations, 0)
        for vector_state, scalar_state in zip(vector, scalar):
            self.assertTrue(np.array_equal(vector_state, scalar_state))


if __name__ == "__main__":
    unittest.main()
