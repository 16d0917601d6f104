#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import mimodet_model as model  # noqa: E402

DEFAULT_OUT = "/var/cache/mimodet-build/units/lanes"

# BUNDLE LAYOUT (low bits first)
FIELDS = (("points2", 18), ("points3", 24), ("points4", 30), ("b14", 210), ("b24", 210), ("b34", 210),
          ("a13", 160), ("a23", 160), ("a33", 160), ("e4sq", 100), ("p12", 120), ("p22", 120),
          ("r11", 16), ("mod", 1))
BUNDLE_BITS = sum(width for _, width in FIELDS)


def field(value, bits):
    if value < -(1 << (bits - 1)) or value >= (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def level_code(level):
    return (level + 7) // 2


def point_code(point):
    return level_code(point[0]) | (level_code(point[1]) << 3)


def pack_points(points):
    return sum(point_code(p) << (6 * n) for n, p in enumerate(points))


def pack_complex(values, part_bits):
    word = 0
    for n, (re, im) in enumerate(values):
        word |= (field(re, part_bits) | (field(im, part_bits) << part_bits)) << (2 * part_bits * n)
    return word


def pack_bundle(r, terms, shared, modulation):
    points2, points3, points4 = shared["points"]
    values = {
        "points2": pack_points(points2),
        "points3": pack_points(points3),
        "points4": pack_points(points4),
        "b14": pack_complex(terms["b14"], 21),
        "b24": pack_complex(terms["b24"], 21),
        "b34": pack_complex(terms["b34"], 21),
        "a13": pack_complex(terms["a13"], 20),
        "a23": pack_complex(terms["a23"], 20),
        "a33": pack_complex(terms["a33"], 20),
        "e4sq": sum(field(value, 20) << (20 * n) for n, value in enumerate(terms["e4sq"])),
        "p12": pack_complex([model.cmul_exact(r[0][1], p) for p in points2], 20),
        "p22": pack_complex([model.cmul_exact(r[1][1], p) for p in points2], 20),
        "r11": field(shared["r11"], 16),
        "mod": modulation,
    }
    word = 0
    offset = 0
    for name, width in FIELDS:
        word |= values[name] << offset
        offset += width
    return word


def pair_entries(terms):
    """Pair entries of the model from the per-point terms (s1 = B14 - A13 and so on)."""
    s1 = [[model.csub(terms["b14"][i4], terms["a13"][i3]) for i4 in range(5)] for i3 in range(4)]
    s2 = [[model.csub(terms["b24"][i4], terms["a23"][i3]) for i4 in range(5)] for i3 in range(4)]
    d34 = [[min(model.DIST_MAX, model.square_residual(model.csub(terms["b34"][i4], terms["a33"][i3]))
                + terms["e4sq"][i4]) for i4 in range(5)] for i3 in range(4)]
    return s1, s2, d34


def expected(r, shared, modulation):
    words = []
    for index in range(60):
        distance, x1, (p2, p3, p4) = model.candidate(r, shared, index, modulation)
        levels = point_code(x1) | (point_code(p2) << 6) | (point_code(p3) << 12) | (point_code(p4) << 18)
        words.append(distance | (levels << 20))
    return words


# VECTOR SOURCES
def random_points(rng, count, modulation):
    top = model.max_level(modulation)
    levels = list(range(-top, top + 1, 2))
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(count)]


def detection_case(rng, modulation):
    spread = rng.choice((128, 256, 512, 900))
    channel = [[(max(-2048, min(2047, round(rng.gauss(0, spread)))),
                 max(-2048, min(2047, round(rng.gauss(0, spread))))) for _ in range(4)] for _ in range(4)]
    noise_var = min((1 << 24) - 1, int(2 ** rng.uniform(0, 20)))
    top = model.max_level(modulation)
    levels = list(range(-top, top + 1, 2))
    symbols = [(rng.choice(levels), rng.choice(levels)) for _ in range(4)]
    noise = rng.choice((0.5, 2, 8, 40))
    y = []
    for i in range(4):
        re = sum(channel[i][j][0] * symbols[j][0] - channel[i][j][1] * symbols[j][1] for j in range(4)) / 32
        im = sum(channel[i][j][0] * symbols[j][1] + channel[i][j][1] * symbols[j][0] for j in range(4)) / 32
        y.append((max(-2048, min(2047, round(re + rng.gauss(0, noise)))),
                  max(-2048, min(2047, round(im + rng.gauss(0, noise))))))
    matrix = model.sorted_qr(channel, noise_var)
    ytilde = model.rotate(matrix["q"], y)
    estimates = model.back_substitute(matrix["r"], matrix["inv"], ytilde, modulation)
    shared = model.expand(matrix["r"], ytilde, estimates, modulation)
    r = matrix["r"]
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
    }
    if pair_entries(terms) != (shared["s1"], shared["s2"], shared["d34"]):
        raise AssertionError("per-point terms disagree with the pair entries of the model")
    return r, terms, shared


def crafted_case(rng, modulation, r11, r12, r22, terms):
    r = [[(0, 0)] * 4 for _ in range(4)]
    r[0][0] = (r11, 0)
    r[0][1] = r12
    r[1][1] = (r22, 0)
    s1, s2, d34 = pair_entries(terms)
    shared = {
        "points": (random_points(rng, 3, modulation), random_points(rng, 4, modulation),
                   random_points(rng, 5, modulation)),
        "s1": s1,
        "s2": s2,
        "d34": d34,
        "r11": r11,
    }
    return r, terms, shared


