"""Greedy peak selection."""

import unittest

import numpy as np

import mps_model as mm


def profile(levels):
    combined = np.zeros(mm.HYPOTHESES, dtype=np.int64)
    for hypothesis, value in levels.items():
        combined[hypothesis] = value
    return combined


def sorted_greedy(combined, threshold):
    """The same rule written as a walk down the bins in (value, bin) order."""
    order = sorted(range(len(combined)), key=lambda h: (-int(combined[h]), h))
    taken = []
    for hypothesis in order:
        if len(taken) == mm.PEAKS_MAX or combined[hypothesis] <= threshold:
            break
        if all(abs(hypothesis - other) > 2 for other in taken):
            taken.append(hypothesis)
    return taken


class PeakSelectionTest(unittest.TestCase):

    def test_masking_not_local_maximum(self):
        combined = profile({10: 50, 12: 60, 14: 70})
        self.assertEqual(mm.select_peaks(combined, 0), [14, 10])
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.select_peaks(combined, 0), [14])

    def test_ties_go_to_lower_bin(self):
        combined = profile({40: 90, 41: 90, 100: 90, 60: 80})
        self.assertEqual(mm.select_peaks(combined, 0), [40, 100, 60])
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.select_peaks(combined, 0), [41, 100, 60])

    def test_threshold_is_exclusive(self):
        combined = profile({30: 500, 90: 400, 150: 401})
        self.assertEqual(mm.select_peaks(combined, 400), [30, 150])
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.select_peaks(combined, 400), [30, 150, 90])

    def test_edges(self):
        combined = profile({0: 9, 1: 8, 2: 7, 3: 6, 254: 5, 255: 6})
        self.assertEqual(mm.select_peaks(combined, 0), [0, 3, 255])
        with self.assertRaises(AssertionError):
            self.assertEqual(mm.select_peaks(combined, 0), [0, 3, 254])

    def test_sixteen_peaks_at_most(self):
        rng = np.random.RandomState(7)
        for trial in range(20):
            combined = rng.randint(0, 1000, mm.HYPOTHESES)
            threshold = int(rng.randint(0, 900))
            with self.subTest(trial=trial):
                peaks = mm.select_peaks(combined, threshold)
                self.assertEqual(peaks, sorted_greedy(combined, threshold))
                self.assertLessEqual(len(peaks), mm.PEAKS_MAX)
        combined = np.arange(mm.HYPOTHESES)
        self.assertEqual(len(mm.select_peaks(combined, 0)), mm.PEAKS_MAX)
        with self.assertRaises(AssertionError):
            self.assertEqual(len(mm.select_peaks(combined, 0)), 17)


if __name__ == "__main__":
    unittest.main()
