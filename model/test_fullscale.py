"""Full-scale input: accumulator, power and bin widths."""

import unittest

import numpy as np

import mps_model as mm
import scrambling


class FullScaleTest(unittest.TestCase):

    def test_largest_dump(self):
        # I = Q = -128 against a = b = 1 (both signs negative) gives 256 per chip
        ones = np.ones(mm.DUMP_CHIPS, dtype=np.int64)
        samples = -128 * ones
        acc_i, acc_q = mm.dump(samples, samples, ones, ones)
        self.assertEqual((int(acc_i), int(acc_q)), (65536, 0))
        self.assertEqual(int(mm.power(acc_i, acc_q)), 1 << 32)
        with self.assertRaises(AssertionError):
            self.assertEqual(int(acc_i), 65535)

    def test_bins_do_not_wrap(self):
        acc_i = np.full((mm.ANTENNAS, 2, mm.HYPOTHESES), 65536, dtype=np.int64)
        acc_q = np.zeros_like(acc_i)
        bins = mm.slice_bins(acc_i, acc_q)
        combined = mm.combined_bins(bins)
        self.assertTrue(np.all(bins == 1 << 30))
        self.assertTrue(np.all(combined == 1 << 30))
        with self.assertRaises(AssertionError):
            self.assertEqual(int(combined[0]), ((4 << 30) & 0xFFFFFFFF) >> 2)

    def test_accumulator_width_is_checked(self):
        ones = np.ones(2 * mm.DUMP_CHIPS, dtype=np.int64)
        with self.assertRaises(OverflowError):
            mm.dump(-128 * ones, -128 * ones, ones, ones)

    def test_search_on_matched_full_scale(self):
        number = 0x3C5A96
        window = 256
        delay_chips = 50
        code = scrambling.frame_code(number)
        sample = np.arange(2 * (window + 700))
        chip = (2 * sample - 4 * delay_chips) // 4
        value = 128 * code[chip % scrambling.FRAME_CHIPS]
        in_phase = np.tile(np.clip(value.real, -128, 127).astype(np.int64), (mm.ANTENNAS, 1))
        quadrature = np.tile(np.clip(value.imag, -128, 127).astype(np.int64), (mm.ANTENNAS, 1))
        stream = mm.SampleStream(in_phase, quadrature)
        x, y = scrambling.generator_state(number, window)

        acc_i, acc_q = mm.search_dumps(stream, window, x, y)
        peak = 2 * delay_chips
        self.assertGreater(int(acc_i[0, 0, peak]), 65000)
        bins, combined = mm.search_profile(stream, window, x, y)
        powers = [int(acc_i[0, d, peak]) ** 2 + int(acc_q[0, d, peak]) ** 2 for d in (0, 1)]
        self.assertGreater(powers[0], 1 << 31)
        expected = (powers[0] >> 3) + (powers[1] >> 3)
        self.assertEqual(int(bins[0, peak]), expected)
        self.assertEqual(int(combined[peak]), (4 * expected) >> 2)
        self.assertEqual(mm.select_peaks(combined, int(combined[peak]) // 2), [peak])
        with self.assertRaises(AssertionError):
            self.assertEqual(int(combined[peak]), (4 * expected & 0x7FFFFFFF) >> 2)


if __name__ == "__main__":
    unittest.main()
