#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import castlegar_model as model
import numpy as np


def brute_message(h, slope, trunc):
    hmin = min(h)
    g = [min(value - hmin, trunc) for value in h]
    return [min(min(g[k] + slope * abs(l - k), 15) for k in range(16)) for l in range(16)]


def brute_census(image, y, x):
    rows, columns = image.shape
    result = 0
    bit = 7
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dy == 0 and dx == 0:
                continue
            ny = min(max(y + dy, 0), rows - 1)
            nx = min(max(x + dx, 0), columns - 1)
            if image[ny, nx] < image[y, x]:
                result |= 1 << bit
            bit -= 1
    return result


def scalar_tile(cost, above, left, slope, trunc):
    # One message at a time, straight from the receiver table
    words = {}
    for r in range(8):
        for c in range(4):
            words[r, c] = {"D": list(cost[r, c]), "A": [0] * 16, "B": [0] * 16,
                           "L": [0] * 16, "R": [0] * 16}
    for c in range(4):
        words[0, c]["A"] = list(above[c])
    for r in range(8):
        words[r, 0]["L"] = list(left[r])
    down_out = [[0] * 16 for _ in range(4)]
    wrap_out = [[0] * 16 for _ in range(8)]
    excluded = {"up": "A", "down": "B", "left": "L", "right": "R"}

    for phase in range(16):
        sent = []
        for r in range(8):
            for c in range(4):
                if (r + c) % 2 != phase % 2:
                    continue
                word = words[r, c]
                for direction in ("up", "down", "left", "right"):
                    h = [sum(word[key][k] for key in "DABLR" if key != excluded[direction])
                         for k in range(16)]
                    sent.append((r, c, direction, brute_message(h, slope, trunc)))
        for r, c, direction, value in sent:
            if direction == "up" and r > 0:
                words[r - 1, c]["B"] = value
            elif direction == "down" and r < 7:
                words[r + 1, c]["A"] = value
            elif direction == "down":
                down_out[c] = value
            elif direction == "left" and c > 0:
                words[r, c - 1]["R"] = value
            elif direction == "right" and c < 3:
                words[r, c + 1]["L"] = value
            elif direction == "right":
                wrap_out[r] = value

    decision = np.zeros((8, 4), dtype=int)
    for (r, c), word in words.items():
        total = [sum(word[key][k] for key in "DABLR") for k in range(16)]
        decision[r, c] = total.index(min(total))
    return decision, np.array(down_out), np.array(wrap_out)


class MessageTest(unittest.TestCase):
    def test_distance_transform_matches_brute_force(self):
        rng = np.random.default_rng(11)
        for _ in range(3000):
            slope = int(rng.integers(0, 16))
            trunc = int(rng.integers(0, 16))
            h = rng.integers(0, 61, 16)
            expected = brute_message(list(h), slope, trunc)
            got = model.message(h.astype(np.int32), slope, trunc)
            self.assertEqual(list(got), expected, f"h={list(h)} s={slope} T={trunc}")

    def test_message_extremes(self):
        h = np.array([60] * 15 + [0], dtype=np.int32)
        self.assertEqual(list(model.message(h, 0, 15)), [0] * 16)
        self.assertEqual(list(model.message(h, 15, 15)), [15] * 15 + [0])
        self.assertEqual(list(model.message(h, 1, 15)), [15] * 1 + list(range(14, 0, -1)) + [0])
        self.assertEqual(list(model.message(h, 3, 0)), [0] * 16)


class CensusTest(unittest.TestCase):
    def test_hand_values(self):
        image = np.array([[1, 2, 3], [4, 5, 6], [7, 8, 9]], dtype=np.uint8)
        result = model.census(image)
        self.assertEqual(result[1, 1], 0xF0)
        self.assertEqual(result[0, 0], 0x00)
        self.assertEqual(result[2, 2], 0xF4)
        self.assertEqual(result[0, 2], 0x90)

    def test_borders_against_clamped_loop(self):
        rng = np.random.default_rng(12)
        image = rng.integers(0, 4, (7, 9)).astype(np.uint8)
        result = model.census(image)
        for y in range(7):
            for x in range(9):
                self.assertEqual(result[y, x], brute_census(image, y, x), f"({y}, {x})")

    def test_cost_left_of_image(self):
        left = np.full((3, 20), 50, dtype=np.uint8)
        left[1, 5] = 90
        right = left.copy()
        cost = model.data_cost(left, right, 2, 15)
        self.assertEqual(list(cost[1, 3, 4:]), [15] * 12)
        self.assertEqual(cost[1, 5, 0], 0)
        self.assertEqual(cost[1, 5, 1], 15)
        cost = model.data_cost(left, right, 1, 15)
        self.assertEqual(list(cost[1, 3, :4]), [0] * 4)
        self.assertEqual(list(cost[1, 3, 4:]), [8] * 12)
        self.assertEqual(cost[1, 5, 1], 8)
        cost = model.data_cost(left, right, 1, 6)
        self.assertEqual(list(cost[1, 3, 4:]), [6] * 12)


