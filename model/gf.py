# ============================================================================
# gf.py  GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1
# ============================================================================

# ----------------------------------------------------------------------------
# Field constants
# ----------------------------------------------------------------------------
M          = 10
SIZE       = 1 << M
ORDER      = SIZE - 1
POLYNOMIAL = 0x409
ALPHA      = 0x002

# ----------------------------------------------------------------------------
# Log and antilog tables
# ----------------------------------------------------------------------------
EXP = [0] * (2 * ORDER)
LOG = [0] * SIZE

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & SIZE:
        value ^= POLYNOMIAL
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]
del value, power

if len(set(EXP[:ORDER])) != ORDER:
    raise ValueError("field polynomial is not primitive")


# ----------------------------------------------------------------------------
# Scalar operations
# ----------------------------------------------------------------------------
def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def pow_alpha(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


def inv(a):
    # Zero maps to zero, as the exponentiation a^1022 in hardware does
    if a == 0:
        return 0
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    return mul(a, inv(b))


def mul_slow(a, b):
    product = 0
    for bit in range(M):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * M - 2, M - 1, -1):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - M)
    return product


# ----------------------------------------------------------------------------
# Polynomials, lowest degree first
# ----------------------------------------------------------------------------
def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, coefficient_a in enumerate(a):
        if coefficient_a == 0:
            continue
        for j, coefficient_b in enumerate(b):
            product[i + j] ^= mul(coefficient_a, coefficient_b)
    return product


def poly_degree(coefficients):
    for index in range(len(coefficients) - 1, -1, -1):
        if coefficients[index]:
            return index
    return -1
