import math

SINE_SIZE = 128
SEED_SIZE = 256


def round_shift(value, shift):
    if shift <= 0:
        return value << (-shift)
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, bits, signed=True):
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _sine_entry(index):
    exact = 1024.0 * math.sin((2 * index + 1) * math.pi / 512.0)
    nearest = math.floor(exact + 0.5)
    assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    return nearest


SINE_TABLE = [_sine_entry(i) for i in range(SINE_SIZE)]


def _seed_entry(index):
    numerator = (1 << 15) * 512
    denominator = 512 + 2 * index + 1
    return (2 * numerator + denominator) // (2 * denominator)


SEED_TABLE = [_seed_entry(i) for i in range(SEED_SIZE)]


# cos/sin lookup, Q1.10

def sincos_phi(code):
    quadrant = (code >> 7) & 3
    index = code & 127
    base_sin = SINE_TABLE[index]
    base_cos = SINE_TABLE[127 - index]
    if quadrant == 0:
        return base_cos, base_sin
    if quadrant == 1:
        return -base_sin, base_cos
    if quadrant == 2:
        return -base_cos, -base_sin
    return base_sin, -base_cos


def sincos_psi(code):
    return SINE_TABLE[127 - code], SINE_TABLE[code]


def rotate(a, b, cos, sin):
    x = cos * a - sin * b
    y = sin * a + cos * b
    return saturate(round_shift(x, 10), 12), saturate(round_shift(y, 10), 12)


def tone_angles(word):
    return {
        "phi11": word & 0x1FF,
        "phi21": (word >> 9) & 0x1FF,
        "phi31": (word >> 18) & 0x1FF,
        "psi21": (word >> 27) & 0x7F,
        "psi31": (word >> 34) & 0x7F,
        "psi41": (word >> 41) & 0x7F,
        "weight": (word >> 48) & 0xFFFF,
    }


def reconstruct(word):
    """Tone word -> four complex elements [(re, im)] in Q1.10.

    Rotation order, one per loop pass: psi41 on (e0, e3), psi31 on (e0, e2),
    psi21 on (e0, e1), then phi11, phi21, phi31 on (re, im) of e0, e1, e2.
    """
    angles = tone_angles(word)
    re = [1024, 0, 0, 0]
    im = [0, 0, 0, 0]
    for name, other in (("psi41", 3), ("psi31", 2), ("psi21", 1)):
        cos, sin = sincos_psi(angles[name])
        re[0], re[other] = rotate(re[0], re[other], cos, sin)
    for element, name in enumerate(("phi11", "phi21", "phi31")):
        cos, sin = sincos_phi(angles[name])
        re[element], im[element] = rotate(re[element], im[element], cos, sin)
    return list(zip(re, im))


def vector_word(elements, weight, tone, station):
    word = 0
    for position, (re, im) in enumerate(elements):
        word |= to_unsigned(re, 12) << (24 * position)
        word |= to_unsigned(im, 12) << (24 * position + 12)
    word |= (weight & 0xFFFF) << 96
    word |= (tone & 63) << 112
    word |= (station & 7) << 118
    return word


def unpack_vector(word):
    elements = []
    for position in range(4):
        re = to_signed(word >> (24 * position), 12)
        im = to_signed(word >> (24 * position + 12), 12)
        elements.append((re, im))
    weight = (word >> 96) & 0xFFFF
    return elements, weight


# Gram entries, Q8.7

GRAM_ONE = 128
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def inner_product(first, second):
    """conj(first) . second, exact, units of 2^-20."""
    real = 0
    imag = 0
    for (ar, ai), (br, bi) in zip(first, second):
        real += ar * br + ai * bi
        imag += ar * bi - ai * br
    return real, imag


def weight_product(weight_i, weight_j):
    return saturate(round_shift(weight_i * weight_j, 16), 16, signed=False)


def scale_entry(product, weights):
    narrow = saturate(round_shift(product, 6), 16)
    return saturate(round_shift(narrow * weights, 15), 16)


