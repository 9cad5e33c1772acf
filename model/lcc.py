# -----------------------------------------------------------------------------
# lcc.py  Bit-exact model of the low-complexity Chase decoder
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

import gf
import rs

LIST_SIZE = 16
TREE_LEVELS = 4
TEST_VECTORS = 1 << TREE_LEVELS
COEFFICIENTS = 12
EMPTY_RELIABILITY = 64
MAX_DEGREE = rs.T
FIRST_LEAF = TEST_VECTORS - 1
NODES = 2 * TEST_VECTORS - 1


# ----------------------------------------------------------------------------
# Input stage
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    pos: int
    locator: int
    hard: int
    second: int
    rel: int


@dataclass
class Descriptor:
    n: int
    syndromes: list
    entries: list


def input_stage(n, symbols):
    """symbols: n tuples (hard, second, rel) in arrival order."""
    syndromes = [0] * rs.PARITY
    slots = [Entry(0, 0, 0, 0, EMPTY_RELIABILITY) for _ in range(LIST_SIZE)]

    for index, (hard, second, rel) in enumerate(symbols):
        position = rs.arrival_to_position(n, index)

        for k in range(rs.PARITY):
            syndromes[k] = gf.mul(syndromes[k], gf.alpha_power(k)) ^ hard

        # strict compare with slot 15, inserted after every slot with rel <= new rel
        if rel < slots[LIST_SIZE - 1].rel:
            slot = 0
            while slots[slot].rel <= rel:
                slot += 1
            entry = Entry(position, gf.alpha_power(position), hard, second, rel)
            slots = slots[:slot] + [entry] + slots[slot:LIST_SIZE - 1]

    return Descriptor(n, syndromes, slots)


# ----------------------------------------------------------------------------
# Re-encoder
# ----------------------------------------------------------------------------

@dataclass
class Reencoded:
    erasure_locator: list     # Lambda, 17 coefficients
    evaluator: list           # Omega, 16 coefficients
    y_hard: list              # per list entry
    p: list                   # per list entry
    y_second: list            # tree entries 0..3
    lambda_x: list            # 17 coefficients, coefficient 16 is 1


def reencode(descriptor):
    entries = descriptor.entries

    erasure_locator = [1]
    for entry in entries:
        erasure_locator = gf.poly_mul(erasure_locator, [1, entry.locator])

    evaluator = gf.poly_mul(descriptor.syndromes, erasure_locator)[:rs.PARITY]

    y_hard = []
    p = []
    for entry in entries:
        x = entry.locator
        y_hard.append(_reversed_sum(evaluator, x, range(rs.PARITY)))
        p.append(_reversed_sum(erasure_locator, x, range(1, rs.PARITY, 2)))

    y_second = []
    for level in range(TREE_LEVELS):
        entry = entries[level]
        delta = entry.second ^ entry.hard
        y_second.append(y_hard[level] ^ gf.mul(delta, p[level]))

    lambda_x = list(reversed(erasure_locator))
    return Reencoded(erasure_locator, evaluator, y_hard, p, y_second, lambda_x)


def _reversed_sum(coefficients, x, indices):
    """sum over k in indices of c_k x^(15-k)."""
    total = 0
    for k in indices:
        total ^= gf.mul(coefficients[k], gf.power(x, rs.PARITY - 1 - k))
    return total


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

@dataclass
class Node:
    # polynomials q00, q01, q10, q11, 12 coefficients each
    q: list = field(default_factory=lambda: [
        [1] + [0] * (COEFFICIENTS - 1),
        [0] * COEFFICIENTS,
        [0] * COEFFICIENTS,
        [1] + [0] * (COEFFICIENTS - 1),
    ])
    w0: int = 0
    w1: int = -1

    def copy(self):
        return Node([list(poly) for poly in self.q], self.w0, self.w1)


@dataclass
class Point:
    x: int
    y: int
    y_second: int
    tree: bool


