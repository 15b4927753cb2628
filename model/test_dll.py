"""Early-late loop: tap choice, moves, clamping and a tracking slot on a known path."""

import unittest

import numpy as np

import mps_model as mm
import scrambling


def taps(values):
    """Dumps with T_j = values[j] on I of every antenna and 0 on Q."""
    acc_i = np.tile(np.array(values, dtype=np.int64), (mm.ANTENNAS, 1))
    return acc_i, np.zeros_like(acc_i)


def single_path_stream(delay, window, number=0x2468AC, frame_chip=512, chips=700):
    """One path on every antenna, delay in quarter chips, stream chip 0 at frame chip frame_chip."""
    code = scrambling.frame_code(number)
    sample = np.arange(2 * chips)
    chip = (2 * sample - delay) // 4
    value = 40 * code[(chip + frame_chip) % scrambling.FRAME_CHIPS]
    in_phase = np.tile(np.rint(value.real).astype(np.int64), (mm.ANTENNAS, 1))
    quadrature = np.tile(np.rint(value.imag).astype(np.int64), (mm.ANTENNAS, 1))
    return mm.SampleStream(in_phase, quadrature), scrambling.generator_state(number, frame_chip + window)


class LoopTest(unittest.TestCase):

    def test_even_position_uses_outer_taps(self):
        early, late = mm.early_late_power(*taps([10, 100, 20, 100]), 40)
        self.assertEqual((early, late), (4 * 100, 4 * 400))
        with self.assertRaises(AssertionError):
            self.assertEqual((early, late), (4 * 110 ** 2, 4 * 120 ** 2))

    def test_odd_position_sums_tap_pairs(self):
        early, late = mm.early_late_power(*taps([30, 0, 20, 20]), 41)
        self.assertEqual((early, late), (4 * 900, 4 * 1600))
        with self.assertRaises(AssertionError):
            self.assertEqual((early, late), (4 * 900, 4 * 400))

    def test_moves_both_ways(self):
        self.assertEqual(mm.dll_update(100, 0, 5, 9, 1), (101, 0, mm.MOVE_LATER))
        self.assertEqual(mm.dll_update(100, 0, 9, 5, 1), (99, 0, mm.MOVE_EARLIER))
        self.assertEqual(mm.dll_update(100, 0, 9, 5, 2), (100, -1, mm.MOVE_NONE))
        self.assertEqual(mm.dll_update(100, -1, 9, 5, 2), (99, 0, mm.MOVE_EARLIER))
        self.assertEqual(mm.dll_update(100, 3, 5, 9, 4), (101, 0, mm.MOVE_LATER))
        self.assertEqual(mm.dll_update(100, 3, 7, 7, 4), (100, 3, mm.MOVE_NONE))
        self.assertEqual(mm.dll_update(100, 0, 5, 9, 0), (101, 0, mm.MOVE_LATER))
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.dll_update(100, 0, 9, 5, 2), (99, 0, mm.MOVE_EARLIER))

    def test_clamping(self):
        self.assertEqual(mm.dll_update(1023, 1, 5, 9, 2), (1023, 0, mm.MOVE_BLOCKED))
        self.assertEqual(mm.dll_update(0, -1, 9, 5, 2), (0, 0, mm.MOVE_BLOCKED))
        self.assertEqual(mm.dll_update(1023, 0, 5, 9, 0), (1023, 0, mm.MOVE_BLOCKED))
        self.assertEqual(mm.dll_update(1022, 1, 5, 9, 2), (1023, 0, mm.MOVE_LATER))
        self.assertEqual(mm.dll_update(1, -1, 9, 5, 2), (0, 0, mm.MOVE_EARLIER))
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.dll_update(1023, 1, 5, 9, 2), (1024, 0, mm.MOVE_LATER))
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.dll_update(0, -1, 9, 5, 2), (0, 0, mm.MOVE_NONE))

    def test_range_ends_without_a_call(self):
        self.assertEqual(mm.dll_update(1023, 0, 5, 9, 2), (1023, 1, mm.MOVE_NONE))
        self.assertEqual(mm.dll_update(0, 0, 9, 5, 2), (0, -1, mm.MOVE_NONE))
        self.assertEqual(mm.dll_update(1023, -1, 9, 5, 2), (1022, 0, mm.MOVE_EARLIER))
        self.assertEqual(mm.dll_update(0, 1, 5, 9, 2), (1, 0, mm.MOVE_LATER))
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.dll_update(1023, 0, 5, 9, 2), (1023, 0, mm.MOVE_BLOCKED))

    def test_blocked_report_fields(self):
        fields = mm.decode_report(mm.track_report(40, 1, mm.ST_DONE, 0, 0, mm.MOVE_BLOCKED))
        self.assertEqual((fields["position"], fields["accumulator"], fields["move"]), (0, 0, 2))
        with self.assertRaises(AssertionError):
            self.assertEqual(fields["move"], mm.MOVE_NONE)

    def test_report_fields(self):
        word = mm.track_report(9, 2, mm.ST_DONE, 1023, -3, mm.MOVE_EARLIER)
        fields = mm.decode_report(word)
        self.assertEqual((fields["user"], fields["finger"], fields["position"], fields["accumulator"],
                          fields["move"]), (9, 2, 1023, -3, mm.MOVE_EARLIER))
        with self.assertRaises(AssertionError):
            self.assertEqual(fields["accumulator"], 29)

    def test_slot_pulls_toward_path(self):
        # Rectangular chips sampled at points: a path at an even delay d fills taps d to
        # d+3 (quarter chips), so the loop settles at d+1 where early and late nearly agree.
        delay = 120
        window = 64
        stream, (x, y) = single_path_stream(delay, window)
        powers = {}
        for position in range(delay - 3, delay + 6):
            acc_i, acc_q = mm.track_taps(stream, window, x, y, position)
            powers[position] = mm.early_late_power(acc_i, acc_q, position)
        direction = {q: (late > early) - (late < early) for q, (early, late) in powers.items()}
        self.assertEqual([direction[q] for q in range(delay - 3, delay + 1)], [1, 1, 1, 1])
        self.assertEqual([direction[q] for q in range(delay + 2, delay + 6)], [-1, -1, -1, -1])
        early, late = powers[delay + 1]
        self.assertLess(abs(late - early), early // 50)
        with self.assertRaises(AssertionError):
            self.assertEqual(direction[delay + 2], 1)

    def test_slot_first_chip(self):
        self.assertEqual(mm.track_first_chip(500, 0), 499)
        self.assertEqual(mm.track_first_chip(500, 2), 500)
        self.assertEqual(mm.track_first_chip(500, 7), 501)
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.track_first_chip(500, 0), 500)


if __name__ == "__main__":
    unittest.main()
