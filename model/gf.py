# -----------------------------------------------------------------------------
# gf.py  GF(2^8) arithmetic, x^8+x^4+x^3+x^2+1
# -----------------------------------------------------------------------------

PRIMITIVE = 0x11D
ALPHA = 0x02

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


# ----------------------------------------------------------------------------
# Field operations
# ----------------------------------------------------------------------------

def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    # The hardware defines the inverse of zero as zero.
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % 255]


def alpha_power(exponent):
    return EXP[exponent % 255]


# ----------------------------------------------------------------------------
# Polynomials, coefficient k at index k
# ----------------------------------------------------------------------------

def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_degree(coefficients):
    for k in range(len(coefficients) - 1, -1, -1):
        if coefficients[k]:
            return k
    return -1


def odd_part_eval(coefficients, x):
    result = 0
    x_power = x
    x_squared = mul(x, x)
    for k in range(1, len(coefficients), 2):
        result ^= mul(coefficients[k], x_power)
        x_power = mul(x_power, x_squared)
    return result
