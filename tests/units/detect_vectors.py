#!/usr/bin/env python3
"""Write reference vectors for the rotate, backsub and expand testbenches.

One line per vector: the unit's inputs, then its expected outputs, as
hexadecimal words in port order.
"""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import mimodet_model as model  # noqa: E402

DEFAULT_OUT = Path("/var/cache/mimodet-build/units/detect")


# PACKING

def field(value, bits, shift):
    return (value & ((1 << bits) - 1)) << shift


def pack_q(q):
    word = 0
    for k in range(4):
        for i in range(4):
            word |= field(q[k][i][0], 16, 128 * k + 32 * i)
            word |= field(q[k][i][1], 16, 128 * k + 32 * i + 16)
    return word


def pack_ytilde(ytilde):
    word = 0
    for k, (re, im) in enumerate(ytilde):
        word |= field(re, 20, 40 * k) | field(im, 20, 40 * k + 20)
    return word


def pack_complex16(value, shift):
    return field(value[0], 16, shift) | field(value[1], 16, shift + 16)


def pack_r(r):
    word4 = (field(r[0][0][0], 16, 0) | field(r[1][1][0], 16, 16)
             | field(r[2][2][0], 16, 32) | field(r[3][3][0], 16, 48)
             | pack_complex16(r[0][1], 64) | pack_complex16(r[0][2], 96))
    word5 = (pack_complex16(r[0][3], 0) | pack_complex16(r[1][2], 32)
             | pack_complex16(r[1][3], 64) | pack_complex16(r[2][3], 96))
    return (word5 << 128) | word4


def pack_inv(inv):
    return sum(field(value, 24, 24 * k) for k, value in enumerate(inv))


def pack_estimates(estimates):
    word = 0
    for n, (re, im) in enumerate(estimates):
        word |= field(re, 13, 26 * n) | field(im, 13, 26 * n + 13)
    return word


def level_index(level):
    return (level + 7) // 2


def pack_points(points):
    return sum(field(level_index(a) | (level_index(b) << 3), 6, 6 * n)
               for n, (a, b) in enumerate(points))


