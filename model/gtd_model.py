# ==============================================================================
#  gtd_model.py
#  Bit-exact reference model of Kannur-GTD
# ==============================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------
BEATS        = 256
LATENCY      = 16
MIN_HEIGHT   = 3
CHANNELS     = 3
PIXEL_MAX    = 1023
LANE_COUNTS  = (2, 3, 4)

LANES        = 4
TILE_WIDTH   = BEATS * LANES

LEFT  = [max(x - 1, 0) for x in range(TILE_WIDTH)]
RIGHT = [min(x + 1, TILE_WIDTH - 1) for x in range(TILE_WIDTH)]


def set_lanes(lanes):
    """Resize the model to a lane count. The row keeps its 256 beats, so
    the tile row is 256 x lanes pixels and every cycle-level rule stays."""
    global LANES, TILE_WIDTH, LEFT, RIGHT, PIX_FIELDS, PIX_BITS, PIX_DIGITS
    if lanes not in LANE_COUNTS:
        raise ValueError(f"no model for {lanes} lanes")
    LANES = lanes
    TILE_WIDTH = BEATS * lanes
    LEFT = [max(x - 1, 0) for x in range(TILE_WIDTH)]
    RIGHT = [min(x + 1, TILE_WIDTH - 1) for x in range(TILE_WIDTH)]
    PIX_FIELDS = pix_fields(lanes)
    PIX_BITS = sum(width for _, width in PIX_FIELDS)
    PIX_DIGITS = PIX_BITS // 4

# ------------------------------------------------------------------------------
#  Register map
# ------------------------------------------------------------------------------
ADDR_ID      = 0x00
ADDR_GAIN    = (0x04, 0x05, 0x06)
ADDR_TOL     = (0x08, 0x09, 0x0A)
ADDR_COMMIT  = 0x10
ADDR_STATUS  = 0x11
ADDR_ERROR   = 0x12
ADDR_TILES   = 0x13
ADDR_TAG     = 0x14

GAIN_MASK    = 0x00000FFF
TOL_MASK     = 0x00FF03FF
STAGING      = ADDR_GAIN + ADDR_TOL

STATUS_PIXEL_RESET = 0x1
STATUS_COMMITTED   = 0x2
STATUS_BUSY        = 0x4
STATUS_STAGED      = 0x8

ERROR_ROW    = 0x1
ERROR_PAIR   = 0x2
ERROR_DESC   = 0x4

FULL_MASK    = 0xFFFFFFFF

# ------------------------------------------------------------------------------
#  Revisions
# ------------------------------------------------------------------------------
# Revision 1 is release 1.0. Revision 2 (releases 1.1 to 1.4, 2L-1.0 and
# SP-1.0) also sets the mask bit of every channel at full scale. Revision 3 is revision 1's
# candidate rule again: the mask follows the band alone. ID reads the
# revision in its low byte, and the byte above it names the part, which
# follows the lane count.
REVISIONS    = (1, 2, 3)
REVISION     = 3
ID_PREFIX    = 0x47540000
PART_CODES   = {4: 0x44, 2: 0x32}


def id_value(revision=REVISION):
    if revision not in REVISIONS:
        raise ValueError(f"no revision {revision}")
    if LANES not in PART_CODES:
        raise ValueError(f"no part with {LANES} lanes")
    return ID_PREFIX | (PART_CODES[LANES] << 8) | revision


# ==============================================================================
#  Image-level arithmetic
# ==============================================================================

def bilinear(g00, g10, g01, g11, fx, fy):
    top = (16 - fx) * g00 + fx * g10
    bottom = (16 - fx) * g01 + fx * g11
    return ((16 - fy) * top + fy * bottom + 128) >> 8


def align_row(upper, lower, fx, fy):
    """Aligned row from golden rows y (upper) and y + 1 (lower), per channel."""
    w00 = (16 - fx) * (16 - fy)
    w10 = fx * (16 - fy)
    w01 = (16 - fx) * fy
    w11 = fx * fy
    result = []
    for channel in range(CHANNELS):
        u = upper[channel]
        d = lower[channel]
        result.append([(w00 * u[x] + w10 * u[x1] + w01 * d[x] + w11 * d[x1] + 128) >> 8
                       for x, x1 in zip(range(TILE_WIDTH), RIGHT)])
    return result


def align_tile(golden, fx, fy):
    height = len(golden)
    return [align_row(golden[y], golden[min(y + 1, height - 1)], fx, fy)
            for y in range(height)]


def gain_value(live, gain):
    return min(PIXEL_MAX, (live * gain + 512) >> 10)


def tolerance(l1, base, slope):
    return min(PIXEL_MAX, base + ((slope * l1) >> 4))


def sobel_l1(window):
    """L1 Sobel magnitude of a 3x3 window indexed window[dy][dx]."""
    gx = ((window[0][2] + 2 * window[1][2] + window[2][2])
          - (window[0][0] + 2 * window[1][0] + window[2][0]))
    gy = ((window[2][0] + 2 * window[2][1] + window[2][2])
          - (window[0][0] + 2 * window[0][1] + window[0][2]))
    return abs(gx) + abs(gy)


def compare(v, low, high, revision=REVISION):
    """Mask bit and excess of one channel against its band.

    Revision 2 alone makes a channel at full scale a candidate wherever it
    lies, with the excess that the band gives."""
    if v > high:
        return 1, v - high
    if v < low:
        return 1, low - v
    if v == PIXEL_MAX and revision == 2:
        return 1, 0
    return 0, 0


# ------------------------------------------------------------------------------
#  Row operations (one channel, clamped columns)
# ------------------------------------------------------------------------------

def row_gradient(above, center, below):
    column_sum = [a + 2 * b + c for a, b, c in zip(above, center, below)]
    column_diff = [c - a for a, c in zip(above, below)]
    return [abs(column_sum[r] - column_sum[l])
            + abs(column_diff[l] + 2 * column_diff[x] + column_diff[r])
            for x, l, r in zip(range(TILE_WIDTH), LEFT, RIGHT)]


def row_min_max(above, center, below):
    column_min = [min(a, b, c) for a, b, c in zip(above, center, below)]
    column_max = [max(a, b, c) for a, b, c in zip(above, center, below)]
    low = [min(column_min[l], column_min[x], column_min[r])
           for x, l, r in zip(range(TILE_WIDTH), LEFT, RIGHT)]
    high = [max(column_max[l], column_max[x], column_max[r])
            for x, l, r in zip(range(TILE_WIDTH), LEFT, RIGHT)]
    return low, high


def row_tolerance(l1, base, slope):
    return [tolerance(value, base, slope) for value in l1]


def row_gain(live, gain):
    return [gain_value(value, gain) for value in live]


