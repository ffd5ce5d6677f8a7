import math
import random

import numpy as np
import pytest

from model import mug_arith as arith
from model import mug_model as model
from model.gen_cases import extreme_reports, random_reports


def random_word(generator, lowest_weight=0x0400):
    word = generator.getrandbits(48)
    return word | generator.randrange(lowest_weight, 0x10000) << 48


def gram_matrix(diagonal, off):
    matrix = np.zeros((4, 4), complex)
    for user in range(4):
        matrix[user, user] = diagonal[user] / 128
    for (i, j), (real, imag) in zip(arith.OFF_DIAGONAL, off):
        matrix[i, j] = complex(real, imag) / 128
        matrix[j, i] = complex(real, -imag) / 128
    return matrix


@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3),
    (-5, 1, -3),
    (3, 1, 2),
    (-3, 1, -2),
    (6, 2, 2),
    (-6, 2, -2),
    (5, 2, 1),
    (-5, 2, -1),
    (-7, 2, -2),
    (0, 4, 0),
    (3, 0, 3),
    (3, -2, 12),
])
def test_round_shift(value, shift, expected):
    assert arith.round_shift(value, shift) == expected


@pytest.mark.parametrize("value, bits, signed, expected", [
    (2047, 12, True, 2047),
    (2048, 12, True, 2047),
    (-2048, 12, True, -2048),
    (-2049, 12, True, -2048),
    (-1, 16, False, 0),
    (65535, 16, False, 65535),
    (70000, 16, False, 65535),
])
def test_saturate(value, bits, signed, expected):
    assert arith.saturate(value, bits, signed) == expected


def test_rotation_rounds_and_saturates():
    assert arith.rotate(1, 0, 512, 512) == (1, 1)
    assert arith.rotate(-1, 0, 512, 512) == (-1, -1)
    assert arith.rotate(2047, 2047, 1024, 1024) == (0, 2047)
    assert arith.rotate(-2048, -2048, 1024, 1024) == (0, -2048)


def test_gram_scaling_hand_cases():
    assert arith.weight_product(0xFFFF, 0xFFFF) == 65534
    assert arith.weight_product(0x1000, 0x1000) == 256
    assert arith.weight_product(0x8000, 1) == 1
    assert arith.weight_product(0x7FFF, 1) == 0
    assert arith.scale_entry(1 << 20, 256) == 128
    assert arith.scale_entry(1 << 20, 0xFFFF) == 32767
    assert arith.scale_entry(-(1 << 20), 0xFFFF) == -32768
    assert arith.scale_entry(4064, 256) == 1
    assert arith.scale_entry(4063, 256) == 0
    assert arith.scale_entry(-4064, 256) == -1


def test_normalize():
    assert arith.normalize(1) == (0x8000, 1)
    assert arith.normalize(0xFFFF) == (0xFFFF, 16)
    assert arith.normalize(0x1FFFF) == (0x8000, 18)
    assert arith.normalize(0x2FFFF) == (0xC000, 18)


def test_reduction_hand_case():
    assert arith.reduce_user([1] * 32 + [2] * 32) == (2, 1)
    assert arith.reduce_user([0] * 63 + [32]) == (1, 0)
    assert arith.reduce_user([0] * 63 + [31]) == (0, 0)


def test_sine_table():
    assert len(arith.SINE_TABLE) == 128
    assert arith.SINE_TABLE[0] == 6
    assert arith.SINE_TABLE[127] == 1024
    assert all(low <= high for low, high in zip(arith.SINE_TABLE, arith.SINE_TABLE[1:]))
    for index in range(128):
        exact = 1024 * math.sin((2 * index + 1) * math.pi / 512)
        assert abs(arith.SINE_TABLE[index] - exact) <= 0.5


def test_phi_symmetry():
    for code in range(512):
        cos, sin = arith.sincos_phi(code)
        angle = (2 * code + 1) * math.pi / 512
        assert abs(cos - 1024 * math.cos(angle)) <= 0.5
        assert abs(sin - 1024 * math.sin(angle)) <= 0.5
        assert arith.sincos_phi((code + 256) % 512) == (-cos, -sin)
        assert arith.sincos_phi((code + 128) % 512) == (-sin, cos)
        assert arith.sincos_phi(511 - code) == (cos, -sin)
    for code in range(128):
        cos, sin = arith.sincos_psi(code)
        assert (cos, sin) == arith.sincos_phi(code)
        assert arith.sincos_psi(127 - code) == (sin, cos)