class DecisionTest(unittest.TestCase):
    def test_tie_goes_to_lowest_label(self):
        total = np.array([9, 7, 8, 3, 5, 3, 9, 3, 4, 5, 6, 7, 8, 9, 10, 11])
        self.assertEqual(model.decide(total), 3)
        self.assertEqual(model.decide(np.full(16, 20)), 0)

    def test_tie_inside_a_tile(self):
        cost = np.full((1, 8, 4, 16), 5, dtype=np.int32)
        cost[..., 0] = 9
        zero_above = np.zeros((1, 4, 16), dtype=np.int32)
        zero_left = np.zeros((1, 8, 16), dtype=np.int32)
        decision, _, _ = model.run_tiles(cost, zero_above, zero_left, [2], [6])
        self.assertTrue(np.all(decision == 1))


class ScheduleTest(unittest.TestCase):
    def test_tile_against_scalar_reference(self):
        rng = np.random.default_rng(13)
        for slope, trunc in ((2, 6), (0, 15), (15, 3), (5, 0), (1, 9)):
            cost = rng.integers(0, 16, (8, 4, 16)).astype(np.int32)
            above = rng.integers(0, trunc + 1, (4, 16)).astype(np.int32)
            left = rng.integers(0, trunc + 1, (8, 16)).astype(np.int32)
            decision, down, wrap = model.run_tiles(cost[None], above[None], left[None],
                                                   [slope], [trunc])
            expected = scalar_tile(cost, above, left, slope, trunc)
            self.assertTrue(np.array_equal(decision[0], expected[0]))
            self.assertTrue(np.array_equal(down[0], expected[1]))
            self.assertTrue(np.array_equal(wrap[0], expected[2]))

    def test_wavefront_against_tile_order(self):
        rng = np.random.default_rng(14)
        parameters = model.Parameters(slope=1, trunc=7, cost_scale=1, cost_cap=15)
        cost = rng.integers(0, 9, (24, 16, 16)).astype(np.int32)
        depth = model.run_frames([(cost, 3, parameters)])[0]

        expected = np.zeros((24, 16), dtype=int)
        down_store = np.zeros((16, 16), dtype=np.int32)
        for row in range(3):
            wrap = np.zeros((8, 16), dtype=np.int32)
            new_down = np.zeros((16, 16), dtype=np.int32)
            for column in range(4):
                y = 8 * row
                x = 4 * column
                decision, down, wrap = scalar_tile(cost[y:y + 8, x:x + 4], down_store[x:x + 4],
                                                   wrap, 1, 7)
                expected[y:y + 8, x:x + 4] = decision
                new_down[x:x + 4] = down
            down_store = new_down
        self.assertTrue(np.array_equal(depth, expected))


    def test_frames_in_one_batch_stay_apart(self):
        rng = np.random.default_rng(15)
        first = model.Parameters(slope=6, trunc=2, cost_scale=1, cost_cap=15)
        second = model.Parameters(slope=1, trunc=12, cost_scale=1, cost_cap=15)
        first_cost = rng.integers(0, 16, (24, 16, 16)).astype(np.int32)
        second_cost = rng.integers(0, 16, (24, 16, 16)).astype(np.int32)
        together = model.run_frames([(first_cost, 3, first), (second_cost, 1, second)])
        alone = model.run_frames([(first_cost, 3, first)]) + model.run_frames([(second_cost, 1, second)])
        self.assertEqual(together[1].shape, (8, 16))
        for joint, single in zip(together, alone):
            self.assertTrue(np.array_equal(joint, single))


