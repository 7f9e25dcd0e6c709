"""Hand-worked checks of the reference model against the arithmetic of the specification."""

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cal_model as model


class RotatorTest(unittest.TestCase):
    def test_angle_table_matches_formula(self):
        for stage, angle in enumerate(model.ROTATOR_ANGLES):
            expected = math.floor(65536 * math.atan(2.0 ** -stage) / (2 * math.pi) + 0.5)
            self.assertEqual(angle, expected, f"A[{stage}]")

    def test_zero_sum(self):
        self.assertEqual(sum(model.ROTATOR_ANGLES), 0x4706)
        self.assertEqual(model.phase_and_magnitude(0, 0), (0x4706, 0))

    def test_quadrants(self):
        # 2^20 on one axis at a time lands within 4 LSB of each quarter turn
        for i, q, phase in ((1 << 20, 0, 0), (0, 1 << 20, 0x4000), (-(1 << 20), 0, 0x8000), (0, -(1 << 20), 0xC000)):
            measured, magnitude = model.phase_and_magnitude(i, q)
            error = (measured - phase + 0x8000) % 0x10000 - 0x8000
            self.assertLessEqual(abs(error), 4, f"({i}, {q})")
            self.assertAlmostEqual(magnitude / (1 << 20), 1.6468, places=2)

    def test_negative_full_scale_sum(self):
        # I = -2^23 is turned to x0 = +2^23, which must still fit the 26-bit rotator
        phase, magnitude = model.phase_and_magnitude(-(1 << 23), -(1 << 23))
        self.assertLess(magnitude, 1 << 25)
        self.assertLessEqual(abs(phase - 0xA000), 4)


class SecdedTest(unittest.TestCase):
    def test_data_positions(self):
        positions = model.DATA_POSITIONS
        self.assertEqual(len(positions), 32)
        self.assertEqual(positions[:5], (3, 5, 6, 7, 9))
        self.assertEqual(positions[31], 38)

    def test_single_data_bit(self):
        # d[0] sits at position 3, so c0 and c1 are set, and c6 evens the parity of three ones
        self.assertEqual(model.secded_encode(1), 1 << 38 | 0b000011 << 32 | 1)
        # d[31] sits at position 38 = 100110b, four ones already, so c6 stays clear
        self.assertEqual(model.secded_encode(1 << 31), 0b100110 << 32 | 1 << 31)

    def test_even_parity(self):
        for data in (0, 1, 0xFFFFFFFF, 0x12345678, 0x80000001):
            self.assertEqual(model.parity(model.secded_encode(data)), 0)

    def test_clean_word(self):
        word = model.secded_encode(0x4000C000)
        self.assertEqual(model.secded_decode(word), (0x4000C000, model.CLEAN))

    def test_every_single_error_is_corrected(self):
        data = 0xA5C3_0F96
        word = model.secded_encode(data)
        for bit in range(39):
            self.assertEqual(model.secded_decode(word ^ 1 << bit), (data, model.CORRECTED), f"bit {bit}")

    def test_double_errors_are_uncorrectable(self):
        word = model.secded_encode(0x0001_8000)
        for first, second in ((0, 1), (0, 32), (32, 33), (31, 38), (37, 38)):
            _, outcome = model.secded_decode(word ^ 1 << first ^ 1 << second)
            self.assertEqual(outcome, model.UNCORRECTABLE, f"bits {first} and {second}")

    def test_syndrome_above_38(self):
        # d[30], d[1] and d[3] sit at positions 37, 5 and 7, which XOR to 39 with odd parity
        word = model.secded_encode(0) ^ 1 << 30 ^ 1 << 1 ^ 1 << 3
        self.assertEqual(model.secded_decode(word)[1], model.UNCORRECTABLE)

    def test_flip_registers(self):
        word = model.reference_word(0x1234_5678, flip_data=1 << 4, flip_check=1 << 6)
        self.assertEqual(word, model.secded_encode(0x1234_5678) ^ 1 << 4 ^ 1 << 38)
        self.assertEqual(model.secded_decode(word), (0x1234_5678 ^ 1 << 4, model.UNCORRECTABLE))


