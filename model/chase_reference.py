# -----------------------------------------------------------------------------
# chase_reference.py  Chase decoder with bounded-distance decoding per vector
# -----------------------------------------------------------------------------

# Shares only field arithmetic with the hardware model: its own syndromes,
# Berlekamp-Massey, Chien search and Forney, so that the two can be compared.

from dataclasses import dataclass

from gf import mul, inv, alpha_power

PARITY = 16
T = 8
LIST_SIZE = 16
TREE_LEVELS = 4


# ----------------------------------------------------------------------------
# Bounded-distance decoding
# ----------------------------------------------------------------------------

def _evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def _syndromes(word):
    return [_evaluate(word, alpha_power(k)) for k in range(PARITY)]


def _berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndromes[step]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], syndromes[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inv(previous_discrepancy))
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= mul(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def bounded_distance_decode(word):
    """Word indexed by position. Returns the decoded word, or None on failure."""
    n = len(word)
    syndromes = _syndromes(word)
    if not any(syndromes):
        return list(word)

    locator, length = _berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree != length or degree > T:
        return None

    # Chien search over the codeword's own positions only
    roots = [j for j in range(n) if _evaluate(locator, inv(alpha_power(j))) == 0]
    if len(roots) != degree:
        return None

    # Forney with first root alpha^0: e_j = X_j Omega(X_j^-1) / Lambda'(X_j^-1)
    omega = [0] * PARITY
    for i, a in enumerate(syndromes):
        for k, b in enumerate(locator):
            if i + k < PARITY:
                omega[i + k] ^= mul(a, b)
    derivative = [locator[k] if k % 2 == 1 else 0 for k in range(1, len(locator))]

    decoded = list(word)
    for j in roots:
        x = alpha_power(j)
        x_inverse = inv(x)
        value = mul(mul(x, _evaluate(omega, x_inverse)), inv(_evaluate(derivative, x_inverse)))
        decoded[j] ^= value
    return decoded


# ----------------------------------------------------------------------------
# Chase over the four least reliable positions
# ----------------------------------------------------------------------------

@dataclass
class ChaseResult:
    least_reliable: list      # 16 positions, least reliable first
    order: list               # test vectors by (cost, t)
    decoded: list             # per test vector: word by position or None
    chosen: int               # first decodable test vector in rank order, or None


def least_reliable_positions(n, symbols):
    ranked = sorted(range(n), key=lambda index: (symbols[index][2], index))
    return [n - 1 - index for index in ranked[:LIST_SIZE]]


def chase_decode(n, symbols):
    """symbols: n tuples (hard, second, rel) in arrival order."""
    hard = [0] * n
    second = [0] * n
    rel = [0] * n
    for index, (h, s, r) in enumerate(symbols):
        hard[n - 1 - index] = h
        second[n - 1 - index] = s
        rel[n - 1 - index] = r

    positions = least_reliable_positions(n, symbols)
    tree = positions[:TREE_LEVELS]

    decoded = []
    costs = []
    for t in range(1 << TREE_LEVELS):
        word = list(hard)
        total = 0
        for level, position in enumerate(tree):
            if t & (1 << (TREE_LEVELS - 1 - level)):
                word[position] = second[position]
                total += rel[position]
        decoded.append(bounded_distance_decode(word))
        costs.append(total)

    order = sorted(range(1 << TREE_LEVELS), key=lambda t: (costs[t], t))
    chosen = next((t for t in order if decoded[t] is not None), None)
    return ChaseResult(positions, order, decoded, chosen)
