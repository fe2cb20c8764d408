# ---------------------------------------------------------------
# rs.py  Reference RS(272,257) code over GF(2^10)
# ---------------------------------------------------------------

FIELD_BITS  = 10
FIELD_SIZE  = 1 << FIELD_BITS
PRIMITIVE   = 0x409
N           = 272
K           = 257
PARITY      = N - K
SYNDROMES   = PARITY
CORRECTABLE = 7

# Field tables
EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE

_value = 1
for _power in range(FIELD_SIZE - 1):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= PRIMITIVE
for _power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
    EXP[_power] = EXP[_power - (FIELD_SIZE - 1)]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^10)")
    return EXP[(FIELD_SIZE - 1) - LOG[a]]


def power(a, exponent):
    if a == 0:
        return 0 if exponent else 1
    return EXP[(LOG[a] * exponent) % (FIELD_SIZE - 1)]


def alpha(exponent):
    return EXP[exponent % (FIELD_SIZE - 1)]


# ---------------------------------------------------------------
# Polynomials, lowest coefficient first
# ---------------------------------------------------------------

def poly_multiply(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            result[i + j] ^= multiply(ai, bj)
    return result


def poly_evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


def generator():
    # g0..g15 of g(x) = prod (x - alpha^i), i = 0..14
    g = [1]
    for i in range(PARITY):
        g = poly_multiply(g, [alpha(i), 1])
    return g


GENERATOR = generator()


# ---------------------------------------------------------------
# Encoder: symbol index i is the coefficient of x^(271 - i)
# ---------------------------------------------------------------

def encode(message):
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ multiply(feedback, GENERATOR[j])
        remainder[0] = multiply(feedback, GENERATOR[0])
    return list(message) + [remainder[j] for j in range(PARITY - 1, -1, -1)]


def position_power(index):
    return N - 1 - index


def syndromes(word):
    result = []
    for j in range(SYNDROMES):
        root = alpha(j)
        value = 0
        for symbol in word:
            value = multiply(value, root) ^ symbol
        result.append(value)
    return result


def pattern_syndromes(errors):
    # Syndromes of an error pattern given as {index: value}
    result = []
    for j in range(SYNDROMES):
        value = 0
        for index, error in errors.items():
            value ^= multiply(error, alpha(j * position_power(index)))
        result.append(value)
    return result


# ---------------------------------------------------------------
# Decoder as the hardware decides
# ---------------------------------------------------------------

class Outcome:
    FAILED    = 0
    GOOD      = 1
    CORRECTED = 2


def berlekamp_massey(syndrome, steps):
    # Locator and register length after `steps` iterations
    locator  = [1]
    previous = [1]
    length   = 0
    shift    = 1
    scale    = 1
    for r in range(steps):
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= multiply(locator[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = multiply(discrepancy, inverse(scale))
        update = [0] * shift + [multiply(factor, c) for c in previous]
        candidate = [0] * max(len(locator), len(update))
        for i, c in enumerate(locator):
            candidate[i] ^= c
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= r:
            previous = locator
            length   = r + 1 - length
            scale    = discrepancy
            shift    = 1
        else:
            shift += 1
        locator = candidate
    return locator, length


def final_discrepancy(locator, length, syndrome):
    # Discrepancy of one more step, with S14
    r = SYNDROMES - 1
    value = syndrome[r]
    for i in range(1, length + 1):
        if i < len(locator):
            value ^= multiply(locator[i], syndrome[r - i])
    return value


def decode_syndromes(syndrome):
    # Outcome and the decoder's changes {index: value} for these syndromes
    if not any(syndrome):
        return Outcome.GOOD, {}

    locator, length = berlekamp_massey(syndrome, 2 * CORRECTABLE)
    if length > CORRECTABLE:
        return Outcome.FAILED, {}
    if final_discrepancy(locator, length, syndrome) != 0:
        return Outcome.FAILED, {}

    # Chien search over the 272 positions of the shortened code
    roots = []
    for index in range(N):
        x_inverse = alpha(-position_power(index))
        if poly_evaluate(locator, x_inverse) == 0:
            roots.append(index)
    if len(roots) != length:
        return Outcome.FAILED, {}

    # Forney, first root alpha^0: Y = X * Omega(1/X) / Lambda'(1/X)
    evaluator = poly_multiply(syndrome[:2 * CORRECTABLE], locator)[:2 * CORRECTABLE]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    changes = {}
    for index in roots:
        x = alpha(position_power(index))
        x_inverse = inverse(x)
        denominator = poly_evaluate(derivative, x_inverse)
        if denominator == 0:
            return Outcome.FAILED, {}
        value = multiply(multiply(x, poly_evaluate(evaluator, x_inverse)), inverse(denominator))
        if value == 0:
            return Outcome.FAILED, {}
        changes[index] = value
    return Outcome.CORRECTED, changes


def decode(word):
    # Outcome, corrected word (the input if failed) and the changes
    outcome, changes = decode_syndromes(syndromes(word))
    corrected = list(word)
    for index, value in changes.items():
        corrected[index] ^= value
    return outcome, corrected, changes


def decode_pattern(errors):
    # Outcome and changes for an error pattern added to any codeword
    return decode_syndromes(pattern_syndromes(errors))


def s14_word(positions):
    # Values of a word on 15 positions with S0..S13 = 0 and S14 != 0
    if len(positions) != PARITY:
        raise ValueError("need exactly %d positions" % PARITY)
    points = [alpha(position_power(index)) for index in positions]
    values = {}
    for k, point in enumerate(points):
        product = 1
        for m, other in enumerate(points):
            if m != k:
                product = multiply(product, point ^ other)
        values[positions[k]] = inverse(product)
    return values