class DespreadTest(unittest.TestCase):
    def test_round_half_up_positive(self):
        # re = 3 x 2^13 is 1.5 LSB after the shift, which rounds up to 2
        self.assertEqual(model.despread(3, 0, 1 << 13, 0), (2, 0))

    def test_round_half_up_negative(self):
        # re = -3 x 2^13 is -1.5 LSB, which rounds up to -1; -2^13 - 1 goes down to -1
        self.assertEqual(model.despread(-3, 0, 1 << 13, 0), (-1, 0))
        self.assertEqual(model.despread(-1, 0, 1 << 13, 0), (0, 0))
        self.assertEqual(model.despread(-(1 << 13) - 1, 0, 1, 0), (-1, 0))

    def test_full_scale_bound(self):
        self.assertEqual(model.despread(-32768, -32768, -32768, 32767), (131070, 2))
        self.assertEqual(model.despread(32767, 32767, -32768, 32767), (-131066, -2))
        self.assertEqual(model.despread(-32768, -32768, -32768, -32768), (0, 131071))


class SumBankTest(unittest.TestCase):
    def test_saturation_flag_is_sticky(self):
        context = model.Context((1 << 21) - 1, 5, False)
        word = model.pack_sum((1 << 23) - 100, 0, False, False)
        word, clamped = model.accumulate_sum(word, context, 3)
        self.assertTrue(clamped)
        self.assertEqual(model.unpack_sum(word), ((1 << 23) - 1, 5, True, False))
        word, clamped = model.accumulate_sum(word, model.Context(-10, 0, False), 4)
        self.assertFalse(clamped)
        self.assertEqual(model.unpack_sum(word), ((1 << 23) - 11, 5, True, False))

    def test_symbol_zero_ignores_old_word(self):
        old = model.pack_sum(-5, 7, True, True)
        word, _ = model.accumulate_sum(old, model.Context(3, -4, False), 0)
        self.assertEqual(model.unpack_sum(word), (3, -4, False, False))


class UnwrapTest(unittest.TestCase):
    def test_wrap_across_half_turn(self):
        self.assertEqual(model.unwrap(0, 0xF000, 0), (-4096, 0))
        self.assertEqual(model.unwrap(1, 0x1000, -4096), (4096, 8192))
        self.assertFalse(model.is_step(8192, 0x2000))
        self.assertTrue(model.is_step(-8193, 0x2000))

    def test_weight_saturates(self):
        self.assertEqual(model.weight(0x1FFFFFF, 0), 65535)
        self.assertEqual(model.weight(0x1FFFFFF, 9), 65535)
        self.assertEqual(model.weight(0x1FFFFFF, 10), 32767)


