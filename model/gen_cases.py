#!/usr/bin/env python3
# ==============================================================================
#  gen_cases.py
#  Testbench vector generator for Kannur-GTD
# ==============================================================================
"""Testbench vectors of Kannur-GTD, generated from the reference model.

Each run writes NAME.pix and NAME.cfg, into tests/cases for revision 3,
into releases/1.1/cases for revision 2 (releases 1.1 to 1.3) and into
releases/1.0/cases for revision 1 (release 1.0). The two-lane part
kannur_gtd_2l (revision 3) has its own set in tests/cases_2l. The
single-port part kannur_gtd_sp runs the revision 3 set and a set of its own
in tests/cases_sp, four lanes and revision 3 as well. The runs use fixed
seeds, so the files are reproducible, and ``--check`` regenerates the five
sets into temporary folders and fails if a committed file differs::

    python3 model/gen_cases.py                 # write tests/cases/
    python3 model/gen_cases.py --revision 2    # write releases/1.1/cases/
    python3 model/gen_cases.py --revision 1    # write releases/1.0/cases/
    python3 model/gen_cases.py --lanes 2       # write tests/cases_2l/
    python3 model/gen_cases.py --set sp        # write tests/cases_sp/
    python3 model/gen_cases.py --check         # compare with all five

File layout
-----------
Both files are read with $readmemh. The first line is a comment, every other
line holds one hexadecimal word. A NAME.pix line has 344 bits (86 digits),
most significant field first:

    =========================  ======  ===================================
    Field                      Bits    Meaning
    =========================  ======  ===================================
    repeat                     343:328 cycles the line applies (1 or more)
    pix_rst_n                  327     pixel reset pin
    live_tvalid, live_tuser    326:324 live stream control
    live_tdata                 323:204 four live pixels {B, G, R}
    gold_tvalid, gold_tuser    203:201 golden stream control
    gold_tdata                 200:81  four golden pixels
    desc_valid, desc_data      80:48   tile descriptor
    exp_care                   47      0: outputs of these cycles unchecked
    exp_valid, exp_tuser       46:44   expected out_tvalid, out_tuser
    exp_tdata                  43:0    expected {score, mask} of four pixels
    =========================  ======  ===================================

At two lanes the line has 204 bits (51 digits). The data fields shrink to
60, 60 and 22 bits (two pixels each), and a spare field of two zero bits
on top (203:202) fills the line to whole digits. The other fields keep
their order and widths.

The expectation of a line belongs to the live beat of its cycles and is
compared with the outputs 16 cycles later. It is all zero wherever the
output is suppressed. A line of zeros ends the file.

A NAME.cfg line has 140 bits (35 digits): op[139:136], after[135:104],
addr[103:96], data[95:64], expect[63:32] and mask[31:0]. The ops are 1 write,
2 read and check (rdata & mask) == expect, 3 cfg reset held for data cycles,
4 idle for data cycles, 5 posted write, and 0 end of list. An op starts at
the first cfg_clk edge at or after pixel cycle ``after`` once the previous op
has finished.

Timing margins
--------------
The pixel and cfg clocks are asynchronous, so the model carries each cfg-side
event as a window of pixel cycles (cfg_clk = 3.2 pixel cycles) and fails a
run whose expectation would depend on where an event falls in its window.
The runs keep these margins:

* A commit starts at least 400 pixel cycles before the next accepted live
  tile start, and either at least 8 after the previous one or so close to it
  that it surely lands after that tile start's edge. Its transfer then lands
  between tile starts whatever the clock phase.
* Two commits in tile_settings are timed to land at the very edge of a
  tile start and one edge before it, which the fixed bench clocks make
  exact (``exact_landing`` in the model). One STATUS read in reset_pixel
  is timed the same way, to the first edge that shows a pixel reset falling
  1 ns before a cfg_clk rise. These rely on synchronizers that resolve at
  the first edge, as they do in every simulation without delays.
* TILES, TAG and ERROR reach the cfg domain through a four-phase handshake
  that the model bounds at 100 pixel cycles. Reads of them keep that far from
  any accepted tile start, protocol error or cfg reset that changes them,
  except a read chained to a cfg reset, which follows the capture at the
  first running edge.
* STATUS reads keep clear of transfers, re-sends and pixel resets, or mask
  the transfer-busy bit where they follow a commit at once.
* After a pixel reset, the resynchronizing golden tile start comes at least
  8 cycles after pix_rst_n rises. The outputs due in the cycle the reset is
  asserted, and one cycle either side, are don't-care.
* At a protocol error, the live row in progress and the 20 beats before the
  error are don't-care, except enabled beats before the error in a tile
  whose bases are all 1023. Every other output is exact, suppressed rows
  too.
* Register ops are spaced so that each starts within one cfg cycle of its
  ``after``, except those placed in the first cycle after a reset.

A commit that a reset may interrupt leaves the settings open until the next
commit lands. The runs place no accepted tile start in that interval.

Runs
----
=================  ====================================================
Run                Coverage
=================  ====================================================
workload           One 32-row tile, rows without gaps, random texture,
                   reads of ID, STATUS, TILES and TAG while streaming.
                   The testbench takes latency and throughput from it.
row_gaps           Row gaps of 0 to 7, 16 and 250 to 500 cycles, a new fx
                   and fy per tile, texture that alternates at every
                   beat boundary, every column checked. Revision 2 adds
                   full-scale channels in the first and last beat of
                   every row.
tile_settings      Five tiles, each with its own gains, bases, slopes
                   and descriptor. The commits land in the last two rows
                   of the tile before, at the edge of its tile start,
                   just after its tile start, and one edge before the
                   edge of the own tile start.
commits            Two and three back-to-back commits with the streams
                   idle, each checked on the next frame, a commit with
                   nothing staged after a cfg reset, writes and reads at
                   every unmapped address one bit away from a writable
                   one, field masks and read-only or unmapped addresses.
                   Then a commit in every cfg_clk cycle of the re-send
                   after a pixel reset, each checked on the next frame.
reset_pixel        Pixel resets of 16 cycles in mid-tile after zero,
                   one and two commits and after a cfg reset, with a
                   register access in the first cycle after each, and a
                   long reset with a commit held until it ends. STATUS
                   shows the first reset at the first edge it can.
                   Revision 3 adds frames with rows back to back and
                   pixel resets whose first running edge captures beat
                   254 of a golden row alone, of golden and live rows
                   and of a live row alone, and beat 255 of golden and
                   live rows, and a PAIR error from a live row two
                   cycles behind its golden row, each followed by a
                   checked tile.
reset_config       Cfg resets of 4 cycles in mid-traffic after zero, one
                   and two commits, reset values read back, streaming
                   unchanged, a posted commit held across the reset, and
                   TILES and TAG one edge after the first running edge.
reset_both         Both resets together at their minimum length, an
                   access in the first cycle after, reset-value
                   settings, then a new commit.
reset_transfer     A pixel reset in every pixel cycle of a commit's
                   transfer, STATUS read right after the commit where the
                   reset comes before the transfer can land, then a cfg
                   reset at every 3-cycle step, each followed by a fresh
                   commit and an exactly checked tile. The tiles between
                   the 3-cycle steps, and those after the re-sends of
                   commits, are flat blocks without noise, with gains
                   far from 0x400, to keep the vectors small.
frame_edges        Two frames with their lone first golden and last
                   live rows, tiles of 3 and 4 rows, a long idle gap.
protocol_errors    Short golden and live rows, a missing row end, a
                   stray tile flag on a live row and inside a row, a
                   live tile start without its flag, rows out of step by
                   one cycle, a missing and a repeated descriptor, a
                   2-row tile, errors in consecutive cycles, one-beat
                   rows at a tile start with saturated tolerance, a
                   live row after the end of a frame and DESC twice in
                   consecutive cycles, each with ERROR reads,
                   write-one-to-clear and recovery at the next golden
                   tile start. ERROR is read again after a pixel reset
                   alone.
flat_tolerance     Flat golden at 500 with base 40 and v = 520 beside
                   texture, gain, tolerance and score saturation, Sobel
                   L1 at its maximum of 6,138, L1 of 4,200 with slopes of
                   1/16 to 3/16, and tiles whose last beats would change
                   their masks under the next tile's slope or base.
                   Revision 2 adds a tile of full-scale channels inside,
                   above and beside a channel below the band. Revision 3
                   adds a 3-row tile at the reset settings with flat
                   golden at 1000, live red at 1023 inside its band and
                   green and blue at 1000, so every output beat is 0.
scan_shift         One checked tile after the testbench's scan shift,
                   which the testbench runs before the vectors of this
                   run alone.
=================  ====================================================

The single-port set holds two runs.

=================  ====================================================
Run                Coverage
=================  ====================================================
row_turns          Four frames of tiles 3 to 5 rows high, a new fx and
                   fy per tile, and 0, 1 and 2 idle cycles before each
                   kind of slot turn: inside a tile, into and out of the
                   bottom clamp, from a tile to the next, into the last
                   two slots of a frame, from a frame to the next and
                   between its golden-only slots. The golden has noise
                   in every column up to both row ends, and every live
                   value lies outside its band, so that every score
                   follows its window. The generator prints the count
                   of each kind and gap.
row_errors         Golden beats of column 0 inside the last live row of
                   a frame, which start a slot in the row store: a
                   golden tile start beat without descriptor, a
                   one-beat golden row, in the cycle after a misplaced
                   descriptor, a golden row that stops after one beat,
                   and two such tile start beats in consecutive cycles.
                   Each is followed by ERROR reads and write-one-to-clear
                   and by a checked frame of two tiles that
                   resynchronizes the tracker. The tiles are 3 rows high
                   and built as in row_turns.
=================  ====================================================
"""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gtd_model as gtd  # noqa: E402
from gtd_model import (  # noqa: E402
    ADDR_COMMIT, ADDR_ERROR, ADDR_GAIN, ADDR_ID, ADDR_STATUS, ADDR_TAG, ADDR_TILES, STAGING,
    ADDR_TOL, BEATS, CFG_DIGITS, ERROR_DESC, ERROR_PAIR, ERROR_ROW, PIXEL_MAX, LANE_COUNTS,
    RESET_SETTINGS, REVISION, REVISIONS, STATUS_BUSY, STATUS_COMMITTED, STATUS_PIXEL_RESET,
    STATUS_STAGED, CfgEngine, CfgProgram, Settings, Stream, Tile, align_tile,
    evaluate, id_value, BENCH_CFG_PERIOD_NS, BENCH_PIX_PERIOD_NS, exact_accept_ns,
    exact_commit_after,
)