def row_result(above, center, below, live, settings, revision=REVISION):
    """Scores and masks of one live row against its aligned 3x3 window rows."""
    scores = [0] * TILE_WIDTH
    masks = [0] * TILE_WIDTH
    for channel in range(CHANNELS):
        a = above[channel]
        b = center[channel]
        c = below[channel]
        l1 = row_gradient(a, b, c)
        t = row_tolerance(l1, settings.base[channel], settings.slope[channel])
        low, high = row_min_max(a, b, c)
        v = row_gain(live[channel], settings.gain[channel])
        bit = 1 << channel
        for x in range(TILE_WIDTH):
            hit, excess = compare(v[x], low[x] - t[x], high[x] + t[x], revision)
            if hit:
                masks[x] |= bit
            if excess > scores[x]:
                scores[x] = excess
    return [min(255, s) for s in scores], masks


def tile_result(golden, live, fx, fy, settings, revision=REVISION):
    """Per-row (scores, masks) of a whole tile, borders replicated."""
    aligned = align_tile(golden, fx, fy)
    height = len(aligned)
    return [row_result(aligned[max(y - 1, 0)], aligned[y], aligned[min(y + 1, height - 1)],
                       live[y], settings, revision)
            for y in range(height)]


# ==============================================================================
#  Settings and tiles
# ==============================================================================

@dataclass(frozen=True)
class Settings:
    gain: tuple = (0x400, 0x400, 0x400)
    base: tuple = (0x020, 0x020, 0x020)
    slope: tuple = (0x10, 0x10, 0x10)

    def registers(self):
        values = {}
        for channel in range(CHANNELS):
            values[ADDR_GAIN[channel]] = self.gain[channel] & GAIN_MASK
            values[ADDR_TOL[channel]] = ((self.base[channel] & 0x3FF)
                                         | ((self.slope[channel] & 0xFF) << 16))
        return values

    @classmethod
    def from_registers(cls, values):
        return cls(gain=tuple(values[a] & GAIN_MASK for a in ADDR_GAIN),
                   base=tuple(values[a] & 0x3FF for a in ADDR_TOL),
                   slope=tuple((values[a] >> 16) & 0xFF for a in ADDR_TOL))


RESET_SETTINGS = Settings()


class Tile:
    def __init__(self, golden, live, fx, fy, tag):
        if len(golden) != len(live):
            raise ValueError("golden and live heights differ")
        self.golden = golden
        self.live = live
        self.height = len(golden)
        self.fx = fx
        self.fy = fy
        self.tag = tag & 0xFFFFFF
        self._aligned = None

    @property
    def descriptor(self):
        return (self.tag << 8) | ((self.fy & 0xF) << 4) | (self.fx & 0xF)

    @property
    def aligned(self):
        if self._aligned is None:
            self._aligned = align_tile(self.golden, self.fx, self.fy)
        return self._aligned

    def window(self, y):
        a = self.aligned
        return a[max(y - 1, 0)], a[y], a[min(y + 1, self.height - 1)]


def pack_row_beat(row, beat):
    word = 0
    for lane in range(LANES):
        x = beat * LANES + lane
        pixel = row[0][x] | (row[1][x] << 10) | (row[2][x] << 20)
        word |= pixel << (30 * lane)
    return word


def pack_result_beat(scores, masks, beat):
    word = 0
    for lane in range(LANES):
        x = beat * LANES + lane
        word |= ((scores[x] << 3) | masks[x]) << (11 * lane)
    return word


# ==============================================================================
#  Pixel stream
# ==============================================================================

class ScenarioError(Exception):
    """A scenario whose expected outcome would depend on clock phase."""


@dataclass
class Slot:
    start: int
    live: tuple = None            # (tile, y)
    gold: tuple = None            # (tile, y)
    live_start: int = None
    gold_start: int = None
    span: int = BEATS


class Stream:
    """Per-cycle input stream built from frames, row slots, resets and edits."""

    def __init__(self):
        self.live_valid = bytearray()
        self.live_user = bytearray()
        self.live_data = []
        self.gold_valid = bytearray()
        self.gold_user = bytearray()
        self.gold_data = []
        self.desc_valid = bytearray()
        self.desc_data = []
        self.live_owner = []          # (slot index, beat) of a live beat
        self.slots = []
        self.resets = []              # (first low cycle, first high cycle)

    @property
    def now(self):
        return len(self.live_valid)

    def idle(self, cycles):
        for _ in range(cycles):
            self._append()

    def idle_until(self, cycle):
        if cycle > self.now:
            self.idle(cycle - self.now)

    def _append(self):
        self.live_valid.append(0)
        self.live_user.append(0)
        self.live_data.append(0)
        self.gold_valid.append(0)
        self.gold_user.append(0)
        self.gold_data.append(0)
        self.desc_valid.append(0)
        self.desc_data.append(0)
        self.live_owner.append(None)

    def row_slot(self, live=None, gold=None, live_delay=0, gold_delay=0):
        start = self.now
        span = BEATS + max(live_delay if live else 0, gold_delay if gold else 0)
        self.idle(span)
        slot = Slot(start=start, live=live, gold=gold, span=span)
        index = len(self.slots)
        if live is not None:
            tile, y = live
            slot.live_start = start + live_delay
            row = tile.live[y]
            for beat in range(BEATS):
                t = slot.live_start + beat
                self.live_valid[t] = 1
                self.live_user[t] = (1 if (y == 0 and beat == 0) else 0) | (2 if beat == BEATS - 1 else 0)
                self.live_data[t] = pack_row_beat(row, beat)
                self.live_owner[t] = (index, beat)
        if gold is not None:
            tile, y = gold
            slot.gold_start = start + gold_delay
            row = tile.golden[y]
            for beat in range(BEATS):
                t = slot.gold_start + beat
                self.gold_valid[t] = 1
                self.gold_user[t] = (1 if (y == 0 and beat == 0) else 0) | (2 if beat == BEATS - 1 else 0)
                self.gold_data[t] = pack_row_beat(row, beat)
            if y == 0:
                self.desc_valid[slot.gold_start] = 1
                self.desc_data[slot.gold_start] = tile.descriptor
        self.slots.append(slot)
        return slot

    def frame(self, tiles, gaps=0, delays=None):
        """One frame: golden leads live by two rows, first and last two rows alone.

        gaps is an int or a function of the slot number giving the idle cycles
        before that slot, delays a function giving (live delay, golden delay)."""
        rows = [(tile, y) for tile in tiles for y in range(tile.height)]
        slots = []
        for number in range(len(rows) + 2):
            if number:
                self.idle(gaps(number) if callable(gaps) else gaps)
            gold = rows[number] if number < len(rows) else None
            live = rows[number - 2] if number >= 2 else None
            live_delay, gold_delay = delays(number) if delays else (0, 0)
            slots.append(self.row_slot(live=live, gold=gold,
                                       live_delay=live_delay, gold_delay=gold_delay))
        return slots

    def truncate(self, cycle):
        """Drop the idle cycles from this cycle on, so the next row starts there."""
        for t in range(cycle, self.now):
            if self.live_valid[t] or self.gold_valid[t] or self.desc_valid[t]:
                raise ValueError(f"cycle {t} is not idle")
        for column in (self.live_valid, self.live_user, self.live_data, self.gold_valid,
                       self.gold_user, self.gold_data, self.desc_valid, self.desc_data,
                       self.live_owner):
            del column[cycle:]

    def pixel_reset(self, at, length=16):
        self.resets.append((at, at + length))

    def reset_low(self, cycle):
        return any(start <= cycle < end for start, end in self.resets)