def random_terms(rng, value):
    """Per-point terms from value(bits), a draw of one signed part."""
    terms = {name: [(value(21), value(21)) for _ in range(5)] for name in ("b14", "b24", "b34")}
    terms.update({name: [(value(20), value(20)) for _ in range(4)] for name in ("a13", "a23", "a33")})
    terms["e4sq"] = [rng.choice((0, model.DIST_MAX, model.DIST_MAX - 1, rng.randint(0, model.DIST_MAX),
                                 rng.randint(0, 5000))) for _ in range(5)]
    return terms


def sweep_cases(rng, modulation, r11, values):
    """Layer-1 inputs z = s1 with r12 = 0, real part ascending and imaginary part descending.

    values holds runs of 20 consecutive integers. B14 carries the start of a run and the step
    of i4, A13 the step of i3, so entry i3 * 5 + i4 of s1 is the run's value of that number.
    """
    cases = []
    for start in range(0, len(values), 20):
        low = values[start]
        high = values[::-1][start]
        terms = random_terms(rng, lambda bits: rng.randint(-4000, 4000))
        terms["b14"] = [(low + i4, high - i4) for i4 in range(5)]
        terms["a13"] = [(-5 * i3, 5 * i3) for i3 in range(4)]
        cases.append(crafted_case(rng, modulation, r11, (0, 0), rng.randint(0, 32767), terms))
    return cases


def slicer_cases(rng, modulation):
    cases = []
    for r11 in (1000, 0, 1, 2, 3, 77, 4097):
        span = 20 * ((8 * r11 + 39) // 20)
        cases += sweep_cases(rng, modulation, r11, list(range(-span, span)))
    for r11 in (32767, 65535):
        edges = [m * r11 + d for m in range(-8, 9) for d in range(-20, 20)]
        cases += sweep_cases(rng, modulation, r11, edges)
    return cases


def width_cases(rng, modulation):
    """z and e2 at the ends of their 22-bit range, r11 small enough for e1 to pass 2^21.

    p2 = (1, 1) with r12 = (v, 0) and r22 = v puts p12 and p22 at (v, v), anywhere in the
    port's 20 bits.
    """
    cases = []
    high21 = (1 << 20) - 1
    low21 = -(1 << 20)
    high20 = (1 << 19) - 1
    low20 = -(1 << 19)
    for r11 in (0, 1, 15, 16, 17, 65535):
        for p12 in (low20, high20):
            terms = random_terms(rng, lambda bits: rng.randint(-4000, 4000))
            terms["b14"] = [(high21, low21) if i4 % 2 == 0 else (low21, high21) for i4 in range(5)]
            terms["a13"] = [(low20, high20) if i3 % 2 == 0 else (high20, low20) for i3 in range(4)]
            terms["b24"] = terms["b14"]
            terms["a23"] = terms["a13"]
            terms["b34"] = [(high21, low21) if i4 < 2 else (low21, high21) for i4 in range(5)]
            terms["a33"] = [(low20, high20) if i3 < 2 else (high20, low20) for i3 in range(4)]
            r, terms, shared = crafted_case(rng, modulation, r11, (p12, 0), p12, terms)
            shared["points"] = ([(1, 1)] * 3,) + shared["points"][1:]
            cases.append((r, terms, shared))
    return cases


def extreme(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return rng.choice((low, high, low + 1, high - 1, rng.randint(low, high), rng.randint(low // 8, high // 8)))


def saturation_case(rng, modulation):
    r11 = rng.choice((0, 1, 32767, 65535, rng.randint(0, 65535), rng.randint(0, 2000)))
    r12 = (extreme(rng, 16), extreme(rng, 16))
    r22 = rng.choice((0, 32767, 65535, rng.randint(0, 65535)))
    return crafted_case(rng, modulation, r11, r12, r22, random_terms(rng, lambda bits: extreme(rng, bits)))


# DECISION MAPPING CASES
def decision_cases(rng, count):
    lines = []
    for _ in range(count):
        modulation = rng.randint(0, 1)
        layers = random_points(rng, 4, modulation)
        perm = list(range(4))
        rng.shuffle(perm)
        decisions = [None] * 4
        for k in range(4):
            decisions[perm[k]] = layers[k]
        word = model.pack_decision(decisions, modulation)
        levels = sum(point_code(p) << (6 * k) for k, p in enumerate(layers))
        perm_word = sum(perm[k] << (2 * k) for k in range(4))
        lines.append(levels | (perm_word << 24) | (modulation << 32) | (word << 33))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000, help="detection vectors")
    parser.add_argument("--saturating", type=int, default=1000)
    parser.add_argument("--decisions", type=int, default=4000)
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil one expected distance to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    for number in range(args.random):
        modulation = number % 2
        cases.append((modulation,) + detection_case(rng, modulation))
    for modulation in (1, 0):
        cases += [(modulation,) + case for case in slicer_cases(rng, modulation)]
        cases += [(modulation,) + case for case in width_cases(rng, modulation)]
    for number in range(args.saturating):
        modulation = number % 2
        cases.append((modulation,) + saturation_case(rng, modulation))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    digits = (BUNDLE_BITS + 3) // 4
    with open(out / "lane_bundles.hex", "w") as bundles, open(out / "lane_expected.hex", "w") as results:
        for modulation, r, terms, shared in cases:
            bundles.write(f"{pack_bundle(r, terms, shared, modulation):0{digits}x}\n")
            words = expected(r, shared, modulation)
            if args.corrupt and results.tell() == 0:
                words[7] ^= 1
            for word in words:
                results.write(f"{word:011x}\n")
    (out / "lane_count.hex").write_text(f"{len(cases):08x}\n")

    lines = decision_cases(rng, args.decisions)
    (out / "decout_cases.hex").write_text("".join(f"{line:015x}\n" for line in lines))
    (out / "decout_count.hex").write_text(f"{len(lines):08x}\n")
    print(f"{len(cases)} lane vectors, {len(lines)} decision cases in {out}")


if __name__ == "__main__":
    main()
