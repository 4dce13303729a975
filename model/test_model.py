# ==============================================================================
#  test_model.py
#  Unit tests of the Kannur-GTD reference model
# ==============================================================================

import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gtd_model as gtd  # noqa: E402
from gtd_model import (  # noqa: E402
    BEATS, TILE_WIDTH, CfgEngine, CfgProgram, RESET_SETTINGS, ScenarioError, Settings,
    Stream, Tile,
)


def first_difference(found, expected, path=()):
    """Index path and values of the first difference, or None."""
    if isinstance(found, (list, tuple)) and isinstance(expected, (list, tuple)):
        if len(found) != len(expected):
            return path, f"length {len(found)}", f"length {len(expected)}"
        for index, (a, b) in enumerate(zip(found, expected)):
            difference = first_difference(a, b, path + (index,))
            if difference:
                return difference
        return None
    return None if found == expected else (path, found, expected)


class LargeEqual:
    def assert_same(self, found, expected, note=""):
        difference = first_difference(found, expected)
        if difference:
            self.fail(f"{note} first difference at {difference[0]}: {difference[1]} != {difference[2]}")


# The helpers read the row width from the model, so that they follow
# set_lanes in the two-lane tests.
def uniform_rows(height, value):
    return [[[value] * gtd.TILE_WIDTH for _ in range(3)] for _ in range(height)]


def random_rows(rng, height, low=0, high=1023):
    return [[[rng.randint(low, high) for _ in range(gtd.TILE_WIDTH)] for _ in range(3)]
            for _ in range(height)]


def reference_tile(golden, live, fx, fy, settings):
    """Pixel-by-pixel tile result on explicitly padded arrays."""
    width = gtd.TILE_WIDTH
    height = len(golden)
    padded = [[[golden[y][c][x] for x in [0] + list(range(width)) + [width - 1]]
               for c in range(3)]
              for y in [0] + list(range(height)) + [height - 1, height - 1]]
    aligned = []
    for y in range(1, height + 1):
        row = []
        for c in range(3):
            row.append([gtd.bilinear(padded[y][c][x], padded[y][c][x + 1],
                                     padded[y + 1][c][x], padded[y + 1][c][x + 1], fx, fy)
                        for x in range(1, width + 1)])
        aligned.append(row)
    framed = [aligned[0]] + aligned + [aligned[-1]]
    result = []
    for y in range(height):
        scores, masks = [], []
        for x in range(width):
            columns = [max(x - 1, 0), x, min(x + 1, width - 1)]
            score, mask = 0, 0
            for c in range(3):
                window = [[framed[y + dy][c][cx] for cx in columns] for dy in range(3)]
                values = [v for line in window for v in line]
                t = gtd.tolerance(gtd.sobel_l1(window), settings.base[c], settings.slope[c])
                v = gtd.gain_value(live[y][c][x], settings.gain[c])
                hit, excess = gtd.compare(v, min(values) - t, max(values) + t)
                mask |= hit << c
                score = max(score, excess)
            scores.append(min(score, 255))
            masks.append(mask)
        result.append((scores, masks))
    return result


# ==============================================================================
#  Arithmetic
# ==============================================================================

class AlignmentTest(LargeEqual, unittest.TestCase):
    def test_rounding_half_up(self):
        self.assertEqual(gtd.bilinear(0, 1, 0, 1, 8, 0), 1)
        self.assertEqual(gtd.bilinear(0, 0, 1, 1, 8, 8), 1)
        self.assertEqual(gtd.bilinear(0, 2, 0, 2, 4, 0), 1)
        self.assertEqual(gtd.bilinear(0, 3, 0, 3, 8, 0), 2)
        self.assertEqual(gtd.bilinear(0, 1, 0, 0, 8, 8), 0)
        self.assertEqual(gtd.bilinear(1023, 1022, 1023, 1022, 8, 0), 1023)

    def test_weights(self):
        self.assertEqual(gtd.bilinear(100, 900, 300, 700, 0, 0), 100)
        self.assertEqual(gtd.bilinear(100, 900, 300, 700, 15, 0), 850)
        self.assertEqual(gtd.bilinear(100, 900, 300, 700, 0, 15), 288)
        self.assertEqual(gtd.bilinear(0, 0, 0, 1023, 15, 15), 899)
        self.assertEqual(gtd.bilinear(0, 1023, 1023, 0, 4, 12), 639)

    def test_separable_form(self):
        rng = random.Random(7)
        for fx, fy in itertools.product(range(16), repeat=2):
            for _ in range(20):
                g = [rng.randint(0, 1023) for _ in range(4)]
                h0 = (16 - fx) * g[0] + fx * g[1]
                h1 = (16 - fx) * g[2] + fx * g[3]
                self.assertEqual(gtd.bilinear(*g, fx, fy), ((16 - fy) * h0 + fy * h1 + 128) >> 8)

    def test_row_matches_pixel(self):
        rng = random.Random(3)
        upper, lower = random_rows(rng, 2)
        row = gtd.align_row(upper, lower, 11, 6)
        for c in range(3):
            for x in (0, 1, 511, 1022):
                self.assertEqual(row[c][x], gtd.bilinear(upper[c][x], upper[c][x + 1],
                                                         lower[c][x], lower[c][x + 1], 11, 6))

    def test_right_and_bottom_clamp(self):
        rng = random.Random(5)
        golden = random_rows(rng, 3)
        aligned = gtd.align_tile(golden, 8, 8)
        for c in range(3):
            g = golden[0][c]
            self.assertEqual(aligned[0][c][TILE_WIDTH - 1],
                             gtd.bilinear(g[1023], g[1023], golden[1][c][1023],
                                          golden[1][c][1023], 8, 8))
            self.assert_same(aligned[2][c], [gtd.bilinear(golden[2][c][x], golden[2][c][min(x + 1, 1023)],
                                                          golden[2][c][x], golden[2][c][min(x + 1, 1023)],
                                                          8, 8) for x in range(TILE_WIDTH)])


