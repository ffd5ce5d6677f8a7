import argparse
import random

import numpy as np

from model import mug_arith as arith
from model.gen_cases import tone_word, weight_from_db

BANDS = (("1/16 to 1", 1 / 16, 1), ("1 to 16", 1, 16), ("16 to 255", 16, 255), ("1/16 to 255", 1 / 16, 255))


def random_group(generator, lowest_level):
    words = []
    for _ in range(4):
        phi = [generator.randrange(512) for _ in range(3)]
        psi = [generator.randrange(128) for _ in range(3)]
        words.append(tone_word(phi, psi, weight_from_db(generator.uniform(lowest_level, 24.0))))
    return words


def gram_matrix(diagonal, off):
    matrix = np.zeros((4, 4), complex)
    for user in range(4):
        matrix[user, user] = diagonal[user] / 128
    for (i, j), (real, imag) in zip(arith.OFF_DIAGONAL, off):
        matrix[i, j] = complex(real, imag) / 128
        matrix[j, i] = complex(real, -imag) / 128
    return matrix


def measure(groups, seed, lowest_level):
    """Relative SNR errors against float inversion of the quantized Gram matrix."""
    generator = random.Random(seed)
    samples = []
    indefinite = 0
    for _ in range(groups):
        words = random_group(generator, lowest_level)
        vectors = [arith.reconstruct(word) for word in words]
        diagonal, off = arith.gram_tone(vectors, [word >> 48 for word in words])
        matrix = gram_matrix(diagonal, off)

        # rounding can leave the Gram matrix of a weak user indefinite, and
        # float inversion then has no meaning, so such groups are counted only
        if np.linalg.eigvalsh(matrix).min() <= 0:
            indefinite += 1
            continue

        scale = np.diag(1 / np.sqrt(np.diag(matrix).real))
        condition = np.linalg.cond(scale @ matrix @ scale)
        expected = 1 / np.diag(np.linalg.inv(matrix)).real
        for user, snr in enumerate(arith.invert_tone(diagonal, off)):
            error = abs(snr / 256 - expected[user]) / expected[user]
            samples.append((expected[user], condition, error))
    return np.array(samples), indefinite


def table_row(label, errors):
    if len(errors) == 0:
        return f"{label:<34}  {0:>6}"
    median = 100 * np.median(errors)
    high = 100 * np.percentile(errors, 90)
    worst = 100 * np.max(errors)
    return f"{label:<34}  {len(errors):>6}  {median:>8.3f}  {high:>8.3f}  {worst:>8.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lowest-level", type=float, default=-12.0, help="lowest weight in dB")
    options = parser.parse_args()

    samples, indefinite = measure(options.groups, options.seed, options.lowest_level)
    rule = f"{'=' * 34}  {'=' * 6}  {'=' * 8}  {'=' * 8}  {'=' * 8}"
    print(f"{options.groups} groups, {indefinite} with an indefinite quantized Gram matrix left out")
    print()
    print(rule)
    print(f"{'float SNR (linear)':<34}  {'users':>6}  {'median %':>8}  {'p90 %':>8}  {'worst %':>8}")
    print(rule)
    for label, low, high in BANDS:
        inside = (samples[:, 0] >= low) & (samples[:, 0] < high)
        print(table_row(label, samples[inside, 2]))
    inside = (samples[:, 0] >= 1 / 16) & (samples[:, 0] < 255) & (samples[:, 1] <= 10)
    print(table_row("1/16 to 255, condition 10 or less", samples[inside, 2]))
    print(rule)


if __name__ == "__main__":
    main()
