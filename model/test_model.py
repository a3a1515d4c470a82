#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the segmenter reference model
# ============================================================================

import pathlib
import sys
import unittest
from collections import deque

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from yalu_model import (BEATS, COLUMNS, SEEDS_MAX, SUM_MAX, Record, Segmenter,
                        capacity_bounds, map_words)

LOW = 40
HIGH = 200


def flat_map(low=LOW, high=HIGH):
    return map_words(np.full(COLUMNS, low), np.full(COLUMNS, high))


def beats_of(image):
    beats = []
    for y, pixels in enumerate(image):
        for beat in range(BEATS):
            quad = [int(value) for value in pixels[4 * beat:4 * beat + 4]]
            data = quad[0] | quad[1] << 8 | quad[2] << 16 | quad[3] << 24
            last = beat == BEATS - 1
            beats.append((data, last, last and y == len(image) - 1))
    return beats


def segment(image, min_area=1, labels=192):
    return Segmenter(flat_map(), min_area, labels).run(beats_of(image))


# Plain flood fill of one frame, written without the model's union-find
def flood_fill_records(image, min_area):
    foreground = image >= LOW
    lines = len(image)
    seen = np.zeros_like(foreground)
    found = []
    for y0, x0 in zip(*np.nonzero(foreground)):
        if seen[y0, x0]:
            continue
        pixels = []
        queue = deque([(y0, x0)])
        seen[y0, x0] = True
        while queue:
            y, x = queue.popleft()
            pixels.append((y, x))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    ny, nx = y + dy, x + dx
                    if 0 <= ny < lines and 0 <= nx < COLUMNS and foreground[ny, nx] and not seen[ny, nx]:
                        seen[ny, nx] = True
                        queue.append((ny, nx))
        pixels = [(int(y), int(x)) for y, x in pixels]
        values = [int(image[y, x]) for y, x in pixels]
        seeds = sum(value >= HIGH for value in values)
        last = max(y for y, _ in pixels)
        group = last if last == lines - 1 else last + 1
        record = Record(area=len(pixels), sum=sum(values), peak=max(values),
                        seeds=min(seeds, SEEDS_MAX), saturated=seeds > SEEDS_MAX,
                        x_min=min(x for _, x in pixels), x_max=max(x for _, x in pixels),
                        y_min=min(y for y, _ in pixels), y_max=last)
        if seeds >= 1 and len(pixels) >= min_area:
            found.append((group, record.pack()))
    return sorted(found)


