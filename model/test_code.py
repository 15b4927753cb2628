"""Code generator against the sequences of 3GPP TS 25.213, section 4.3.2.2."""

import unittest

import numpy as np

import mps_model as mm
import scrambling

CODES = (0, 1, 5, 0x0ABCDE, 0xFFFFFF)
CHIPS = (0, 2, 256, 1000, 38400 - 656)
COUNT = 656


def generator_signs(number, chip):
    x, y = scrambling.generator_state(number, chip)
    return mm.code_signs(x, y, COUNT)


def second_code_mismatches(number, chip, shift):
    """Chips where the generator's z2 taps differ from z taken shift chips on."""
    x, y = scrambling.generator_state(number, chip)
    generator = mm.CodeGenerator(x, y)
    shifted_x, shifted_y = scrambling.sequences(number, (chip + shift) % scrambling.PERIOD, 64)
    mismatches = 0
    for offset in range(64):
        mismatches += generator.z2() != shifted_x[offset] ^ shifted_y[offset]
        generator.step()
    return mismatches


class CodeGeneratorTest(unittest.TestCase):

    def test_initial_state(self):
        x, y = scrambling.generator_state(0x000005, 0)
        self.assertEqual(x, (1 << 24) | 0b101)
        self.assertEqual(y, (1 << 24) - 1)
        with self.assertRaises(AssertionError):
            self.assertEqual(x, (1 << 24) | (0b101 << 21))

    def test_jump_matches_recurrence(self):
        start = scrambling.initial_x(0x123456)
        stepped = scrambling.run(start, scrambling.X_FEEDBACK, 5000)
        jumped = scrambling.jump(start, scrambling.X_FEEDBACK, 4000)
        np.testing.assert_array_equal(jumped, stepped[4000:4025])
        with self.assertRaises(AssertionError):
            np.testing.assert_array_equal(jumped, stepped[4001:4026])

    def test_generator_matches_standard(self):
        for number in CODES:
            for chip in CHIPS:
                with self.subTest(number=number, chip=chip):
                    a, b = generator_signs(number, chip)
                    reference_a, reference_b = scrambling.long_code(number, chip, COUNT)
                    np.testing.assert_array_equal(a, reference_a)
                    np.testing.assert_array_equal(b, reference_b)

        a, b = generator_signs(5, 256)
        with self.assertRaises(AssertionError):
            np.testing.assert_array_equal(a, scrambling.long_code(6, 256, COUNT)[0])
        with self.assertRaises(AssertionError):
            np.testing.assert_array_equal(b, scrambling.long_code(5, 254, COUNT)[1])

    def test_second_code_taps(self):
        for number in CODES:
            for chip in (0, 38142):
                with self.subTest(number=number, chip=chip):
                    self.assertEqual(second_code_mismatches(number, chip, scrambling.SECOND_SHIFT), 0)
        with self.assertRaises(AssertionError):
            self.assertEqual(second_code_mismatches(5, 0, scrambling.SECOND_SHIFT + 1), 0)


if __name__ == "__main__":
    unittest.main()