class PixelInputTest(unittest.TestCase):
    width = 6
    height = 4

    def line(self, row, length, frame_start=False):
        words = []
        for x in range(length):
            value = 16 * row + x
            words.append(model.pixel_record(value, 255 - value, frame_start and x == 0, x == 0))
        return words

    def frames(self, records):
        return model.assemble_frames(records, self.width, self.height)

    def test_normal_frame(self):
        records = [model.enable_record(1)] + self.line(0, 6, True)
        for row in range(1, 4):
            records += self.line(row, 6)
        frames = self.frames(records)
        self.assertEqual(len(frames), 1)
        left, right = frames[0].image()
        self.assertEqual(left[3, 5], 16 * 3 + 5)
        self.assertEqual(right[3, 5], 255 - 16 * 3 - 5)

    def test_disabled_after_reset(self):
        records = self.line(0, 6, True) + [model.enable_record(1)] + self.line(1, 6)
        self.assertEqual(self.frames(records), [])

    def test_missing_frame_start(self):
        records = [model.enable_record(1)] + self.line(5, 6) + self.line(0, 6, True)
        frames = self.frames(records)
        self.assertEqual(len(frames[0].lines), 1)
        self.assertEqual(frames[0].lines[0][0][0], 0)

    def test_short_and_long_lines(self):
        records = [model.enable_record(1)] + self.line(0, 4, True) + self.line(1, 9)
        records += self.line(2, 6)
        frames = self.frames(records)
        left, _ = frames[0].image()
        self.assertEqual(list(left[0]), [0, 1, 2, 3, 3, 3])
        self.assertEqual(list(left[1]), [16, 17, 18, 19, 20, 21])
        self.assertEqual(len(frames[0].lines), 3)

    def test_lines_past_height_and_early_end(self):
        records = [model.enable_record(1)] + self.line(0, 6, True)
        for row in range(1, 6):
            records += self.line(row, 6)
        records += self.line(7, 6, True) + self.line(8, 3)
        records += self.line(9, 6, True)
        frames = self.frames(records)
        self.assertEqual(len(frames), 3)
        left, _ = frames[0].image()
        self.assertEqual(left[3, 0], 48)
        left, _ = frames[1].image()
        self.assertEqual(list(left[3]), [128, 129, 130, 130, 130, 130])
        self.assertEqual(len(frames[2].lines), 1)

    def test_enable_sampled_at_frame_start(self):
        first = self.line(0, 6, True) + self.line(1, 6)
        records = [model.enable_record(1)] + first[:3] + [model.enable_record(0)] + first[3:]
        records += self.line(2, 6, True)
        records += [model.enable_record(1)] + self.line(3, 6) + self.line(4, 6, True)
        frames = self.frames(records)
        self.assertEqual(len(frames), 2)
        left, _ = frames[0].image()
        self.assertEqual(list(left[:, 0]), [0, 16, 16, 16])
        self.assertEqual(frames[1].lines[0][0][0], 64)

    def test_parameters_captured_with_frame_start(self):
        first = model.Parameters(1, 2, 3, 4)
        second = model.Parameters(5, 6, 7, 8)
        records = [model.enable_record(1), model.parameter_record(first)] + self.line(0, 6, True)
        records += [model.parameter_record(second)] + self.line(1, 6) + self.line(0, 6, True)
        frames = self.frames(records)
        self.assertEqual(frames[0].parameters, first)
        self.assertEqual(frames[1].parameters, second)

    def test_partial_stream(self):
        records = [model.enable_record(1)] + self.line(0, 6, True) + self.line(1, 5)
        frames = self.frames(records)
        self.assertEqual(len(frames[0].lines), 1)

    def test_complete_tile_rows(self):
        self.assertEqual(model.complete_tile_rows(8), 0)
        self.assertEqual(model.complete_tile_rows(9), 1)
        self.assertEqual(model.complete_tile_rows(16), 1)
        self.assertEqual(model.complete_tile_rows(17), 2)
        self.assertEqual(model.complete_tile_rows(239), 29)
        self.assertEqual(model.complete_tile_rows(240), 30)


class StreamTest(unittest.TestCase):
    def test_beat_order_and_frame_start(self):
        depth = np.zeros((8, 8), dtype=int)
        depth[:, 1] = 7
        depth[3, 4] = 15
        beats = model.depth_beats(depth)
        self.assertEqual(beats[0], 0)
        self.assertEqual(beats[1], 0x77777777)
        self.assertEqual(beats[4], 0x0000F000)
        self.assertEqual(len(beats), 8)


if __name__ == "__main__":
    unittest.main()