# ==============================================================================
#  Stream tracker (pixel domain)
# ==============================================================================

UNKNOWN, TILE_ROW, OTHER_ROW, EMPTY = "unknown", "tile", "row", "empty"

#  The synchronized pixel reset releases two pix_clk edges after the pin rises.
#  Inputs in the following cycles are treated as in reset, and a golden tile
#  start that close to the release would make the outcome depend on phase.
RESET_RELEASE = 3
RESYNC_MARGIN = 8


@dataclass
class TrackResult:
    errors: list = field(default_factory=list)        # (cycle, bits)
    row_enable: dict = field(default_factory=dict)    # live row start cycle -> enabled
    accepts: list = field(default_factory=list)       # (cycle, tag)
    synced: bytearray = None
    resyncs: list = field(default_factory=list)


def track(stream):
    length = stream.now
    result = TrackResult(synced=bytearray(length))
    in_reset = bytearray(length)
    for start, end in stream.resets:
        for t in range(max(start, 0), min(end + RESET_RELEASE, length)):
            in_reset[t] = 1
        for t in range(end, min(end + RESYNC_MARGIN, length)):
            if stream.gold_valid[t] and stream.gold_user[t] & 1:
                raise ScenarioError(f"golden tile start at {t} too close to the reset release at {end}")

    synced = False
    live_count = gold_count = 0
    history = [(UNKNOWN, None), (UNKNOWN, None)]
    gold_rows = None

    for t in range(length):
        if in_reset[t]:
            synced = False
            live_count = gold_count = 0
            history = [(UNKNOWN, None), (UNKNOWN, None)]
            gold_rows = None
            continue

        lv = stream.live_valid[t]
        lu = stream.live_user[t]
        gv = stream.gold_valid[t]
        gu = stream.gold_user[t]
        dv = stream.desc_valid[t]
        gold_tile_start = gv and (gu & 1)

        if not synced:
            if not gold_tile_start:
                live_count = _free_count(live_count, lv, lu)
                gold_count = _free_count(gold_count, gv, gu)
                continue
            synced = True
            gold_count = 0
            history = [(UNKNOWN, None), (UNKNOWN, None)]
            gold_rows = None
            result.resyncs.append(t)

        errors = 0
        errors |= _row_check(live_count, lv, lu)
        errors |= _row_check(gold_count, gv, gu)

        live_start = lv and live_count == 0
        gold_start = gv and gold_count == 0
        if (live_start and gold_count != 0) or (gold_start and live_count != 0):
            errors |= ERROR_PAIR

        enabled = False
        popped = (UNKNOWN, None)
        if live_start or gold_start:
            popped = history.pop(0)
            if gold_start and gu & 1:
                history.append((TILE_ROW, stream.desc_data[t] >> 8 if dv else None))
            elif gold_start:
                history.append((OTHER_ROW, None))
            else:
                history.append((EMPTY, None))
            kind = popped[0]
            if live_start:
                if kind == EMPTY:
                    errors |= ERROR_PAIR
                elif kind == TILE_ROW and not lu & 1:
                    errors |= ERROR_PAIR
                elif kind == OTHER_ROW and lu & 1:
                    errors |= ERROR_PAIR
                enabled = kind in (TILE_ROW, OTHER_ROW)
            elif kind in (TILE_ROW, OTHER_ROW):
                errors |= ERROR_PAIR

        if gold_start:
            if gu & 1:
                if gold_rows is not None and gold_rows < MIN_HEIGHT:
                    errors |= ERROR_PAIR
                gold_rows = 1
            elif gold_rows is not None:
                gold_rows += 1

        if dv and not gold_tile_start:
            errors |= ERROR_DESC
        if gold_tile_start and not dv:
            errors |= ERROR_DESC

        if errors:
            result.errors.append((t, errors))
            synced = False
            history = [(UNKNOWN, None), (UNKNOWN, None)]
            gold_rows = None
            live_count = _free_count(live_count, lv, lu)
            gold_count = _free_count(gold_count, gv, gu)
            if live_start:
                result.row_enable[t] = False
            continue

        if lv:
            live_count = 0 if live_count == BEATS - 1 else live_count + 1
        if gv:
            gold_count = 0 if gold_count == BEATS - 1 else gold_count + 1
        if live_start:
            result.row_enable[t] = enabled
            if enabled and lu & 1:
                result.accepts.append((t, popped[1]))
        result.synced[t] = 1

    return result


def _row_check(count, valid, user):
    if not valid:
        return ERROR_ROW if count != 0 else 0
    errors = 0
    if (user & 2) and count != BEATS - 1:
        errors |= ERROR_ROW
    if not (user & 2) and count == BEATS - 1:
        errors |= ERROR_ROW
    if (user & 1) and count != 0:
        errors |= ERROR_ROW
    return errors


def _free_count(count, valid, user):
    if not valid or user & 2:
        return 0
    return count + 1


# ==============================================================================
#  Row-slot datapath (line buffers, aligner, windows)
# ==============================================================================

def slot_windows(stream, tracking):
    """Aligned 3x3 window rows of every live row, following the row-slot rules.

    Buffer contents written in a slot that is not cleanly synchronized, or
    before a pixel reset, are unknown (None), and so is a window reading them.
    A slot cut by a reset or an error still reads valid windows at its start,
    and its earlier beats keep their results."""
    reset_starts = sorted(start for start, _ in stream.resets)
    reset_index = 0
    windows = {}
    state = {}

    def forget():
        state.update(previous_golden=None, aligned_one=None, aligned_two=None,
                     previous_clamp=None, pending=None, gold_row=None)

    forget()
    fx = fy = 0

    for index, slot in enumerate(stream.slots):
        end = slot.start + slot.span
        while reset_index < len(reset_starts) and reset_starts[reset_index] < slot.start:
            forget()
            fx = fy = 0
            reset_index += 1
        clean = all(tracking.synced[t] for t in range(slot.start, min(end, len(tracking.synced))))
        clean = clean and not any(s < end and e + RESET_RELEASE > slot.start
                                  for s, e in stream.resets)

        golden = None
        tile_start = False
        if slot.gold is not None:
            tile, y = slot.gold
            golden = tile.golden[y]
            tile_start = y == 0
            if tile_start:
                state["pending"] = (tile.fx, tile.fy)
                state["gold_row"] = 0
            elif state["gold_row"] is not None:
                state["gold_row"] += 1
            if state["gold_row"] == 1:
                fx, fy = state["pending"] if state["pending"] is not None else (None, None)

        previous_golden = state["previous_golden"]
        clamp = golden is None or tile_start
        current = previous_golden if clamp else golden
        if previous_golden is None or current is None or fx is None:
            fresh = None
        else:
            fresh = align_row(previous_golden, current, fx, fy)

        if slot.live is not None:
            tile, y = slot.live
            aligned_one = state["aligned_one"]
            above = aligned_one if y == 0 else state["aligned_two"]
            if state["previous_clamp"] is None:
                below = None
            else:
                below = aligned_one if state["previous_clamp"] else fresh
            if above is None or aligned_one is None or below is None:
                windows[index] = None
            else:
                windows[index] = (above, aligned_one, below)

        if not clean:
            forget()
            continue
        state["aligned_two"] = state["aligned_one"]
        state["aligned_one"] = fresh
        if golden is not None:
            state["previous_golden"] = golden
        state["previous_clamp"] = clamp

    return windows


