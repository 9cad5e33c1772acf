# -----------------------------------------------------------------------------
# test_decoder.py  LCC model against the independent Chase decoder
# -----------------------------------------------------------------------------

import random

import pytest

import chase_reference
import gen_cases
import gf
import lcc
import rs
import stream

N_EVAL_VALUES = [2, 3, 4, 5, 6, lcc.TEST_VECTORS]
LENGTHS = [17, 18, 100, 188, 204, 254, 255]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def hard_word(n, symbols):
    word = [0] * n
    for index, (hard, _, _) in enumerate(symbols):
        word[n - 1 - index] = hard
    return word


def mismatches(n, symbols):
    """Test vectors on which the LCC candidate and bounded-distance decoding disagree."""
    analysed = lcc.analyse(n, symbols)
    reference = chase_reference.chase_decode(n, symbols)
    hard = hard_word(n, symbols)
    found = []
    for t in range(lcc.TEST_VECTORS):
        candidate = analysed.candidates[t]
        expected = reference.decoded[t]
        if candidate.valid != (expected is not None):
            found.append((t, candidate.valid, expected is not None))
        elif candidate.valid and lcc.corrected_word(analysed.descriptor, candidate, hard) != expected:
            found.append((t, "word", "word"))
    return found


def expected_selection(analysed, reference, n_eval):
    passers = [t for t in reference.order if analysed.candidates[t].passed][:n_eval]
    return next((t for t in passers if reference.decoded[t] is not None), None)


def output_by_position(decoded):
    n = decoded.descriptor.n
    return [decoded.output[n - 1 - j] for j in range(n)]


# ----------------------------------------------------------------------------
# Random campaign
# ----------------------------------------------------------------------------

def uniform_errors(rng, n):
    channel = stream.Channel(rng, n, rel_low=rng.choice([0, 20, 40]))
    for j in rng.sample(range(n), min(n, rng.randrange(0, 15))):
        if rng.random() < 0.5:
            channel.soft_error(j, rng.randrange(0, 24), rng.random() < 0.6)
        else:
            channel.confident_error(j)
    return channel