def test_seed_table():
    assert len(arith.SEED_TABLE) == 256
    assert arith.SEED_TABLE[0] == 32704
    assert arith.SEED_TABLE[255] == 16400
    for index, seed in enumerate(arith.SEED_TABLE):
        assert abs(seed - (1 << 24) / (513 + 2 * index)) <= 0.5


def test_reciprocal_mantissa():
    # the seed is within 2^-9 and one Newton step squares that, so the
    # error is set by the two roundings, measured at 1.02 LSB
    worst = 0.0
    for mantissa in range(1 << 15, 1 << 16):
        error = abs(arith.reciprocal_mantissa(mantissa) - (1 << 30) / mantissa)
        worst = max(worst, error)
    assert worst <= 1.5


def test_reconstruction_norm():
    generator = random.Random(3)
    words = [random_word(generator) for _ in range(5000)]
    words += [word for station in extreme_reports(5) for word in station]
    for word in words:
        elements = arith.reconstruct(word)
        norm = sum(re * re + im * im for re, im in elements) / (1 << 20)
        assert abs(norm - 1.0) <= 0.01


def test_vector_word_round_trip():
    generator = random.Random(4)
    for tone in range(64):
        word = random_word(generator)
        elements = arith.reconstruct(word)
        vector = arith.vector_word(elements, word >> 48, tone, 5)
        assert arith.unpack_vector(vector) == (elements, word >> 48)
        assert (vector >> 112) & 63 == tone
        assert (vector >> 118) & 7 == 5
        assert vector >> 121 == 0


def test_gram_against_float():
    # bound: 1 LSB from the Q1.14 product at full weight, 0.25 LSB from the
    # weight product and 0.5 LSB from the last rounding
    generator = random.Random(5)
    for _ in range(2000):
        size = generator.randrange(1, 5)
        words = [random_word(generator) for _ in range(size)]
        vectors = [arith.reconstruct(word) for word in words]
        weights = [word >> 48 for word in words]
        diagonal, off = arith.gram_tone(vectors, weights)
        values = np.array([[complex(re, im) / 1024 for re, im in vector] for vector in vectors])
        scale = np.array(weights) / 4096
        exact = np.conj(values) @ values.T * np.outer(scale, scale) * 128
        exact = np.clip(exact.real, -32768, 32767) + 1j * np.clip(exact.imag, -32768, 32767)
        for user in range(4):
            if user < size:
                assert abs(diagonal[user] - exact[user, user].real) <= 1.76
            else:
                assert diagonal[user] == 128
        for (i, j), (real, imag) in zip(arith.OFF_DIAGONAL, off):
            if j < size:
                assert abs(real - exact[i, j].real) <= 1.76
                assert abs(imag - exact[i, j].imag) <= 1.76
            else:
                assert (real, imag) == (0, 0)


def test_gram_words_round_trip():
    generator = random.Random(6)
    for _ in range(200):
        diagonal = [generator.randrange(-32768, 32768) for _ in range(4)]
        off = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(6)]
        assert arith.unpack_gram(arith.gram_words(diagonal, off)) == (diagonal, off)


def test_inversion_against_float():
    # groups with every weight at 0 dB or more whose normalized Gram matrix
    # has a condition number of 10 or less, where the worst error measured
    # by model/precision.py is 0.38 %
    generator = random.Random(7)
    groups = 0
    while groups < 40:
        words = [random_word(generator, 0x1000) for _ in range(4)]
        vectors = [arith.reconstruct(word) for word in words]
        diagonal, off = arith.gram_tone(vectors, [word >> 48 for word in words])
        matrix = gram_matrix(diagonal, off)
        if np.linalg.eigvalsh(matrix).min() <= 0:
            continue
        scale = np.diag(1 / np.sqrt(np.diag(matrix).real))
        if np.linalg.cond(scale @ matrix @ scale) > 10:
            continue
        groups += 1
        expected = 1 / np.diag(np.linalg.inv(matrix)).real
        for user, snr in enumerate(arith.invert_tone(diagonal, off)):
            if 1 <= expected[user] < 255:
                assert abs(snr / 256 - expected[user]) <= 0.01 * expected[user]


def test_singular_group():
    reports = extreme_reports(5)
    same = random_reports(9)[2]
    for words in (reports[0], reports[1], same):
        vectors = model.station_vectors(0, words)
        for group in ([vectors, vectors], [vectors, vectors, vectors]):
            for snrs in model.group_tone_snrs(group):
                assert max(snrs[:len(group)]) <= 1


def test_unit_padding():
    vectors = model.station_vectors(0, random_reports(9)[4])
    for snrs in model.group_tone_snrs([vectors]):
        assert snrs[1:] == [256, 256, 256]
