# ============================================================================
# rs.py  RS(360,326) encoder and errors-and-erasures decoder
# ============================================================================
from dataclasses import dataclass, field

from . import gf

# ----------------------------------------------------------------------------
# Code constants
# ----------------------------------------------------------------------------
N               = 360
K               = 326
PARITY          = N - K
MAX_ERASURES    = 16
ELEMENTS        = 60
TOP_ELEMENT     = ELEMENTS - 1
LOCATOR_TERMS   = 26
EVALUATOR_TERMS = 25
LOCATOR_BASE    = ELEMENTS - 1 - PARITY


def locator(position):
    return gf.pow_alpha(N - 1 - position)


def locator_inverse(position):
    return gf.pow_alpha(position - (N - 1))


# ----------------------------------------------------------------------------
# Generator and systematic encoder
# ----------------------------------------------------------------------------
def generator_poly(first_root=0, root_count=PARITY):
    generator = [1]
    for j in range(first_root, first_root + root_count):
        generator = gf.poly_mul(generator, [gf.pow_alpha(j), 1])
    return generator


GENERATOR = generator_poly()


def encode(message):
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)

    # Long division by the monic generator, highest degree first
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY):
                remainder[index] ^= gf.mul(feedback, GENERATOR[PARITY - 1 - index])
    return list(message) + remainder


# ----------------------------------------------------------------------------
# Syndromes
# ----------------------------------------------------------------------------
def syndromes(received):
    values = [0] * PARITY
    for j in range(PARITY):
        root = gf.pow_alpha(j)
        accumulator = 0
        for symbol in received:
            accumulator = gf.mul(accumulator, root) ^ symbol
        values[j] = accumulator
    return values


# ----------------------------------------------------------------------------
# Key-equation solver, reformulated inversionless Berlekamp-Massey
# ----------------------------------------------------------------------------
@dataclass
class SolverResult:
    delta:     list
    k:         int
    gamma:     int
    erasures:  int
    length:    int
    locator:   list
    evaluator: list


def solve(syndrome_values, erasure_locators):
    if len(erasure_locators) > MAX_ERASURES:
        raise ValueError("at most %d erasures" % MAX_ERASURES)

    # Load
    delta = list(syndrome_values) + [0] * (ELEMENTS - PARITY)
    delta[TOP_ELEMENT] = 1
    theta = list(delta)
    gamma = 1
    k = 0

    # Iterations 1..34, erasure entries first
    for iteration in range(1, PARITY + 1):
        shifted = delta[1:] + [0]
        if iteration <= len(erasure_locators):
            x = erasure_locators[iteration - 1]
            delta = [shifted[i] ^ gf.mul(x, delta[i]) for i in range(ELEMENTS)]
            theta = list(delta)
            continue
        delta_0 = delta[0]
        new_delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(delta_0, theta[i]) for i in range(ELEMENTS)]
        if delta_0 != 0 and k >= 0:
            theta = shifted
            gamma = delta_0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta

    # Result
    erasure_count = len(erasure_locators)
    length = (PARITY + erasure_count - k) // 2
    return SolverResult(
        delta=delta,
        k=k,
        gamma=gamma,
        erasures=erasure_count,
        length=length,
        locator=delta[LOCATOR_BASE:LOCATOR_BASE + LOCATOR_TERMS],
        evaluator=delta[0:EVALUATOR_TERMS],
    )


# ----------------------------------------------------------------------------
# Root count, decision and Forney correction
# ----------------------------------------------------------------------------
def odd_part(coefficients):
    return [c if index % 2 else 0 for index, c in enumerate(coefficients)]


def error_value(evaluator, locator_poly, position):
    x_inverse = locator_inverse(position)
    numerator = gf.mul(gf.pow_alpha(-PARITY * (N - 1 - position)), gf.poly_eval(evaluator, x_inverse))
    return gf.mul(numerator, gf.inv(gf.poly_eval(odd_part(locator_poly), x_inverse)))


@dataclass
class DecodeResult:
    corrected:       list
    failed:          bool
    failed_rules:    str
    erasures:        int
    corrected_count: int
    roots:           list
    degree:          int
    length:          int
    syndromes:       list
    solver:          SolverResult
    error_values:    dict = field(default_factory=dict)


def decode(received, erasure_locators=()):
    syndrome_values = syndromes(received)
    result = solve(syndrome_values, list(erasure_locators))
    locator_poly = result.locator
    erasure_count = len(erasure_locators)

    # Root count over the 360 positions
    roots = [i for i in range(N) if gf.poly_eval(locator_poly, locator_inverse(i)) == 0]
    degree = gf.poly_degree(locator_poly)

    # Decision rules
    rules = ""
    if 2 * result.length > PARITY + erasure_count:
        rules += "a"
    if len(roots) != degree:
        rules += "b"
    if len(roots) != result.length:
        rules += "c"
    failed = rules != ""

    # Forney
    corrected = list(received)
    values = {}
    if not failed:
        for position in roots:
            value = error_value(result.evaluator, locator_poly, position)
            values[position] = value
            corrected[position] ^= value
    corrected_count = sum(1 for value in values.values() if value)

    return DecodeResult(
        corrected=corrected,
        failed=failed,
        failed_rules=rules,
        erasures=erasure_count,
        corrected_count=corrected_count,
        roots=roots,
        degree=degree,
        length=result.length,
        syndromes=syndrome_values,
        solver=result,
        error_values=values,
    )
