# -----------------------------------------------------------------------------
# test_arithmetic.py  GF(2^8) tables and the RS encoder
# -----------------------------------------------------------------------------

import random

import pytest

import gf
import rs


def carryless_product(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= gf.PRIMITIVE << (bit - 8)
    return product


def test_multiplier_matches_shift_and_add():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == carryless_product(a, b)


def test_inverse_and_zero():
    assert gf.inv(0) == 0
    for a in range(1, 256):
        assert gf.mul(a, gf.inv(a)) == 1


def test_alpha_is_primitive():
    seen = {gf.alpha_power(k) for k in range(255)}
    assert len(seen) == 255 and 0 not in seen


@pytest.mark.parametrize("n", [17, 18, 100, 188, 204, 254, 255])
def test_codewords_have_zero_syndromes(n):
    rng = random.Random(n)
    codeword = rs.encode([rng.randrange(256) for _ in range(n - rs.PARITY)])
    assert len(codeword) == n
    assert rs.syndromes(codeword) == [0] * rs.PARITY
    assert all(gf.poly_eval(codeword, gf.alpha_power(k)) == 0 for k in range(rs.PARITY))


def test_horner_syndromes_match_direct_evaluation():
    rng = random.Random(7)
    word = [rng.randrange(256) for _ in range(204)]
    assert rs.syndromes(word) == [gf.poly_eval(word, gf.alpha_power(k)) for k in range(16)]


@pytest.mark.parametrize("n", [16, 256])
def test_lengths_outside_range_are_refused(n):
    with pytest.raises(ValueError):
        rs.encode([0] * (n - rs.PARITY))