class ModelTest(unittest.TestCase):

    def test_thresholds_are_inclusive(self):
        image = np.zeros((1, COLUMNS), np.int64)
        image[0, 10:12] = (LOW, HIGH)
        image[0, 20:22] = (LOW - 1, HIGH)
        image[0, 30] = HIGH - 1
        model = segment(image)
        self.assertEqual([(record.x_min, record.area, record.seeds) for _, record in model.records],
                         [(10, 2, 1), (21, 1, 1)])
        self.assertEqual(model.counters["dropped"], 1)

    def test_map_word_layout(self):
        low = np.arange(COLUMNS) % 256
        high = (np.arange(COLUMNS) * 7) % 256
        words = map_words(low, high)
        self.assertEqual(words[1] & 0xFFFF, high[4] << 8 | low[4])
        self.assertEqual(words[1] >> 48, high[7] << 8 | low[7])

    def test_u_shape_is_one_record(self):
        image = np.zeros((4, COLUMNS), np.int64)
        image[0:3, 100] = 90
        image[0:3, 104] = 90
        image[3, 100:105] = 210
        model = segment(image)
        self.assertEqual(len(model.records), 1)
        group, record = model.records[0]
        self.assertEqual((group, record.area, record.seeds), (3, 11, 5))
        self.assertEqual((record.x_min, record.x_max, record.y_min, record.y_max), (100, 104, 0, 3))
        self.assertEqual((record.sum, record.peak), (6 * 90 + 5 * 210, 210))

    def test_group_is_line_end_after_last_line(self):
        image = np.zeros((6, COLUMNS), np.int64)
        image[1, 7] = 255
        image[2, 2000] = 255
        image[5, 50] = 255
        model = segment(image)
        self.assertEqual([group for group, _ in model.records], [2, 3, 5])

    def test_diagonal_touch_joins(self):
        image = np.zeros((2, COLUMNS), np.int64)
        image[0, 511] = 255
        image[1, 512] = 255
        image[1, 514] = 255
        model = segment(image)
        self.assertEqual(sorted(record.area for _, record in model.records), [1, 2])

    def test_seed_count_saturates(self):
        image = np.zeros((1, COLUMNS), np.int64)
        image[0, 0:64] = 255
        _, record = segment(image).records[0]
        self.assertEqual((record.seeds, record.saturated), (SEEDS_MAX, True))
        image[0, 63] = 0
        _, record = segment(image).records[0]
        self.assertEqual((record.seeds, record.saturated), (SEEDS_MAX, False))

    def test_sum_saturates(self):
        record = Record(area=10, sum=SUM_MAX - 5)
        record.merge(Record(area=1, sum=6))
        self.assertEqual((record.sum, record.saturated, record.area), (SUM_MAX, True, 11))

    def test_minimum_area_drops(self):
        image = np.zeros((1, COLUMNS), np.int64)
        image[0, 100:102] = 255
        image[0, 200:203] = 255
        model = segment(image, min_area=3)
        self.assertEqual([record.area for _, record in model.records], [3])
        self.assertEqual(model.counters["dropped"], 1)

    def test_markers(self):
        model = Segmenter(flat_map(), 1)
        bar = 255 | 255 << 8
        for beat in range(BEATS):
            model.push(bar if beat == 0 else 0, eol=False)
        for beat in range(10):
            model.push(bar if beat == 0 else 0, eol=beat == 9)
        for beat in range(3):
            model.push(0, eof=beat == 2)
        counters = model.counters
        self.assertEqual((counters["lines"], counters["frames"], counters["marker_errors"]), (3, 1, 3))
        self.assertEqual([(group, record.y_max) for group, record in model.records], [(2, 1)])

    def test_short_line_leaves_background(self):
        image = np.zeros((3, COLUMNS), np.int64)
        image[:, 1000] = 255
        beats = beats_of(image)
        short = beats[BEATS:BEATS + 100]
        short[-1] = (short[-1][0], True, False)
        model = Segmenter(flat_map(), 1).run(beats[:BEATS] + short + beats[2 * BEATS:])
        self.assertEqual([(group, record.y_min) for group, record in model.records], [(1, 0), (2, 2)])

    def test_overflow_after_capacity(self):
        image = np.zeros((4, COLUMNS), np.int64)
        image[2, 1:4 * 200:4] = 255
        model = segment(image, labels=128)
        self.assertEqual(model.counters["overflow_runs"], 200 - 127)
        overflowed = [record for _, record in model.records if record.overflow]
        self.assertEqual(len(overflowed), 1)
        self.assertEqual((overflowed[0].area, overflowed[0].x_min), (73, 4 * 127 + 1))
        self.assertEqual(len(model.records), 128)

    # Seven bars hold labels 1 to 7 of eight. A run meets bar 3 in its own
    # line with the overflow label, which the sweep frees two line ends later.
    def test_overflow_label_is_taken_again_after_its_merge(self):
        image = np.zeros((7, COLUMNS), np.int64)
        image[1:6, 1:29:4] = 90
        image[1, 1:29:4] = 255
        image[2, 11:13] = 90
        image[3, 801] = 90
        image[4, 1001] = 255
        model = segment(image, labels=8)
        statistics = model.table.statistics()
        self.assertEqual((statistics["overflow_new"], statistics["overflow_merged"],
                          statistics["overflow_join_merged"]), (2, 1, 1))
        self.assertEqual(model.counters["overflow_runs"], 3)
        overflowed = [(group, record.area, record.x_min, record.x_max)
                      for group, record in model.records if record.overflow]
        self.assertEqual(overflowed, [(5, 1, 1001, 1001), (6, 8, 11, 801)])
        self.assertEqual(len(model.records), 8)
        self.assertEqual(statistics["close_differs"], 0)

    # Label 2 is merged into label 1 in line 2 and is not stored again, so the
    # sweep frees it for the speck of line 3 while its component is open.
    def test_merged_label_is_freed_before_its_component_closes(self):
        image = np.zeros((6, COLUMNS), np.int64)
        image[1, (1, 9)] = 255
        image[2, 1:10] = 90
        image[3, 1] = 90
        image[1:5, 17:34:4] = 255
        image[3, 1001] = 255
        model = segment(image, labels=8)
        self.assertEqual(model.counters["overflow_runs"], 0)
        self.assertEqual(len(model.records), 7)
        self.assertFalse(any(record.overflow for _, record in model.records))

    def test_capacity_bound_counts_older_roots(self):
        image = np.zeros((6, COLUMNS), np.int64)
        image[0, 0:60:4] = 255
        image[1, 0:60] = 255
        image[3, 500] = 255
        model = segment(image)
        self.assertEqual(capacity_bounds(model.line_stats)[3], 1 + 15)

    def test_random_frames_match_flood_fill(self):
        rng = np.random.default_rng(11)
        for _ in range(4):
            image = np.where(rng.random((8, COLUMNS)) < 0.3, rng.integers(LOW, 256, (8, COLUMNS)), 0)
            model = segment(image, min_area=2, labels=1 << 16)
            expected = flood_fill_records(image, 2)
            seen = sorted((group, record.pack()) for group, record in model.records)
            self.assertEqual(seen, expected)

    def test_table_follows_segmenter(self):
        rng = np.random.default_rng(12)
        image = np.where(rng.random((10, COLUMNS)) < 0.02, rng.integers(LOW, 256, (10, COLUMNS)), 0)
        image[4, 1:4 * 200:4] = 255
        model = segment(image, labels=128)
        statistics = model.table.statistics()
        self.assertGreater(model.counters["overflow_runs"], 0)
        self.assertEqual(statistics["overflow_runs"], model.counters["overflow_runs"])
        self.assertEqual((statistics["close_differs"], statistics["saturation_differs"]), (0, 0))

    def test_table_counts_member_reuse(self):
        image = np.zeros((7, COLUMNS), np.int64)
        image[1, 30] = 255
        image[2, 0] = 255
        image[2, 2:30] = 90
        image[4:6, 160] = 255
        image[4:6, 162] = 255
        statistics = segment(image, labels=128).table.statistics()
        self.assertEqual((statistics["reuse_closed"], statistics["reuse_member"]), (1, 1))
        self.assertEqual(statistics["close_differs"], 0)

    def test_table_counts_saturated_field(self):
        image = np.zeros((1, COLUMNS), np.int64)
        image[0, 0:64] = 255
        statistics = segment(image, labels=128).table.statistics()
        self.assertEqual((statistics["saturated_records"], statistics["saturated_seeds"],
                          statistics["saturated_area"], statistics["saturated_sum"]), (1, 1, 0, 0))


if __name__ == "__main__":
    unittest.main()