# ==============================================================================
#  Configuration domain
# ==============================================================================

CFG_PERIOD         = 3.2          # cfg_clk period in pix_clk cycles
STATUS_LATENCY     = 100          # pixel event to cfg snapshot, bound
BENCH_CFG_RELEASE  = 16 + 4 * CFG_PERIOD
NEVER              = -1.0e18

#  A transfer landing this close to an accepted live tile start could apply
#  to that tile or the next, depending on the phase of the clocks.
ACCEPT_BEFORE      = 2
ACCEPT_AFTER       = 3

OP_END, OP_WRITE, OP_READ, OP_CFG_RESET, OP_IDLE, OP_POSTED = 0, 1, 2, 3, 4, 5


@dataclass
class CfgOp:
    op: int
    after: int
    addr: int = 0
    data: int = 0
    expect: int = None
    mask: int = FULL_MASK
    exact: bool = False


#  Op spacing used when an op is given no start time. It exceeds the bound on
#  the op's duration, so every such op starts within one cfg cycle of its own
#  time and timing uncertainty does not add up along a sequence of ops.
ACCESS_SPACING = 16
COMMIT_SPACING = 96


class CfgProgram:
    """Register-port ops. after=None spaces an op after the one before,
    after=0 starts it as soon as the one before has finished."""

    def __init__(self):
        self.ops = []
        self.cursor = 0

    def _add(self, op, after, addr=0, data=0, expect=None, mask=FULL_MASK, spacing=0):
        after = self.cursor if after is None else int(after)
        self.ops.append(CfgOp(op, after, addr, data & FULL_MASK, expect, mask))
        self.cursor = max(self.cursor, after) + spacing
        return len(self.ops) - 1

    def write(self, addr, data, after=None):
        spacing = COMMIT_SPACING if addr == ADDR_COMMIT else ACCESS_SPACING
        return self._add(OP_WRITE, after, addr, data, spacing=spacing)

    def read(self, addr, after=None, expect=None, mask=FULL_MASK, exact=False):
        index = self._add(OP_READ, after, addr, expect=expect, mask=mask, spacing=ACCESS_SPACING)
        self.ops[index].exact = exact
        return index

    def commit(self, after=None, exact=False):
        index = self.write(ADDR_COMMIT, 1, after=after)
        self.ops[index].exact = exact
        return index

    def posted(self, addr, data, after=None):
        return self._add(OP_POSTED, after, addr, data, spacing=COMMIT_SPACING)

    def reset(self, cycles=4, after=None):
        return self._add(OP_CFG_RESET, after, data=cycles, spacing=int(cycles * CFG_PERIOD) + 16)

    def idle(self, cycles, after=None):
        return self._add(OP_IDLE, after, data=cycles, spacing=int(cycles * CFG_PERIOD) + 4)

    def stage(self, settings, after=None):
        first = None
        for addr, value in settings.registers().items():
            index = self.write(addr, value, after=after if first is None else None)
            first = index if first is None else first
        return first

    def commit_settings(self, settings, after=None):
        self.stage(settings, after=after)
        return self.commit()


class Timeline:
    """Value changes with uncertain times; (lo, hi) bounds each change."""

    def __init__(self, value):
        self.changes = [(NEVER, NEVER, value)]

    def change(self, lo, hi, value):
        self.changes.append((lo, hi, value))

    def values(self, lo, hi):
        found = []
        for c_lo, c_hi, value in self.changes:
            if c_lo > hi:
                continue
            if any(d_lo > c_hi and d_hi < lo for d_lo, d_hi, _ in self.changes):
                continue
            if value not in found:
                found.append(value)
        return found


@dataclass
class Transfer:
    value: Settings
    land_lo: float
    land_hi: float
    end_lo: float
    end_hi: float
    op_index: int
    start_lo: float = 0.0
    interrupted: bool = False
    committed_change: int = None
    resets: list = field(default_factory=list)
    sequence: int = None
    exact: bool = False

    def lands_after(self, cycle):
        """True when the transfer surely lands after a tile start in this cycle.

        The tile start loads the active settings at the edge that closes the
        next cycle, so a transfer timed to land at that edge or later belongs
        to the next tile, and one landing earlier belongs to this one."""
        if self.exact:
            return self.land_lo >= cycle + 1
        return self.land_lo > cycle + ACCEPT_AFTER


#  Bench clocks, for commits timed to the edge. The inputs of pixel cycle c
#  are applied at 6.25c ns and captured at the edge 3.125 ns later, and
#  cfg_clk rises at 17.3 ns and every 20 ns after.
BENCH_PIX_PERIOD_NS = 6.25
BENCH_CFG_PERIOD_NS = 20.0
BENCH_CFG_RISE_NS   = 17.3


