#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from mimodet_model import pack_matrix, sorted_qr  # noqa: E402

DEFAULT_OUTPUT = "/var/cache/mimodet-build/units/qr/qr_vectors.txt"
LOW, HIGH = -2048, 2047


def clip(value):
    return max(LOW, min(HIGH, value))


def pack_words(result):
    words = [0] * 7
    for k in range(4):
        for i in range(4):
            re, im = result["q"][k][i]
            words[k] |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * i)
    r = result["r"]

    def entry(k, m):
        re, im = r[k][m]
        return (re & 0xFFFF) | ((im & 0xFFFF) << 16)

    for k in range(4):
        words[4] |= r[k][k][0] << (16 * k)
    words[4] |= entry(0, 1) << 64 | entry(0, 2) << 96
    words[5] = entry(0, 3) | entry(1, 2) << 32 | entry(1, 3) << 64 | entry(2, 3) << 96
    for k in range(4):
        words[6] |= result["inv"][k] << (24 * k)
        words[6] |= result["perm"][k] << (96 + 2 * k)
    return sum(word << (128 * n) for n, word in enumerate(words))


def random_channel(rng, bits):
    top = 1 << (bits - 1)
    return [[(clip(rng.randint(-top, top)), clip(rng.randint(-top, top))) for _ in range(4)] for _ in range(4)]


def scaled_column(rng, channel, source, target, noise):
    scale = rng.choice([1, -1, 2, -2]) if noise == 0 else rng.uniform(-2.0, 2.0)
    for i in range(4):
        re, im = channel[i][source]
        channel[i][target] = (clip(int(re * scale) + rng.randint(-noise, noise)),
                              clip(int(im * scale) + rng.randint(-noise, noise)))


def random_case(rng):
    kind = rng.random()
    channel = random_channel(rng, rng.randint(1, 12))
    if kind < 0.15:
        # nearly parallel columns
        source, target = rng.sample(range(4), 2)
        scaled_column(rng, channel, source, target, rng.randint(1, 8))
    elif kind < 0.30:
        # rank deficient: a copied, negated, doubled or zero column
        source, target = rng.sample(range(4), 2)
        if rng.random() < 0.25:
            for i in range(4):
                channel[i][target] = (0, 0)
        else:
            scaled_column(rng, channel, source, target, 0)
    elif kind < 0.40:
        # equal norms from a row permutation or a conjugate of another column
        source, target = rng.sample(range(4), 2)
        rows = list(range(4))
        rng.shuffle(rows)
        conjugate = rng.random() < 0.5
        for i in range(4):
            re, im = channel[rows[i]][source]
            channel[i][target] = (re, -im if im != LOW else im) if conjugate else (re, im)
    elif kind < 0.50:
        # entries at the 12-bit limits
        channel = [[(rng.choice([LOW, HIGH, 0, -1, 1]), rng.choice([LOW, HIGH, 0, -1, 1]))
                    for _ in range(4)] for _ in range(4)]
    elif kind < 0.60:
        # one strong and several weak columns
        for j in rng.sample(range(4), rng.randint(1, 3)):
            weak = rng.randint(0, 4)
            for i in range(4):
                channel[i][j] = (rng.randint(-weak, weak), rng.randint(-weak, weak))
    choice = rng.random()
    if choice < 0.1:
        noise_var = 0
    elif choice < 0.2:
        noise_var = (1 << 24) - 1
    else:
        noise_var = rng.randrange(1 << rng.randint(1, 24))
    return channel, noise_var


def directed_cases():
    cases = []
    identity = [[(1024 if i == j else 0, 0) for j in range(4)] for i in range(4)]
    hadamard_signs = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    for noise_var in (0, 1, 1 << 12, (1 << 24) - 1):
        cases.append((identity, noise_var))
        cases.append(([[(1024 * s, 0) for s in row] for row in hadamard_signs], noise_var))
        cases.append(([[(HIGH * s if s > 0 else LOW, 0) for s in row] for row in hadamard_signs], noise_var))
        cases.append(([[(0, 0)] * 4 for _ in range(4)], noise_var))
        cases.append(([[(LOW, LOW)] * 4 for _ in range(4)], noise_var))
        cases.append(([[(HIGH, HIGH)] * 4 for _ in range(4)], noise_var))
        cases.append(([[(LOW, HIGH)] * 4 for _ in range(4)], noise_var))
        cases.append(([[(LOW if (i + j) % 2 else HIGH, LOW) for j in range(4)] for i in range(4)], noise_var))
        cases.append(([[(1, 0)] * 4 for _ in range(4)], noise_var))
        cases.append(([[(0, -1)] * 4 for _ in range(4)], noise_var))
    # norms at the reciprocal's clamp (2^18), just above it, and at the largest extended norm
    clamp_edge = [[(32, 0), (0, 0), (0, 0), (LOW, LOW)],
                  [(0, 0), (32, 1), (0, 0), (LOW, LOW)],
                  [(0, 0), (0, 0), (31, -8), (LOW, LOW)],
                  [(0, 0), (0, 0), (0, 0), (LOW, LOW)]]
    for noise_var in (0, 1, (1 << 24) - 1):
        cases.append((clamp_edge, noise_var))
        cases.append(([row[::-1] for row in clamp_edge], noise_var))
    for signs in ([1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1]):
        strongest = [[(LOW if s > 0 else HIGH, LOW if s > 0 else HIGH)] + [(LOW, HIGH)] * 3 for s in signs]
        cases.append((strongest, (1 << 24) - 1))
    # two columns of equal norm, in both orders
    equal = [[(300, -200), (-200, 300), (5, 5), (0, 0)],
             [(100, 50), (50, 100), (5, -5), (0, 0)],
             [(0, 0), (0, 0), (5, 5), (0, 0)],
             [(-7, 9), (9, -7), (5, -5), (0, 0)]]
    for noise_var in (0, 100, (1 << 24) - 1):
        cases.append((equal, noise_var))
        cases.append(([row[::-1] for row in equal], noise_var))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write stimulus and expected words for the qr testbench.")
    parser.add_argument("--count", type=int, default=3000, help="random matrices")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed_cases() + [random_case(rng) for _ in range(args.count)]
    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    # one line a matrix: channel word, sigma and expected words, in hexadecimal
    with open(args.output, "w") as handle:
        for channel, noise_var in cases:
            sigma = math.isqrt(noise_var)
            result = sorted_qr(channel, noise_var)
            assert result["sigma"] == sigma
            handle.write(f"{pack_matrix(channel):096x} {sigma:03x} {pack_words(result):0224x}\n")
    print(f"{len(cases)} vectors in {args.output}")


if __name__ == "__main__":
    main()