def discrepancies(node, x, y):
    d0 = gf.poly_eval(node.q[0], x) ^ gf.mul(y, gf.poly_eval(node.q[1], x))
    d1 = gf.poly_eval(node.q[2], x) ^ gf.mul(y, gf.poly_eval(node.q[3], x))
    return d0, d1


def interpolate(node, x, y):
    d = discrepancies(node, x, y)
    child = node.copy()
    if d[0] == 0 and d[1] == 0:
        return child

    # pivot: nonzero discrepancy and smaller counter, Q0 on a tie
    weights = (node.w0, node.w1)
    if d[0] != 0 and (d[1] == 0 or weights[0] <= weights[1]):
        pivot = 0
    else:
        pivot = 1
    other = 1 - pivot

    pivot_polys = node.q[2 * pivot:2 * pivot + 2]
    other_polys = node.q[2 * other:2 * other + 2]

    for half in range(2):
        child.q[2 * other + half] = [
            gf.mul(d[pivot], a) ^ gf.mul(d[other], b)
            for a, b in zip(other_polys[half], pivot_polys[half])
        ]

    # multiply by (x + x_i); coefficient 12 is dropped
    for half in range(2):
        poly = pivot_polys[half]
        child.q[2 * pivot + half] = [
            (poly[k - 1] if k > 0 else 0) ^ gf.mul(x, poly[k])
            for k in range(COEFFICIENTS)
        ]

    if pivot == 0:
        child.w0 += 1
    else:
        child.w1 += 1
    return child


def point_stream(descriptor, reencoded):
    points = []
    for index in range(TREE_LEVELS, LIST_SIZE):
        points.append(Point(descriptor.entries[index].locator, reencoded.y_hard[index], 0, False))
    for level in range(TREE_LEVELS):
        points.append(Point(descriptor.entries[level].locator, reencoded.y_hard[level],
                            reencoded.y_second[level], True))
    return points


def build_tree(points):
    """Nodes 0..30: node 0 after the common points, children 2k+1 (hard) and 2k+2 (second)."""
    common = [point for point in points if not point.tree]
    tree = [point for point in points if point.tree]

    root = Node()
    for point in common:
        root = interpolate(root, point.x, point.y)

    nodes = [None] * NODES
    nodes[0] = root
    for k in range(FIRST_LEAF):
        level = (k + 1).bit_length() - 1
        point = tree[level]
        nodes[2 * k + 1] = interpolate(nodes[k], point.x, point.y)
        nodes[2 * k + 2] = interpolate(nodes[k], point.x, point.y_second)
    return nodes


def leaf_node(t):
    return FIRST_LEAF + t


def leaf_uses_q1(node):
    return node.w1 < node.w0


def chosen_polynomials(node):
    if leaf_uses_q1(node):
        return node.q[2], node.q[3]
    return node.q[0], node.q[1]


# ----------------------------------------------------------------------------
# Ranking and root search
# ----------------------------------------------------------------------------

def second_chosen(t, level):
    return (t >> (TREE_LEVELS - 1 - level)) & 1 == 1


def cost(entries, t):
    return sum(entries[level].rel for level in range(TREE_LEVELS) if second_chosen(t, level))


def rank_order(entries):
    return sorted(range(TEST_VECTORS), key=lambda t: (cost(entries, t), t))


def degree_test(q0c, q1c):
    degree1 = gf.poly_degree(q1c)
    return degree1 >= 0 and gf.poly_degree(q0c) < degree1 <= MAX_DEGREE


@dataclass
class Candidate:
    t: int
    passed: bool
    valid: bool = False
    roots: list = field(default_factory=list)      # positions, ascending
    values: list = field(default_factory=list)     # error values at the roots


