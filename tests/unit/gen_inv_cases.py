#!/usr/bin/env python3
"""Write tests/cases/inv_tones.hex, the Gram words and expected SNRs of the
inversion unit testbench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mug_arith  # noqa: E402

TONES = 64
GROUPS = 40


def random_angle_word(rng):
    word = 0
    for shift, bits in ((0, 9), (9, 9), (18, 9), (27, 7), (34, 7), (41, 7)):
        word |= rng.getrandbits(bits) << shift
    return word


def nudge_angle_word(rng, word, spread):
    angles = []
    for shift, bits in ((0, 9), (9, 9), (18, 9), (27, 7), (34, 7), (41, 7)):
        value = (word >> shift) & ((1 << bits) - 1)
        value = (value + rng.randint(-spread, spread)) % (1 << bits)
        angles.append((shift, value))
    result = 0
    for shift, value in angles:
        result |= value << shift
    return result


def station_tone(angle_word, weight):
    return mug_arith.reconstruct(angle_word), weight


def gram_from_stations(stations):
    vectors = [vector for vector, _ in stations]
    weights = [weight for _, weight in stations]
    diagonal, off = mug_arith.gram_tone(vectors, weights)
    return mug_arith.gram_words(diagonal, off)


def random_weight(rng, kind):
    if kind == "high":
        return rng.choice([0xFFFF, 0xF000, 0xC000, rng.randint(0x8000, 0xFFFF)])
    if kind == "low":
        return rng.choice([0, 1, 2, rng.randint(0, 0x100)])
    return rng.randint(0x0400, 0x4000)


def group_channel(rng, size, kind):
    """One group: a tone list of Gram word quadruples."""
    tones = []
    base_words = [random_angle_word(rng) for _ in range(size)]
    base_weights = [random_weight(rng, "normal") for _ in range(size)]
    for _ in range(TONES):
        stations = []
        for user in range(size):
            if kind == "random":
                word = random_angle_word(rng)
                weight = random_weight(rng, rng.choice(["normal", "normal", "high", "low"]))
            elif kind == "smooth":
                word = nudge_angle_word(rng, base_words[user], 3)
                weight = base_weights[user]
            elif kind == "collinear":
                word = nudge_angle_word(rng, base_words[0], rng.choice([0, 1, 1, 2]))
                weight = random_weight(rng, "normal")
            elif kind == "duplicate":
                word = base_words[0] if user < 2 else random_angle_word(rng)
                weight = base_weights[0] if user < 2 else random_weight(rng, "normal")
            elif kind == "strong":
                word = random_angle_word(rng)
                weight = random_weight(rng, "high")
            else:
                word = random_angle_word(rng)
                weight = random_weight(rng, "low")
            stations.append(station_tone(word, weight))
        tones.append(gram_from_stations(stations))
    return tones


def raw_word(rng, pattern):
    if pattern == "random":
        return rng.getrandbits(64)
    values = []
    for _ in range(4):
        if pattern == "corners":
            values.append(rng.choice([0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFF, 0x0080, 0xFF80]))
        else:
            values.append(rng.getrandbits(rng.choice([1, 4, 8, 12, 16])) & 0xFFFF)
    word = 0
    for position, value in enumerate(values):
        word |= value << (16 * position)
    return word


def group_raw(rng, pattern):
    """Gram words that no channel produces: negative and extreme entries."""
    tones = []
    for tone in range(TONES):
        words = [raw_word(rng, pattern) for _ in range(4)]
        if tone == 0:
            words = [0, 0, 0, 0]
        elif tone == 1:
            words = [0x7FFF7FFF7FFF7FFF, 0x7FFF7FFF7FFF7FFF, 0x7FFF7FFF7FFF7FFF, 0x7FFF7FFF7FFF7FFF]
        elif tone == 2:
            words = [0x8000800080008000] * 4
        elif tone == 3:
            words = [0x0080008000800080, 0, 0, 0]
        elif tone == 4:
            words = [0x7FFF7FFF7FFF7FFF, 0x80008000, 0x8000800080008000, 0x7FFF8000]
        elif tone == 5:
            words = [0x0001000100010001, 0, 0, 0]
        tones.append(words)
    return tones


def plan(rng):
    kinds = []
    channel_kinds = ["random", "smooth", "collinear", "duplicate", "strong", "weak"]
    for index in range(GROUPS - 6):
        size = 1 + index % 4
        kind = channel_kinds[(index // 4) % len(channel_kinds)]
        if kind == "duplicate" and size < 2:
            size = 2
        kinds.append(("channel", size, kind))
    for pattern in ("random", "corners", "small", "random", "corners", "small"):
        kinds.append(("raw", 4, pattern))
    rng.shuffle(kinds)
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=20240607)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "inv_tones.hex"))
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = ["// gram word 0, 1, 2, 3, expected SNR word (user k at bits 16k+15:16k), one tone a line"]
    for source, size, kind in plan(rng):
        if source == "channel":
            tones = group_channel(rng, size, kind)
        else:
            tones = group_raw(rng, kind)
        lines.append(f"// group of {size} users, {kind} {source}")
        for words in tones:
            diagonal, off = mug_arith.unpack_gram(words)
            snrs = mug_arith.invert_tone(diagonal, off)
            snr_word = 0
            for user, snr in enumerate(snrs):
                snr_word |= snr << (16 * user)
            lines.append(" ".join(f"{value:016x}" for value in list(words) + [snr_word]))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
