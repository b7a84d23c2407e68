# ============================================================================
# test_rs.py  Field arithmetic and RS(360,326) decoding
# ============================================================================
import random

import pytest

from model import gf, rs


def corrupt(codeword, rng, errors, erasures=0, erasure_values=True):
    positions = rng.sample(range(rs.N), errors + erasures)
    received = list(codeword)
    for position in positions[:errors]:
        received[position] ^= rng.randrange(1, 1024)
    if erasure_values:
        for position in positions[errors:]:
            received[position] ^= rng.randrange(0, 1024)
    return received, positions[:errors], positions[errors:]


def random_codeword(rng):
    return rs.encode([rng.randrange(1024) for _ in range(rs.K)])


# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------
def test_field_tables():
    assert gf.pow_alpha(1023) == 1
    assert gf.pow_alpha(10) == 0x009
    assert gf.mul(gf.pow_alpha(5), gf.pow_alpha(1020)) == gf.pow_alpha(2)
    assert gf.inv(0) == 0
    rng = random.Random(11)
    for _ in range(2000):
        a = rng.randrange(1024)
        b = rng.randrange(1024)
        assert gf.mul(a, b) == gf.mul_slow(a, b)
        if a:
            assert gf.mul(a, gf.inv(a)) == 1


# ----------------------------------------------------------------------------
# Encoder and syndromes
# ----------------------------------------------------------------------------
def test_generator_roots():
    assert len(rs.GENERATOR) == 35
    assert rs.GENERATOR[34] == 1
    for j in range(34):
        assert gf.poly_eval(rs.GENERATOR, gf.pow_alpha(j)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.pow_alpha(34)) != 0


def test_encoder_is_systematic():
    rng = random.Random(12)
    message = [rng.randrange(1024) for _ in range(rs.K)]
    codeword = rs.encode(message)
    assert codeword[:rs.K] == message
    assert rs.syndromes(codeword) == [0] * 34


def test_two_symbol_syndrome_update():
    rng = random.Random(13)
    received = [rng.randrange(1024) for _ in range(rs.N)]
    reference = rs.syndromes(received)
    for j in range(34):
        value = 0
        for index in range(0, rs.N, 2):
            value = (gf.mul(value, gf.pow_alpha(2 * j))
                     ^ gf.mul(received[index], gf.pow_alpha(j))
                     ^ received[index + 1])
        assert value == reference[j]


# ----------------------------------------------------------------------------
# Correctable patterns
# ----------------------------------------------------------------------------
def test_single_error_at_symbol_zero():
    codeword = random_codeword(random.Random(14))
    received = list(codeword)
    received[0] ^= 1
    result = rs.decode(received)
    assert result.solver.evaluator[0] == gf.pow_alpha(953)
    assert result.error_values == {0: 1}
    assert result.corrected == codeword
    assert result.corrected_count == 1


@pytest.mark.parametrize("errors", range(1, 18))
def test_random_errors_without_erasures(errors):
    rng = random.Random(100 + errors)
    for _ in range(3):
        codeword = random_codeword(rng)
        received, error_positions, _ = corrupt(codeword, rng, errors)
        result = rs.decode(received)
        assert result.failed is False
        assert result.corrected == codeword
        assert result.length == errors
        assert result.roots == sorted(error_positions)
        assert result.corrected_count == errors


def test_sixteen_erasures_nine_errors():
    rng = random.Random(200)
    for _ in range(8):
        codeword = random_codeword(rng)
        received, error_positions, erasure_positions = corrupt(codeword, rng, 9, 16)
        order = list(erasure_positions)
        rng.shuffle(order)
        result = rs.decode(received, [rs.locator(position) for position in order])
        changed = sum(1 for a, b in zip(received, codeword) if a != b)
        assert result.failed is False
        assert result.corrected == codeword
        assert result.length == 25
        assert result.solver.k == 0
        assert result.roots == sorted(error_positions + erasure_positions)
        assert result.corrected_count == changed


def test_erasures_with_correct_values():
    rng = random.Random(201)
    codeword = random_codeword(rng)
    positions = rng.sample(range(rs.N), 16)
    result = rs.decode(codeword, [rs.locator(position) for position in positions])
    assert result.failed is False
    assert result.corrected_count == 0
    assert result.roots == sorted(positions)


def test_error_values_match_classical_evaluator():
    rng = random.Random(202)
    for _ in range(20):
        codeword = random_codeword(rng)
        erasures = rng.randrange(17)
        errors = rng.randrange((34 - erasures) // 2 + 1)
        received, _, erasure_positions = corrupt(codeword, rng, errors, erasures)
        result = rs.decode(received, [rs.locator(position) for position in erasure_positions])
        product = gf.poly_mul(result.solver.locator, result.syndromes)
        assert product[34:59] == result.solver.evaluator
        low = product[:34]
        for position, value in result.error_values.items():
            x_inverse = rs.locator_inverse(position)
            classical = gf.mul(gf.poly_eval(low, x_inverse),
                               gf.inv(gf.poly_eval(rs.odd_part(result.solver.locator), x_inverse)))
            assert value == classical
        assert result.corrected == codeword


# ----------------------------------------------------------------------------
# Uncorrectable patterns
# ----------------------------------------------------------------------------
def test_nineteen_errors_fail():
    rng = random.Random(300)
    for _ in range(5):
        codeword = random_codeword(rng)
        received, _, _ = corrupt(codeword, rng, 19)
        result = rs.decode(received)
        assert result.failed is True
        assert result.failed_rules == "bc"
        assert result.length == 17
        assert result.corrected == received
        assert result.corrected_count == 0


def test_sixteen_erasures_ten_errors_fail():
    rng = random.Random(301)
    for _ in range(5):
        codeword = random_codeword(rng)
        received, _, erasure_positions = corrupt(codeword, rng, 10, 16)
        result = rs.decode(received, [rs.locator(position) for position in erasure_positions])
        assert result.failed is True
        assert result.failed_rules == "bc"
        assert result.corrected == received


def test_eighteen_errors_one_erasure_fail_length():
    rng = random.Random(302)
    codeword = random_codeword(rng)
    received, _, erasure_positions = corrupt(codeword, rng, 18, 1)
    result = rs.decode(received, [rs.locator(position) for position in erasure_positions])
    assert result.solver.k < 0
    assert result.failed_rules == "abc"


def test_partial_generator_word_fails_by_root_count_against_length():
    partial = rs.generator_poly(first_root=1, root_count=33)
    received = [0] * rs.N
    for degree, coefficient in enumerate(partial):
        received[rs.N - 1 - degree] = coefficient
    result = rs.decode(received)
    assert result.syndromes[0] != 0
    assert result.syndromes[1:] == [0] * 33
    assert result.length == 1
    assert result.degree == 0
    assert result.roots == []
    assert result.failed_rules == "c"
    assert result.corrected == received