def evaluate_candidate(descriptor, reencoded, node, t):
    q0c, q1c = chosen_polynomials(node)
    candidate = Candidate(t, degree_test(q0c, q1c))
    if not candidate.passed:
        return candidate

    n = descriptor.n
    roots = [j for j in range(n) if gf.poly_eval(q1c, gf.alpha_power(j)) == 0]
    candidate.valid = len(roots) == gf.poly_degree(q1c)
    if not candidate.valid:
        return candidate

    entry_of = {entry.pos: index for index, entry in enumerate(descriptor.entries)}
    for j in roots:
        x = gf.alpha_power(j)
        odd0 = gf.odd_part_eval(q0c, x)
        odd1 = gf.odd_part_eval(q1c, x)
        lx = gf.poly_eval(reencoded.lambda_x, x)

        if lx != 0:
            g = gf.mul(x, gf.inv(lx))
            numerator = gf.poly_eval(q0c, x)
        else:
            index = entry_of[j]
            if index < TREE_LEVELS and second_chosen(t, index):
                y_tv = reencoded.y_second[index]
            else:
                y_tv = reencoded.y_hard[index]
            g = gf.mul(x, gf.inv(gf.odd_part_eval(reencoded.lambda_x, x)))
            numerator = odd0 ^ gf.mul(y_tv, odd1)

        candidate.roots.append(j)
        candidate.values.append(gf.mul(gf.mul(numerator, gf.inv(odd1)), g))
    return candidate


def test_vector_word(descriptor, t, hard_by_position):
    word = list(hard_by_position)
    for level in range(TREE_LEVELS):
        if second_chosen(t, level):
            entry = descriptor.entries[level]
            word[entry.pos] = entry.second
    return word


def corrected_word(descriptor, candidate, hard_by_position):
    word = test_vector_word(descriptor, candidate.t, hard_by_position)
    for j, value in zip(candidate.roots, candidate.values):
        word[j] ^= value
    return word


# ----------------------------------------------------------------------------
# Whole codeword
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    symbols: list
    descriptor: Descriptor
    reencoded: Reencoded
    points: list
    nodes: list
    order: list               # test vectors in rank order
    candidates: list          # per test vector, every leaf evaluated
    n_eval: int = 0
    loaded: list = field(default_factory=list)
    chosen: object = None     # Candidate or None
    output: list = field(default_factory=list)    # output bytes in arrival order
    fail: bool = True
    corrected: int = 0


def analyse(n, symbols):
    """Every step up to the evaluation of all 16 leaves; symbols in arrival order."""
    descriptor = input_stage(n, symbols)
    reencoded = reencode(descriptor)
    points = point_stream(descriptor, reencoded)
    nodes = build_tree(points)
    order = rank_order(descriptor.entries)
    candidates = [evaluate_candidate(descriptor, reencoded, nodes[leaf_node(t)], t)
                  for t in range(TEST_VECTORS)]
    return Decoded(list(symbols), descriptor, reencoded, points, nodes, order, candidates)


def select(analysed, n_eval):
    """The evaluators take the first n_eval degree-test passers in rank order."""
    n = analysed.descriptor.n
    loaded = [t for t in analysed.order if analysed.candidates[t].passed][:n_eval]
    chosen = next((analysed.candidates[t] for t in loaded if analysed.candidates[t].valid), None)

    hard_by_position = [0] * n
    for index, (hard, _, _) in enumerate(analysed.symbols):
        hard_by_position[rs.arrival_to_position(n, index)] = hard

    if chosen is None:
        word = hard_by_position
        corrected = 0
    else:
        word = corrected_word(analysed.descriptor, chosen, hard_by_position)
        corrected = sum(1 for a, b in zip(word, hard_by_position) if a != b)

    output = [word[rs.arrival_to_position(n, index)] for index in range(n)]
    return replace(analysed, n_eval=n_eval, loaded=loaded, chosen=chosen, output=output,
                   fail=chosen is None, corrected=corrected)


def decode(n, symbols, n_eval=4):
    return select(analyse(n, symbols), n_eval)