class GainTest(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(gtd.gain_value(1023, 0xFFF), 1023)
        self.assertEqual(gtd.gain_value(512, 0x800), 1023)
        self.assertEqual(gtd.gain_value(511, 0x800), 1022)
        self.assertEqual(gtd.gain_value(256, 0xFFF), 1023)
        self.assertEqual(gtd.gain_value(255, 0xFFF), 1020)

    def test_rounding_half_up(self):
        self.assertEqual(gtd.gain_value(1, 0x200), 1)
        self.assertEqual(gtd.gain_value(1, 0x1FF), 0)
        self.assertEqual(gtd.gain_value(3, 0x200), 2)
        self.assertEqual(gtd.gain_value(400, 1331), 520)
        self.assertEqual(gtd.gain_value(130, 0xFFF), 520)
        self.assertEqual(gtd.gain_value(700, 0x400), 700)


class GradientTest(unittest.TestCase):
    CORNER = [[0, 0, 0], [0, 1023, 1023], [0, 1023, 1023]]

    def test_largest_l1(self):
        self.assertEqual(gtd.sobel_l1(self.CORNER), 6138)
        largest = max(gtd.sobel_l1([list(bits[0:3]), list(bits[3:6]), list(bits[6:9])])
                      for bits in itertools.product((0, 1023), repeat=9))
        self.assertEqual(largest, 6138)

    def test_row_gradient_at_corner(self):
        above = [0] * TILE_WIDTH
        below = [1023 if x >= 100 else 0 for x in range(TILE_WIDTH)]
        l1 = gtd.row_gradient(above, below, below)
        self.assertEqual(l1[100], 6138)
        self.assertEqual(l1[98], 0)
        self.assertEqual(l1[101], 4092)
        self.assertEqual(l1[99], 4092)

    def test_sobel_signs(self):
        window = [[1, 2, 3], [4, 5, 6], [7, 8, 20]]
        gx = (3 + 12 + 20) - (1 + 8 + 7)
        gy = (7 + 16 + 20) - (1 + 4 + 3)
        self.assertEqual(gtd.sobel_l1(window), abs(gx) + abs(gy))
        self.assertEqual(gtd.row_gradient([1, 2, 3] + [3] * 1021, [4, 5, 6] + [6] * 1021,
                                          [7, 8, 20] + [20] * 1021)[1], abs(gx) + abs(gy))


class ToleranceTest(unittest.TestCase):
    def test_flat_region_grouping(self):
        # Flat golden at 500, base 40, v = 520: t = 40 and no candidate. The
        # literal precedence (base + slope * L1) >> 4 would give t = 2, score 18.
        self.assertEqual(gtd.tolerance(0, 40, 0x10), 40)
        self.assertEqual(gtd.compare(520, 500 - 40, 500 + 40), (0, 0))
        self.assertEqual(gtd.compare(520, 500 - 2, 500 + 2), (1, 18))
        settings = Settings(gain=(0x400, 1331, 0xFFF), base=(40, 40, 40), slope=(0x10, 0x30, 0xFF))
        live = [[[520] * TILE_WIDTH, [400] * TILE_WIDTH, [130] * TILE_WIDTH] for _ in range(3)]
        for scores, masks in gtd.tile_result(uniform_rows(3, 500), live, 5, 9, settings):
            self.assertEqual(set(scores), {0})
            self.assertEqual(set(masks), {0})

    def test_slope_scales_product(self):
        self.assertEqual(gtd.tolerance(20, 10, 0x18), 10 + 30)
        self.assertEqual(gtd.tolerance(7, 0, 0x01), 0)
        self.assertEqual(gtd.tolerance(6138, 0, 0x01), 383)

    def test_saturation(self):
        self.assertEqual(gtd.tolerance(6138, 0, 0xFF), 1023)
        self.assertEqual(gtd.tolerance(0, 1023, 0xFF), 1023)
        self.assertEqual(gtd.tolerance(16, 1020, 0x40), 1023)


class CompareTest(unittest.TestCase):
    def test_band_and_excess(self):
        self.assertEqual(gtd.compare(100, 90, 110), (0, 0))
        self.assertEqual(gtd.compare(90, 90, 110), (0, 0))
        self.assertEqual(gtd.compare(110, 90, 110), (0, 0))
        self.assertEqual(gtd.compare(111, 90, 110), (1, 1))
        self.assertEqual(gtd.compare(80, 90, 110), (1, 10))
        self.assertEqual(gtd.compare(0, -50, 40), (0, 0))

    def test_score_and_mask_bits(self):
        settings = Settings(gain=(0x400,) * 3, base=(0, 0, 0), slope=(0, 0, 0))
        golden = uniform_rows(3, 100)
        live = [[[100] * TILE_WIDTH, [100] * TILE_WIDTH, [100] * TILE_WIDTH] for _ in range(3)]
        live[1][0][10] = 130
        live[1][1][11] = 60
        live[1][2][12] = 1023
        live[1][0][13] = 90
        live[1][2][13] = 120
        scores, masks = gtd.tile_result(golden, live, 0, 0, settings)[1]
        self.assertEqual((scores[10], masks[10]), (30, 1))
        self.assertEqual((scores[11], masks[11]), (40, 2))
        self.assertEqual((scores[12], masks[12]), (255, 4))
        self.assertEqual((scores[13], masks[13]), (20, 5))
        self.assertEqual((scores[14], masks[14]), (0, 0))


class FullScaleTest(unittest.TestCase):
    def test_inside_band(self):
        self.assertEqual(gtd.compare(1023, 1000, 1040), (0, 0))
        self.assertEqual(gtd.compare(1023, 1000, 1040, revision=3), (0, 0))
        self.assertEqual(gtd.compare(1023, 1000, 1040, revision=2), (1, 0))
        self.assertEqual(gtd.compare(1023, 1000, 1040, revision=1), (0, 0))
        self.assertEqual(gtd.compare(1023, 1000, 1023, revision=2), (1, 0))
        self.assertEqual(gtd.compare(1023, 1023, 1023, revision=2), (1, 0))
        self.assertEqual(gtd.compare(1023, 1000, 1023, revision=3), (0, 0))
        self.assertEqual(gtd.compare(1023, 1023, 1023, revision=3), (0, 0))

    def test_band_alone_in_revision_3(self):
        for v, low, high in itertools.product((0, 1, 500, 1022, 1023), (-40, 0, 980, 1023, 1030),
                                              (0, 1000, 1022, 1023, 1063)):
            self.assertEqual(gtd.compare(v, low, high, 3), gtd.compare(v, low, high, 1))

    def test_above_band(self):
        for revision in gtd.REVISIONS:
            self.assertEqual(gtd.compare(1023, 900, 940, revision), (1, 83))
            self.assertEqual(gtd.compare(1023, 900, 1022, revision), (1, 1))

    def test_below_band(self):
        # lo never exceeds 1023 in a tile, but the rule must not hide the excess
        for revision in gtd.REVISIONS:
            self.assertEqual(gtd.compare(1023, 1030, 1040, revision), (1, 7))

    def test_one_below_full_scale(self):
        for revision in gtd.REVISIONS:
            self.assertEqual(gtd.compare(1022, 1000, 1040, revision), (0, 0))
            self.assertEqual(gtd.compare(1022, 900, 940, revision), (1, 82))
            self.assertEqual(gtd.compare(1022, 1030, 1040, revision), (1, 8))

    def test_gained_to_full_scale(self):
        settings = Settings(gain=(0x400, 0x480, 0x400), base=(40, 40, 40), slope=(0x10,) * 3)
        self.assertEqual(gtd.gain_value(1000, 0x480), 1023)
        self.assertEqual(gtd.gain_value(909, 0x480), 1023)
        self.assertEqual(gtd.gain_value(908, 0x480), 1022)
        self.assertEqual(gtd.gain_value(1023, 0x3F0), 1007)
        live = [[[1023] * TILE_WIDTH, [1000] * TILE_WIDTH, [1022] * TILE_WIDTH] for _ in range(3)]
        live[1][1][5] = 909
        live[1][1][6] = 908
        live[1][0][7] = 1022
        live[1][2][8] = 1023
        for revision, expected in ((2, (3, 3, 1, 2, 7)), (1, (0, 0, 0, 0, 0)), (3, (0, 0, 0, 0, 0))):
            rows = gtd.tile_result(uniform_rows(3, 1000), live, 3, 9, settings, revision)
            scores, masks = rows[1]
            self.assertEqual(set(scores), {0})
            self.assertEqual(tuple(masks[x] for x in (0, 5, 6, 7, 8)), expected)
            self.assertEqual(set(rows[0][1]), {expected[0]})

    def test_score_unchanged(self):
        settings = Settings(gain=(0x400,) * 3, base=(40, 40, 40), slope=(0x10,) * 3)
        golden = uniform_rows(3, 1000)
        for y in range(3):
            for c in range(3):
                golden[y][c][512:] = [900] * 512
        live = [[[1023] * TILE_WIDTH, [900] * TILE_WIDTH, [1023] * TILE_WIDTH] for _ in range(3)]
        results = {revision: gtd.tile_result(golden, live, 0, 0, settings, revision)
                   for revision in gtd.REVISIONS}
        for y in range(3):
            self.assertEqual(results[1][y][0], results[2][y][0])
            self.assertEqual(results[3][y], results[1][y])
            self.assertEqual(results[2][y][0][100], 60)
            self.assertEqual(results[2][y][1][100], 7)
            self.assertEqual(results[1][y][1][100], 2)
            self.assertEqual((results[2][y][0][900], results[2][y][1][900]), (83, 5))
            self.assertEqual((results[1][y][0][900], results[1][y][1][900]), (83, 5))

    def test_id_per_revision(self):
        self.assertEqual(gtd.id_value(1), 0x47544401)
        self.assertEqual(gtd.id_value(2), 0x47544402)
        self.assertEqual(gtd.id_value(3), 0x47544403)
        self.assertEqual(gtd.id_value(), 0x47544403)
        with self.assertRaises(ValueError):
            gtd.id_value(4)


class BorderTest(LargeEqual, unittest.TestCase):
    def test_four_edges(self):
        rng = random.Random(11)
        golden = random_rows(rng, 4)
        for y in range(4):
            for c in range(3):
                golden[y][c][TILE_WIDTH - 1] = 1023
                golden[y][c][0] = 0
        golden[0] = uniform_rows(1, 900)[0]
        golden[3] = uniform_rows(1, 50)[0]
        live = random_rows(rng, 4)
        settings = Settings(gain=(0x400, 0x420, 0x3E0), base=(4, 8, 2), slope=(0x02, 0x01, 0x03))
        for fx, fy in ((0, 0), (15, 15), (7, 3)):
            expected = reference_tile(golden, live, fx, fy, settings)
            self.assert_same(gtd.tile_result(golden, live, fx, fy, settings), expected, f"fx {fx} fy {fy}")

    def test_edges_by_hand(self):
        settings = Settings(gain=(0x400,) * 3, base=(0,) * 3, slope=(0,) * 3)
        golden = uniform_rows(3, 500)
        for c in range(3):
            golden[1][c][0] = 100
            golden[1][c][TILE_WIDTH - 1] = 900
        live = uniform_rows(3, 500)
        rows = gtd.tile_result(golden, live, 0, 0, settings)
        self.assertEqual(rows[0][0][0], 0)
        self.assertEqual(rows[2][0][TILE_WIDTH - 1], 0)
        aligned = gtd.align_tile(golden, 0, 0)
        low, high = gtd.row_min_max(aligned[0][0], aligned[0][0], aligned[1][0])
        self.assertEqual((low[0], high[0]), (100, 500))
        self.assertEqual((low[TILE_WIDTH - 1], high[TILE_WIDTH - 1]), (500, 900))
        self.assertEqual((low[2], high[2]), (500, 500))
        self.assertEqual(gtd.row_gradient(aligned[0][0], aligned[0][0], aligned[1][0])[0], 400 + 400 * 3)


# ==============================================================================
#  Stream level
# ==============================================================================

def tile(rng, height, fx=None, fy=None, flat=None):
    golden = random_rows(rng, height) if flat is None else uniform_rows(height, flat)
    return Tile(golden, random_rows(rng, height), rng.randint(0, 15) if fx is None else fx,
                rng.randint(0, 15) if fy is None else fy, rng.getrandbits(24))


def powered_stream():
    stream = Stream()
    stream.pixel_reset(0, 32)
    stream.idle(64)
    return stream


class SlotModelTest(LargeEqual, unittest.TestCase):
    def check_windows(self, stream):
        tracking = gtd.track(stream)
        windows = gtd.slot_windows(stream, tracking)
        enabled = 0
        for index, slot in enumerate(stream.slots):
            if slot.live is not None and tracking.row_enable.get(slot.live_start):
                self.assertIsNotNone(windows[index])
                self.assert_same(windows[index], slot.live[0].window(slot.live[1]),
                                 f"live row {slot.live[1]} at {slot.live_start}")
                enabled += 1
        return tracking, enabled

    def test_tiles_match_image_model(self):
        rng = random.Random(21)
        stream = powered_stream()
        tiles = [tile(rng, h) for h in (3, 5, 4, 3)]
        stream.frame(tiles, gaps=lambda n: (0, 16, 300, 1)[n % 4])
        stream.idle(200)
        more = [tile(rng, 3), tile(rng, 4)]
        stream.frame(more)
        tracking, enabled = self.check_windows(stream)
        self.assertEqual(enabled, 15 + 7)
        self.assertEqual([t for t, _ in tracking.accepts],
                         [s.live_start for s in stream.slots if s.live and s.live[1] == 0])

    def test_offsets_change_at_golden_row_one(self):
        rng = random.Random(22)
        stream = powered_stream()
        stream.frame([tile(rng, 3, 0, 0), tile(rng, 3, 15, 15), tile(rng, 3, 8, 1)])
        self.check_windows(stream)

    def test_pixel_reset_suppresses_until_complete_tile(self):
        rng = random.Random(23)
        stream = powered_stream()
        tiles = [tile(rng, 3) for _ in range(3)]
        slots = stream.frame(tiles)
        start = [s.live_start for s in slots if s.live and s.live[1] == 0]
        stream.pixel_reset(start[0] + 100)
        tracking, enabled = self.check_windows(stream)
        self.assertEqual(tracking.errors, [])
        self.assertEqual(enabled, 1 + 3 + 3)
        self.assertFalse(tracking.row_enable.get(start[0] + BEATS, False))
        self.assertFalse(tracking.row_enable.get(start[0] + 2 * BEATS, False))
        self.assertTrue(tracking.row_enable[start[1]])
        self.assertEqual([t for t, _ in tracking.accepts], start)

    def test_reset_after_golden_tile_start_loses_next_tile(self):
        rng = random.Random(25)
        stream = powered_stream()
        tiles = [tile(rng, 3) for _ in range(3)]
        slots = stream.frame(tiles)
        start = [s.live_start for s in slots if s.live and s.live[1] == 0]
        stream.pixel_reset(start[0] + 300)
        tracking, enabled = self.check_windows(stream)
        self.assertEqual(tracking.errors, [])
        self.assertEqual(enabled, 2 + 3)
        self.assertEqual([t for t, _ in tracking.accepts], [start[0], start[2]])

    def test_reset_near_resync_is_refused(self):
        rng = random.Random(24)
        stream = powered_stream()
        slots = stream.frame([tile(rng, 3), tile(rng, 3)])
        golden_start = next(s.gold_start for s in slots if s.gold and s.gold[0] is slots[3].gold[0]
                            and s.gold[1] == 0)
        stream.pixel_reset(golden_start - 20)
        with self.assertRaises(ScenarioError):
            gtd.track(stream)


class TrackerTest(unittest.TestCase):
    def stream_with(self, edit, heights=(3, 3, 3)):
        rng = random.Random(31)
        stream = powered_stream()
        tiles = [tile(rng, h) for h in heights]
        slots = stream.frame(tiles, gaps=4)
        point = edit(stream, slots, tiles)
        return stream, gtd.track(stream), point

    def test_clean_stream(self):
        _, tracking, _ = self.stream_with(lambda stream, slots, tiles: None)
        self.assertEqual(tracking.errors, [])
        self.assertEqual(len(tracking.accepts), 3)
        self.assertEqual(tracking.resyncs, [64])

    def assert_error(self, edit, bits, heights=(3, 3, 3), accepted=3):
        stream, tracking, point = self.stream_with(edit, heights)
        self.assertEqual(tracking.errors, [(point, bits)])
        self.assertEqual(len(tracking.accepts), accepted)
        return tracking

    def test_short_golden_row(self):
        def edit(stream, slots, tiles):
            slot = slots[2]
            stream.gold_user[slot.gold_start + 99] |= 2
            for t in range(slot.gold_start + 100, slot.gold_start + BEATS):
                stream.gold_valid[t] = stream.gold_user[t] = 0
            return slot.gold_start + 99
        self.assert_error(edit, gtd.ERROR_ROW)

    def test_live_valid_gap(self):
        def edit(stream, slots, tiles):
            stream.live_valid[slots[2].live_start + 7] = 0
            return slots[2].live_start + 7
        self.assert_error(edit, gtd.ERROR_ROW)

    def test_missing_row_end(self):
        def edit(stream, slots, tiles):
            t = slots[2].live_start + BEATS - 1
            stream.live_user[t] &= ~2
            return t
        self.assert_error(edit, gtd.ERROR_ROW)

    def test_tile_flag_inside_row(self):
        def edit(stream, slots, tiles):
            t = slots[2].gold_start + 5
            stream.gold_user[t] |= 1
            return t
        self.assert_error(edit, gtd.ERROR_ROW | gtd.ERROR_DESC)

    def test_tile_flag_on_other_live_row(self):
        def edit(stream, slots, tiles):
            stream.live_user[slots[3].live_start] |= 1
            return slots[3].live_start
        self.assert_error(edit, gtd.ERROR_PAIR, accepted=2)

    def test_rows_out_of_step(self):
        def edit(stream, slots, tiles):
            slot = slots[4]
            for t in range(slot.gold_start + BEATS - 1, slot.gold_start - 1, -1):
                for column in (stream.gold_valid, stream.gold_user, stream.gold_data):
                    column[t + 1] = column[t]
            stream.gold_valid[slot.gold_start] = stream.gold_user[slot.gold_start] = 0
            return slot.gold_start + 1
        self.assert_error(edit, gtd.ERROR_PAIR, accepted=2)

    def test_live_starts_inside_golden_row(self):
        # After resynchronization the history holds no row to compare with,
        # so only the check of rows in step catches this.
        rng = random.Random(33)
        stream = powered_stream()
        first = tile(rng, 3)
        stream.row_slot(gold=(first, 0))
        stream.row_slot(gold=(first, 1), live=(tile(rng, 3), 0), live_delay=5)
        tracking = gtd.track(stream)
        self.assertEqual(tracking.errors, [(64 + BEATS + 5, gtd.ERROR_PAIR)])

    def test_missing_descriptor(self):
        def edit(stream, slots, tiles):
            t = slots[3].gold_start
            stream.desc_valid[t] = 0
            return t
        self.assert_error(edit, gtd.ERROR_DESC, accepted=2)

    def test_repeated_descriptor(self):
        def edit(stream, slots, tiles):
            t = slots[3].gold_start + 1
            stream.desc_valid[t] = 1
            return t
        self.assert_error(edit, gtd.ERROR_DESC, accepted=2)

    def test_short_tile(self):
        tracking = self.assert_error(lambda stream, slots, tiles: slots[2].gold_start,
                                     gtd.ERROR_PAIR, heights=(2, 3, 3), accepted=1)
        self.assertEqual(len(tracking.resyncs), 2)

    def test_consecutive_errors(self):
        rng = random.Random(32)
        stream = powered_stream()
        slots = stream.frame([tile(rng, 3)])
        last = slots[-1]
        for t in range(last.live_start + 200, last.live_start + BEATS):
            stream.live_valid[t] = stream.live_user[t] = 0
        stream.truncate(last.live_start + 201)
        following = stream.frame([tile(rng, 3), tile(rng, 3)])
        stream.desc_valid[following[0].gold_start] = 0
        tracking = gtd.track(stream)
        self.assertEqual(tracking.errors, [(last.live_start + 200, gtd.ERROR_ROW),
                                           (last.live_start + 201, gtd.ERROR_DESC)])
        self.assertEqual(len(tracking.accepts), 2)

    def test_tile_start_inside_live_row_while_lost(self):
        # The lost tracker checks a golden tile start beat and stays lost,
        # here on the row checks, the rows in step and the descriptor.
        rng = random.Random(34)
        stream = powered_stream()
        slots = stream.frame([tile(rng, 3)])
        last = slots[-1]
        misplaced = last.live_start + 64
        stream.desc_valid[misplaced] = 1
        for t in (misplaced + 1, misplaced + 2):
            stream.gold_valid[t] = 1
            stream.gold_user[t] = 3
        following = stream.frame([tile(rng, 3)])
        tracking = gtd.track(stream)
        both = gtd.ERROR_DESC | gtd.ERROR_ROW | gtd.ERROR_PAIR
        self.assertEqual(tracking.errors, [(misplaced, gtd.ERROR_DESC), (misplaced + 1, both),
                                           (misplaced + 2, both)])
        self.assertEqual(tracking.resyncs[-1], following[0].gold_start)
        self.assertEqual(len(tracking.accepts), 2)


class ConfigTest(unittest.TestCase):
    SETTINGS_A = Settings(gain=(0x500, 0x300, 0x410), base=(1, 2, 3), slope=(4, 5, 6))
    SETTINGS_B = Settings(gain=(0x3FF, 0x401, 0x402), base=(7, 8, 9), slope=(10, 11, 12))

    def engine(self, build, resets=((0, 32),)):
        program = CfgProgram()
        build(program)
        return CfgEngine(program, list(resets)), program

    def test_last_commit_wins(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.commit_settings(self.SETTINGS_B, after=0)
            p.commit(after=0)
        engine, _ = self.engine(build)
        self.assertEqual(engine.tile_settings(2000), self.SETTINGS_B)
        self.assertEqual(engine.tile_settings(60), RESET_SETTINGS)

    def test_pixel_reset_resends_last_commit(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
        engine, _ = self.engine(build, resets=((0, 32), (1000, 1016)))
        self.assertEqual(engine.tile_settings(900), self.SETTINGS_A)
        self.assertEqual(engine.tile_settings(1500), self.SETTINGS_A)
        with self.assertRaises(ScenarioError):
            engine.tile_settings(1020)

    def test_acknowledge_around_pixel_reset(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.stage(self.SETTINGS_B, after=600)
            p.commit(after=1000)
        for reset, after_reset in ((995, True), (1012, False)):
            engine, program = self.engine(build, resets=((0, 32), (reset, reset + 16)))
            end_lo = engine.timing[len(program.ops) - 1].end_lo
            self.assertEqual(end_lo > reset + 16, after_reset, f"reset at {reset}")

    def test_pixel_reset_without_commit(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.reset(4, after=600)
        engine, _ = self.engine(build, resets=((0, 32), (1000, 1016)))
        self.assertEqual(engine.tile_settings(900), self.SETTINGS_A)
        self.assertEqual(engine.tile_settings(1500), RESET_SETTINGS)

    def test_commit_with_nothing_staged(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.reset(4, after=600)
            p.commit(after=0)
        engine, _ = self.engine(build)
        self.assertEqual(len(engine.transfers), 1)
        self.assertEqual(engine.tile_settings(1500), self.SETTINGS_A)

    def test_interrupted_commit(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.stage(self.SETTINGS_B, after=600)
            p.posted(gtd.ADDR_COMMIT, 1, after=800)
            p.reset(4, after=0)
        engine, _ = self.engine(build)
        with self.assertRaises(ScenarioError):
            engine.tile_settings(1500)

    def test_interrupted_commit_of_active_values(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.posted(gtd.ADDR_COMMIT, 1, after=800)
            p.reset(4, after=0)
        engine, _ = self.engine(build)
        self.assertEqual(engine.tile_settings(1500), self.SETTINGS_A)

    def test_commit_just_after_tile_start(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.stage(self.SETTINGS_B, after=600)
            p.commit(after=998)
        engine, _ = self.engine(build)
        self.assertEqual(engine.tile_settings(1000), self.SETTINGS_A)
        self.assertEqual(engine.tile_settings(1768), self.SETTINGS_B)
        with self.assertRaises(ScenarioError):
            engine.tile_settings(1003)

    def test_edge_timing(self):
        # Bench cfg_clk rises at 18,397.3 ns, the first time that pixel cycle
        # 2,943 can be seen, and accepts the commit at 18,417.3 ns. The pixel
        # edges after that close cycles 2,947, 2,948 and 2,949.
        self.assertEqual(gtd.exact_landing(2942), 2949)
        self.assertEqual(gtd.exact_landing(2943), 2949)
        self.assertEqual(gtd.exact_landing(2944), 2952)
        self.assertEqual(gtd.exact_commit_after(2949), 2943)
        self.assertIsNone(gtd.exact_commit_after(2950))

    def test_status_at_reset_edge(self):
        # cfg_clk rises at 57.3 ns, 1.05 ns after pixel cycle 9 is applied,
        # and two rises later STATUS shows what that rise sampled.
        self.assertEqual(gtd.exact_accept_ns(10), 97.3)
        self.assertEqual(gtd.exact_pixel_reset(97.3, [(9, 25)]), 1)
        self.assertEqual(gtd.exact_pixel_reset(97.3, [(10, 26)]), 0)
        self.assertEqual(gtd.exact_pixel_reset(77.3, [(9, 25)]), 0)
        self.assertEqual(gtd.exact_pixel_reset(197.3, [(9, 25)]), 1)
        self.assertEqual(gtd.exact_pixel_reset(217.3, [(9, 25)]), 0)

    def test_status_read_at_reset_edge(self):
        # The reset applied in cycle 1,001 falls 1.05 ns before a cfg_clk rise.
        def build(p):
            p.read(gtd.ADDR_STATUS, after=1002, exact=True)
        engine, program = self.engine(build, resets=((0, 32), (1001, 1017)))
        status = gtd.StatusModel(gtd.TrackResult(), engine.pixel_resets)
        index, lo, hi = engine.reads[0]
        self.assertEqual(gtd.expected_read(engine, status, index, lo, hi), [gtd.STATUS_PIXEL_RESET])

    def test_commit_at_tile_start_edge(self):
        # Only some pixel edges follow a cfg_clk edge by the synchronizer's
        # delay, and the one closing cycle 1,003 is among them.
        self.assertIsNone(gtd.exact_commit_after(1001))
        start = gtd.exact_commit_after(1003)

        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.stage(self.SETTINGS_B, after=600)
            p.commit(after=start, exact=True)
        engine, _ = self.engine(build)
        self.assertEqual(engine.tile_settings(1002), self.SETTINGS_A)
        self.assertEqual(engine.tile_settings(1003), self.SETTINGS_B)
        self.assertEqual(engine.tile_settings(1770), self.SETTINGS_B)

    def test_commit_at_edge_needs_idle_port(self):
        def build(p):
            p.commit_settings(self.SETTINGS_A, after=64)
            p.stage(self.SETTINGS_B, after=600)
            p.commit(after=620, exact=True)
        with self.assertRaises(ScenarioError):
            self.engine(build)

    def status_read(self, idle, chained=True):
        rng = random.Random(44)
        stream = powered_stream()
        program = CfgProgram()
        stream.idle_until(600)
        slots = stream.frame([tile(rng, 3), tile(rng, 3)])
        second = slots[5].live_start
        program.reset(4, after=second + 300)
        if idle:
            program.idle(idle, after=0)
        program.read(gtd.ADDR_TILES, after=0 if chained else None)
        vectors = gtd.evaluate(stream, program)
        reads = [gtd.unpack_fields(gtd.CFG_FIELDS, w) for w in vectors.cfg_lines if w >> 136 == 2]
        return reads[0]["expect"]

    def test_status_after_first_running_edge(self):
        self.assertEqual(self.status_read(3), 2)
        with self.assertRaises(ScenarioError):
            self.status_read(2)
        with self.assertRaises(ScenarioError):
            self.status_read(3, chained=False)


class VectorTest(unittest.TestCase):
    def test_line_widths(self):
        self.assertEqual(gtd.PIX_BITS, 344)
        self.assertEqual(gtd.PIX_DIGITS, 86)
        self.assertEqual(gtd.CFG_BITS, 140)
        self.assertEqual(gtd.CFG_DIGITS, 35)

    def test_field_positions(self):
        word = gtd.pack_fields(gtd.PIX_FIELDS, {"pix_rst_n": 1})
        self.assertEqual(word, 1 << 327)
        word = gtd.pack_fields(gtd.PIX_FIELDS, {"repeat": 1, "exp_care": 1, "desc_valid": 1})
        self.assertEqual(word, (1 << 328) | (1 << 80) | (1 << 47))
        word = gtd.pack_fields(gtd.CFG_FIELDS, {"op": 2, "after": 5, "addr": 0x11, "mask": 0xF})
        self.assertEqual(f"{word:035x}", "2000000051100000000000000000000000f")
        values = {"repeat": 3, "live_tdata": (1 << 120) - 1, "exp_tdata": 0x123, "gold_tuser": 2}
        self.assertEqual({k: v for k, v in gtd.unpack_fields(gtd.PIX_FIELDS, gtd.pack_fields(
            gtd.PIX_FIELDS, values)).items() if v}, values)

    def test_pixel_packing(self):
        row = [[x & 0x3FF for x in range(TILE_WIDTH)], [1] * TILE_WIDTH, [2] * TILE_WIDTH]
        word = gtd.pack_row_beat(row, 1)
        self.assertEqual(word & 0x3FFFFFFF, 4 | (1 << 10) | (2 << 20))
        self.assertEqual((word >> 90) & 0x3FF, 7)
        scores = [0] * TILE_WIDTH
        masks = [0] * TILE_WIDTH
        scores[7], masks[7] = 255, 5
        self.assertEqual(gtd.pack_result_beat(scores, masks, 1), ((255 << 3) | 5) << 33)


class EvaluateTest(LargeEqual, unittest.TestCase):
    def test_scenario_outputs(self):
        rng = random.Random(41)
        stream = powered_stream()
        program = CfgProgram()
        settings = Settings(gain=(0x480, 0x3C0, 0x400), base=(6, 12, 3), slope=(0x04, 0x02, 0x08))
        program.commit_settings(settings, after=64)
        stream.idle_until(600)
        tiles = [tile(rng, 3), tile(rng, 4)]
        stream.frame(tiles, gaps=16)
        program.read(gtd.ADDR_TILES, after=stream.now - 200)
        program.read(gtd.ADDR_STATUS)
        vectors = gtd.evaluate(stream, program)
        expected = []
        for t in tiles:
            for scores, masks in gtd.tile_result(t.golden, t.live, t.fx, t.fy, settings):
                expected += [gtd.pack_result_beat(scores, masks, beat) for beat in range(BEATS)]
        found = []
        for word in vectors.pix_lines[:-1]:
            fields = gtd.unpack_fields(gtd.PIX_FIELDS, word)
            if fields["exp_valid"]:
                found += [fields["exp_tdata"]] * fields["repeat"]
        self.assert_same(found, expected)
        reads = [gtd.unpack_fields(gtd.CFG_FIELDS, w) for w in vectors.cfg_lines if w >> 136 == 2]
        self.assertEqual([r["expect"] for r in reads], [2, gtd.STATUS_COMMITTED | gtd.STATUS_STAGED])
        self.assertEqual(vectors.pix_lines[-1], 0)

    def test_saturated_beat_before_error(self):
        rng = random.Random(43)
        stream = powered_stream()
        program = CfgProgram()
        saturate = Settings(base=(1023, 1023, 1023))
        program.commit_settings(saturate, after=64)
        stream.idle_until(600)
        slots = stream.frame([tile(rng, 3), tile(rng, 3)])
        cut = slots[2]
        for t in range(cut.live_start + 1, cut.live_start + BEATS):
            stream.live_valid[t] = stream.live_user[t] = stream.live_data[t] = 0
            stream.live_owner[t] = None
        vectors = gtd.evaluate(stream, program)
        self.assertEqual(vectors.summary["errors"], [(cut.live_start + 1, gtd.ERROR_ROW)])
        cycle = 0
        expected = {}
        for word in vectors.pix_lines[:-1]:
            fields = gtd.unpack_fields(gtd.PIX_FIELDS, word)
            for t in range(cycle, cycle + fields["repeat"]):
                expected[t] = (fields["exp_care"], fields["exp_valid"], fields["exp_tuser"],
                               fields["exp_tdata"])
            cycle += fields["repeat"]
        self.assertEqual(expected[cut.live_start], (1, 1, 1, 0))
        self.assertEqual(expected[cut.live_start + 1][0], 0)
        self.assertEqual(expected[cut.live_start - 1][0], 0)

    def test_revisions(self):
        settings = Settings(gain=(0x400, 0x480, 0x400), base=(30, 30, 30), slope=(0x08,) * 3)
        found = {}
        for revision in gtd.REVISIONS:
            stream = powered_stream()
            program = CfgProgram()
            program.commit_settings(settings, after=64)
            stream.idle_until(600)
            t = tile(random.Random(47), 3, flat=1010)
            for row in t.live:
                row[0][:TILE_WIDTH // 2] = [1023] * (TILE_WIDTH // 2)
            stream.frame([t])
            program.read(gtd.ADDR_ID, after=stream.now - 100)
            vectors = gtd.evaluate(stream, program, revision=revision)
            reads = [gtd.unpack_fields(gtd.CFG_FIELDS, w) for w in vectors.cfg_lines if w >> 136 == 2]
            self.assertEqual([r["expect"] for r in reads], [gtd.id_value(revision)])
            beats = [gtd.unpack_fields(gtd.PIX_FIELDS, w) for w in vectors.pix_lines[:-1]]
            found[revision] = [f["exp_tdata"] for f in beats if f["exp_valid"] for _ in range(f["repeat"])]
            self.assertEqual(vectors.summary["clipped"] > 0, revision >= 2)
        self.assertEqual(found[3], found[1])
        self.assertEqual(len(found[1]), len(found[2]))
        changed = 0
        for one, two in zip(found[1], found[2]):
            for lane in range(4):
                a = (one >> (11 * lane)) & 0x7FF
                b = (two >> (11 * lane)) & 0x7FF
                self.assertEqual(a >> 3, b >> 3)
                self.assertEqual(a & ~b & 7, 0)
                changed += (b & ~a & 7) != 0
        self.assertGreater(changed, 0)

    def test_commit_landing_after_tile_start(self):
        rng = random.Random(45)
        stream = powered_stream()
        program = CfgProgram()
        stream.idle_until(600)
        slots = stream.frame([tile(rng, 3), tile(rng, 3)])
        first = slots[2].live_start
        program.stage(Settings(base=(1, 2, 3)), after=first - 300)
        program.commit(after=first - 2)
        vectors = gtd.evaluate(stream, program)
        self.assertEqual(vectors.summary["checked_rows"], 6)
        program.ops[-1].after = first - 3
        with self.assertRaises(ScenarioError):
            gtd.evaluate(stream, program)

    def test_commit_too_close_to_tile(self):
        rng = random.Random(42)
        stream = powered_stream()
        program = CfgProgram()
        stream.idle_until(600)
        stream.frame([tile(rng, 3)])
        program.commit_settings(Settings(), after=600 + 2 * BEATS - 300)
        with self.assertRaises(ScenarioError):
            gtd.evaluate(stream, program)


# ==============================================================================
#  Two lanes
# ==============================================================================

class TwoLanes:
    def setUp(self):
        gtd.set_lanes(2)
        self.addCleanup(gtd.set_lanes, 4)


class TwoLaneGeometryTest(TwoLanes, LargeEqual, unittest.TestCase):
    def test_sizes(self):
        self.assertEqual((gtd.LANES, gtd.TILE_WIDTH, gtd.BEATS), (2, 512, 256))
        self.assertEqual((gtd.LEFT[0], gtd.RIGHT[511], len(gtd.RIGHT)), (0, 511, 512))

    def test_lane_counts(self):
        for lanes in (1, 5):
            with self.assertRaises(ValueError):
                gtd.set_lanes(lanes)
        gtd.set_lanes(3)
        self.assertEqual(gtd.TILE_WIDTH, 768)
        with self.assertRaises(ValueError):
            gtd.id_value()

    def test_id(self):
        self.assertEqual(gtd.id_value(), 0x47543203)
        self.assertEqual(gtd.id_value(2), 0x47543202)
        self.assertEqual(gtd.id_value(1), 0x47543201)
        gtd.set_lanes(4)
        self.assertEqual(gtd.id_value(), 0x47544403)

    def test_line_widths(self):
        self.assertEqual(gtd.PIX_BITS, 204)
        self.assertEqual(gtd.PIX_DIGITS, 51)
        self.assertEqual(gtd.PIX_FIELDS[0], ("spare", 2))
        word = gtd.pack_fields(gtd.PIX_FIELDS, {"repeat": 1, "pix_rst_n": 1, "exp_care": 1})
        self.assertEqual(word, (1 << 186) | (1 << 185) | (1 << 25))
        values = {"repeat": 3, "live_tdata": (1 << 60) - 1, "exp_tdata": (1 << 22) - 1}
        self.assertEqual({k: v for k, v in gtd.unpack_fields(gtd.PIX_FIELDS, gtd.pack_fields(
            gtd.PIX_FIELDS, values)).items() if v}, values)
        with self.assertRaises(ValueError):
            gtd.pack_fields(gtd.PIX_FIELDS, {"exp_tdata": 1 << 22})

    def test_pixel_packing(self):
        width = gtd.TILE_WIDTH
        row = [[x & 0x3FF for x in range(width)], [1] * width, [2] * width]
        word = gtd.pack_row_beat(row, 255)
        self.assertEqual(word & 0x3FFFFFFF, 510 | (1 << 10) | (2 << 20))
        self.assertEqual(word >> 30, 511 | (1 << 10) | (2 << 20))
        scores = [0] * width
        masks = [0] * width
        scores[3], masks[3] = 255, 5
        self.assertEqual(gtd.pack_result_beat(scores, masks, 1), ((255 << 3) | 5) << 11)

    def test_borders_at_511(self):
        rng = random.Random(13)
        golden = random_rows(rng, 4)
        for y in range(4):
            for c in range(3):
                golden[y][c][511] = 1023
                golden[y][c][0] = 0
        live = random_rows(rng, 4)
        settings = Settings(gain=(0x400, 0x420, 0x3E0), base=(4, 8, 2), slope=(0x02, 0x01, 0x03))
        for fx, fy in ((0, 0), (15, 15), (9, 4)):
            expected = reference_tile(golden, live, fx, fy, settings)
            self.assert_same(gtd.tile_result(golden, live, fx, fy, settings), expected,
                             f"fx {fx} fy {fy}")

    def test_halves_of_a_four_lane_row(self):
        """A two-lane tile whose columns repeat the left half of a four-lane
        tile gives the same result, except at the new right border."""
        rng = random.Random(17)
        settings = Settings(gain=(0x3F0, 0x400, 0x410), base=(6, 3, 9), slope=(0x04, 0x0C, 0x02))
        gtd.set_lanes(4)
        golden = random_rows(rng, 3)
        live = random_rows(rng, 3)
        wide = gtd.tile_result(golden, live, 7, 5, settings)
        gtd.set_lanes(2)
        half = [[channel[:512] for channel in row] for row in golden]
        narrow = gtd.tile_result(half, [[channel[:512] for channel in row] for row in live],
                                 7, 5, settings)
        for y in range(3):
            self.assertEqual(narrow[y][0][:510], wide[y][0][:510])
            self.assertEqual(narrow[y][1][:510], wide[y][1][:510])


class TwoLaneEvaluateTest(TwoLanes, LargeEqual, unittest.TestCase):
    def test_scenario_outputs(self):
        rng = random.Random(41)
        stream = powered_stream()
        program = CfgProgram()
        settings = Settings(gain=(0x480, 0x3C0, 0x400), base=(6, 12, 3), slope=(0x04, 0x02, 0x08))
        program.commit_settings(settings, after=64)
        stream.idle_until(600)
        tiles = [tile(rng, 3), tile(rng, 4)]
        stream.frame(tiles, gaps=16)
        program.read(gtd.ADDR_ID, after=stream.now - 200)
        vectors = gtd.evaluate(stream, program)
        expected = []
        for t in tiles:
            for scores, masks in gtd.tile_result(t.golden, t.live, t.fx, t.fy, settings):
                expected += [gtd.pack_result_beat(scores, masks, beat) for beat in range(BEATS)]
        found = []
        for word in vectors.pix_lines[:-1]:
            self.assertLess(word, 1 << 202)
            fields = gtd.unpack_fields(gtd.PIX_FIELDS, word)
            if fields["exp_valid"]:
                found += [fields["exp_tdata"]] * fields["repeat"]
        self.assert_same(found, expected)
        self.assertEqual(vectors.summary["checked_rows"], 7)
        reads = [gtd.unpack_fields(gtd.CFG_FIELDS, w) for w in vectors.cfg_lines if w >> 136 == 2]
        self.assertEqual([r["expect"] for r in reads], [0x47543203])

    def test_workload_sustains_two_pixels_a_cycle(self):
        import gen_cases
        case = gen_cases.Case(0x47540101)
        gen_cases.run_workload(case)
        valid = bytes(case.stream.live_valid)
        self.assertIn(b"\x01" * (32 * BEATS), valid)
        self.assertEqual(sum(valid), 32 * BEATS)
        self.assertEqual(len(case.stream.live_data), len(valid))
        self.assertLess(max(case.stream.live_data), 1 << 60)


if __name__ == "__main__":
    unittest.main()