# The row width, lane count and .pix line width are read from the model
# where they are used, because set_lanes rebinds them.
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = {
    (4, 1): os.path.join(REPOSITORY, "releases", "1.0", "cases"),
    (4, 2): os.path.join(REPOSITORY, "releases", "1.1", "cases"),
    (4, 3): os.path.join(REPOSITORY, "tests", "cases"),
    (2, 3): os.path.join(REPOSITORY, "tests", "cases_2l"),
}


def header(lanes, option="", revision=REVISION):
    option = option or (("" if lanes == 4 else f" --lanes {lanes}")
                        + ("" if revision == REVISION else f" --revision {revision}"))
    return f"// generated by model/gen_cases.py{option}, do not edit"

POWER_UP_RESET = 32
STATUS_NO_BUSY = 0xFFFFFFFF & ~STATUS_BUSY


# ==============================================================================
#  Texture
# ==============================================================================

def clamp(value):
    return 0 if value < 0 else 1023 if value > 1023 else value


STYLES = {
    "mixed":  {"flat": 1, "ramp": 2, "noise": 3, "random": 2, "beats": 1, "edge": 2},
    "random": {"random": 6, "noise": 2, "edge": 1},
    "beats":  {"beats": 5, "random": 2, "noise": 1},
    "flat":   {"flat": 1},
}
BLOCK = 64


