"""Uplink long scrambling code built from the sequence definitions of 3GPP TS 25.213, section 4.3.2.2."""

import numpy as np

DEGREE = 25
PERIOD = (1 << DEGREE) - 1
SECOND_SHIFT = 16777232
FRAME_CHIPS = 38400

# x(i+25) and y(i+25) as sums of x(i+f) and y(i+f)
X_FEEDBACK = (0, 3)
Y_FEEDBACK = (0, 1, 2, 3)


def initial_x(number):
    return np.array([(number >> bit) & 1 for bit in range(24)] + [1], dtype=np.uint8)


def initial_y():
    return np.array([1] * 24 + [0], dtype=np.uint8)


def transition(feedback):
    matrix = np.zeros((DEGREE, DEGREE), dtype=np.int64)
    for row in range(DEGREE - 1):
        matrix[row, row + 1] = 1
    for tap in feedback:
        matrix[DEGREE - 1, tap] = 1
    return matrix


def matrix_power(matrix, exponent):
    result = np.eye(DEGREE, dtype=np.int64)
    square = matrix.copy()
    while exponent:
        if exponent & 1:
            result = (result @ square) % 2
        square = (square @ square) % 2
        exponent >>= 1
    return result


def jump(state, feedback, count):
    """State vector s(i..i+24) moved on by count chips with a GF(2) matrix power."""
    moved = matrix_power(transition(feedback), count % PERIOD) @ state.astype(np.int64)
    return (moved % 2).astype(np.uint8)


def run(state, feedback, length):
    values = [int(bit) for bit in state]
    while len(values) < length:
        base = len(values) - DEGREE
        bit = 0
        for tap in feedback:
            bit ^= values[base + tap]
        values.append(bit)
    return np.array(values[:length], dtype=np.uint8)


def sequences(number, start, length):
    """x(i) and y(i) for i = start to start+length-1."""
    x = run(jump(initial_x(number), X_FEEDBACK, start), X_FEEDBACK, length)
    y = run(jump(initial_y(), Y_FEEDBACK, start), Y_FEEDBACK, length)
    return x, y


def generator_state(number, chip):
    """Packed X and Y with bit n holding x(chip+n) and y(chip+n)."""
    x, y = sequences(number, chip, DEGREE)
    packed_x = sum(int(bit) << n for n, bit in enumerate(x))
    packed_y = sum(int(bit) << n for n, bit in enumerate(y))
    return packed_x, packed_y


def long_code(number, start, length):
    """Sign bits a (real part) and b (imaginary part) of C(i) for i = start to start+length-1.

    The second code c2 is z taken 16,777,232 chips later, reached by a jump of the
    sequence states rather than by the generator's tap masks.
    """
    index = np.arange(start, start + length)
    x, y = sequences(number, start, length)
    z1 = x ^ y

    even_start = start - (start % 2)
    x2, y2 = sequences(number, (even_start + SECOND_SHIFT) % PERIOD, length + 2)
    z2 = x2 ^ y2
    z2_even = z2[2 * (index // 2) - even_start]

    a = z1
    b = z1 ^ z2_even ^ (index & 1).astype(np.uint8)
    return a.astype(np.uint8), b.astype(np.uint8)


def frame_code(number):
    """Complex code chips C(i) = (1 - 2a) + j(1 - 2b) over one frame."""
    a, b = long_code(number, 0, FRAME_CHIPS)
    return (1 - 2 * a.astype(np.int64)) + 1j * (1 - 2 * b.astype(np.int64))
