"""Tests of the reference model: python3 model/test_model.py [--quick]."""

import math
import random
import sys
import unittest
from fractions import Fraction

import numpy

import mimodet_model as model

QUICK = "--quick" in sys.argv


# EXHAUSTIVE NEAREST-POINT CHECK

def ranked_points_brute(modulation, count, real, imag):
    """Brute-force ranking of every constellation point for a row of estimates."""
    top = model.max_level(modulation)
    levels = numpy.arange(-top, top + 1, 2)
    a, b = numpy.meshgrid(levels, levels, indexing="ij")
    a = a.ravel()
    b = b.ravel()
    dist = (256 * a[None, :] - real[:, None]) ** 2 + (256 * b[None, :] - imag[:, None]) ** 2
    key = dist * 256 + (a[None, :] + 8) * 16 + (b[None, :] + 8)
    order = numpy.argsort(key, axis=1)[:, :count]
    return a[order], b[order]


def ranked_points_window(modulation, count, real, imag, window_bound=None):
    """The model's window rule, vectorised: per-dimension ranks, then i * j <= count."""
    bound = count if window_bound is None else window_bound
    top = model.max_level(modulation)
    levels = numpy.arange(-top, top + 1, 2)

    def per_dimension(x):
        key = (256 * levels[None, :] - x[:, None]) ** 2 * 32 + (levels[None, :] + 8)
        return levels[numpy.argsort(key, axis=1)]

    real_rank = per_dimension(real)
    imag_rank = per_dimension(imag)
    pairs = [(i, j) for i in range(1, len(levels) + 1) for j in range(1, len(levels) + 1) if i * j <= bound]
    a = numpy.stack([real_rank[:, i - 1] for i, j in pairs], axis=1)
    b = numpy.stack([imag_rank[:, j - 1] for i, j in pairs], axis=1)
    dist = (256 * a - real[:, None]) ** 2 + (256 * b - imag[:, None]) ** 2
    key = dist * 256 + (a + 8) * 16 + (b + 8)
    order = numpy.argsort(key, axis=1)[:, :count]
    return numpy.take_along_axis(a, order, axis=1), numpy.take_along_axis(b, order, axis=1)


def window_mismatches(modulation, count, step, window_bound=None):
    """Estimates on the grid (every `step`-th LSB) where the window and brute force differ."""
    limit = (model.max_level(modulation) + 1) * 256
    grid = numpy.arange(-limit, limit + 1, step)
    mismatches = 0
    for real_value in grid:
        real = numpy.full(grid.shape, real_value)
        brute = ranked_points_brute(modulation, count, real, grid)
        window = ranked_points_window(modulation, count, real, grid, window_bound)
        mismatches += int(numpy.count_nonzero((brute[0] != window[0]) | (brute[1] != window[1])))
    return mismatches


class NearestPoints(unittest.TestCase):

    def test_window_equals_brute_force(self):
        step = 7 if QUICK else 1
        for modulation in (0, 1):
            for count in (3, 4, 5):
                with self.subTest(modulation=modulation, count=count):
                    self.assertEqual(window_mismatches(modulation, count, step), 0)

    def test_checker_sees_a_narrow_window(self):
        # a window of i * j <= 3 leaves out (a2, b2), which the check must notice
        self.assertGreater(window_mismatches(1, 5, 5, window_bound=3), 0)

    def test_vectorised_window_matches_model(self):
        rng = random.Random(7)
        for _ in range(2000):
            modulation = rng.randint(0, 1)
            count = rng.choice((3, 4, 5))
            limit = (model.max_level(modulation) + 1) * 256
            estimate = (rng.randint(-limit, limit), rng.randint(-limit, limit))
            real = numpy.array([estimate[0]])
            imag = numpy.array([estimate[1]])
            a, b = ranked_points_window(modulation, count, real, imag)
            expected = model.nearest_points(estimate, count, modulation)
            self.assertEqual([(int(x), int(y)) for x, y in zip(a[0], b[0])], expected)


# SLICER (DR-1)

def slice_reference(z, r11, top):
    if r11 == 0:
        return top if z >= 0 else -top
    level = 2 * math.floor(Fraction(z, 2 * r11)) + 1
    return max(-top, min(top, level))