def exact_accept_ns(after):
    """Time of the cfg_clk rise that accepts an op started alone at 'after'.

    The bench raises the request at the cfg_clk fall after the first rise
    that sees pixel cycle 'after', and the port accepts it at the next rise.
    No pixel edge meets a cfg_clk edge, because the clock ratio is 3.2 and
    the phases are offset."""
    rise = BENCH_CFG_RISE_NS
    while int(rise // BENCH_PIX_PERIOD_NS) < after:
        rise += BENCH_CFG_PERIOD_NS
    return rise + BENCH_CFG_PERIOD_NS


def exact_landing(after):
    """Pixel cycle at whose closing edge a commit op started at 'after' lands.

    The two synchronizer flops take the two pixel edges after the accepting
    edge, and the pending settings load at the third. Each synchronizer
    resolves at the first edge, as in every simulation without delays."""
    accept = exact_accept_ns(after)
    first_edge = int((accept - BENCH_PIX_PERIOD_NS / 2) // BENCH_PIX_PERIOD_NS) + 1
    return first_edge + 2


def exact_pixel_reset(accept_ns, pixel_resets):
    """STATUS.PIXEL_RESET read at a cfg_clk rise, for the bench's pixel resets.

    The pin falls when the bench applies the first low cycle, and the running
    flag falls with it. The flag rises at the edge that closes the second
    cycle after the release. The two synchronizer flops show at the
    accepting edge what the first of them sampled two rises earlier."""
    sample = accept_ns - 2 * BENCH_CFG_PERIOD_NS
    for start, end in pixel_resets:
        fall = start * BENCH_PIX_PERIOD_NS
        rise = (end + 2) * BENCH_PIX_PERIOD_NS + BENCH_PIX_PERIOD_NS / 2
        if fall < sample < rise:
            return 1
    return 0


def exact_commit_after(landing):
    """Latest start cycle of a commit that lands at the edge closing 'landing', or None."""
    for after in range(landing, landing - 16, -1):
        if exact_landing(after) == landing:
            return after
    return None


@dataclass
class OpTiming:
    start_lo: float
    start_hi: float
    end_lo: float
    end_hi: float


class CfgEngine:
    """Timing bounds, register contents and settings transfers of a cfg program."""

    def __init__(self, program, pixel_resets):
        self.ops = program.ops
        self.pixel_resets = sorted(pixel_resets)
        self.timing = []
        self.staging = dict(RESET_SETTINGS.registers())
        self.staged = 0
        self.committed_now = 0
        self.read_state = {}
        self.committed = Timeline(0)
        self.transfer_value = Timeline(None)
        self.status_reset = Timeline(0)
        self.busy = []
        self.cfg_resets = [(0.0, BENCH_CFG_RELEASE)]
        self.error_clears = []
        self.transfers = []
        self.settings_events = []
        self.reads = []
        self.first_capture = {}
        self.exact_reads = {}
        self._run()

    # --------------------------------------------------------------------------
    #  Op sequencing
    # --------------------------------------------------------------------------
    def _logic_release(self, lo, hi):
        """Latest release of a cfg reset that may overlap [lo, hi]."""
        release = None
        for low, release_hi in self.cfg_resets:
            if low <= hi and release_hi >= lo:
                release = release_hi if release is None else max(release, release_hi)
        return release

    def _run(self):
        period = CFG_PERIOD
        sequence_lo = sequence_hi = 0.0
        posted = None
        busy_hi = NEVER
        chain = None

        for index, op in enumerate(self.ops):
            if op.after != 0:
                chain = None
            self._follow_reset(index, op, chain)
            if op.op == OP_CFG_RESET and op.data >= 4:
                chain = {"reset": len(self.cfg_resets), "idle": 0, "access": False}

            base_lo, base_hi = sequence_lo, sequence_hi
            if op.op in (OP_WRITE, OP_READ, OP_POSTED) and posted is not None:
                base_lo = max(base_lo, posted.end_lo)
                base_hi = max(base_hi, posted.end_hi)
                posted = None
            start_lo = max(op.after, base_lo)
            start_hi = max(op.after, base_hi) + period

            if op.op == OP_IDLE:
                end_lo = start_lo + op.data * period
                end_hi = start_hi + op.data * period
                self.timing.append(OpTiming(start_lo, start_hi, end_lo, end_hi))
                sequence_lo, sequence_hi = end_lo, end_hi
                continue

            if op.op == OP_CFG_RESET:
                low_hi = start_hi + op.data * period
                release_hi = low_hi + 3 * period
                self.cfg_resets.append((start_lo, release_hi))
                self.staging = dict(RESET_SETTINGS.registers())
                self.staged = 0
                self.committed_now = 0
                self.committed.change(start_lo, start_hi, 0)
                if posted is not None and posted.end_hi >= start_lo:
                    if posted.value is None and self.ops[posted.op_index].addr != ADDR_COMMIT:
                        raise ScenarioError(f"op {index}: cfg reset while a posted write is outstanding")
                    self._interrupt(posted, start_lo, release_hi)
                    busy_hi = max(busy_hi, release_hi + 20)
                    self.busy.append((posted.start_lo, release_hi + 20))
                end_lo = start_lo + op.data * period
                self.timing.append(OpTiming(start_lo, start_hi, end_lo, low_hi))
                sequence_lo, sequence_hi = end_lo, low_hi
                continue

            release = self._logic_release(start_lo, start_hi)
            if release is not None:
                start_hi = max(start_hi, release)
            seen_lo = start_lo + period
            seen_hi = start_hi + period

            transfer = None
            if op.exact and op.op == OP_READ:
                if base_hi + period >= op.after or posted is not None or release is not None \
                        and release + 8 * period >= op.after:
                    raise ScenarioError(f"op {index}: read timed to the edge does not start on its own")
                self.exact_reads[index] = exact_accept_ns(op.after)
            elif op.exact and (base_hi + period >= op.after or op.op != OP_WRITE or not self.staged):
                raise ScenarioError(f"op {index}: commit timed to the edge does not start on its own")
            if op.addr == ADDR_COMMIT and op.op in (OP_WRITE, OP_POSTED) and self.staged:
                transfer = self._commit(index, start_lo, seen_lo, seen_hi, busy_hi)
                self.committed_now = 1

            if transfer is None:
                end_lo = start_lo + 2 * period
                end_hi = seen_hi + 2 * period
                self._access(index, op, start_lo, end_hi)
            else:
                end_lo, end_hi = transfer.end_lo, transfer.end_hi
                busy_hi = end_hi + 6 * period + 4
                self.busy.append((start_lo, busy_hi))

            timing = OpTiming(start_lo, start_hi, end_lo, end_hi)
            self.timing.append(timing)
            if op.op == OP_POSTED:
                posted = transfer if transfer is not None else Transfer(
                    None, 0, 0, end_lo, end_hi, index, start_lo=start_lo)
                posted.start_lo = start_lo
                sequence_lo, sequence_hi = start_lo, start_hi
            else:
                sequence_lo, sequence_hi = end_lo, end_hi

        self._pixel_resets()

    def _follow_reset(self, index, op, chain):
        """Note a read that surely follows the first running edge of a cfg reset.

        The pixel side answers the dropped status acknowledge with a request
        within four pixel cycles, and a reset of four cfg cycles has that
        request synchronized before it ends, so the first running edge
        captures a round. The bench releases the reset at a falling edge,
        which puts that edge third after the release, and an op chained to
        the reset by after=0 starts at a known edge. Three idle cycles, or an
        access before, place a read after the capture."""
        if chain is None:
            return
        if op.op == OP_IDLE:
            chain["idle"] += op.data
        elif op.op in (OP_WRITE, OP_READ, OP_POSTED):
            if op.op == OP_READ and (chain["idle"] >= 3 or chain["access"]):
                self.first_capture[index] = chain["reset"]
            chain["access"] = True

    def _access(self, index, op, lo, hi):
        if op.op in (OP_WRITE, OP_POSTED):
            if op.addr in STAGING:
                mask = GAIN_MASK if op.addr in ADDR_GAIN else TOL_MASK
                self.staging[op.addr] = op.data & mask
                self.staged = 1
            elif op.addr == ADDR_ERROR:
                self.error_clears.append((lo, hi, op.data & 0x7))
        elif op.op == OP_READ:
            self.reads.append((index, lo, hi))
            self.read_state[index] = (dict(self.staging), self.committed_now, self.staged)

    def _commit(self, index, start_lo, seen_lo, seen_hi, busy_hi):
        period = CFG_PERIOD
        value = Settings.from_registers(self.staging)

        effective_lo = seen_lo
        effective_hi = max(seen_hi, busy_hi + period)
        land_lo = effective_lo + 2
        first_land = land_lo
        land_hi = effective_hi + 12
        end_hi = land_hi + 4 * period + 2
        relevant = []
        for r_start, r_end in self.pixel_resets:
            fall_hi = r_end + RESET_RELEASE + 3 * period + 2
            if r_start - 1 <= end_hi and fall_hi + 40 >= effective_lo:
                relevant.append((r_start, r_end))
                effective_hi = max(effective_hi, fall_hi + 60)
                land_lo = max(land_lo, r_end + 2)
                land_hi = max(land_hi, effective_hi + 12)
                end_hi = land_hi + 4 * period + 2
        end_lo = land_lo + 2 * period
        if relevant and all(r_start < first_land for r_start, _ in relevant):
            # The acknowledge follows the cfg domain seeing the pixel reset end,
            # so whatever the op after it samples comes after that too.
            end_lo = max(end_lo, max(r_end for _, r_end in relevant) + RESET_RELEASE
                         + 3 * period + 3)
        elif relevant:
            # A transfer that may land before the reset can be acknowledged
            # before the reset ends, or even in it.
            end_lo = first_land + 2 * period

        exact = self.ops[index].exact
        if exact:
            # Timed to the edge: the op must start at its own time, with the
            # port and the handshake idle and no reset in the way.
            op = self.ops[index]
            if relevant or busy_hi + period >= op.after \
                    or self._logic_release(op.after - 8 * period, op.after + 8 * period) is not None:
                raise ScenarioError(f"op {index}: commit timed to the edge does not start on its own")
            landing = exact_landing(op.after)
            if not land_lo <= landing and landing + 1 <= land_hi:
                raise ScenarioError(f"op {index}: edge timing {landing} outside [{land_lo}, {land_hi}]")
            land_lo, land_hi = landing, landing

        self.transfer_value.change(effective_lo, effective_hi, value)
        transfer = Transfer(value, land_lo, land_hi, end_lo, end_hi, index, start_lo=start_lo,
                            committed_change=len(self.committed.changes), resets=relevant,
                            sequence=len(self.transfers), exact=exact)
        self.committed.change(end_lo, end_hi, 1)
        self.transfers.append(transfer)
        return transfer

    def _interrupt(self, posted, reset_lo, release_hi):
        period = CFG_PERIOD
        # An acknowledge before the reset sets committed, which the reset then
        # clears. One after the reset comes without a transfer and sets nothing.
        self.committed_now = 0
        if posted.value is not None:
            posted.interrupted = True
            posted.land_hi = max(posted.land_hi, release_hi + 12)
            lo, hi, value = self.committed.changes[posted.committed_change]
            if lo < reset_lo:
                self.committed.changes[posted.committed_change] = (lo, min(hi, reset_lo - 0.5), 1)
            else:
                self.committed.changes[posted.committed_change] = (NEVER, NEVER, 0)
        posted.end_hi = max(posted.end_hi, release_hi + 4 * period + 2)

    # --------------------------------------------------------------------------
    #  Pixel resets: settings return to reset values, then the re-send
    # --------------------------------------------------------------------------
    def _pixel_resets(self):
        period = CFG_PERIOD
        events = []
        replaced = set()
        for r_start, r_end in self.pixel_resets:
            fall_lo = r_end + 1
            fall_hi = r_end + RESET_RELEASE + 3 * period + 2
            self.status_reset.change(r_start, r_start + 3 * period + 2, 1)
            self.status_reset.change(fall_lo, fall_hi, 0)
            events.append((r_start, r_start, [RESET_SETTINGS]))

            relevant = [t for t in self.transfers if (r_start, r_end) in t.resets]
            if relevant:
                last = relevant[-1]
                settle = max(t.land_hi for t in relevant) + 1
                options = [RESET_SETTINGS]
                for value in self.transfer_value.values(r_start - 200, settle):
                    if value is not None and value not in options:
                        options.append(value)
                for t in relevant:
                    if t.value not in options:
                        options.append(t.value)
                    replaced.add(id(t))
                if last.interrupted:
                    raise ScenarioError("pixel reset around an interrupted commit")
                events.append((r_end + 2, settle, options))
                events.append((settle + 1, settle + 1, [last.value]))
                self.busy.append((r_end, settle + 40))
                continue

            committed = self.committed.values(fall_lo, fall_hi)
            if committed == [1]:
                values = self.transfer_value.values(fall_lo, fall_hi)
                if len(values) != 1 or values[0] is None:
                    raise ScenarioError(f"transfer register ambiguous at re-send after {r_end}")
                events.append((fall_lo + 2, fall_hi + 40, [values[0]]))
                self.busy.append((fall_lo, fall_hi + 40))
            elif committed != [0]:
                raise ScenarioError(f"committed flag ambiguous when pixel reset ends at {r_end}")

        for t in self.transfers:
            if id(t) in replaced:
                continue
            if t.interrupted:
                before = self.settings_values(t.land_lo - 1, t.land_lo - 1, events)
                options = list(before)
                if t.value not in options:
                    options.append(t.value)
                events.append((t.land_lo, t.land_hi, options, t.sequence))
            else:
                events.append((t.land_lo, t.land_hi, [t.value], t.sequence))
        self.settings_events = events

    def settings_values(self, lo, hi, events=None):
        """Settings possible over [lo, hi]. Commits pass through one handshake,
        so a later commit always lands after an earlier one."""
        events = self.settings_events if events is None else events
        events = [e if len(e) == 4 else e + (None,) for e in events]
        found = []
        for e_lo, e_hi, options, sequence in events:
            if e_lo > hi:
                continue
            if any((d_lo > e_hi or (sequence is not None and d_sequence is not None
                                    and d_sequence > sequence)) and d_hi < lo
                   for d_lo, d_hi, _, d_sequence in events):
                continue
            for value in options:
                if value not in found:
                    found.append(value)
        return found

    def tile_settings(self, cycle):
        """Settings loaded at an accepted live tile start in this pixel cycle.

        The tile start loads them at the edge that closes the next cycle, so a
        transfer timed to land at that edge or later applies from the next
        tile."""
        lo, hi = cycle - ACCEPT_BEFORE, cycle + ACCEPT_AFTER
        exact = {t.sequence: t for t in self.transfers if t.exact}
        events = []
        for event in self.settings_events:
            transfer = exact.get(event[3]) if len(event) == 4 else None
            if transfer is None or transfer.land_hi < lo:
                events.append(event)
            elif not transfer.lands_after(cycle):
                events.append((lo - 0.5, lo - 0.5) + tuple(event[2:]))
        for e_lo, e_hi, *_ in events:
            if e_lo <= hi and e_hi >= lo:
                raise ScenarioError(f"settings transfer lands near the tile start at {cycle}")
        values = self.settings_values(lo, hi, events)
        if len(values) != 1:
            raise ScenarioError(f"settings of the tile starting at {cycle} are ambiguous")
        return values[0]

    def finish(self):
        return max((t.end_hi for t in self.timing), default=0.0)


# ==============================================================================
#  Register read expectations
# ==============================================================================

class StatusModel:
    """Pixel-domain state seen through the status handshake."""

    def __init__(self, tracking, resets):
        self.points = [(NEVER, 0, 0)]
        events = [(t, "accept", tag) for t, tag in tracking.accepts]
        events += [(start, "reset", None) for start, _ in resets]
        tiles = tag = 0
        for t, kind, value in sorted(events, key=lambda e: (e[0], e[1] != "reset")):
            if kind == "reset":
                tiles = tag = 0
            else:
                tiles = (tiles + 1) & 0xFFFF
                tag = value if value is not None else 0
            self.points.append((t, tiles, tag))
        self.errors = tracking.errors
        self.resets = resets

    def snapshot(self, lo, hi, which):
        values = []
        current = self.points[0]
        for point in self.points:
            if point[0] <= lo - STATUS_LATENCY:
                current = point
        candidates = [current] + [p for p in self.points if lo - STATUS_LATENCY < p[0] <= hi]
        for point in candidates:
            value = point[1] if which == "tiles" else point[2]
            if value not in values:
                values.append(value)
        return values


def expected_read(engine, status, index, lo, hi, revision=REVISION):
    op = engine.ops[index]
    addr = op.addr
    if addr == ADDR_ID:
        return [id_value(revision)]
    staging, committed, staged = engine.read_state[index]
    if addr in STAGING:
        return [staging[addr]]
    if addr == ADDR_STATUS:
        pixel_reset = engine.status_reset.values(lo, hi)
        if index in engine.exact_reads:
            pixel_reset = [exact_pixel_reset(engine.exact_reads[index], engine.pixel_resets)]
        bits = [pixel_reset,
                [committed],
                [0, 1] if any(b_lo <= hi and b_hi >= lo for b_lo, b_hi in engine.busy) else [0],
                [staged]]
        values = [0]
        for position, options in enumerate(bits):
            values = [v | (o << position) for v in values for o in options]
        return sorted(set(values))
    if addr == ADDR_ERROR:
        return [error_register(engine, status, lo, hi)]
    if addr in (ADDR_TILES, ADDR_TAG):
        which = "tiles" if addr == ADDR_TILES else "tag"
        values = status.snapshot(lo, hi, which)
        for number, (reset_lo, release_hi) in enumerate(engine.cfg_resets):
            if number == engine.first_capture.get(index) and not any(
                    p_lo <= hi and p_hi + STATUS_LATENCY >= reset_lo - STATUS_LATENCY
                    for p_lo, p_hi in engine.pixel_resets):
                continue
            if reset_lo <= hi and release_hi + STATUS_LATENCY >= lo and 0 not in values:
                values.append(0)
        return values
    return [0]


def error_register(engine, status, lo, hi):
    """ERROR contents over [lo, hi]; raises where capture order is uncertain."""
    events = []
    for t, bits in status.errors:
        for r_start, _ in status.resets:
            if t <= r_start <= t + STATUS_LATENCY:
                raise ScenarioError(f"error at {t} may be lost to the pixel reset at {r_start}")
        events.append((t, t + STATUS_LATENCY, "set", bits))
    for c_lo, c_hi, bits in engine.error_clears:
        events.append((c_lo, c_hi, "clear", bits))
    for r_lo, release_hi in engine.cfg_resets:
        events.append((r_lo, release_hi, "clear", 0x7))
    for e_lo, e_hi, kind, bits in events:
        if e_lo <= hi and e_hi >= lo and kind == "set":
            raise ScenarioError(f"ERROR read at {lo:.0f} overlaps the capture of an error at {e_lo}")
    value = 0
    ordered = sorted((e for e in events if e[0] <= hi), key=lambda e: e[0])
    for position, (e_lo, e_hi, kind, bits) in enumerate(ordered):
        for other in ordered[position + 1:]:
            if other[0] <= e_hi and other[2] != kind and other[3] & bits:
                raise ScenarioError(f"ERROR capture and clear overlap near {e_lo}")
        if kind == "set":
            value |= bits
        else:
            value &= ~bits
    return value


# ==============================================================================
#  Scenario evaluation and vector files
# ==============================================================================

def pix_fields(lanes):
    """Layout of a .pix line. A spare field on top fills the line to whole
    hex digits, which the four-lane line (344 bits) needs none of."""
    fields = (
        ("repeat", 16), ("pix_rst_n", 1),
        ("live_tvalid", 1), ("live_tuser", 2), ("live_tdata", 30 * lanes),
        ("gold_tvalid", 1), ("gold_tuser", 2), ("gold_tdata", 30 * lanes),
        ("desc_valid", 1), ("desc_data", 32),
        ("exp_care", 1), ("exp_valid", 1), ("exp_tuser", 2), ("exp_tdata", 11 * lanes),
    )
    spare = -sum(width for _, width in fields) % 4
    return ((("spare", spare),) if spare else ()) + fields


PIX_FIELDS = pix_fields(LANES)
CFG_FIELDS = (
    ("op", 4), ("after", 32), ("addr", 8), ("data", 32), ("expect", 32), ("mask", 32),
)
PIX_BITS = sum(width for _, width in PIX_FIELDS)
CFG_BITS = sum(width for _, width in CFG_FIELDS)
PIX_DIGITS = PIX_BITS // 4
CFG_DIGITS = CFG_BITS // 4
REPEAT_MAX = 0xFFFF
COMMIT_MARGIN = 400


def pack_fields(layout, values):
    word = 0
    for name, width in layout:
        value = values.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        word = (word << width) | value
    return word


def unpack_fields(layout, word):
    values = {}
    for name, width in reversed(layout):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


@dataclass
class Vectors:
    pix_lines: list
    cfg_lines: list
    cycles: int
    summary: dict


def evaluate(stream, program, tail=64, revision=REVISION):
    """Expected outputs of every pixel cycle and checked cfg ops of a scenario.

    The stream is extended by idle cycles past its last beat and past the end
    of the last cfg op, so that every expectation is reached."""
    engine = CfgEngine(program, stream.resets)
    stream.idle(tail)
    stream.idle_until(int(engine.finish()) + tail)
    tracking = track(stream)
    windows = slot_windows(stream, tracking)
    status = StatusModel(tracking, stream.resets)

    length = stream.now
    care = bytearray([1]) * length
    exp_valid = bytearray(length)
    exp_user = bytearray(length)
    exp_data = [0] * length

    # A commit must start well clear of every accepted live tile start, so
    # that the tile's settings never depend on the phase of the two clocks.
    # One that lands surely after a tile start belongs to the next tile, and
    # the copies in the lanes must keep the settings of the tile start.
    for transfer in engine.transfers:
        start_hi = engine.timing[transfer.op_index].start_hi
        for t, _ in tracking.accepts:
            if transfer.exact or transfer.lands_after(t):
                continue
            if transfer.start_lo - 8 <= t < start_hi + COMMIT_MARGIN:
                raise ScenarioError(f"commit op {transfer.op_index} starts {t - start_hi:.0f} cycles "
                                    f"before the tile start at {t}")

    # Enabled rows
    accepted = {t: tag for t, tag in tracking.accepts}
    tile_of_accept = {}
    for index, slot in enumerate(stream.slots):
        if slot.live is not None and slot.live[1] == 0 and slot.live_start in accepted:
            tile_of_accept[id(slot.live[0])] = slot.live_start
    checked_rows = 0
    candidates = 0
    saturated = set()
    clip_bits = {}
    for index, slot in enumerate(stream.slots):
        if slot.live is None or not tracking.row_enable.get(slot.live_start, False):
            continue
        window = windows.get(index)
        tile, y = slot.live
        if window is None:
            raise ScenarioError(f"enabled live row at {slot.live_start} reads unknown line-buffer data")
        if window != tile.window(y):
            raise ScenarioError(f"row-slot window of live row at {slot.live_start} differs from the tile")
        accept = tile_of_accept.get(id(tile))
        if accept is None or accept > slot.live_start:
            raise ScenarioError(f"enabled live row at {slot.live_start} belongs to no accepted tile")
        settings = engine.tile_settings(accept)
        scores, masks = row_result(window[0], window[1], window[2], tile.live[y], settings,
                                   revision)
        # Channels at full scale inside their band, where revision 2's rule
        # and the band alone differ
        clipped = [0] * TILE_WIDTH
        if revision >= 2 and any(PIXEL_MAX in row_gain(tile.live[y][channel], settings.gain[channel])
                                 for channel in range(CHANNELS)):
            _, rule_masks = row_result(window[0], window[1], window[2], tile.live[y], settings, 2)
            _, band_masks = row_result(window[0], window[1], window[2], tile.live[y], settings, 1)
            clipped = [(m & ~b).bit_count() for m, b in zip(rule_masks, band_masks)]
        # With every base at 1023 the tolerance saturates, so the band covers
        # every value and the result does not depend on the window.
        whole_band = min(settings.base) >= PIXEL_MAX
        candidates += sum(1 for m in masks if m)
        checked_rows += 1
        cut = min((s - LATENCY - 1 for s, _ in stream.resets if s > slot.live_start),
                  default=length)
        for beat in range(BEATS):
            t = slot.live_start + beat
            if stream.live_owner[t] != (index, beat) or t >= cut:
                continue
            exp_valid[t] = 1
            exp_user[t] = stream.live_user[t]
            exp_data[t] = pack_result_beat(scores, masks, beat)
            clip_bits[t] = sum(clipped[beat * LANES:(beat + 1) * LANES])
            if whole_band:
                saturated.add(t)

    # Don't-care cycles
    for start, _ in stream.resets:
        for t in range(start - LATENCY - 1, start - LATENCY + 2):
            if 0 <= t < length:
                care[t] = 0
    # Beats of an enabled row before its error keep their result where the
    # band covers every value, since the window may hold missing columns.
    for t_error, _ in tracking.errors:
        for t in range(max(t_error - 20, 0), t_error + 1):
            if t not in saturated or t == t_error:
                care[t] = 0
        for slot in stream.slots:
            if slot.live_start is not None and slot.live_start <= t_error < slot.live_start + BEATS:
                for t in range(slot.live_start, min(slot.live_start + BEATS, length)):
                    if t not in saturated or t >= t_error:
                        care[t] = 0
    for t in range(length):
        if not care[t]:
            exp_valid[t] = exp_user[t] = 0
            exp_data[t] = 0

    # Pixel lines
    rst = bytearray([1]) * length
    for start, end in stream.resets:
        for t in range(max(start, 0), min(end, length)):
            rst[t] = 0
    lines = []
    previous = None
    repeat = 0
    for t in range(length):
        key = (rst[t], stream.live_valid[t], stream.live_user[t], stream.live_data[t],
               stream.gold_valid[t], stream.gold_user[t], stream.gold_data[t],
               stream.desc_valid[t], stream.desc_data[t],
               care[t], exp_valid[t], exp_user[t], exp_data[t])
        if key == previous and repeat < REPEAT_MAX:
            repeat += 1
            continue
        if previous is not None:
            lines.append(_pix_word(previous, repeat))
        previous = key
        repeat = 1
    lines.append(_pix_word(previous, repeat))
    lines.append(0)

    # Cfg lines
    cfg_lines = []
    reads = 0
    read_windows = {index: (lo, hi) for index, lo, hi in engine.reads}
    for index, op in enumerate(program.ops):
        expect = mask = 0
        if op.op == OP_READ:
            lo, hi = read_windows[index]
            values = sorted({v & op.mask for v in expected_read(engine, status, index, lo, hi,
                                                                revision)})
            if len(values) != 1:
                raise ScenarioError(f"cfg op {index} (read {op.addr:#x}) after {op.after}: "
                                    f"value ambiguous {[hex(v) for v in values]}")
            expect = values[0]
            if op.expect is not None and (op.expect & op.mask) != expect:
                raise ScenarioError(f"cfg op {index} (read {op.addr:#x}): scenario expects "
                                    f"{op.expect:#x}, model gives {expect:#x}")
            mask = op.mask
            reads += 1
        cfg_lines.append(pack_fields(CFG_FIELDS, {"op": op.op, "after": op.after, "addr": op.addr,
                                                  "data": op.data, "expect": expect, "mask": mask}))
    cfg_lines.append(pack_fields(CFG_FIELDS, {"op": OP_END}))

    summary = {
        "cycles": length,
        "pix_lines": len(lines),
        "live_beats": sum(stream.live_valid),
        "checked_beats": sum(exp_valid),
        "dont_care": length - sum(care),
        "checked_rows": checked_rows,
        "candidates": candidates,
        "clipped": sum(n for t, n in clip_bits.items() if exp_valid[t]),
        "accepted_tiles": len(tracking.accepts),
        "errors": [(t, bits) for t, bits in tracking.errors],
        "cfg_ops": len(program.ops),
        "reads": reads,
    }
    return Vectors(lines, cfg_lines, length, summary)


def _pix_word(key, repeat):
    (rst, lv, lu, ld, gv, gu, gd, dv, dd, care, ev, eu, ed) = key
    return pack_fields(PIX_FIELDS, {
        "repeat": repeat, "pix_rst_n": rst,
        "live_tvalid": lv, "live_tuser": lu, "live_tdata": ld,
        "gold_tvalid": gv, "gold_tuser": gu, "gold_tdata": gd,
        "desc_valid": dv, "desc_data": dd,
        "exp_care": care, "exp_valid": ev, "exp_tuser": eu, "exp_tdata": ed,
    })