def hex_words(*pairs):
    return " ".join(format(value, "0{}x".format((bits + 3) // 4)) for value, bits in pairs)


# UNIT LINES

def rotate_line(q, y):
    ytilde = model.rotate(q, y)
    return hex_words((model.pack_vector(y), 96), (pack_q(q), 512), (pack_ytilde(ytilde), 160))


def backsub_line(r, inv, ytilde, modulation):
    estimates = model.back_substitute(r, inv, ytilde, modulation)
    return hex_words((pack_ytilde(ytilde), 160), (pack_r(r), 256), (pack_inv(inv), 96),
                     (modulation, 1), (pack_estimates(estimates), 78))


def point_terms(r, ytilde, shared):
    """Per-point terms of the expand bundle, checked against the pair entries of the model."""
    points2, points3, points4 = shared["points"]
    terms = {
        "b14": [model.csub(ytilde[0], model.cmul_exact(r[0][3], p)) for p in points4],
        "b24": [model.csub(ytilde[1], model.cmul_exact(r[1][3], p)) for p in points4],
        "b34": [model.csub(ytilde[2], model.cmul_exact(r[2][3], p)) for p in points4],
        "a13": [model.cmul_exact(r[0][2], p) for p in points3],
        "a23": [model.cmul_exact(r[1][2], p) for p in points3],
        "a33": [model.cmul_exact(r[2][2], p) for p in points3],
        "e4sq": [min(model.DIST_MAX, model.square_residual(model.csub(ytilde[3], model.cmul_exact(r[3][3], p))))
                 for p in points4],
        "p12": [model.cmul_exact(r[0][1], p) for p in points2],
        "p22": [model.cmul_exact(r[1][1], p) for p in points2],
    }
    for i3 in range(4):
        for i4 in range(5):
            e3 = model.csub(terms["b34"][i4], terms["a33"][i3])
            assert shared["s1"][i3][i4] == model.csub(terms["b14"][i4], terms["a13"][i3])
            assert shared["s2"][i3][i4] == model.csub(terms["b24"][i4], terms["a23"][i3])
            assert shared["d34"][i3][i4] == min(model.DIST_MAX, model.square_residual(e3) + terms["e4sq"][i4])
    return terms


def pack_pairs(values, bits):
    return sum(field(re, bits, 2 * bits * n) | field(im, bits, 2 * bits * n + bits)
               for n, (re, im) in enumerate(values))


def expand_line(r, ytilde, estimates, modulation):
    shared = model.expand(r, ytilde, estimates, modulation)
    points2, points3, points4 = shared["points"]
    terms = point_terms(r, ytilde, shared)
    return hex_words((pack_ytilde(ytilde), 160), (pack_r(r), 256), (pack_estimates(estimates), 78),
                     (modulation, 1), (pack_points(points2), 18), (pack_points(points3), 24),
                     (pack_points(points4), 30), (pack_pairs(terms["b14"], 21), 210),
                     (pack_pairs(terms["b24"], 21), 210), (pack_pairs(terms["b34"], 21), 210),
                     (pack_pairs(terms["a13"], 20), 160), (pack_pairs(terms["a23"], 20), 160),
                     (pack_pairs(terms["a33"], 20), 160),
                     (sum(field(value, 20, 20 * n) for n, value in enumerate(terms["e4sq"])), 100),
                     (pack_pairs(terms["p12"], 20), 120), (pack_pairs(terms["p22"], 20), 120),
                     (shared["r11"], 16))


# STIMULUS

def random_channel(rng):
    spread = rng.choice([120, 250, 400, 700])
    return [[(model.sat(round(rng.gauss(0, spread)), 12), model.sat(round(rng.gauss(0, spread)), 12))
             for _ in range(4)] for _ in range(4)]


def random_symbols(rng, modulation):
    top = model.max_level(modulation)
    levels = list(range(-top, top + 1, 2))
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(4)]


def received(rng, channel, symbols, noise_var):
    """y = H x + n at LSB 2^-4 (H at 2^-9, noise variance at 2^-18)."""
    noise = math.sqrt(noise_var) / 32.0
    y = []
    for i in range(4):
        re = sum(channel[i][j][0] * symbols[j][0] - channel[i][j][1] * symbols[j][1] for j in range(4))
        im = sum(channel[i][j][0] * symbols[j][1] + channel[i][j][1] * symbols[j][0] for j in range(4))
        y.append((model.sat(round(re / 32 + rng.gauss(0, noise)), 12),
                  model.sat(round(im / 32 + rng.gauss(0, noise)), 12)))
    return y


def random_matrix(rng):
    modulation = rng.randint(0, 1)
    noise_var = int(2 ** rng.uniform(4, 22))
    channel = random_channel(rng)
    return model.sorted_qr(channel, noise_var), channel, noise_var, modulation


def random_complex(rng, bits):
    top = (1 << (bits - 1)) - 1
    return (rng.randint(-top - 1, top), rng.randint(-top - 1, top))


def random_r(rng, diagonal_bits=16):
    r = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(4):
        r[k][k] = (rng.randint(0, (1 << diagonal_bits) - 1), 0)
        for m in range(k + 1, 4):
            r[k][m] = random_complex(rng, 16)
    return r


def extreme_r(rng):
    r = [[(0, 0)] * 4 for _ in range(4)]
    for k in range(4):
        r[k][k] = (rng.choice([0, 1, 32767, 65535]), 0)
        for m in range(k + 1, 4):
            r[k][m] = (rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0]))
    return r


def clamp_limit(modulation):
    return (model.max_level(modulation) + 1) * 256


# GRID VALUES FOR THE NEAREST-POINT SEARCH
# grid lines, midpoints, one LSB either side, 7.5 and the clamp
SPECIAL = sorted({256 * m + offset for m in range(-8, 9) for offset in (-1, 0, 1)} | {1920, -1920})


def special_estimate(value, modulation):
    limit = clamp_limit(modulation)
    return max(-limit, min(limit, value))


