# -----------------------------------------------------------------------------
# rs.py  RS(255,239) encoder and syndromes, roots from alpha^0
# -----------------------------------------------------------------------------

import gf

PARITY = 16
T = 8
FULL_LENGTH = 255
MIN_LENGTH = PARITY + 1


def generator():
    polynomial = [1]
    for k in range(PARITY):
        polynomial = gf.poly_mul(polynomial, [gf.alpha_power(k), 1])
    return polynomial


GENERATOR = generator()


def encode(message):
    """Systematic codeword indexed by position; message[i] lands at position PARITY + i."""
    n = len(message) + PARITY
    if not MIN_LENGTH <= n <= FULL_LENGTH:
        raise ValueError(f"length {n} outside {MIN_LENGTH}..{FULL_LENGTH}")

    # remainder of message(x) x^16 by the monic generator
    remainder = [0] * PARITY
    for symbol in reversed(message):
        feedback = symbol ^ remainder[PARITY - 1]
        for k in range(PARITY - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf.mul(feedback, GENERATOR[k])
        remainder[0] = gf.mul(feedback, GENERATOR[0])

    return remainder + list(message)


def syndromes(word_by_position):
    """S_k = r(alpha^k), by Horner in arrival order (position n-1 first)."""
    values = [0] * PARITY
    for symbol in reversed(word_by_position):
        for k in range(PARITY):
            values[k] = gf.mul(values[k], gf.alpha_power(k)) ^ symbol
    return values


def arrival_to_position(n, index):
    return n - 1 - index