def gram_tone(vectors, weights):
    """vectors: one to four lists of elements; weights: Q4.12.

    Returns (diagonal[4], off[6] as (re, im)) in Q8.7, padded with a unit
    diagonal for missing users.
    """
    size = len(vectors)
    diagonal = []
    for user in range(4):
        if user >= size:
            diagonal.append(GRAM_ONE)
            continue
        real, _ = inner_product(vectors[user], vectors[user])
        weights_ij = weight_product(weights[user], weights[user])
        diagonal.append(scale_entry(real, weights_ij))
    off = []
    for i, j in OFF_DIAGONAL:
        if j >= size:
            off.append((0, 0))
            continue
        real, imag = inner_product(vectors[i], vectors[j])
        weights_ij = weight_product(weights[i], weights[j])
        off.append((scale_entry(real, weights_ij), scale_entry(imag, weights_ij)))
    return diagonal, off


def gram_words(diagonal, off):
    words = [0, 0, 0, 0]
    for position, value in enumerate(diagonal):
        words[0] |= to_unsigned(value, 16) << (16 * position)
    for index, (re, im) in enumerate(off):
        word = 1 + index // 2
        lane = index % 2
        words[word] |= to_unsigned(re, 16) << (32 * lane)
        words[word] |= to_unsigned(im, 16) << (32 * lane + 16)
    return words