def generate(count, seed):
    rng = random.Random(seed)
    rotate_lines, backsub_lines, expand_lines = [], [], []

    # model chains from sorted QR
    for _ in range(count):
        matrix, channel, _, modulation = random_matrix(rng)
        y = received(rng, channel, random_symbols(rng, modulation), int(2 ** rng.uniform(2, 16)))
        ytilde = model.rotate(matrix["q"], y)
        estimates = model.back_substitute(matrix["r"], matrix["inv"], ytilde, modulation)
        rotate_lines.append(rotate_line(matrix["q"], y))
        backsub_lines.append(backsub_line(matrix["r"], matrix["inv"], ytilde, modulation))
        expand_lines.append(expand_line(matrix["r"], ytilde, estimates, modulation))

    # rotate: full-range words and saturation
    for _ in range(count // 4):
        q = [[random_complex(rng, 16) for _ in range(4)] for _ in range(4)]
        y = [random_complex(rng, 12) for _ in range(4)]
        rotate_lines.append(rotate_line(q, y))
    for q_value in (-32768, 32767, 0, 1, -1):
        for y_value in (-2048, 2047, 0, 1, -1):
            q = [[(q_value, q_value)] * 4 for _ in range(4)]
            rotate_lines.append(rotate_line(q, [(y_value, y_value)] * 4))
            q = [[(q_value, -q_value if q_value != -32768 else 32767)] * 4 for _ in range(4)]
            rotate_lines.append(rotate_line(q, [(y_value, -y_value if y_value != -2048 else 2047)] * 4))

    # backsub: full-range words, rounding halves and the clamp
    for _ in range(count // 4):
        ytilde = [random_complex(rng, 20) for _ in range(4)]
        inv = [rng.randint(0, (1 << 24) - 1) for _ in range(4)]
        backsub_lines.append(backsub_line(random_r(rng), inv, ytilde, rng.randint(0, 1)))
    for modulation in (0, 1):
        limit = clamp_limit(modulation)
        for value in (0, 1, -1, limit - 1, limit, limit + 1, -limit + 1, -limit, -limit - 1, 3, -3):
            for inv_value in (1 << 22, 1 << 21, 3 << 20):
                ytilde = [(value, -value), (value, value), (-value, value), (value, -value)]
                r = random_r(rng) if value % 2 else [[(0, 0)] * 4 for _ in range(4)]
                backsub_lines.append(backsub_line(r, [inv_value] * 4, ytilde, modulation))
        for _ in range(20):
            ytilde = [(rng.choice([-(1 << 19), (1 << 19) - 1]), rng.choice([-(1 << 19), (1 << 19) - 1]))
                      for _ in range(4)]
            inv = [rng.choice([0, 1, (1 << 24) - 1]) for _ in range(4)]
            backsub_lines.append(backsub_line(extreme_r(rng), inv, ytilde, modulation))
        backsub_lines.append(backsub_line(random_r(rng), [0] * 4, [(0, 0)] * 4, modulation))

    # expand: full-range words, estimates beyond the clamp, saturating distances
    for _ in range(count // 4):
        modulation = rng.randint(0, 1)
        limit = clamp_limit(modulation)
        reach = limit if rng.random() < 0.8 else 4095
        estimates = [(rng.randint(-reach, reach), rng.randint(-reach, reach)) for _ in range(3)]
        ytilde = [random_complex(rng, 20) for _ in range(4)]
        expand_lines.append(expand_line(random_r(rng), ytilde, estimates, modulation))
    for modulation in (0, 1):
        for _ in range(20):
            ytilde = [(rng.choice([-(1 << 19), (1 << 19) - 1]), rng.choice([-(1 << 19), (1 << 19) - 1]))
                      for _ in range(4)]
            estimates = [(rng.choice(SPECIAL), rng.choice(SPECIAL)) for _ in range(3)]
            estimates = [(special_estimate(a, modulation), special_estimate(b, modulation)) for a, b in estimates]
            expand_lines.append(expand_line(extreme_r(rng), ytilde, estimates, modulation))
        expand_lines.append(expand_line([[(0, 0)] * 4 for _ in range(4)], [(0, 0)] * 4, [(0, 0)] * 3, modulation))

    # expand: every pair of grid values on each layer, both modulations
    for modulation in (0, 1):
        values = sorted({special_estimate(v, modulation) for v in SPECIAL})
        pairs = [(a, b) for a in values for b in values]
        rng.shuffle(pairs)
        for start in range(0, len(pairs), 3):
            chunk = pairs[start:start + 3]
            chunk += [pairs[0]] * (3 - len(chunk))
            matrix, channel, _, _ = random_matrix(rng)
            y = received(rng, channel, random_symbols(rng, modulation), 64)
            ytilde = model.rotate(matrix["q"], y)
            expand_lines.append(expand_line(matrix["r"], ytilde, chunk, modulation))
            expand_lines.append(expand_line(matrix["r"], ytilde, chunk[1:] + chunk[:1], modulation))

    return {"rotate": rotate_lines, "backsub": backsub_lines, "expand": expand_lines}


def corrupt(line):
    """Flip the lowest bit of the last expected word."""
    words = line.split(" ")
    last = words[-1]
    words[-1] = last[:-1] + format(int(last[-1], 16) ^ 1, "x")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--count", type=int, default=4000, help="model chains from sorted QR")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=["rotate", "backsub", "expand"],
                        help="spoil one expected value of this unit to see its testbench fail")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for unit, lines in generate(args.count, args.seed).items():
        if unit == args.corrupt:
            middle = len(lines) // 2
            lines[middle] = corrupt(lines[middle])
        (args.out / (unit + ".hex")).write_text("\n".join(lines) + "\n")
        print("{}: {} vectors".format(unit, len(lines)))


if __name__ == "__main__":
    main()