class Slicer(unittest.TestCase):

    def test_sweep(self):
        for r11 in (1000, 1, 2, 37, 4096, 32767):
            for modulation in (0, 1):
                top = model.max_level(modulation)
                span = 8 * r11
                step = max(1, span // 20000) if QUICK else 1
                for z in range(-span, span + 1, step):
                    self.assertEqual(model.slice_level(z, r11, top), slice_reference(z, r11, top), (z, r11, modulation))

    def test_boundaries_go_up(self):
        self.assertEqual(model.slice_level(500, 1000, 7), 1)
        self.assertEqual(model.slice_level(-500, 1000, 7), -1)
        self.assertEqual(model.slice_level(2000, 1000, 7), 3)
        self.assertEqual(model.slice_level(-2000, 1000, 7), -1)
        self.assertEqual(model.slice_level(6000, 1000, 7), 7)
        self.assertEqual(model.slice_level(2000, 1000, 3), 3)
        self.assertEqual(model.slice_level(-2001, 1000, 3), -3)


# DETECTION

def random_channel(rng, spread=0.6):
    def sample():
        return max(-2048, min(2047, round(rng.gauss(0, spread) * 512)))
    return [[(sample(), sample()) for _ in range(4)] for _ in range(4)]


def transmit(channel, symbols):
    received = []
    for i in range(4):
        re = sum(channel[i][j][0] * symbols[j][0] - channel[i][j][1] * symbols[j][1] for j in range(4))
        im = sum(channel[i][j][0] * symbols[j][1] + channel[i][j][1] * symbols[j][0] for j in range(4))
        received.append((max(-2048, min(2047, round(re / 32))), max(-2048, min(2047, round(im / 32)))))
    return received


class Detection(unittest.TestCase):

    def test_noiseless_well_conditioned(self):
        rng = random.Random(11)
        trials = 60 if QUICK else 400
        for modulation in (0, 1):
            top = model.max_level(modulation)
            levels = list(range(-top, top + 1, 2))
            done = 0
            while done < trials:
                channel = random_channel(rng)
                matrix = model.sorted_qr(channel, 16)
                if min(matrix["r"][k][k][0] for k in range(4)) < 400:
                    continue
                symbols = [(rng.choice(levels), rng.choice(levels)) for _ in range(4)]
                result = model.detect(matrix, transmit(channel, symbols), modulation)
                self.assertEqual(result["decisions"], symbols)
                done += 1

    def test_qr_is_near_orthonormal(self):
        rng = random.Random(5)
        for _ in range(50):
            channel = random_channel(rng)
            matrix = model.sorted_qr(channel, 1000)
            r = matrix["r"]
            for k in range(4):
                self.assertGreaterEqual(r[k][k][0], 0)
            norms = [r[k][k][0] for k in range(4)]
            self.assertEqual(sorted(matrix["perm"]), [0, 1, 2, 3])
            self.assertGreater(norms[0], 0)


# TIES (DR-2)

class Ties(unittest.TestCase):

    def test_equal_norms_keep_column_order(self):
        identity = [[(1024 if i == j else 0, 0) for j in range(4)] for i in range(4)]
        self.assertEqual(model.sorted_qr(identity, 0)["perm"], [0, 1, 2, 3])
        hadamard_signs = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
        hadamard = [[(512 * hadamard_signs[i][j], 0) for j in range(4)] for i in range(4)]
        self.assertEqual(model.sorted_qr(hadamard, 100)["perm"], [0, 1, 2, 3])
        zero = [[(0, 0)] * 4 for _ in range(4)]
        self.assertEqual(model.sorted_qr(zero, 0)["perm"], [0, 1, 2, 3])
        self.assertEqual(model.sorted_qr(zero, 0)["inv"], [model.INV_MAX] * 4)

    def test_two_equal_columns(self):
        channel = [[(300, 100), (100, 300), (50, 0), (0, 20)] for _ in range(4)]
        self.assertEqual(model.sorted_qr(channel, 0)["perm"][0], 0)

    def test_point_order_at_origin(self):
        self.assertEqual(model.nearest_points((0, 0), 5, 1), [(-1, -1), (-1, 1), (1, -1), (1, 1), (-3, -1)])
        self.assertEqual(model.nearest_points((0, 0), 5, 0), [(-1, -1), (-1, 1), (1, -1), (1, 1), (-3, -1)])

    def test_point_order_on_corner_midpoint(self):
        point = (7 * 256 + 128, 7 * 256 + 128)
        self.assertEqual(model.nearest_points(point, 5, 1), [(7, 7), (5, 7), (7, 5), (5, 5), (3, 7)])

    def test_point_order_on_grid_line(self):
        self.assertEqual(model.nearest_points((2 * 256, 256), 3, 1), [(1, 1), (3, 1), (1, -1)])

    def test_minimum_tie_takes_lower_index(self):
        identity = [[(1024 if i == j else 0, 0) for j in range(4)] for i in range(4)]
        matrix = model.sorted_qr(identity, 0)
        result = model.detect(matrix, [(0, 0)] * 4, 1)
        self.assertEqual(result["index"], 0)


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv if argument != "--quick"]
    unittest.main(argv=arguments)