def unpack_gram(words):
    diagonal = [to_signed(words[0] >> (16 * p), 16) for p in range(4)]
    off = []
    for index in range(6):
        word = words[1 + index // 2]
        lane = index % 2
        re = to_signed(word >> (32 * lane), 16)
        im = to_signed(word >> (32 * lane + 16), 16)
        off.append((re, im))
    return diagonal, off


# reciprocal: normalize, seed, one Newton step

ENTRY_BITS = 20
ENTRY_FRACTION = 11
FACTOR_BITS = 20
FACTOR_FRACTION = 12
SQUARE_LIMIT = (1 << 26) - 1
INVERSE_LIMIT = (1 << 32) - 1


def reciprocal_mantissa(mantissa):
    """mantissa: 16 bits with bit 15 set (Q1.15 in [1, 2)); returns Q1.15."""
    assert mantissa >> 15 == 1 and mantissa < (1 << 16)
    seed = SEED_TABLE[(mantissa >> 7) & 0xFF]
    error = (1 << 31) - mantissa * seed
    correction = round_shift(error, 15)
    return saturate(round_shift(seed * correction, 15), 16, signed=False)


def normalize(value):
    """value > 0 -> (mantissa with bit 15 set, length) with
    value ~ mantissa * 2^(length - 16), rounded to 16 bits."""
    length = value.bit_length()
    if length > 16:
        mantissa = round_shift(value, length - 16)
        if mantissa >> 16:
            mantissa >>= 1
            length += 1
    else:
        mantissa = value << (16 - length)
    return mantissa, length


def pivot_reciprocal(pivot):
    """pivot: Q8.11, clamped to one LSB when not positive.

    Returns (mantissa, exponent) with 1/pivot = mantissa * 2^-15 * 2^-exponent.
    """
    if pivot < 1:
        pivot = 1
    mantissa, length = normalize(pivot)
    return reciprocal_mantissa(mantissa), length - 12


def multiplier(entry, mantissa, exponent):
    """entry Q8.11 times 1/pivot, as Q7.12."""
    return saturate(round_shift(entry * mantissa, 14 + exponent), FACTOR_BITS)


def complex_multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def schur_entry(entry, factor, row):
    """entry - conj(factor) * row; entry, row Q8.11 complex, factor Q7.12."""
    real = (entry[0] << 12) - (factor[0] * row[0] + factor[1] * row[1])
    imag = (entry[1] << 12) - (factor[0] * row[1] - factor[1] * row[0])
    return (saturate(round_shift(real, 12), ENTRY_BITS),
            saturate(round_shift(imag, 12), ENTRY_BITS))


def schur_diagonal(entry, factor, row):
    real = (entry << 12) - (factor[0] * row[0] + factor[1] * row[1])
    return saturate(round_shift(real, 12), ENTRY_BITS)


def _negate(value):
    return saturate(-value[0], FACTOR_BITS), saturate(-value[1], FACTOR_BITS)


def _combine(terms):
    real = sum(term[0] for term in terms)
    imag = sum(term[1] for term in terms)
    return (saturate(round_shift(real, 12), FACTOR_BITS),
            saturate(round_shift(imag, 12), FACTOR_BITS))


def _widen(value):
    return value[0] << 12, value[1] << 12


def _minus(value):
    return -value[0], -value[1]


def factorize(diagonal, off):
    """LDL of the Hermitian 4x4 Gram matrix (Q8.7 in).

    Returns the pivot reciprocals [(mantissa, exponent)] and the factors
    {(pivot, j): (re, im)} of the unit upper triangle, Q7.12.
    """
    matrix = {}
    for user in range(4):
        matrix[(user, user)] = (diagonal[user] << 4, 0)
    for (i, j), value in zip(OFF_DIAGONAL, off):
        matrix[(i, j)] = (value[0] << 4, value[1] << 4)
    reciprocals = []
    factors = {}
    for pivot in range(4):
        mantissa, exponent = pivot_reciprocal(matrix[(pivot, pivot)][0])
        reciprocals.append((mantissa, exponent))
        for j in range(pivot + 1, 4):
            entry = matrix[(pivot, j)]
            factors[(pivot, j)] = (multiplier(entry[0], mantissa, exponent),
                                   multiplier(entry[1], mantissa, exponent))
        for i in range(pivot + 1, 4):
            for j in range(i, 4):
                factor = factors[(pivot, i)]
                row = matrix[(pivot, j)]
                if i == j:
                    matrix[(i, i)] = (schur_diagonal(matrix[(i, i)][0], factor, row), 0)
                else:
                    matrix[(i, j)] = schur_entry(matrix[(i, j)], factor, row)
    return reciprocals, factors


def inverse_factors(factors):
    """Strict upper triangle of the inverse of the unit upper factor, Q7.12."""
    f = factors
    x = {}
    x[(2, 3)] = _negate(f[(2, 3)])
    x[(1, 2)] = _negate(f[(1, 2)])
    x[(1, 3)] = _combine([_minus(_widen(f[(1, 3)])),
                          complex_multiply(f[(1, 2)], f[(2, 3)])])
    x[(0, 1)] = _negate(f[(0, 1)])
    x[(0, 2)] = _combine([_minus(_widen(f[(0, 2)])),
                          complex_multiply(f[(0, 1)], f[(1, 2)])])
    x[(0, 3)] = _combine([_minus(_widen(f[(0, 3)])),
                          complex_multiply(f[(0, 1)], f[(1, 3)]),
                          _minus(complex_multiply(x[(0, 2)], f[(2, 3)]))])
    return x


def inverse_diagonal(reciprocals, inverse):
    """Diagonal of the inverse Gram matrix, unsigned, units of 2^-22."""
    totals = []
    for user in range(4):
        mantissa, exponent = reciprocals[user]
        total = min(round_shift(mantissa, exponent - 7), INVERSE_LIMIT)
        for later in range(user + 1, 4):
            value = inverse[(user, later)]
            square = value[0] * value[0] + value[1] * value[1]
            square = min(round_shift(square, 8), SQUARE_LIMIT)
            later_mantissa, later_exponent = reciprocals[later]
            term = round_shift(square * later_mantissa, 9 + later_exponent)
            total += min(term, INVERSE_LIMIT)
        totals.append(min(total, INVERSE_LIMIT))
    return totals


def snr_from_inverse(total):
    """total: diagonal of the inverse, units of 2^-22, > 0; returns Q8.8."""
    mantissa, length = normalize(total)
    value = reciprocal_mantissa(mantissa)
    return saturate(round_shift(value, length - 16), 16, signed=False)


def invert_tone(diagonal, off):
    """Per-tone zero-forcing SNR of each user, unsigned Q8.8."""
    reciprocals, factors = factorize(diagonal, off)
    inverse = inverse_factors(factors)
    return [snr_from_inverse(total) for total in inverse_diagonal(reciprocals, inverse)]


def reduce_user(snrs):
    """64 per-tone SNRs of one user -> (mean, minimum), Q8.8."""
    return round_shift(sum(snrs), 6), min(snrs)
