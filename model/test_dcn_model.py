import unittest
from pathlib import Path

import numpy as np

import dcn_model as m
import dcn_streams as s


def replicate(frame, y, x):
    height, width = frame.shape[:2]
    return frame[min(max(y, 0), height - 1), min(max(x, 0), width - 1)]


def zero_padded(frame, y, x):
    height, width = frame.shape[:2]
    if 0 <= y < height and 0 <= x < width:
        return frame[y, x]
    return np.zeros(frame.shape[2], dtype=np.int64)


def random_frame(rng, height, width, channels=m.CHANNELS_IN):
    return rng.integers(-128, 128, size=(height, width, channels), dtype=np.int64)


def random_window(rng, frame, ty, tx):
    filler = rng.integers(-128, 128, size=(16, 16, frame.shape[2]), dtype=np.int64)
    return m.window_of(frame, ty, tx, filler)


CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_case(name):
    """Geometry, parameters and windows of one generated case."""
    width, height, tiles = read_words(CASES / f"{name}_meta.hex")
    words = read_words(CASES / f"{name}_param.hex")
    weights = np.array([s.unpack_bytes(word) for word in words[:819]]).reshape(-1, m.TAPS, m.CHANNELS_IN)
    entries = [(words[819 + e // 8] >> (32 * (e % 8))) & ((1 << 28) - 1) for e in range(128)]
    params = m.Params(weights[:m.PASS1_CHANNELS], weights[m.PASS1_CHANNELS:], entries[:64], entries[64:])
    features = read_words(CASES / f"{name}_feat.hex")
    windows = [np.array([s.unpack_bytes(word) for word in features[256 * t:256 * (t + 1)]]).reshape(16, 16, -1)
               for t in range(tiles)]
    return width, height, tiles, params, windows


def direct_sample(frame, y16, x16, pixel):
    """Bilinear sample in 1/256 units at frame position (y16, x16) in 1/16 pixel."""
    y0, fy = y16 >> 4, y16 & 15
    x0, fx = x16 >> 4, x16 & 15
    total = 0
    for i, wy in ((0, 16 - fy), (1, fy)):
        for j, wx in ((0, 16 - fx), (1, fx)):
            total = total + wy * wx * pixel(frame, y0 + i, x0 + j).astype(np.int64)
    return (total + 128) >> 8


class ClampTest(unittest.TestCase):

    def test_axis_exhaustive(self):
        rng = np.random.default_rng(1)
        for first in (False, True):
            for last in (False, True):
                lo, hi = m.axis_limits(first, last)
                line = rng.integers(-128, 128, size=16)
                for pos in range(241):
                    i0, frac = pos >> 4, pos & 15
                    rows, weights, outside = m.axis_corners(pos, lo, hi)
                    self.assertEqual(sum(weights), 16)
                    self.assertTrue(all(lo <= r <= hi for r in rows))
                    self.assertEqual(outside, [i0 < lo or i0 > hi, i0 + 1 < lo or i0 + 1 > hi])
                    got = sum(w * line[r] for r, w in zip(rows, weights))
                    want = (16 - frac) * line[min(max(i0, lo), hi)] + frac * line[min(max(i0 + 1, lo), hi)]
                    self.assertEqual(got, want)
                    rows, weights, _ = m.axis_corners(pos, lo, hi, zero_out_of_frame=True)
                    got = sum(w * line[r] for r, w in zip(rows, weights))
                    want = sum(w * line[r] for r, w in ((i0, 16 - frac), (i0 + 1, frac)) if lo <= r <= hi)
                    self.assertEqual(got, want)
                    if i0 == 15:
                        self.assertEqual(frac, 0)

    def test_weight_moves_to_the_frame_side(self):
        self.assertEqual(m.axis_corners(16 * 2 + 5, 4, 15), ([4, 4], [0, 16], [True, True]))
        self.assertEqual(m.axis_corners(16 * 3 + 5, 4, 15), ([4, 4], [0, 16], [True, False]))
        self.assertEqual(m.axis_corners(16 * 11 + 5, 0, 11), ([11, 11], [16, 0], [False, True]))
        self.assertEqual(m.axis_corners(16 * 15, 0, 15), ([15, 15], [16, 0], [False, True]))
        self.assertEqual(m.axis_corners(16 * 11 + 5, 0, 11, True), ([11, 11], [11, 0], [False, True]))

    def test_replicate_edge_weights(self):
        line = np.random.default_rng(2).integers(-128, 128, size=16)
        for first in (False, True):
            for last in (False, True):
                lo, hi = m.axis_limits(first, last)
                for pos in range(241):
                    samples = {}
                    for name, options in (("base", {}), ("eco1", {"zero_out_of_frame": True}),
                                          ("1", {"replicate_edge": 1}), ("0", {"replicate_edge": 0})):
                        rows, weights, _ = m.axis_corners(pos, lo, hi, **options)
                        samples[name] = sum(w * line[r] for r, w in zip(rows, weights))
                        if "replicate_edge" in options:
                            self.assertLessEqual(weights[1], 15)
                    self.assertEqual(samples["1"], samples["base"])
                    self.assertEqual(samples["0"], samples["eco1"])

    def test_corner_weights_sum(self):
        edges = (True, False, False, True)
        for dy in range(-48, 49, 7):
            for dx in range(-48, 49, 5):
                corners = m.sample_corners(0, 7, -1, 1, dy, dx, edges)
                self.assertEqual(sum(w for _, _, w in corners), 256)
                self.assertTrue(all(0 <= w <= 256 for _, _, w in corners))


class PassTest(unittest.TestCase):

    def setUp(self):
        self.rng = np.random.default_rng(7)

    def check_pass1(self, height, width, zero_out_of_frame, pixel):
        frame = random_frame(self.rng, height, width)
        weights = self.rng.integers(-128, 128, size=(m.PASS1_CHANNELS, 9, 32))
        for ty, tx in m.tile_order(width, height):
            edges = m.tile_edges(ty, tx, width, height)
            window = random_window(self.rng, frame, ty, tx)
            samples = m.gather(window, edges, zero_out_of_frame=zero_out_of_frame)
            reduced = m.convolve(samples, weights)
            for p in range(64):
                py, px = divmod(p, 8)
                want = np.zeros(m.PASS1_CHANNELS, dtype=np.int64)
                for k, (ky, kx) in enumerate(m.taps()):
                    x = pixel(frame, 8 * ty + py + ky, 8 * tx + px + kx)
                    want += weights[:, k, :] @ x
                np.testing.assert_array_equal(reduced[p], want)

    def test_pass1_is_replicated_convolution(self):
        self.check_pass1(16, 24, False, replicate)
        self.check_pass1(8, 8, False, replicate)

    def test_pass1_eco_is_zero_padded_convolution(self):
        self.check_pass1(16, 16, True, zero_padded)

    def test_pass2_samples_against_frame(self):
        for zero_out_of_frame, pixel in ((False, replicate), (True, zero_padded)):
            for height, width in ((8, 8), (16, 24)):
                frame = random_frame(self.rng, height, width, 4)
                for ty, tx in m.tile_order(width, height):
                    edges = m.tile_edges(ty, tx, width, height)
                    window = random_window(self.rng, frame, ty, tx)
                    offsets = self.rng.integers(-48, 49, size=(64, 18))
                    offsets[::5] = self.rng.choice([-48, 48], size=(len(offsets[::5]), 18))
                    masks = self.rng.integers(0, 256, size=(64, 9))
                    samples = m.gather(window, edges, offsets, masks, zero_out_of_frame)
                    for p in range(64):
                        py, px = divmod(p, 8)
                        for k, (ky, kx) in enumerate(m.taps()):
                            y16 = 16 * (8 * ty + py + ky) + int(offsets[p, 2 * k])
                            x16 = 16 * (8 * tx + px + kx) + int(offsets[p, 2 * k + 1])
                            sample = direct_sample(frame, y16, x16, pixel)
                            want = (sample * masks[p, k] + 128) >> 8
                            np.testing.assert_array_equal(samples[p, k], want)

    def test_window_filler_is_never_read(self):
        frame = random_frame(self.rng, 8, 8)
        edges = m.tile_edges(0, 0, 8, 8)
        offsets = self.rng.choice([-48, -47, 47, 48], size=(64, 18))
        masks = self.rng.integers(0, 256, size=(64, 9))
        results = [m.gather(random_window(self.rng, frame, 0, 0), edges, offsets, masks) for _ in range(2)]
        np.testing.assert_array_equal(results[0], results[1])


class EdgeConventionTest(unittest.TestCase):

    def test_replicate_edge_gives_both_result_sets(self):
        names = sorted(path.name[:-len("_res_eco1.hex")] for path in CASES.glob("*_res_eco1.hex"))
        self.assertEqual(len(names), 7)
        for name in names:
            width, height, tiles, params, windows = read_case(name)
            edges = [m.tile_edges(ty, tx, width, height) for ty, tx in m.tile_order(width, height, tiles)]
            for replicate_edge, suffix in ((1, "res"), (0, "res_eco1")):
                words = []
                for window, edge in zip(windows, edges):
                    out, _, _ = m.run_tile(window, edge, params, replicate_edge=replicate_edge)
                    words += s.result_words(out)
                with self.subTest(case=name, replicate_edge=replicate_edge):
                    self.assertEqual(words, read_words(CASES / f"{name}_{suffix}.hex"))


class NumberTest(unittest.TestCase):

    def test_requantize(self):
        self.assertEqual(m.requantize(5, 3), 15)
        self.assertEqual(m.requantize(100, 2), 127)
        self.assertEqual(m.requantize(-100, 2), -128)
        self.assertEqual(m.requantize(-3, (1 << 22) | 1), -1)
        self.assertEqual(m.requantize(3, (1 << 22) | 1), 2)
        self.assertEqual(m.requantize(-5, (2 << 22) | 1), -1)
        self.assertEqual(m.requantize(1 << 23, (63 << 22) | ((1 << 22) - 1)), 0)
        self.assertEqual(m.requantize(-(1 << 23), (45 << 22) | ((1 << 22) - 1)), -1)

    def test_mask_sample_range(self):
        for s in (-128, -1, 0, 1, 127):
            for mask in (0, 1, 128, 255):
                self.assertTrue(-128 <= m.mask_sample(s, mask) <= 127)


class SaturationTest(unittest.TestCase):

    QUIET = (40 << 22) | 1                  # every sum rounds to zero
    LOUD = (1 << 22) - 1                    # shift 0: every non-zero sum saturates

    def setUp(self):
        self.rng = np.random.default_rng(9)
        self.window = self.rng.integers(-128, 128, size=(16, 16, 32))
        self.edges = m.tile_edges(0, 0, 8, 8)
        self.params = m.Params(self.rng.integers(-128, 128, size=(27, 9, 32)),
                               self.rng.integers(-128, 128, size=(64, 9, 32)),
                               [self.QUIET] * 27 + [self.LOUD] * 37, [self.QUIET] * 64)

    def test_only_clipped_values_count(self):
        self.assertFalse(m.requantize_saturates(127, 1))
        self.assertTrue(m.requantize_saturates(128, 1))
        self.assertFalse(m.requantize_saturates(-128, 1))
        self.assertTrue(m.requantize_saturates(-129, 1))
        self.assertFalse(m.requantize_saturates(254, (1 << 22) | 1))
        self.assertTrue(m.requantize_saturates(255, (1 << 22) | 1))
        self.assertFalse(m.requantize_saturates(-257, (1 << 22) | 1))
        self.assertTrue(m.requantize_saturates(-259, (1 << 22) | 1))
        self.assertEqual(m.requantize(255, (1 << 22) | 1), 127)

    def test_padding_channels_never_count(self):
        padding = self.rng.integers(-128, 128, size=(1, 9, 32))
        weights = np.concatenate([self.params.weights1, padding])
        reduced = m.convolve(m.gather(self.window, self.edges, zero_out_of_frame=True), weights)
        self.assertTrue(m.saturates(reduced, self.params.table1, 28))
        self.assertFalse(m.saturates(reduced, self.params.table1, m.PASS1_CHANNELS))
        self.assertEqual(m.tile_saturation(self.window, self.edges, self.params), (False, False))
        wide = self.rng.integers(-1000, 1000, size=(64, 66))
        wide[5, 64] = 200
        self.assertTrue(m.saturates(wide, [self.QUIET] * 64 + [1, 1], 66))
        self.assertFalse(m.saturates(wide, [self.QUIET] * 64 + [1, 1], m.PASS2_CHANNELS))

    def test_each_pass_and_last_real_channel(self):
        table1 = list(self.params.table1)
        table1[26] = self.LOUD
        params = m.Params(self.params.weights1, self.params.weights2, table1, self.params.table2)
        self.assertEqual(m.tile_saturation(self.window, self.edges, params), (True, False))
        table2 = [self.QUIET] * 63 + [self.LOUD]
        params = m.Params(self.params.weights1, self.params.weights2, self.params.table1, table2)
        self.assertEqual(m.tile_saturation(self.window, self.edges, params), (False, True))

    def test_revisions_without_the_flag(self):
        params = m.Params(self.params.weights1, self.params.weights2, [self.LOUD] * 64, [self.LOUD] * 64)
        self.assertEqual(m.tile_saturation(self.window, self.edges, params), (True, True))
        for revision in ("base", "eco1"):
            self.assertEqual(m.tile_saturation(self.window, self.edges, params, revision), (False, False))

    def test_flag_register(self):
        self.assertTrue(m.flag_next(False, True, False))
        self.assertTrue(m.flag_next(True, False, False))
        self.assertFalse(m.flag_next(True, False, True))
        self.assertTrue(m.flag_next(True, True, True))
        self.assertTrue(m.flag_next(False, True, True))
        self.assertFalse(m.flag_next(True, True, False, core_reset=True))


class StreamTest(unittest.TestCase):

    def test_parameter_words(self):
        rng = np.random.default_rng(3)
        params = m.Params(rng.integers(-128, 128, size=(27, 9, 32)), rng.integers(-128, 128, size=(64, 9, 32)),
                          rng.integers(0, 1 << 28, size=64), rng.integers(0, 1 << 28, size=64))
        words = s.weight_words(params)
        self.assertEqual(len(words), 835)
        np.testing.assert_array_equal(s.unpack_bytes(words[9 * 26 + 8]), params.weights1[26, 8])
        np.testing.assert_array_equal(s.unpack_bytes(words[243 + 9 * 63 + 4]), params.weights2[63, 4])
        self.assertEqual((words[819 + 3] >> (32 * 5)) & ((1 << 32) - 1), params.table1[29])
        self.assertEqual((words[819 + 8 + 7] >> (32 * 7)) & ((1 << 32) - 1), params.table2[63])

    def test_result_packing_for_every_lane_count(self):
        rng = np.random.default_rng(5)
        out = rng.integers(-128, 128, size=(64, 64))
        for lanes in range(1, 5):
            beats = s.result_beats(out, lanes, lambda: int(rng.integers(-128, 128)))
            self.assertEqual(len(beats), 64 * m.groups(64, lanes))
            self.assertEqual(s.pack_beats(beats, lanes), s.result_words(out))
        self.assertEqual(m.padded_channels(1, 3), [64, 65])

    def test_sigmoid_against_float(self):
        for logit in range(-128, 128):
            exact = 256.0 / (1.0 + np.exp(-logit / 16.0))
            self.assertLessEqual(abs(m.sigmoid_q08(logit) - min(exact, 255.0)), 0.5 + 1e-9)


class ScheduleTest(unittest.TestCase):

    def test_weight_map(self):
        for lanes in range(1, 5):
            for pass_index, channels in ((0, m.PASS1_CHANNELS), (1, m.PASS2_CHANNELS)):
                for g in range(m.groups(channels, lanes)):
                    macros = [m.weight_location(pass_index, lanes * g + l, 0)[0] for l in range(lanes)]
                    self.assertEqual(len(set(macros)), lanes)
            used = {}
            for pass_index, channels in ((0, m.PASS1_CHANNELS), (1, m.PASS2_CHANNELS)):
                for oc in range(channels):
                    for k in range(9):
                        location = m.weight_location(pass_index, oc, k)
                        self.assertNotIn(location, used)
                        used[location] = (pass_index, oc, k)
            for macro in range(4):
                words = [w for mac, w in used if mac == macro]
                self.assertLessEqual(max(words) + 1, 216)

    def test_compute_cycles(self):
        self.assertEqual([m.compute_cycles(l) for l in range(1, 5)], [52416, 26496, 17856, 13248])
        self.assertEqual(m.padded_channels(0, 2), [27])
        self.assertEqual(m.padded_channels(1, 3), [64, 65])


if __name__ == "__main__":
    unittest.main()