class FitTest(unittest.TestCase):
    def test_reciprocal_table(self):
        for n, reciprocal in model.RECIPROCALS.items():
            self.assertEqual(reciprocal, math.floor(65536 / n + 0.5), f"R[{n}]")

    def test_comb_offset_example(self):
        settings = model.Settings(pilots=1, sb_first=0, sb_width=192, elem_base=0)
        self.assertEqual(model.comb_offset(13107, 0, settings), -2116)
        self.assertEqual(model.comb_offset(13107, 31, settings), 2116)

    def test_comb_offset_gives_equal_phase_codes(self):
        # Two elements on one phase line, 0.4 turn a subband and 0.1 turn at band center:
        # without the correction their phase codes would lie about four apart.
        settings = model.Settings(pilots=1, sb_first=0, sb_width=192, elem_base=0)
        center = 4 * 192 - 0.5
        codes = {}
        uncorrected = {}
        for element in (0, 31):
            state = None
            for subband in range(8):
                mean_pilot = subband * 192 + element + 80
                turns = 0.1 + 0.4 / 192 * (mean_pilot - center)
                state = model.add_estimate(state, subband, round(65536 * turns), 1000, False, False, False)
            result = model.fit_element(state, 0, element, settings)
            codes[element] = result.phase_code
            uncorrected[element] = model.phase_code(model.fit_line(state)[1])
        self.assertEqual(codes[0], round(0.1 * 64))
        self.assertEqual(codes[31], codes[0])
        self.assertGreaterEqual(abs(uncorrected[31] - uncorrected[0]), 3)

    def test_exact_line(self):
        # Equal weights on u = 300 x - 1000 give back the slope and the intercept exactly
        state = None
        for subband in range(8):
            x = model.subband_position(subband)
            state = model.add_estimate(state, subband, 300 * x - 1000, 100, False, False, False)
        self.assertEqual(model.fit_line(state), (300, -1000))

    def test_one_subband_is_invalid(self):
        state = None
        for subband in range(8):
            state = model.add_estimate(state, subband, 1234, 50 if subband == 3 else 0, False, False, False)
        self.assertEqual(model.determinant(state), 0)
        self.assertIsNone(model.fit_line(state))

    def test_codes(self):
        self.assertEqual(model.phase_code(-512), 0)
        self.assertEqual(model.phase_code(-513), 63)
        self.assertEqual(model.ttd_code(-256 * 20, 0x1000), 20)
        self.assertEqual(model.ttd_code(300, 0x1000), 0)
        self.assertEqual(model.ttd_code(-16384, 0x1000), 63)

    def test_trunc_division(self):
        self.assertEqual(model.trunc_div(-7, 2), -3)
        self.assertEqual(model.trunc_div(7, -2), -3)
        self.assertEqual(model.trunc_div(7, 2), 3)


class BurstTest(unittest.TestCase):
    def test_arm_checks(self):
        model.Settings(pilots=1, sb_first=0, sb_width=512, elem_base=6).check()
        for settings in (
            model.Settings(pilots=1, sb_first=464, sb_width=480, elem_base=0),
            model.Settings(pilots=0, sb_first=0, sb_width=192, elem_base=0),
            model.Settings(pilots=1, sb_first=0, sb_width=200, elem_base=0),
            model.Settings(pilots=1, sb_first=2, sb_width=192, elem_base=1),
        ):
            with self.assertRaises(model.ArmRefused):
                settings.check()

    def test_stream_fault(self):
        settings = model.Settings(pilots=1, sb_first=0, sb_width=192, elem_base=0)
        beats = [(0, 0, 0, 0, 0, 0, 0), (0, 0, 4, 0, 0, 0, 0)]
        with self.assertRaises(model.StreamFault):
            model.Engine().run_burst(settings, beats)

    def test_zero_burst(self):
        # Zero samples give zero sums: every estimate is the rotator's zero-sum phase and every fit is invalid
        settings = model.Settings(pilots=1, sb_first=0, sb_width=192, elem_base=4)
        engine = model.Engine()
        beats = [(chain, symbol, index, 0, 0, 0, 0) for chain, symbol, index in model.burst_order(1)]
        result = engine.run_burst(settings, beats)
        self.assertEqual(result.status, model.STATUS_FIT_INVALID)
        self.assertEqual(len(result.estimates), 4 * 8 * 32)
        self.assertEqual(result.estimates[0], 0b01 << 62 | 4 << 55 | 0x4706 << 36)
        self.assertEqual(result.estimates[-1], 0b01 << 62 | 3 << 60 | 3 << 55 | 7 << 52 | 0x4706 << 36)
        self.assertEqual(result.codes[0], 0b10 << 62 | 4 << 55 | 1 << 42)
        self.assertEqual(engine.fit[1][32 * 2 + 9], 1 << 63)


if __name__ == "__main__":
    unittest.main()