def coarse_reliability(rng, n):
    channel = uniform_errors(rng, n)
    for j in range(n):
        channel.set_reliability(j, channel.rel[j] // 16 * 16)
    return channel


def designed_errors(rng, n):
    choices = [None, True, False]
    tree_errors = [rng.choice(choices) for _ in range(lcc.TREE_LEVELS)]
    r_room = n - lcc.LIST_SIZE
    return gen_cases.designed(rng, n, tree_errors, rng.randrange(0, 7),
                              min(r_room, rng.randrange(0, 10)))


def soft_errors(rng, n):
    return stream.soft_channel(rng, n, rng.randrange(0, 14))


CAMPAIGN_CODEWORDS = 300


@pytest.fixture(scope="module")
def campaign():
    rng = random.Random(0xC4A5E)
    makers = [uniform_errors, coarse_reliability, designed_errors, soft_errors]
    lengths = LENGTHS + [19, 24, 33, 64, 150, 200]
    runs = []
    for index in range(CAMPAIGN_CODEWORDS):
        n = rng.choice(lengths)
        channel = makers[index % len(makers)](rng, n)
        symbols = channel.symbols()
        runs.append((channel, lcc.analyse(n, symbols), chase_reference.chase_decode(n, symbols)))
    return runs


def test_campaign_covers_both_outcomes(campaign):
    valid = sum(candidate.valid for _, analysed, _ in campaign for candidate in analysed.candidates)
    total = len(campaign) * lcc.TEST_VECTORS
    assert total >= 4000
    assert 0.2 * total < valid < 0.8 * total


def test_every_test_vector_agrees_with_bounded_distance(campaign):
    failures = []
    for channel, analysed, reference in campaign:
        n = channel.n
        hard = hard_word(n, channel.symbols())
        for t in range(lcc.TEST_VECTORS):
            candidate = analysed.candidates[t]
            expected = reference.decoded[t]
            if candidate.valid != (expected is not None):
                failures.append((n, t, candidate.valid))
            elif candidate.valid:
                assert lcc.corrected_word(analysed.descriptor, candidate, hard) == expected
    assert failures == []


def test_reference_words_are_codewords_near_the_test_vector(campaign):
    for channel, analysed, reference in campaign:
        for t, word in enumerate(reference.decoded):
            if word is None:
                continue
            assert rs.syndromes(word) == [0] * rs.PARITY
            vector = lcc.test_vector_word(analysed.descriptor, t, hard_word(channel.n, channel.symbols()))
            assert sum(a != b for a, b in zip(word, vector)) <= rs.T


def test_list_and_rank_match_the_reference(campaign):
    for _, analysed, reference in campaign:
        assert [entry.pos for entry in analysed.descriptor.entries] == reference.least_reliable
        assert analysed.order == reference.order


def test_candidate_limit_takes_first_valid_of_first_passers(campaign):
    for channel, analysed, reference in campaign:
        for n_eval in N_EVAL_VALUES:
            decoded = lcc.select(analysed, n_eval)
            expected = expected_selection(analysed, reference, n_eval)
            if expected is None:
                assert decoded.fail
                assert decoded.output == [symbol[0] for symbol in channel.symbols()]
            else:
                assert decoded.chosen.t == expected
                assert output_by_position(decoded) == reference.decoded[expected]


def test_all_evaluators_equal_full_chase(campaign):
    for _, analysed, reference in campaign:
        decoded = lcc.select(analysed, lcc.TEST_VECTORS)
        assert (None if decoded.chosen is None else decoded.chosen.t) == reference.chosen


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def check_case(channel, n_eval=4):
    """Agreement on every test vector, and the decoded result."""
    symbols = channel.symbols()
    assert mismatches(channel.n, symbols) == []
    return lcc.decode(channel.n, symbols, n_eval)


def test_zero_errors_leave_word_unchanged():
    rng = random.Random(1)
    channel = gen_cases.designed(rng, 204)
    decoded = check_case(channel)
    assert decoded.reencoded.y_hard == [0] * lcc.LIST_SIZE
    assert not decoded.fail and decoded.chosen.t == 0 and decoded.corrected == 0
    assert output_by_position(decoded) == channel.codeword


@pytest.mark.parametrize("second_right", [False, True])
def test_r1_errors_at_common_point_and_tree_position(second_right):
    rng = random.Random(11 + second_right)
    channel = gen_cases.designed(rng, 204, tree_errors=[second_right], common_errors=1)
    decoded = check_case(channel)
    u_errors = sorted(channel.errors())
    assert set(u_errors) <= {entry.pos for entry in decoded.descriptor.entries}
    assert decoded.chosen.t == 0 and decoded.chosen.roots == u_errors
    assert output_by_position(decoded) == channel.codeword


def test_r1_errors_at_every_tree_level_and_common_points():
    rng = random.Random(13)
    channel = gen_cases.designed(rng, 204, tree_errors=[False] * 4, common_errors=4)
    decoded = check_case(channel)
    assert decoded.chosen.t == 0 and len(decoded.chosen.roots) == 8
    assert output_by_position(decoded) == channel.codeword


@pytest.mark.parametrize("seed", range(4))
def test_r2_eight_errors_in_r(seed):
    channel = gen_cases.designed(random.Random(20 + seed), 204, r_errors=8)
    decoded = check_case(channel)
    assert decoded.chosen.t == 0 and decoded.corrected == 8
    assert output_by_position(decoded) == channel.codeword


@pytest.mark.parametrize("tree_errors, common_errors, r_errors", [
    ([False, False], 2, 4),
    ([], 6, 2),
    ([False] * 4, 0, 4),
    ([None, False, None, False], 3, 3),
])
def test_r2_eight_errors_split_between_u_and_r(tree_errors, common_errors, r_errors):
    channel = gen_cases.designed(random.Random(30 + r_errors), 204, tree_errors,
                                 common_errors, r_errors)
    decoded = check_case(channel)
    assert decoded.chosen.t == 0 and decoded.corrected == 8
    assert output_by_position(decoded) == channel.codeword


@pytest.mark.parametrize("extra", [1, 2, 3, 4])
def test_r2_nine_to_twelve_errors_with_second_choices(extra):
    channel = gen_cases.designed(random.Random(40 + extra), 204,
                                 tree_errors=[True] * extra, r_errors=8)
    symbols = channel.symbols()
    assert mismatches(204, symbols) == []

    # only the vector with the right seconds at the erroneous levels is decodable
    wanted = sum(1 << (lcc.TREE_LEVELS - 1 - level) for level in range(extra))
    analysed = lcc.analyse(204, symbols)
    assert [t for t in range(16) if analysed.candidates[t].valid] == [wanted]
    decoded = lcc.select(analysed, lcc.TEST_VECTORS)
    assert decoded.chosen.t == wanted and decoded.corrected == 8 + extra
    assert output_by_position(decoded) == channel.codeword

    # three or four seconds rank 8th or later, past every accepted N_EVAL
    if extra >= 3:
        assert analysed.order.index(wanted) >= 7
        assert all(lcc.select(analysed, n_eval).fail for n_eval in range(2, 7))


def test_ten_errors_corrected_at_four_evaluators():
    channel = gen_cases.designed(random.Random(47), 204, tree_errors=[True, True],
                                 r_errors=8, tree_rels=[1, 2, 6, 9])
    analysed = lcc.analyse(204, channel.symbols())
    assert lcc.select(analysed, 3).fail
    decoded = lcc.select(analysed, 4)
    assert decoded.chosen.t == 12
    assert output_by_position(decoded) == channel.codeword


@pytest.mark.parametrize("r_errors", [9, 12, 40])
def test_uncorrectable_word_passes_unchanged(r_errors):
    channel = gen_cases.designed(random.Random(50 + r_errors), 204, r_errors=r_errors)
    symbols = channel.symbols()
    assert mismatches(204, symbols) == []
    assert chase_reference.chase_decode(204, symbols).chosen is None
    for n_eval in N_EVAL_VALUES:
        decoded = lcc.decode(204, symbols, n_eval)
        assert decoded.fail and decoded.corrected == 0
        assert decoded.output == [symbol[0] for symbol in symbols]


@pytest.mark.parametrize("n", LENGTHS)
def test_lengths(n):
    rng = random.Random(n)
    for total, tree_errors in [(0, []), (5, [False]), (8, [False, None, True]), (9, [True])]:
        channel = gen_cases.spread(rng, n, total, tree_errors)
        decoded = check_case(channel, n_eval=lcc.TEST_VECTORS)
        assert output_by_position(decoded) == channel.codeword


def test_zero_reliabilities_keep_arrival_order():
    channel = gen_cases.designed(random.Random(60), 100, r_errors=6, equal_rel=0)
    decoded = check_case(channel)
    assert [entry.pos for entry in decoded.descriptor.entries] == list(range(99, 83, -1))
    assert decoded.order == list(range(16))


# ----------------------------------------------------------------------------
# Deliberately wrong models
# ----------------------------------------------------------------------------

def test_comparison_catches_missing_column_multiplier(monkeypatch):
    channel = gen_cases.designed(random.Random(20), 204, r_errors=8)
    assert mismatches(204, channel.symbols()) == []

    correct = lcc.reencode

    # y without the alpha_i factor of the b = 0 code
    def without_multiplier(descriptor):
        reencoded = correct(descriptor)
        for index, entry in enumerate(descriptor.entries):
            reencoded.y_hard[index] = gf.mul(reencoded.y_hard[index], gf.inv(entry.locator))
        for level in range(lcc.TREE_LEVELS):
            locator = descriptor.entries[level].locator
            reencoded.y_second[level] = gf.mul(reencoded.y_second[level], gf.inv(locator))
        return reencoded

    monkeypatch.setattr(lcc, "reencode", without_multiplier)
    found = mismatches(204, channel.symbols())
    assert (0, False, True) in found


# ----------------------------------------------------------------------------
# Interpolation steps
# ----------------------------------------------------------------------------

def test_pivot_is_q0_on_equal_counters():
    node = lcc.Node()
    node.w0 = node.w1 = 3
    node.q[0] = [5, 1] + [0] * 10
    node.q[2] = [7] + [0] * 11
    d0, d1 = lcc.discrepancies(node, 0x02, 0x09)
    assert d0 and d1
    child = lcc.interpolate(node, 0x02, 0x09)
    assert (child.w0, child.w1) == (4, 3)
    assert child.q[0][:3] == [gf.mul(0x02, 5), gf.mul(0x02, 1) ^ 5, 1]


def test_pivot_is_the_only_nonzero_discrepancy():
    node = lcc.Node()
    node.w0, node.w1 = 2, 7
    node.q[0] = [0x02, 1] + [0] * 10      # vanishes at x = 2 with q01 = 0
    child = lcc.interpolate(node, 0x02, 0x05)
    assert (child.w0, child.w1) == (2, 8)


def test_zero_discrepancies_change_nothing():
    node = lcc.Node()
    node.q[0] = [0] * 12
    child = lcc.interpolate(node, 0x02, 0x00)
    assert child == node


def test_pivot_update_drops_coefficient_twelve():
    node = lcc.Node()
    node.q[0] = [0] * 11 + [1]
    node.q[2] = [0] * 12
    node.q[3] = [0] * 12
    child = lcc.interpolate(node, 0x03, 0x00)
    assert child.q[0] == [0] * 11 + [0x03]
    assert child.w0 == 1