def golden_rows(rng, height, style):
    kinds = [kind for kind, weight in STYLES[style].items() for _ in range(weight)]
    rows = [[[0] * gtd.TILE_WIDTH for _ in range(3)] for _ in range(height)]
    for x0 in range(0, gtd.TILE_WIDTH, BLOCK):
        for channel in range(3):
            kind = rng.choice(kinds)
            level = rng.randint(0, 1023)
            other = rng.randint(0, 1023)
            if kind == "beats" and abs(level - other) < 400:
                other = (level + 512) % 1024
            slope_x = rng.randint(-24, 24)
            slope_y = rng.randint(-96, 96)
            amplitude = rng.choice((8, 32, 128))
            edge_x = x0 + rng.randint(1, BLOCK - 1)
            edge_y = rng.randint(0, height)
            for y in range(height):
                row = rows[y][channel]
                for x in range(x0, x0 + BLOCK):
                    if kind == "flat":
                        value = level
                    elif kind == "ramp":
                        value = level + (slope_x * (x - x0) + slope_y * y) // 8
                    elif kind == "noise":
                        value = level + rng.randint(-amplitude, amplitude)
                    elif kind == "random":
                        value = rng.randint(0, 1023)
                    elif kind == "beats":
                        value = (other if (x // 4) % 2 else level) + rng.randint(-20, 20)
                    else:
                        value = other if (x >= edge_x) != (y >= edge_y) else level
                    row[x] = clamp(value)
    return rows


def live_rows(rng, aligned, settings, noise=6, defects=20):
    """Live rows whose gained value follows the aligned golden, with defects per thousand."""
    rows = []
    for row in aligned:
        channels = []
        for channel in range(3):
            gain = settings.gain[channel]
            values = []
            for value in row[channel]:
                target = value + rng.randint(-noise, noise)
                if rng.randrange(1000) < defects:
                    target += rng.choice((-1, 1)) * rng.randint(40, 400)
                values.append(clamp((clamp(target) * 1024 + gain // 2) // gain))
            channels.append(values)
        rows.append(channels)
    return rows


# ==============================================================================
#  Run building
# ==============================================================================

class Case:
    def __init__(self, seed, revision=REVISION):
        self.revision = revision
        self.rng = random.Random(seed)
        self.stream = Stream()
        self.cfg = CfgProgram()
        self.stream.pixel_reset(0, POWER_UP_RESET)
        self.stream.idle(64)

    def tile(self, height, settings, style="mixed", fx=None, fy=None, noise=6, defects=20,
             golden=None):
        rng = self.rng
        fx = rng.randint(0, 15) if fx is None else fx
        fy = rng.randint(0, 15) if fy is None else fy
        golden = golden_rows(rng, height, style) if golden is None else golden
        aligned = align_tile(golden, fx, fy)
        tile = Tile(golden, live_rows(rng, aligned, settings, noise, defects), fx, fy,
                    rng.getrandbits(24))
        tile._aligned = aligned
        return tile

    def settings(self, contrast=None):
        rng = self.rng
        if contrast is None:
            gains = tuple(rng.randint(0x380, 0x480) for _ in range(3))
        else:
            gains = tuple(rng.randint(0x300, 0x380) if (contrast + c) % 2 else
                          rng.randint(0x480, 0x500) for c in range(3))
        return Settings(gain=gains,
                        base=tuple(rng.randint(4, 64) for _ in range(3)),
                        slope=tuple(rng.randint(0x02, 0x30) for _ in range(3)))

    def finish(self):
        return CfgEngine(self.cfg, self.stream.resets).finish()

    def commit_start(self, index):
        return CfgEngine(self.cfg, self.stream.resets).timing[index].start_hi


def live_start(slots, tile):
    return next(s.live_start for s in slots if s.live is not None and s.live[0] is tile
                and s.live[1] == 0)


def gold_start(slots, tile):
    return next(s.gold_start for s in slots if s.gold is not None and s.gold[0] is tile
                and s.gold[1] == 0)


def reset_before_cfg_rise(cycle):
    """First pixel cycle from 'cycle' whose reset falls less than half a pixel
    cycle before a cfg_clk rise, read back by a STATUS read after=cycle + 1."""
    for reset in range(cycle, cycle + 16):
        sample = exact_accept_ns(reset + 1) - 2 * BENCH_CFG_PERIOD_NS
        if 0 < sample - reset * BENCH_PIX_PERIOD_NS < BENCH_PIX_PERIOD_NS / 2:
            return reset
    raise ValueError(f"no cfg_clk rise follows a reset near {cycle}")


def status_word(committed=0, staged=0, pixel_reset=0):
    return ((STATUS_PIXEL_RESET if pixel_reset else 0) | (STATUS_COMMITTED if committed else 0)
            | (STATUS_STAGED if staged else 0))


# ------------------------------------------------------------------------------
#  workload
# ------------------------------------------------------------------------------
def run_workload(case):
    settings = Settings(gain=(0x3D0, 0x428, 0x400), base=(22, 16, 30), slope=(0x0C, 0x06, 0x14))
    case.cfg.commit_settings(settings, after=64)
    case.stream.idle_until(640)
    tile = case.tile(32, settings, style="random", fx=5, fy=11)
    slots = case.stream.frame([tile])
    accept = live_start(slots, tile)

    # Register traffic while streaming
    order = (ADDR_ID, ADDR_STATUS, ADDR_TILES, ADDR_TAG)
    end = slots[-1].start + BEATS
    t = slots[0].start + 16
    number = 0
    while t < end:
        addr = order[number % len(order)]
        if addr in (ADDR_TILES, ADDR_TAG) and accept - 40 <= t <= accept + 150:
            addr = ADDR_ID
        expect = {ADDR_ID: id_value(case.revision), ADDR_STATUS: status_word(committed=1, staged=1)}.get(addr)
        case.cfg.read(addr, after=t, expect=expect)
        t += 96
        number += 1


# ------------------------------------------------------------------------------
#  row_gaps
# ------------------------------------------------------------------------------
GAP_PATTERN = (0, 16, 320, 0, 1, 16, 2, 500, 16, 0, 3, 16, 250, 0, 16, 7, 0, 16)


ROW_END = 8
ROW_END_LIVE = ((1023, 1023, 1023), (1006, 1020, 1022))


def clip_row_ends(tile):
    """Full-scale channels in the first and last beat of every row.

    The golden is 1020 in the eight columns at each end, so every band there
    holds 1023. A live value of 1023 saturates red (gain 0x410) and passes
    blue (gain 1.0) at full scale, but gives green (gain 0x3F0) only 1007.
    The other pixels' values give 1022, 1004 and 1022."""
    for row in tile.golden:
        for channel in range(3):
            row[channel][:ROW_END] = [1020] * ROW_END
            row[channel][gtd.TILE_WIDTH - ROW_END:] = [1020] * ROW_END
    tile._aligned = None
    for y, row in enumerate(tile.live):
        for channel in range(3):
            for x in list(range(gtd.LANES)) + list(range(gtd.TILE_WIDTH - gtd.LANES, gtd.TILE_WIDTH)):
                row[channel][x] = ROW_END_LIVE[(x + y + channel) % 2][channel]


def run_row_gaps(case):
    settings = Settings(gain=(0x410, 0x3F0, 0x400), base=(12, 20, 8), slope=(0x08, 0x04, 0x0C))
    case.cfg.commit_settings(settings, after=64)
    case.stream.idle_until(640)
    offsets = [(15, 1), (1, 15)] + [(case.rng.randint(1, 15), case.rng.randint(1, 15))
                                    for _ in range(2)]
    tiles = [case.tile(4, settings, style="beats", fx=fx, fy=fy) for fx, fy in offsets]
    if case.revision >= 2:
        for tile in tiles:
            clip_row_ends(tile)
    slots = case.stream.frame(tiles, gaps=lambda n: GAP_PATTERN[(n - 1) % len(GAP_PATTERN)])

    # Snapshots in the long gaps
    for number, slot in enumerate(slots[1:], start=1):
        gap = GAP_PATTERN[(number - 1) % len(GAP_PATTERN)]
        if gap >= 250:
            case.cfg.read(ADDR_TILES, after=slot.start - gap + 60)
            case.cfg.read(ADDR_TAG)


# ------------------------------------------------------------------------------
#  tile_settings
# ------------------------------------------------------------------------------
def run_tile_settings(case):
    heights = (3, 4, 3, 3, 3)
    settings = [case.settings(contrast=k) for k in range(len(heights))]
    cfg = case.cfg
    cfg.commit_settings(settings[0], after=64)
    case.stream.idle_until(640)
    tiles = [case.tile(h, s) for h, s in zip(heights, settings)]

    # Short row gaps before tiles 1 and 4 put their starts where a commit
    # can land exactly at, or one edge before, the edge that loads the tile's
    # settings
    first = case.stream.now
    slot_of = [sum(heights[:k]) + 2 for k in range(len(heights))]
    gap = {}
    for k, offset in ((1, 1), (4, 0)):
        before = first + slot_of[k] * BEATS + sum(gap.values())
        gap[slot_of[k]] = next(g for g in range(16)
                               if exact_commit_after(before + g + offset) is not None)
    slots = case.stream.frame(tiles, gaps=lambda n: gap.get(n, 0))
    start = [live_start(slots, tile) for tile in tiles]

    # Tile 1's settings land in the last two rows of tile 0, tile 2's at the
    # edge at which tile 1 starts, tile 3's in the first cycles of tile 2,
    # while its start flag is still loading the copies in the lanes, and tile
    # 4's one edge before tile 4 starts.
    cfg.stage(settings[1], after=start[0] + 16)
    cfg.read(ADDR_TAG, after=start[0] + 200, expect=tiles[0].tag)
    cfg.commit(after=start[1] - 480)
    cfg.stage(settings[2], after=start[1] - 400)
    cfg.commit(after=exact_commit_after(start[1] + 1), exact=True)
    cfg.read(ADDR_TAG, after=start[1] + 200, expect=tiles[1].tag)
    cfg.stage(settings[3], after=start[2] - 400)
    cfg.commit(after=start[2] - 2)
    cfg.read(ADDR_TAG, after=start[2] + 200, expect=tiles[2].tag)
    cfg.read(ADDR_TAG, after=start[3] + 200, expect=tiles[3].tag)
    cfg.stage(settings[4], after=start[3] + 300)
    cfg.commit(after=exact_commit_after(start[4]), exact=True)
    cfg.read(ADDR_TILES, after=start[4] + 300, expect=len(tiles))
    cfg.read(ADDR_TAG, expect=tiles[4].tag)


# ------------------------------------------------------------------------------
#  commits
# ------------------------------------------------------------------------------
def checked_frame(case, settings, height=3, style="mixed"):
    """One single-tile frame whose live tile start clears the last commit by 400 cycles."""
    start = max(case.stream.now + 64, int(case.finish()) + 16)
    case.stream.idle_until(start)
    tile = case.tile(height, settings, style=style)
    slots = case.stream.frame([tile])
    return tile, slots


MAPPED = (ADDR_ID,) + STAGING + (ADDR_COMMIT, ADDR_STATUS, ADDR_ERROR, ADDR_TILES, ADDR_TAG)


def aliases(addresses):
    """Unmapped addresses that differ from one of these in one bit."""
    found = []
    for addr in addresses:
        for bit in range(8):
            other = addr ^ (1 << bit)
            if other not in MAPPED and other not in found:
                found.append(other)
    return found


RESEND_OFFSETS = range(-6, 36, 3)


def run_commits(case):
    cfg = case.cfg

    # Two commits, streams idle
    first = case.settings()
    second = case.settings()
    cfg.commit_settings(first, after=64)
    cfg.commit_settings(second)
    cfg.read(ADDR_STATUS, after=int(case.finish()) + 40, expect=status_word(committed=1, staged=1))
    checked_frame(case, second)

    # Three commits, the last two back to back
    third = case.settings()
    cfg.commit_settings(third, after=case.stream.now + 40)
    fourth = Settings(gain=(0x4C0,) + third.gain[1:], base=third.base[:2] + (6,),
                      slope=third.slope[:2] + (0x28,))
    cfg.write(ADDR_GAIN[0], fourth.gain[0], after=0)
    cfg.write(ADDR_TOL[2], fourth.registers()[ADDR_TOL[2]], after=0)
    cfg.commit(after=0)
    cfg.commit(after=0)
    checked_frame(case, fourth)

    # Cfg reset, then a commit with nothing staged. Staging writes without
    # a commit follow, and the next frame must still run with the last commit.
    cfg.reset(4, after=case.stream.now + 40)
    cfg.read(ADDR_GAIN[0], after=0, expect=0x400)

    # Writes to every unmapped address one bit away from a writable one stage
    # nothing, commit nothing and read back 0
    for addr in aliases(STAGING + (ADDR_COMMIT, ADDR_ERROR)):
        cfg.write(addr, 0xFFFFFFFF)
        cfg.read(addr, expect=0)
    for addr, value in RESET_SETTINGS.registers().items():
        cfg.read(addr, expect=value)
    cfg.commit()
    cfg.read(ADDR_STATUS, after=int(case.finish()) + 40, expect=0)

    # Field masks, read-only and unmapped addresses
    cfg.write(ADDR_TOL[0], 0xFFFFFFFF)
    cfg.read(ADDR_TOL[0], expect=0x00FF03FF)
    cfg.write(ADDR_GAIN[2], 0xFFFFFFFF)
    cfg.read(ADDR_GAIN[2], expect=0xFFF)
    cfg.write(ADDR_ID, 0)
    cfg.read(ADDR_ID, expect=id_value(case.revision))
    cfg.read(ADDR_COMMIT, expect=0)
    cfg.write(ADDR_STATUS, 0xF)
    cfg.read(ADDR_STATUS, expect=status_word(staged=1))
    cfg.write(ADDR_TILES, 0xFFFF)
    for addr in (0x01, 0x07, 0x0B, 0x15, 0x3F, 0xFF):
        cfg.read(addr, expect=0)
    checked_frame(case, fourth)
    cfg.read(ADDR_TILES, after=case.stream.now + 200, expect=3)

    # Commit in every cfg_clk cycle of a re-send. The port holds a commit's
    # acknowledge until the pixel side answers, so a second port commit
    # meets only the last cycle of the first one's handshake. The re-send
    # after a pixel reset is the transfer that a port commit can meet early.
    for offset in RESEND_OFFSETS:
        active = case.settings(contrast=offset)
        last = case.settings(contrast=offset + 1)
        cfg.commit_settings(active, after=case.stream.now + 40)
        cfg.stage(last)
        reset = int(case.finish()) + 40
        case.stream.idle_until(reset + 16)
        case.stream.pixel_reset(reset)
        cfg.commit(after=reset + 16 + offset)
        tile = case.tile(3, last, style="flat", noise=0, defects=0)
        start = max(case.stream.now + 64, int(case.finish()) + 16)
        case.stream.idle_until(start)
        case.stream.frame([tile])


# ------------------------------------------------------------------------------
#  reset_pixel
# ------------------------------------------------------------------------------
def run_reset_pixel(case):
    cfg = case.cfg
    case.stream.idle_until(640)
    first = case.settings()
    second = case.settings()
    third = case.settings()
    plan = [RESET_SETTINGS, RESET_SETTINGS, first, first, second, second, second,
            RESET_SETTINGS, RESET_SETTINGS, third]
    tiles = [case.tile(3, s) for s in plan]
    slots = case.stream.frame(tiles)
    start = [live_start(slots, tile) for tile in tiles]

    # After power-up, nothing committed: reset values. The reset falls just
    # before a cfg_clk rise, and STATUS shows it at the first edge it can.
    reset = reset_before_cfg_rise(start[0] + 100)
    case.stream.pixel_reset(reset)
    cfg.read(ADDR_STATUS, after=reset + 1, expect=status_word(pixel_reset=1), exact=True)
    cfg.read(ADDR_GAIN[0], after=reset + 16, expect=0x400)
    cfg.read(ADDR_TILES, after=start[1] + 200, expect=1)
    cfg.read(ADDR_TAG, expect=tiles[1].tag)

    # After one commit: the re-send restores it
    cfg.commit_settings(first, after=start[1] + 240)
    reset = start[2] + 100
    case.stream.pixel_reset(reset)
    cfg.read(ADDR_GAIN[1], after=reset + 16, expect=first.gain[1])
    cfg.read(ADDR_STATUS, after=reset + 200, expect=status_word(committed=1, staged=1))

    # After two commits, with reads running across the reset
    cfg.commit_settings(second, after=start[3] + 16)
    reset = start[4] + 60
    cfg.read(ADDR_ID, after=reset - 20, expect=id_value(case.revision))
    cfg.read(ADDR_ID, after=reset - 5, expect=id_value(case.revision))
    case.stream.pixel_reset(reset)
    cfg.read(ADDR_TOL[2], after=reset + 16, expect=second.registers()[ADDR_TOL[2]])
    cfg.read(ADDR_TILES, after=start[5] + 200, expect=1)

    # Cfg reset clears committed, so a pixel reset brings back the reset values
    cfg.reset(4, after=start[5] + 300)
    cfg.read(ADDR_STATUS, after=0, expect=0)
    reset = start[6] + 100
    case.stream.pixel_reset(reset)
    cfg.read(ADDR_TOL[0], after=reset + 16, expect=RESET_SETTINGS.registers()[ADDR_TOL[0]])

    # Long reset: STATUS shows it, and a commit waits for its end
    cfg.stage(third, after=start[7] + 16)
    reset = start[8] + 20
    case.stream.pixel_reset(reset, 150)
    cfg.read(ADDR_STATUS, after=reset + 40, expect=status_word(staged=1, pixel_reset=1))
    cfg.posted(ADDR_COMMIT, 1, after=reset + 70)
    cfg.read(ADDR_STATUS, after=0, expect=status_word(committed=1, staged=1), mask=STATUS_NO_BUSY)
    cfg.read(ADDR_TILES, after=start[9] + 200, expect=1)
    cfg.read(ADDR_TAG, expect=tiles[9].tag)

    # Resets that end at a row's end, with rows back to back
    if case.revision >= 3:
        return reset_row_end(case)
    return None


# ------------------------------------------------------------------------------
#  reset_config
# ------------------------------------------------------------------------------
def run_reset_config(case):
    cfg = case.cfg
    case.stream.idle_until(640)
    first = case.settings()
    second = case.settings()
    third = case.settings()
    plan = [RESET_SETTINGS, RESET_SETTINGS, first, first, third, third]
    tiles = [case.tile(3, s) for s in plan]
    slots = case.stream.frame(tiles)
    start = [live_start(slots, tile) for tile in tiles]
    defaults = RESET_SETTINGS.registers()

    # Nothing committed yet
    cfg.reset(4, after=start[0] + 100)
    cfg.read(ADDR_GAIN[0], after=0, expect=0x400)
    cfg.read(ADDR_STATUS, expect=0)
    cfg.read(ADDR_ERROR, expect=0)
    cfg.read(ADDR_TILES, after=start[0] + 400, expect=1)

    # One commit
    cfg.commit_settings(first, after=start[1] + 16)
    cfg.reset(4, after=start[2] + 120)
    cfg.read(ADDR_TOL[2], after=0, expect=defaults[ADDR_TOL[2]])
    for addr in (ADDR_GAIN[0], ADDR_GAIN[1], ADDR_GAIN[2], ADDR_TOL[0], ADDR_TOL[1]):
        cfg.read(addr, expect=defaults[addr])
    cfg.read(ADDR_STATUS, expect=0)
    cfg.read(ADDR_TILES, after=start[2] + 450, expect=3)
    cfg.read(ADDR_TAG, expect=tiles[2].tag)

    # Two commits, then a commit posted across the reset. It carries the
    # active values again, so either outcome leaves them in place.
    cfg.commit_settings(second, after=start[3] + 16)
    cfg.commit_settings(third)
    cfg.posted(ADDR_COMMIT, 1, after=start[4] + 100)
    cfg.reset(4, after=0)
    cfg.read(ADDR_GAIN[2], after=0, expect=0x400)
    cfg.read(ADDR_STATUS, after=start[4] + 300, expect=0)
    cfg.read(ADDR_TILES, after=start[5] + 200, expect=6)

    # The first running edge after a cfg reset captures a status round, so
    # TILES and TAG are back one edge later
    cfg.reset(4, after=start[5] + 400)
    cfg.idle(3, after=0)
    cfg.read(ADDR_TILES, after=0, expect=6)
    cfg.read(ADDR_TAG, after=0, expect=tiles[5].tag)


# ------------------------------------------------------------------------------
#  reset_both
# ------------------------------------------------------------------------------
def run_reset_both(case):
    cfg = case.cfg
    first = case.settings()
    second = case.settings()
    fourth = case.settings()
    cfg.commit_settings(first, after=64)
    case.stream.idle_until(640)
    plan = [first, second, RESET_SETTINGS, fourth]
    tiles = [case.tile(3, s) for s in plan]
    slots = case.stream.frame(tiles)
    start = [live_start(slots, tile) for tile in tiles]

    cfg.commit_settings(second, after=start[0] + 16)
    reset = start[1] + 100
    case.stream.pixel_reset(reset)
    cfg.reset(4, after=reset)
    cfg.read(ADDR_GAIN[2], after=0, expect=0x400)
    cfg.read(ADDR_STATUS, after=reset + 200, expect=0)
    cfg.read(ADDR_TILES, after=start[2] + 200, expect=1)
    cfg.commit_settings(fourth, after=start[2] + 240)
    cfg.read(ADDR_TILES, after=start[3] + 200, expect=2)
    cfg.read(ADDR_TAG, expect=tiles[3].tag)


# ------------------------------------------------------------------------------
#  reset_transfer
# ------------------------------------------------------------------------------
PIXEL_STEPS = range(-3, 33)
EARLIEST_LANDING = 5
CONFIG_STEPS = range(0, 36, 3)


def run_reset_transfer(case):
    cfg = case.cfg
    active = case.settings()
    cfg.commit_settings(active, after=64)

    # Pixel reset in each cycle of a commit, streams idle, one frame after each
    t = 600
    for delay in PIXEL_STEPS:
        # Between the 3-cycle steps the tile is flat blocks without noise,
        # whose lines repeat and keep the vector file small. Contrast gains
        # keep its result apart from the interrupted and reset settings.
        if delay % 3 == 0:
            interrupted = case.settings()
            fresh = case.settings()
        else:
            interrupted = case.settings(contrast=delay)
            fresh = case.settings(contrast=delay + 1)
        cfg.stage(interrupted, after=t - 100)
        commit = cfg.commit(after=t)
        reset = t + delay
        if delay < EARLIEST_LANDING:
            # The reset comes before the transfer can land, so the commit is
            # acknowledged only after the pixel domain runs again.
            cfg.read(ADDR_STATUS, after=0, expect=status_word(committed=1, staged=1),
                     mask=STATUS_NO_BUSY)
        case.stream.idle_until(reset + 16)
        case.stream.pixel_reset(reset)
        cfg.read(ADDR_STATUS, after=reset + 176, expect=status_word(committed=1, staged=1),
                 mask=STATUS_NO_BUSY)
        cfg.stage(fresh)
        commit = cfg.commit()
        frame_start = max(case.stream.now + 16, int(case.commit_start(commit)) + 400 - 2 * BEATS + 8)
        case.stream.idle_until(frame_start)
        if delay % 3 == 0:
            tile = case.tile(3, fresh)
        else:
            tile = case.tile(3, fresh, style="flat", noise=0, defects=0)
        case.stream.frame([tile])
        t = max(case.stream.now + 150, int(case.finish()) + 120)

    # Cfg reset in each cycle of a posted commit, streaming without gaps
    case.stream.idle_until(t)
    plan = [case.settings() for _ in range(len(CONFIG_STEPS) + 1)]
    tiles = [case.tile(3, s) for s in plan]
    slots = case.stream.frame(tiles)
    start = [live_start(slots, tile) for tile in tiles]
    cfg.commit_settings(plan[0], after=start[0] - 1500)
    cfg.stage(case.settings())
    for k, delay in enumerate(CONFIG_STEPS):
        cfg.posted(ADDR_COMMIT, 1, after=start[k] + 16)
        cfg.reset(4, after=start[k] + 16 + delay)
        cfg.read(ADDR_GAIN[0], after=0, expect=0x400)
        cfg.commit_settings(plan[k + 1])
        cfg.read(ADDR_STATUS, expect=status_word(committed=1, staged=1), mask=STATUS_NO_BUSY)
        cfg.stage(case.settings())


# ------------------------------------------------------------------------------
#  frame_edges
# ------------------------------------------------------------------------------
def run_frame_edges(case):
    cfg = case.cfg
    settings = case.settings()
    cfg.commit_settings(settings, after=64)
    case.stream.idle_until(640)
    first = [case.tile(3, settings), case.tile(4, settings)]
    case.stream.frame(first)
    idle_start = case.stream.now
    case.stream.idle(3000)
    cfg.read(ADDR_TILES, after=idle_start + 200, expect=2)
    cfg.read(ADDR_TAG, expect=first[1].tag)
    second = [case.tile(3, settings), case.tile(3, settings)]
    case.stream.frame(second, gaps=16)
    cfg.read(ADDR_TILES, after=case.stream.now + 200, expect=4)
    cfg.read(ADDR_TAG, expect=second[1].tag)


# ------------------------------------------------------------------------------
#  protocol_errors
# ------------------------------------------------------------------------------
def cut_live(stream, slot, beat):
    for b in range(beat, BEATS):
        t = slot.live_start + b
        stream.live_valid[t] = stream.live_user[t] = 0
        stream.live_data[t] = 0
        stream.live_owner[t] = None


def cut_gold(stream, slot, beat, row_end=True):
    if row_end:
        stream.gold_user[slot.gold_start + beat - 1] |= 2
    for b in range(beat, BEATS):
        t = slot.gold_start + b
        stream.gold_valid[t] = stream.gold_user[t] = 0
        stream.gold_data[t] = 0


def clear_errors(cfg, cycle, bits):
    cfg.read(ADDR_ERROR, after=cycle + 150, expect=bits)
    for bit in (ERROR_ROW, ERROR_PAIR, ERROR_DESC):
        if bits & bit:
            cfg.write(ADDR_ERROR, bit)
            bits &= ~bit
            cfg.read(ADDR_ERROR, expect=bits)


ERROR_CASES = (
    # name, error tile height, tiles until the checked one
    ("short_gold",          3, 2),
    ("short_live",          3, 2),
    ("no_row_end",          3, 2),
    ("live_tile_flag",      4, 2),
    ("live_no_tile_flag",   3, 2),
    ("gold_tile_flag",      3, 2),
    ("out_of_step",         3, 2),
    ("no_descriptor",       3, 3),
    ("repeated_descriptor", 3, 3),
    ("short_tile",          2, 3),
)


def run_protocol_errors(case):
    cfg = case.cfg
    stream = case.stream
    settings = case.settings()
    cfg.commit_settings(settings, after=64)
    stream.idle_until(640)

    # Error tile, then tiles up to the one checked after recovery
    tiles = []
    hosts = {}
    for name, height, count in ERROR_CASES:
        hosts[name] = len(tiles)
        tiles.append(case.tile(height, settings))
        tiles += [case.tile(3, settings) for _ in range(count - 1)]
    tiles.append(case.tile(3, settings))
    first_slot = [sum(t.height for t in tiles[:n]) for n in range(len(tiles))]

    # Error slots start after 24 idle cycles, so the beats before them have
    # left the pipeline. The row that loses its end flag has 16 after it.
    error_slot = {}
    for name, _, _ in ERROR_CASES:
        host = hosts[name]
        if name in ("no_descriptor", "repeated_descriptor", "short_tile"):
            error_slot[name] = first_slot[host + 1]
        elif name == "live_tile_flag":
            error_slot[name] = first_slot[host] + 3
        else:
            error_slot[name] = first_slot[host] + 2
    gaps = {n: 24 for n in error_slot.values()}
    gaps[error_slot["no_row_end"] + 1] = 16
    step = error_slot["out_of_step"]
    slots = stream.frame(tiles, gaps=lambda n: gaps.get(n, 0),
                         delays=lambda n: (0, 1) if n == step else (0, 0))

    events = []
    for name, _, _ in ERROR_CASES:
        slot = slots[error_slot[name]]
        if name == "short_gold":
            cut_gold(stream, slot, 200)
            events.append((slot.gold_start + 199, ERROR_ROW))
        elif name == "short_live":
            cut_live(stream, slot, 100)
            events.append((slot.live_start + 100, ERROR_ROW))
        elif name == "no_row_end":
            stream.gold_user[slot.gold_start + BEATS - 1] &= ~2
            events.append((slot.gold_start + BEATS - 1, ERROR_ROW))
        elif name == "live_tile_flag":
            stream.live_user[slot.live_start] |= 1
            events.append((slot.live_start, ERROR_PAIR))
        elif name == "live_no_tile_flag":
            stream.live_user[slot.live_start] &= ~1
            events.append((slot.live_start, ERROR_PAIR))
        elif name == "gold_tile_flag":
            # A tile flag is a tile start beat wherever it falls, and this one
            # comes without a descriptor.
            stream.gold_user[slot.gold_start + 5] |= 1
            events.append((slot.gold_start + 5, ERROR_ROW | ERROR_DESC))
        elif name == "out_of_step":
            events.append((slot.gold_start, ERROR_PAIR))
        elif name == "no_descriptor":
            stream.desc_valid[slot.gold_start] = 0
            stream.desc_data[slot.gold_start] = 0
            events.append((slot.gold_start, ERROR_DESC))
        elif name == "repeated_descriptor":
            t = slot.gold_start + 1
            stream.desc_valid[t] = 1
            stream.desc_data[t] = stream.desc_data[slot.gold_start]
            events.append((t, ERROR_DESC))
        elif name == "short_tile":
            events.append((slot.gold_start, ERROR_PAIR))

    # Errors in consecutive cycles: the frame's last live row ends early, and
    # the next frame starts in the cycle after without its descriptor.
    last = slots[-1]
    cut_live(stream, last, 200)
    cut = last.live_start + 200
    stream.truncate(cut + 1)
    following = [case.tile(3, settings), case.tile(3, settings)]
    next_slots = stream.frame(following)
    stream.desc_valid[next_slots[0].gold_start] = 0
    stream.desc_data[next_slots[0].gold_start] = 0
    events += [(cut, ERROR_ROW), (cut + 1, ERROR_DESC)]

    # ERROR reads, write-one-to-clear of single bits
    for cycle, bits in events:
        if cycle == cut + 1:
            continue
        if cycle == cut:
            bits = ERROR_ROW | ERROR_DESC
        clear_errors(cfg, cycle, bits)
    cfg.write(ADDR_ERROR, 0)
    cfg.read(ADDR_ERROR, expect=0)
    cfg.read(ADDR_TAG, after=live_start(next_slots, following[1]) + 200, expect=following[1].tag)

    events += one_beat_rows(case, settings)
    events += same_bit_errors(case, settings)
    return events


def one_beat_rows(case, settings):
    """Live row 0 of a tile and its golden row stop after beat 0.

    Seven idle cycles go before them, so beat 0 passes through the lanes
    alone. Every base of that tile is 1023, which makes beat 0's result 0
    whatever its missing neighbours, and the row before ends on a candidate
    in the last lane. The next tile resynchronizes with its own settings,
    and a third live row alone after its frame has no golden row to pair."""
    cfg = case.cfg
    stream = case.stream
    saturate = Settings(gain=settings.gain, base=(PIXEL_MAX,) * 3, slope=settings.slope)
    golden = golden_rows(case.rng, 3, "mixed")
    for row in golden:
        for channel in range(3):
            row[channel][gtd.TILE_WIDTH - 8:] = [800] * 8
    before = case.tile(3, settings, golden=golden)
    for channel in range(3):
        before.live[2][channel][gtd.TILE_WIDTH - 1] = 0
    tiles = [before, case.tile(3, saturate), case.tile(3, settings)]

    stream.idle(64)
    slots = stream.frame(tiles, gaps=lambda n: 7 if n == 5 else 0)
    cut = slots[5]
    cut_live(stream, cut, 1)
    cut_gold(stream, cut, 1, row_end=False)
    error = (cut.live_start + 1, ERROR_ROW)

    cfg.commit_settings(saturate, after=live_start(slots, before) + 16)
    cfg.commit_settings(settings, after=cut.live_start + 16)
    cfg.read(ADDR_ERROR, after=error[0] + 150, expect=ERROR_ROW)
    cfg.write(ADDR_ERROR, ERROR_ROW)
    cfg.read(ADDR_ERROR, expect=0)
    cfg.read(ADDR_TAG, after=live_start(slots, tiles[2]) + 200, expect=tiles[2].tag)

    stream.idle(24)
    extra = stream.row_slot(live=(tiles[2], 1))
    unpaired = (extra.live_start, ERROR_PAIR)
    cfg.read(ADDR_ERROR, after=unpaired[0] + 150, expect=ERROR_PAIR)
    cfg.write(ADDR_ERROR, ERROR_PAIR)
    cfg.read(ADDR_ERROR, expect=0)
    return [error, unpaired]


def same_bit_errors(case, settings):
    """DESC twice in consecutive cycles, then a pixel reset alone.

    A stray descriptor comes in the idle cycle before the second tile's
    golden tile start, which has none. The tracker resynchronizes at that
    tile start and flags it at once, so ERROR must show DESC set once. It
    must keep it across a pixel reset in the third tile's first live row."""
    cfg = case.cfg
    stream = case.stream
    tiles = [case.tile(3, settings) for _ in range(4)]

    stream.idle(64)
    slots = stream.frame(tiles, gaps=lambda n: 24 if n == 3 else 0)
    second = slots[3].gold_start
    stream.desc_valid[second - 1] = 1
    stream.desc_data[second - 1] = stream.desc_data[second]
    stream.desc_valid[second] = 0
    stream.desc_data[second] = 0
    events = [(second - 1, ERROR_DESC), (second, ERROR_DESC)]
    cfg.read(ADDR_ERROR, after=second + 150, expect=ERROR_DESC)

    # Pixel reset alone, ERROR unchanged
    reset = live_start(slots, tiles[2]) + 100
    stream.pixel_reset(reset)
    cfg.read(ADDR_ERROR, after=reset + 200, expect=ERROR_DESC)
    cfg.write(ADDR_ERROR, ERROR_DESC)
    cfg.read(ADDR_ERROR, expect=0)
    cfg.read(ADDR_TAG, after=live_start(slots, tiles[3]) + 200, expect=tiles[3].tag)
    return events


# ------------------------------------------------------------------------------
#  flat_tolerance
# ------------------------------------------------------------------------------
def run_flat_tolerance(case):
    cfg = case.cfg
    rng = case.rng
    height = 4
    width = gtd.TILE_WIDTH
    half = width // 2
    quarter = width // 4
    edge = width - 32

    # Flat golden at 500 in the left half beside texture. Live R and G give
    # v = 520 there, live B gives 520 in the first quarter and 1023 above.
    flat = Settings(gain=(1331, 0x400, 0xFFF), base=(40, 40, 40), slope=(0x10, 0x30, 0x08))
    golden = golden_rows(rng, height, "mixed")
    for row in golden:
        for channel in range(3):
            row[channel][:half] = [500] * half
    tile_flat = case.tile(height, flat, golden=golden, fx=3, fy=9)
    for row in tile_flat.live:
        row[0][:half] = [400] * half
        row[1][:half] = [520] * half
        row[2][:half] = [130] * quarter + [700] * quarter

    # Corners that reach L1 = 6,138, zero golden against saturated live,
    # gain and tolerance saturation
    saturate = Settings(gain=(0x400, 0xFFF, 0x400), base=(0x3FF, 0, 0), slope=(0xFF, 0xFF, 0))
    golden = golden_rows(rng, height, "random")
    for y, row in enumerate(golden):
        for channel in range(3):
            row[channel][:quarter] = [1023 if (x % 8 >= 4 and y >= 2) else 0
                                      for x in range(quarter)]
            row[channel][quarter:half] = [0] * quarter
    tile_saturate = case.tile(height, saturate, golden=golden, fx=0, fy=0)
    for row in tile_saturate.live:
        row[1][half:] = [rng.randint(200, 1023) for _ in range(width - half)]
        row[2][quarter:half] = [1023] * quarter

    # Diagonal steps of 700 give L1 = 4,200, so with small slopes the
    # tolerance follows the top bit of the magnitude and does not saturate
    steep = Settings(gain=(0x400,) * 3, base=(0, 0, 0), slope=(1, 2, 3))
    golden = golden_rows(rng, height, "mixed")
    for y, row in enumerate(golden):
        for channel in range(3):
            row[channel][:half] = [700 if (x + y) % 16 >= 8 else 0 for x in range(half)]

    # The last beats of a tile are still ahead of the tolerance stage when
    # the next tile's settings become active, and must keep their own. The
    # steep tile ends on a ramp with L1 = 96 and live 100 above it, which its
    # slopes leave outside the band and the wide tile's slope of 255/16 would
    # take in. The wide tile ends on flat golden at 500 and live at 600,
    # which base 0 leaves outside and the full tile's base of 1023 takes in.
    for row in golden:
        for channel in range(3):
            row[channel][edge:] = [400 + 12 * k for k in range(width - edge)]
    tile_steep = case.tile(height, steep, golden=golden, fx=0, fy=0)
    for row in tile_steep.live:
        for channel in range(3):
            row[channel][:half] = [rng.randint(600, 1023) for _ in range(half)]
    for channel in range(3):
        tile_steep.live[-1][channel][edge:] = [
            min(PIXEL_MAX, 400 + 12 * min(k + 1, width - 1 - edge) + 100)
            for k in range(width - edge)]

    wide = Settings(gain=(0x400,) * 3, base=(0, 0, 0), slope=(0xFF,) * 3)
    golden = golden_rows(rng, height, "mixed")
    for row in golden:
        for channel in range(3):
            row[channel][edge:] = [500] * (width - edge)
    tile_wide = case.tile(height, wide, golden=golden, fx=0, fy=0)
    for channel in range(3):
        tile_wide.live[-1][channel][edge:] = [600] * (width - edge)
    full = Settings(gain=(0x400,) * 3, base=(PIXEL_MAX,) * 3, slope=(0xFF,) * 3)
    tile_full = case.tile(height, full)

    tiles = [tile_flat, tile_saturate, tile_steep, tile_wide, tile_full]
    plan = [flat, saturate, steep, wide, full]
    if case.revision >= 2:
        tiles.append(clipped_tile(case))
        plan.append(CLIPPED)
    if case.revision >= 3:
        tiles.append(full_scale_band_tile())
        plan.append(RESET_SETTINGS)
    cfg.commit_settings(flat, after=64)
    case.stream.idle_until(640)
    slots = case.stream.frame(tiles)
    for before, settings in zip(tiles, plan[1:]):
        cfg.commit_settings(settings, after=live_start(slots, before) + 16)
    cfg.read(ADDR_TILES, after=live_start(slots, tiles[-1]) + 300, expect=len(tiles))


# Full-scale channels against flat golden, four blocks of a quarter row:
#   0  golden 1000, each channel at full scale or at 1022, inside the band
#   1  golden 900, the same values above the band (excess 83 and 82)
#   2  golden 1000, red and blue as block 0, green 60 below the band
#   3  golden 1000, all three channels at full scale or all at 1022
CLIPPED = Settings(gain=(0x400, 0x480, 0x400), base=(40, 40, 40), slope=(0x10, 0x10, 0x10))
CLIPPED_GOLDEN = (1000, 900, 1000, 1000)
FULL_SCALE_LIVE = (1023, (1000, 909), 1023)
NEAR_FULL_LIVE = (1022, 908, 1022)
BELOW_BAND_GREEN = 800


def clipped_tile(case):
    """Red reaches 1023 from a live 1023 at gain 1.0, green through the gain's
    saturation (live 1000 at gain 0x480) or its rounding alone (live 909),
    blue as red. Live 1022 and 908 give 1022."""
    height = 4
    quarter = gtd.TILE_WIDTH // 4
    golden = [[[CLIPPED_GOLDEN[x // quarter] for x in range(gtd.TILE_WIDTH)] for _ in range(3)]
              for _ in range(height)]
    live = []
    for y in range(height):
        row = []
        for channel in range(3):
            values = []
            for x in range(gtd.TILE_WIDTH):
                block = x // quarter
                if block == 3:
                    full = (x + y) % 2 == 1
                else:
                    full = (x + y + channel) % 3 != 0
                if block == 2 and channel == 1:
                    value = BELOW_BAND_GREEN
                elif not full:
                    value = NEAR_FULL_LIVE[channel]
                elif channel == 1:
                    value = FULL_SCALE_LIVE[1][x % 2]
                else:
                    value = FULL_SCALE_LIVE[channel]
                values.append(value)
            row.append(values)
        live.append(row)
    return Tile(golden, live, 0, 0, case.rng.getrandbits(24))


# ------------------------------------------------------------------------------
#  scan_shift
# ------------------------------------------------------------------------------
def run_scan_shift(case):
    """Vectors played after the testbench's scan shift and reset."""
    settings = case.settings()
    case.cfg.commit_settings(settings, after=64)
    case.stream.idle_until(640)
    tile = case.tile(3, settings)
    slots = case.stream.frame([tile])
    case.cfg.read(ADDR_TILES, after=live_start(slots, tile) + 200, expect=1)
    case.cfg.read(ADDR_TAG, expect=tile.tag)


# ------------------------------------------------------------------------------
#  full_scale_band
# ------------------------------------------------------------------------------
BAND_GOLDEN = 1000
BAND_LIVE = (PIXEL_MAX, 1000, 1000)
BAND_TAG = 0x123456


def full_scale_band_tile():
    """Live red at full scale inside the band of a flat golden, for the reset
    settings: every mask bit and score is 0."""
    golden = [[[BAND_GOLDEN] * gtd.TILE_WIDTH for _ in range(3)] for _ in range(3)]
    live = [[[value] * gtd.TILE_WIDTH for value in BAND_LIVE] for _ in range(3)]
    return Tile(golden, live, 0, 0, BAND_TAG)


# ------------------------------------------------------------------------------
#  reset_row_end
# ------------------------------------------------------------------------------
# The pixel reset synchronizer releases at the second pix_clk edge after the
# pin rises, so the first running edge captures the inputs of the second
# cycle after the first one with the pin high.
FIRST_RUNNING = 2

# Slots of the first frame (11 tiles of 3 rows, 35 slots) that hold an event,
# and the beat that the first running edge captures. Each event is followed
# by the golden tile start that resynchronizes the tracker, at least eight
# cycles after the release, and by an accepted tile that is checked. The
# reset in the live-only slot 33 is followed by the second frame.
ROW_END_TILES = 11
ROW_END_RESETS = (
    (1,  254),      # golden row alone
    (9,  254),      # golden and live rows
    (18, 255),      # golden and live rows
    (33, 254),      # live row alone
)
PAIR_SLOT = 26
PAIR_DELAY = 2


def below_full_scale(tile):
    """Live values stop at 1022, so that at gain 1.0 no result depends on the
    candidate rule of a channel at full scale."""
    for row in tile.live:
        for values in row:
            values[:] = [min(value, PIXEL_MAX - 1) for value in values]
    return tile


def reset_capturing(stream, cycle, length=16):
    """Pixel reset whose first running edge captures the inputs of 'cycle'."""
    stream.pixel_reset(cycle - FIRST_RUNNING - length, length)


def reset_row_end(case):
    """Pixel resets released at the end of a row with rows back to back, and a
    live row two cycles behind its golden row, in frames of their own.

    Before the tracker is synchronized it counts the beat it first captures
    as column 0, so beat 254 and beat 0 of the next row both carry column 0,
    two cycles apart, and beat 255 and beat 0 one cycle apart. The live row
    two cycles late carries columns 254 and 255 two cycles after the golden
    row."""
    cfg = case.cfg
    stream = case.stream
    first = [below_full_scale(case.tile(3, RESET_SETTINGS)) for _ in range(ROW_END_TILES)]
    slots = stream.frame(first, delays=lambda n: (PAIR_DELAY, 0) if n == PAIR_SLOT else (0, 0))
    for number, beat in ROW_END_RESETS:
        reset_capturing(stream, slots[number].start + beat)

    # The golden row starts alone and pops the golden tile start two slots
    # back, which is the PAIR error
    error = slots[PAIR_SLOT].gold_start
    cfg.read(ADDR_ERROR, after=error + 150, expect=ERROR_PAIR)
    cfg.write(ADDR_ERROR, ERROR_PAIR)
    cfg.read(ADDR_ERROR, expect=0)

    last = below_full_scale(case.tile(3, RESET_SETTINGS))
    second = stream.frame([last])
    cfg.read(ADDR_TILES, after=live_start(second, last) + 200, expect=1)
    cfg.read(ADDR_TAG, expect=last.tag)
    cfg.read(ADDR_ERROR, expect=0)
    return [(error, ERROR_PAIR)]


# ------------------------------------------------------------------------------
#  row_turns (single-port set)
# ------------------------------------------------------------------------------
# Tile heights of each frame. Three frame turns and three tile turns give
# every kind of turn below at least three times.
TURN_FRAMES = ((3, 4, 5), (4, 3), (3,), (3,))
TURN_GAPS = (0, 1, 2)
TURN_KINDS = ("golden only", "first live", "row", "clamp", "after clamp", "tile",
              "frame clamp", "frame end", "frame")


def turn_kind(rows, number):
    """Kind of the turn into slot 'number' of a frame of these rows."""
    live = rows[number - 2] if number >= 2 else None
    gold = rows[number] if number < len(rows) else None
    if live is None:
        return "golden only"
    if live[1] == 0:
        return "first live" if number == 2 else "tile"
    if gold is None:
        return "frame clamp" if live[1] == live[0].height - 2 else "frame end"
    if gold[0] is not live[0]:
        return "clamp" if gold[1] == 0 else "after clamp"
    return "row"


# Golden noise in every column, and the live value's distance outside the
# band. Narrow bands and live values outside them make every score follow
# the window, so one wrong aligned word moves the scores around it.
TURN_NOISE = 20
TURN_EXCESS = (8, 200)


def turn_golden(rng, height):
    rows = [[[0] * gtd.TILE_WIDTH for _ in range(3)] for _ in range(height)]
    for x0 in range(0, gtd.TILE_WIDTH, BLOCK):
        for channel in range(3):
            level = rng.randint(200, 800)
            slope_x = rng.randint(-8, 8)
            slope_y = rng.randint(-40, 40)
            for y in range(height):
                for x in range(x0, x0 + BLOCK):
                    value = level + (slope_x * (x - x0) + slope_y * y) // 8
                    rows[y][channel][x] = clamp(value + rng.randint(-TURN_NOISE, TURN_NOISE))
    return rows


def live_for(value, gain, above):
    """Live value whose gained value is at least (above) or at most 'value'."""
    live = max(0, min(PIXEL_MAX, value * 1024 // gain))
    if above:
        while live > 0 and gtd.gain_value(live - 1, gain) >= value:
            live -= 1
        while live < PIXEL_MAX and gtd.gain_value(live, gain) < value:
            live += 1
        return live if gtd.gain_value(live, gain) >= value else None
    while live < PIXEL_MAX and gtd.gain_value(live + 1, gain) <= value:
        live += 1
    while live > 0 and gtd.gain_value(live, gain) > value:
        live -= 1
    return live if gtd.gain_value(live, gain) <= value else None


def turn_live(rng, tile, settings):
    """Live rows outside the band of every pixel, on a random side, where the
    band leaves room below full scale or above 0."""
    rows = []
    for y in range(tile.height):
        above, centre, below = tile.window(y)
        channels = []
        for channel in range(3):
            gain = settings.gain[channel]
            l1 = gtd.row_gradient(above[channel], centre[channel], below[channel])
            width = gtd.row_tolerance(l1, settings.base[channel], settings.slope[channel])
            low, high = gtd.row_min_max(above[channel], centre[channel], below[channel])
            values = []
            for x in range(gtd.TILE_WIDTH):
                excess = rng.randint(*TURN_EXCESS)
                sides = [(high[x] + width[x] + excess, True), (low[x] - width[x] - excess, False)]
                rng.shuffle(sides)
                live = None
                for target, up in sides:
                    if 0 <= target < PIXEL_MAX:
                        live = live_for(target, gain, up)
                        if live is not None:
                            break
                values.append(centre[channel][x] if live is None else live)
            channels.append(values)
        rows.append(channels)
    return rows


# The live rows follow the tile's own windows, so the golden stands in for
# them until the tile exists.
def turn_tile(case, height, settings, fx, fy):
    golden = turn_golden(case.rng, height)
    tile = Tile(golden, golden, fx, fy, case.rng.getrandbits(24))
    tile.live = turn_live(case.rng, tile, settings)
    return tile


def run_row_turns(case):
    """Row turns of every kind after 0, 1 and 2 idle cycles, texture up to
    both row ends, so that a wrong first or last word shows."""
    settings = Settings(gain=(0x3E0, 0x420, 0x400), base=(6, 10, 8), slope=(0x04, 0x03, 0x05))
    case.cfg.commit_settings(settings, after=64)

    offsets = []
    turns = {}

    def gap(kind):
        count = sum(n for (k, _), n in turns.items() if k == kind)
        value = TURN_GAPS[(count + TURN_KINDS.index(kind)) % len(TURN_GAPS)]
        turns[kind, value] = turns.get((kind, value), 0) + 1
        return value

    tiles = []
    for number, heights in enumerate(TURN_FRAMES):
        frame = []
        for height in heights:
            offset = (case.rng.randint(1, 15), case.rng.randint(1, 15))
            while offset in offsets:
                offset = (case.rng.randint(1, 15), case.rng.randint(1, 15))
            offsets.append(offset)
            frame.append(turn_tile(case, height, settings, *offset))
        rows = [(tile, y) for tile in frame for y in range(tile.height)]
        if number:
            case.stream.idle(gap("frame"))
        case.stream.frame(frame, gaps=lambda n, rows=rows: gap(turn_kind(rows, n)))
        tiles += frame

    missing = [(k, g) for k in TURN_KINDS for g in TURN_GAPS if (k, g) not in turns]
    if missing:
        raise SystemExit(f"row_turns: no turn of {missing}")
    case.turns = turns

    case.cfg.read(ADDR_TILES, after=case.stream.now, expect=len(tiles))
    case.cfg.read(ADDR_TAG, expect=tiles[-1].tag)
    return []


# ------------------------------------------------------------------------------
#  row_errors (single-port set)
# ------------------------------------------------------------------------------
ERROR_SETTINGS = Settings(gain=(0x410, 0x3F0, 0x400), base=(8, 6, 10), slope=(0x03, 0x05, 0x04))
MISPLACED_BEAT = 64
GOLDEN_ROW_BEAT = 120
TILE_START_BEAT = 200
FRAME_GAP = 32


def golden_beat(stream, cycle, user, data):
    stream.gold_valid[cycle] = 1
    stream.gold_user[cycle] = user
    stream.gold_data[cycle] = data


def run_row_errors(case):
    """Golden beats of column 0 inside the last live row of a frame, each
    frame followed by a clean frame of two tiles that resynchronizes the
    tracker and is checked.

    Such a beat starts a slot in the row store. The live beat after it
    reads the centre bank at the edge of the last write of the live row
    before, and a second one in the next cycle must not turn the aligned
    rotation again."""
    cfg = case.cfg
    stream = case.stream
    cfg.commit_settings(ERROR_SETTINGS, after=64)
    stream.idle_until(640)

    def tile():
        fx, fy = case.rng.randint(1, 15), case.rng.randint(1, 15)
        return turn_tile(case, 3, ERROR_SETTINGS, fx, fy)

    tiles = []

    def error_frame():
        stream.idle(FRAME_GAP)
        host = tile()
        tiles.append(host)
        return host, stream.frame([host])[-1]

    def clean_frame():
        stream.idle(FRAME_GAP)
        frame = [tile(), tile()]
        tiles.extend(frame)
        stream.frame(frame)

    # Misplaced descriptor, then a golden tile start beat in the next cycle
    host, slot = error_frame()
    misplaced = slot.live_start + MISPLACED_BEAT
    stream.desc_valid[misplaced] = 1
    stream.desc_data[misplaced] = host.descriptor
    golden_beat(stream, misplaced + 1, 3, gtd.pack_row_beat(host.golden[0], 0))
    clean_frame()

    # Golden row start that stops after one beat
    host, slot = error_frame()
    golden_row = slot.live_start + GOLDEN_ROW_BEAT
    golden_beat(stream, golden_row, 0, gtd.pack_row_beat(host.golden[0], 0))
    clean_frame()

    # Two golden tile start beats in consecutive cycles
    host, slot = error_frame()
    tile_start = slot.live_start + TILE_START_BEAT
    golden_beat(stream, tile_start, 3, gtd.pack_row_beat(host.golden[0], 0))
    golden_beat(stream, tile_start + 1, 3, gtd.pack_row_beat(host.golden[0], 1))
    clean_frame()

    # ERROR collects the bits of each pair of consecutive cycles.
    stray = ERROR_DESC | ERROR_ROW | ERROR_PAIR
    clear_errors(cfg, misplaced + 1, stray)
    clear_errors(cfg, golden_row, ERROR_PAIR)
    clear_errors(cfg, tile_start + 1, stray)
    cfg.read(ADDR_TILES, after=stream.now, expect=len(tiles))
    cfg.read(ADDR_TAG, expect=tiles[-1].tag)
    return [(misplaced, ERROR_DESC), (misplaced + 1, stray), (golden_row, ERROR_PAIR),
            (tile_start, stray), (tile_start + 1, stray)]


# ==============================================================================
#  Run table and files
# ==============================================================================

RUNS = (
    ("workload",        0x47540101, run_workload),
    ("row_gaps",        0x47540102, run_row_gaps),
    ("tile_settings",   0x47540103, run_tile_settings),
    ("commits",         0x47540104, run_commits),
    ("reset_pixel",     0x47540105, run_reset_pixel),
    ("reset_config",    0x47540106, run_reset_config),
    ("reset_both",      0x47540107, run_reset_both),
    ("reset_transfer",  0x47540108, run_reset_transfer),
    ("frame_edges",     0x47540109, run_frame_edges),
    ("protocol_errors", 0x4754010A, run_protocol_errors),
    ("flat_tolerance",  0x4754010B, run_flat_tolerance),
    ("scan_shift",      0x4754010C, run_scan_shift),
)


# The single-port part's own set: four lanes, revision 3
SP_CASES = os.path.join(REPOSITORY, "tests", "cases_sp")
SP_OPTION = " --set sp"
SP_RUNS = (
    ("row_turns",       0x4754010D, run_row_turns),
    ("row_errors",      0x4754010E, run_row_errors),
)


# Runs that hold the directed cases of full-scale channels. Each must check
# at least one channel at full scale inside its band, whose mask bit
# revision 2 sets and revision 3 does not.
CLIPPED_RUNS = ("row_gaps", "flat_tolerance")


def build(name, seed, function, revision=REVISION):
    case = Case(seed, revision)
    planned = function(case)
    vectors = evaluate(case.stream, case.cfg, revision=revision)
    if planned is not None and sorted(vectors.summary["errors"]) != sorted(planned):
        raise SystemExit(f"{name}: protocol errors {vectors.summary['errors']} "
                         f"differ from the plan {planned}")
    if revision >= 2 and name in CLIPPED_RUNS and vectors.summary["clipped"] == 0:
        raise SystemExit(f"{name}: no checked channel at full scale lies inside its band")
    vectors.summary["turns"] = getattr(case, "turns", None)
    return vectors


def write_run(folder, name, vectors, option="", revision=REVISION):
    paths = []
    for suffix, lines, digits in (("pix", vectors.pix_lines, gtd.PIX_DIGITS),
                                  ("cfg", vectors.cfg_lines, CFG_DIGITS)):
        path = os.path.join(folder, f"{name}.{suffix}")
        with open(path, "w", newline="\n") as handle:
            handle.write(header(gtd.LANES, option, revision) + "\n")
            for word in lines:
                handle.write(f"{word:0{digits}x}\n")
        paths.append(path)
    return paths


def generate(folder, revision=REVISION, lanes=4, only=None, quiet=False, runs=RUNS, option=""):
    gtd.set_lanes(lanes)
    os.makedirs(folder, exist_ok=True)
    written = []
    if not quiet:
        print(f"{lanes} lanes, revision {revision}")
        print(f"{'run':16s} {'cycles':>8s} {'lines':>7s} {'checked':>8s} {'dontcare':>8s} "
              f"{'tiles':>5s} {'reads':>5s} {'clipped':>7s} {'bytes':>9s}")
    try:
        for name, seed, function in runs:
            if only and name not in only:
                continue
            vectors = build(name, seed, function, revision)
            paths = write_run(folder, name, vectors, option, revision)
            written += paths
            if not quiet:
                s = vectors.summary
                size = sum(os.path.getsize(p) for p in paths)
                print(f"{name:16s} {s['cycles']:8d} {s['pix_lines']:7d} {s['checked_beats']:8d} "
                      f"{s['dont_care']:8d} {s['accepted_tiles']:5d} {s['reads']:5d} "
                      f"{s['clipped']:7d} {size:9d}")
                if s["turns"]:
                    print_turns(s["turns"])
    finally:
        gtd.set_lanes(4)
    return written


def print_turns(turns):
    print(f"  {'turn':12s} " + " ".join(f"{'gap ' + str(g):>6s}" for g in TURN_GAPS))
    for kind in TURN_KINDS:
        print(f"  {kind:12s} " + " ".join(f"{turns.get((kind, g), 0):6d}" for g in TURN_GAPS))


def compare_folder(generated, written, committed_folder):
    shown = os.path.relpath(committed_folder, REPOSITORY)
    names = sorted(os.path.basename(p) for p in written)
    committed = sorted(f for f in os.listdir(committed_folder) if f.endswith((".pix", ".cfg"))) \
        if os.path.isdir(committed_folder) else []
    failures = []
    for name in sorted(set(names) | set(committed)):
        if name not in committed:
            failures.append(f"missing in {shown}: {name}")
        elif name not in names:
            failures.append(f"not generated: {shown}/{name}")
        elif not filecmp.cmp(os.path.join(generated, name), os.path.join(committed_folder, name),
                             shallow=False):
            failures.append(f"differs from the generator: {shown}/{name}")
    return len(names), failures


def check(sets=tuple(CASES), single_port=True):
    failures = []
    files = 0
    for lanes, revision in sets:
        with tempfile.TemporaryDirectory() as folder:
            written = generate(folder, revision, lanes, quiet=True)
            count, found = compare_folder(folder, written, CASES[lanes, revision])
        files += count
        failures += found
    if single_port:
        with tempfile.TemporaryDirectory() as folder:
            written = generate(folder, quiet=True, runs=SP_RUNS, option=SP_OPTION)
            count, found = compare_folder(folder, written, SP_CASES)
        files += count
        failures += found
    for line in failures:
        print(line)
    shown = "; ".join([f"{lanes} lanes revision {revision}" for lanes, revision in sets]
                      + (["single-port set"] if single_port else []))
    print("CHECK FAIL" if failures else f"CHECK PASS ({files} files: {shown})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the Kannur-GTD testbench vectors.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate every committed set into a temporary folder and "
                             "compare with it")
    parser.add_argument("--revision", type=int, choices=REVISIONS, default=REVISION,
                        help="design revision (1 is release 1.0, 2 releases 1.1 to 1.3)")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=4,
                        help="lane count (2 is kannur_gtd_2l)")
    parser.add_argument("--out", help="output folder (default: the committed folder of the "
                                      "lane count and revision)")
    parser.add_argument("--only", nargs="*", help="runs to write")
    parser.add_argument("--set", choices=("sp",), dest="vector_set",
                        help="sp: the single-port part's own runs, written to tests/cases_sp")
    args = parser.parse_args()
    if args.check:
        return check()
    if args.vector_set == "sp":
        if args.revision != REVISION or args.lanes != 4:
            parser.error(f"the single-port set is four lanes, revision {REVISION}")
        generate(args.out or SP_CASES, only=args.only, runs=SP_RUNS, option=SP_OPTION)
        return 0
    folder = args.out or CASES.get((args.lanes, args.revision))
    if folder is None:
        parser.error(f"no committed set at {args.lanes} lanes, revision {args.revision}: give --out")
    generate(folder, args.revision, args.lanes, only=args.only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
