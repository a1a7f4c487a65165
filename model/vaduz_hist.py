from collections import deque
from dataclasses import dataclass, replace

# SIZES
PIXELS = 64             # planned size, the default of the model and the generator
PIXEL_COUNTS = range(48, 81, 8)
SLOTS = 128
WORDS_PER_PIXEL = SLOTS // 2
BEATS_PER_PIXEL = 1 + WORDS_PER_PIXEL
FIFO_DEPTH = 16
BIN_MAX = 0xFFFF
COUNT_MAX = 0xFF
LINK_PATTERNS = [(0x1FFFFF ^ (1 << (i >> 1))) if i % 2 == 0 else (1 << (i >> 1)) for i in range(42)]

OFF, RESYNC, OPEN, CLOSED = "OFF", "RESYNC", "OPEN", "CLOSED"
RUN, CLOSING, DRAIN = "RUN", "CLOSING", "DRAIN"


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    lane_enable: tuple = (1, 1)
    link_test: tuple = (0, 0)
    wcfg0: int = 2
    wcfg1: int = 1
    shots_per_frame: int = 16
    close_wait: int = 512
    track_min: int = 8
    acquire_min: int = 16
    window_hold: int = 0
    reserved: int = 0

    def pack(self):
        return (self.lane_enable[0] | self.lane_enable[1] << 1 | self.link_test[0] << 2 | self.link_test[1] << 3
                | self.wcfg0 << 4 | self.wcfg1 << 6 | self.shots_per_frame << 8 | self.close_wait << 20
                | self.track_min << 36 | self.acquire_min << 52 | self.window_hold << 68 | self.reserved << 69)

    @property
    def closing_index(self):
        return max(self.shots_per_frame, 1) - 1

    @property
    def widths(self):
        code1 = min(self.wcfg1, 4 - self.wcfg0)
        return 16 * self.wcfg0, 16 * code1


DEFAULTS = Config()


# LANE WORDS
def lane_word(pixel=0, ts=0, marker=0, valid=1, bad_parity=False):
    word = valid | (pixel & 0x3F) << 1 | (ts & 0xFFF) << 7 | marker << 19
    word |= (bin(word).count("1") & 1) << 20
    return word ^ (1 << 20) if bad_parity else word


def marker_word(index, pixel=0, bad_parity=False):
    return lane_word(pixel, index, marker=1, bad_parity=bad_parity)


def decode(word):
    parity_ok = bin(word & 0x1FFFFF).count("1") % 2 == 0
    return word & 1, (word >> 1) & 0x3F, (word >> 7) & 0xFFF, (word >> 19) & 1, parity_ok


class Count:
    """Saturating counter with a lower and an upper bound."""

    def __init__(self):
        self.lo = self.hi = 0

    def add(self, maybe=False):
        self.hi = min(self.hi + 1, COUNT_MAX)
        if not maybe:
            self.lo = min(self.lo + 1, COUNT_MAX)


class Lane:
    def __init__(self):
        self.in_reset = False
        self.link_test = 0
        self.fifo = deque()
        self.state = OFF
        self.last = None
        self.framing = Count()
        self.clear_counters()

    def clear_counters(self):
        self.parity, self.format, self.overflow = Count(), Count(), Count()
        self.flags, self.locked, self.expect = 0, False, 0


# SLOT MAP AND NEXT WINDOWS
def slot_of(entry, ts):
    (start0, code0, _), (start1, code1, _) = entry
    width0, width1 = 16 * code0, 16 * code1
    if width0 and start0 <= ts < start0 + width0:
        return ts - start0
    if width1 and start1 <= ts < start1 + width1:
        return width0 + ts - start1
    return 64 + (ts >> 6)


def descriptor(entry, frame_seq):
    (start0, code0, _), (start1, code1, _) = entry
    return start0 | code0 << 12 | start1 << 14 | code1 << 26 | (frame_seq & 15) << 28


def clamp(x, width):
    return min(max(x, 0), 4096 - width)


def phases(width):
    return -(-64 // width)


def highest(bins, first, count):
    if count == 0:
        return None
    offset = max(range(count), key=lambda k: (bins[first + k], -k))
    return bins[first + offset], offset


def occupancy(bins, first, count):
    """Saturated sum of a window's bins and the first and last of its slots that are not zero."""
    occupied = [k for k in range(count) if bins[first + k]]
    total = min(sum(bins[first:first + count]), BIN_MAX)
    return (total, occupied[0], occupied[-1]) if occupied else (total, None, None)


def ranked(bins):
    """The two highest coarse bins, c1 and c2."""
    coarse = bins[64:]
    return tuple(sorted(range(64), key=lambda c: (-coarse[c], c))[:2])


def rest_bin(bins, first, count, start):
    """The coarse bin of the slot just outside a window, on the side of the half that holds the window's whole
    occupied span, when that slot lies in the range, or None. That bin holds the rest of a return that leaves
    the window on that side."""
    total, low, high = occupancy(bins, first, count)
    if not total or low < count // 2 <= high:
        return None
    outside = start + count if low >= count // 2 else start - 1
    return outside >> 6 if 0 <= outside < 4096 else None


def holds_part(bins, first, count, start, cfg):
    """A window holds part of a return when its rest bin is below acquire_min alone and reaches acquire_min
    together with the window's sum, whatever the bin's rank. A rest bin that reaches acquire_min alone is left
    to rule b."""
    rest = rest_bin(bins, first, count, start)
    if rest is None:
        return False
    total = occupancy(bins, first, count)[0]
    return bins[64 + rest] < cfg.acquire_min <= total + bins[64 + rest]


def keeps(bins, first, count, start, cfg):
    """Rule b's test of a searching window's own coarse bin b, ranked with the window's sum counted in it."""
    own = start >> 6
    total = occupancy(bins, first, count)[0] + bins[64 + own]
    c1, c2 = ranked(bins)
    return total >= cfg.acquire_min and (own in (c1, c2) or total > bins[64 + c2])


def centre(bins, first, count, cfg, start=None):
    """The offset that rule a centres a window on, or None when the window does not track."""
    if count == 0:
        return None
    peak, offset = highest(bins, first, count)
    if peak >= cfg.track_min:
        return offset
    total, low, high = occupancy(bins, first, count)
    if total and (total >= cfg.acquire_min or start is not None and holds_part(bins, first, count, start, cfg)):
        return (low + high + 1) // 2
    return None


def next_entry(bins, entry, cfg, parts=True):
    (start0, code0, phase0), (start1, code1, phase1) = entry
    width0, width1 = 16 * code0, 16 * code1
    new0, new1 = cfg.widths
    centre0 = centre(bins, 0, width0, cfg, start0 if parts else None)
    centre1 = centre(bins, width0, width1, cfg, start1 if parts else None)
    coarse = bins[64:]
    c1, c2 = ranked(bins)

    # window 0
    window0, taken = (0, 0, 0), None
    if new0:
        bin0 = start0 >> 6
        if centre0 is not None:
            window0 = (clamp(start0 + centre0 - new0 // 2, new0), new0 // 16, 0)
        elif width0 and keeps(bins, 0, width0, start0, cfg):
            phase = (phase0 + 1) % phases(new0)
            window0, taken = (clamp(64 * bin0 + phase * new0, new0), new0 // 16, phase), bin0
        elif coarse[c1] >= cfg.acquire_min:
            window0, taken = (clamp(64 * c1, new0), new0 // 16, 0), c1
    span = (window0[0], window0[0] + new0) if window0[1] else (0, 0)

    def inside(ts):
        return span[0] <= ts < span[1]

    def overlaps(c):
        return 64 * c < span[1] and span[0] < 64 * c + 64

    # window 1
    window1 = (0, 0, 0)
    if new1:
        bin1 = start1 >> 6
        if centre1 is not None and not inside(start1 + centre1):
            window1 = (clamp(start1 + centre1 - new1 // 2, new1), new1 // 16, 0)
        elif width1 and keeps(bins, width0, width1, start1, cfg) and bin1 != taken and not overlaps(bin1):
            phase = (phase1 + 1) % phases(new1)
            window1 = (clamp(64 * bin1 + phase * new1, new1), new1 // 16, phase)
        else:
            for c in (c1, c2):
                if coarse[c] >= cfg.acquire_min and c != taken and not overlaps(c):
                    window1 = (clamp(64 * c, new1), new1 // 16, 0)
                    break
    return [window0, window1]


def halves(low, high, first, count):
    """The sides that a window's occupied span can lie on, for any bins between the low and the high bounds:
    'low' or 'high' for a span wholly in that half, 'both' for one across the middle, None when empty."""
    def side(bins):
        occupied = [k for k in range(count) if bins[first + k]]
        if not occupied:
            return None
        if occupied[-1] < count // 2:
            return "low"
        return "high" if occupied[0] >= count // 2 else "both"

    fewest, most = side(low), side(high)
    if fewest is not None:
        return {fewest, most}
    maybe = [k for k in range(count) if high[first + k]]
    return {None} | {"low" for k in maybe if k < count // 2} | {"high" for k in maybe if k >= count // 2} | {most}


def unsettled(low, high, entry, cfg):
    """Why rule a or rule b could go either way between the low and high bounds of a pixel's bins, or None.

    A sum test, an occupied span or a rank can change with a mix of uncertain bins that neither bound shows
    alone, so these are refused here rather than left to the comparison of the two bounds."""
    (start0, code0, _), (start1, code1, _) = entry
    floor = max(cfg.acquire_min, 1)
    for first, count, start in ((0, 16 * code0, start0), (16 * code0, 16 * code1, start1)):
        if count == 0:
            continue
        slots = f"slots {first} to {first + count - 1}"
        fewest, most = occupancy(low, first, count), occupancy(high, first, count)
        if (fewest[0] >= floor) != (most[0] >= floor):
            return f"uncertain bins could take the sum of {slots} across acquire_min"
        if most[0] >= floor and highest(low, first, count)[0] < cfg.track_min and fewest[1:] != most[1:]:
            return f"uncertain bins could move the occupied span of {slots}"

        # part of a return, on either side that the span can take
        if fewest[0] < floor and highest(high, first, count)[0] < cfg.track_min:
            outcomes = set()
            for side in halves(low, high, first, count):
                outside = {"low": start - 1, "high": start + count}.get(side)
                if outside is None or not 0 <= outside < 4096:
                    outcomes.add(False)
                    continue
                rest = 64 + (outside >> 6)
                for bin_count in range(low[rest], high[rest] + 1):
                    for total in (fewest[0], most[0]):
                        outcomes.add(bin_count < cfg.acquire_min <= total + bin_count)
            if len(outcomes) > 1 or True in outcomes and fewest[1:] != most[1:]:
                return f"uncertain bins could decide whether {slots} hold part of a return"

        # rule b, with the own bin at its lowest and the others at their highest, and the other way round
        own = 64 + (start >> 6)
        outcomes = set()
        for mine, theirs, total in ((high, low, most[0]), (low, high, fewest[0])):
            mixed = [0] * 64 + [mine[own] if 64 + c == own else theirs[64 + c] for c in range(64)]
            with_sum = total + mine[own]
            c1, c2 = ranked(mixed)
            outcomes.add(with_sum >= cfg.acquire_min and (own - 64 in (c1, c2) or with_sum > mixed[64 + c2]))
        if len(outcomes) > 1:
            return f"uncertain bins could decide whether rule b keeps {slots}"
    return None


# BLOCK
class Model:
    """Vaduz-HIST at the level of word order: lanes, frame control, bins, readout and ring."""

    def __init__(self, core_period_ns=8.333, pixels=PIXELS):
        if pixels not in PIXEL_COUNTS:
            raise ModelError(f"{pixels} pixels, the design allows 48 to 80 in steps of 8")
        self.pixels = pixels
        self.lane_pixels = pixels // 2
        self.core_period = core_period_ns
        self.now = 0.0
        self.shadow = self.copy = self.active = DEFAULTS
        self.ring_in_reset = False
        self.core_in_reset = False
        self.core_ready = False
        self.lanes = [Lane(), Lane()]
        self.frames = []
        self.clear_core()

    def clear_core(self):
        self.tables = {0: [[(0, 0, 0), (0, 0, 0)] for _ in range(self.pixels)]}
        self.hold_effect = 0
        self.lo = [[0] * SLOTS for _ in range(self.pixels)]
        self.hi = [[0] * SLOTS for _ in range(self.pixels)]
        self.frame = RUN
        self.deadline = None
        self.frame_seq = 0
        self.saturated = (0, 0)
        self.short_frames = Count()
        for lane in self.lanes:
            lane.framing = Count()
            lane.fifo.clear()
            lane.last = None

    # WINDOW TABLE
    # A readout that holds its windows leaves the table as it was, so the table is known as a set of candidates,
    # each keyed by the number of readouts since the one that wrote it. A readout whose hold the bench cannot
    # predict keeps both outcomes, and the bench finds the one the design took from the next descriptors.
    @property
    def table(self):
        if len(self.tables) != 1:
            raise ModelError("the window table is one of several candidates")
        return next(iter(self.tables.values()))

    # EVENTS
    def advance(self, time):
        if self.frame == CLOSING and time >= self.deadline:
            self.expire()
        self.now = max(self.now, time)

    def word(self, time, index, word, tag="sure"):
        self.advance(time)
        lane = self.lanes[index]
        if tag == "drop":
            return
        maybe = tag == "maybe"
        if lane.in_reset or not self.core_ready:
            if not maybe:
                raise ModelError(f"lane {index}: word {word:06x} marked sure while it or the core is in reset")
            return
        if lane.link_test:
            self.link_check(lane, word)
            return
        valid, pixel, ts, marker, parity_ok = decode(word)
        if not valid:
            return
        if not parity_ok:
            lane.parity.add(maybe)
            return
        if not marker and pixel >= self.lane_pixels:
            lane.format.add(maybe)
            return
        if marker and maybe and (lane.state not in (OFF, RESYNC) or ts == self.active.closing_index):
            raise ModelError(f"lane {index}: uncertain marker {ts} would change the lane state")
        if not self.popping(lane):
            if len(lane.fifo) > FIFO_DEPTH:
                lane.overflow.add(maybe)
                return
            if len(lane.fifo) == FIFO_DEPTH:
                if marker:
                    raise ModelError(f"lane {index}: marker at the FIFO's uncertain last place")
                lane.overflow.add(True)
                maybe = True
        lane.fifo.append((marker, ts, pixel, maybe))
        self.pop_all()

    def link_check(self, lane, word):
        if lane.locked:
            lane.flags |= word ^ LINK_PATTERNS[lane.expect]
            lane.expect = (lane.expect + 1) % 42
        elif word == LINK_PATTERNS[0]:
            lane.locked, lane.expect = True, 1

    def config(self, time, cfg):
        self.advance(time)
        if self.ring_in_reset:
            return
        self.shadow = cfg
        if not self.core_in_reset:
            self.copy = cfg
        for index, lane in enumerate(self.lanes):
            if not lane.in_reset:
                self.set_link_test(lane, cfg.link_test[index])
        self.update_lanes()

    def set_link_test(self, lane, value):
        if value and not lane.link_test:
            lane.flags, lane.locked, lane.expect = 0, False, 0
        lane.link_test = value

    def ring_reset(self, time, asserted):
        self.advance(time)
        self.ring_in_reset = asserted
        if asserted:
            self.shadow = DEFAULTS

    def lane_reset(self, time, index, asserted):
        self.advance(time)
        lane = self.lanes[index]
        lane.in_reset = asserted
        if asserted:
            lane.clear_counters()
            lane.fifo.clear()
            lane.link_test = 0
        else:
            self.set_link_test(lane, self.shadow.link_test[index])
        self.update_lanes()

    def core_reset(self, time, asserted):
        self.advance(time)
        if asserted:
            self.core_in_reset = True
            self.core_ready = False
            self.copy = self.active = DEFAULTS
            self.clear_core()
        else:
            self.core_in_reset = False
            self.copy = self.shadow
        self.update_lanes()

    def sweep_end(self, time):
        self.advance(time)
        self.core_ready = True
        self.active = self.copy
        self.update_lanes()

    # FRAME CONTROL
    def popping(self, lane):
        return self.core_ready and not lane.in_reset and lane.state != CLOSED

    def update_lanes(self):
        if not any(self.active.lane_enable):
            self.active = self.copy
        for index, lane in enumerate(self.lanes):
            off = (not self.active.lane_enable[index] or self.copy.link_test[index]
                   or lane.in_reset or not self.core_ready)
            if off and lane.state != OFF:
                lane.state, lane.last = OFF, None
            elif not off and lane.state == OFF:
                lane.state = RESYNC
        self.pop_all()

    def pop_all(self):
        for index, lane in enumerate(self.lanes):
            while lane.fifo and self.popping(lane):
                self.pop(index, lane)
        if self.frame == RUN and any(lane.state == CLOSED for lane in self.lanes):
            self.frame = CLOSING
            self.deadline = self.now + self.active.close_wait * self.core_period
        if self.frame == CLOSING and not any(lane.state == OPEN for lane in self.lanes):
            self.close_frame()

    def pop(self, index, lane):
        marker, ts, pixel, maybe = lane.fifo[0]
        closing = self.active.closing_index
        if lane.state == OPEN and marker:
            expected = 0 if lane.last is None else lane.last + 1
            if ts < expected:
                lane.state = CLOSED
                lane.framing.add()
                return
            if ts > expected:
                lane.framing.add()
            if ts == closing:
                lane.state = CLOSED
            else:
                lane.last = ts
        elif lane.state == OPEN:
            self.bin(index * self.lane_pixels + pixel, ts, maybe)
        elif lane.state == RESYNC and marker and ts == closing:
            lane.state = CLOSED
        lane.fifo.popleft()

    def bin(self, pixel, ts, maybe):
        slots = {slot_of(table[pixel], ts) for table in self.tables.values()}
        if len(slots) != 1:
            raise ModelError(f"pixel {pixel}: timestamp {ts} maps to a slot that depends on the window table")
        slot = slots.pop()
        self.hi[pixel][slot] = min(self.hi[pixel][slot] + 1, BIN_MAX)
        if not maybe:
            self.lo[pixel][slot] = min(self.lo[pixel][slot] + 1, BIN_MAX)

    def close_frame(self):
        self.frame = DRAIN
        for lane in self.lanes:
            lane.last = None

    def expire(self):
        self.short_frames.add()
        for lane in self.lanes:
            if lane.state == OPEN:
                lane.state = CLOSED
        self.close_frame()

    # READOUT
    def wait_readout(self, abort=False, either=False):
        """One readout. The core copy's window_hold at its start decides the table writes, or either outcome."""
        if self.frame == CLOSING:
            self.expire()
        if self.frame != DRAIN:
            raise ModelError(f"no frame to read out (frame state {self.frame})")
        hold = self.copy.window_hold
        pixels = []
        written = []
        for p in range(self.pixels):
            descriptors = {k: descriptor(table[p], self.frame_seq) for k, table in self.tables.items()}
            pixels.append((descriptors, self.lo[p], self.hi[p]))
            afters = set()
            for table in self.tables.values():
                after = next_entry(self.lo[p], table[p], self.active)
                if next_entry(self.hi[p], table[p], self.active) != after:
                    raise ModelError(f"pixel {p}: next windows depend on uncertain bins")
                reason = unsettled(self.lo[p], self.hi[p], table[p], self.active)
                if reason:
                    raise ModelError(f"pixel {p}: {reason}")
                afters.add(tuple(after))
            if any(h != l and h >= min(self.active.track_min, self.active.acquire_min)
                   for l, h in zip(self.lo[p], self.hi[p])):
                raise ModelError(f"pixel {p}: an uncertain bin reaches a window threshold")
            if len(afters) != 1 and (either or not hold):
                raise ModelError(f"pixel {p}: the written windows depend on the window table candidate")
            written.append(list(afters.pop()))
        self.frames.append(pixels)
        self.update_table(written, hold, either)
        counted = (sum(BIN_MAX in bins for bins in self.lo), sum(BIN_MAX in bins for bins in self.hi))
        self.lo = [[0] * SLOTS for _ in range(self.pixels)]
        self.hi = [[0] * SLOTS for _ in range(self.pixels)]
        if abort:
            return
        self.saturated = counted
        self.active = self.copy
        for lane in self.lanes:
            if lane.state == CLOSED:
                lane.state = OPEN
        self.frame_seq = (self.frame_seq + 1) & 15
        self.frame = RUN
        self.update_lanes()

    def update_table(self, written, hold, either):
        held = {k + 1: table for k, table in self.tables.items()}
        self.hold_effect = 0
        if len(self.tables) == 1:
            self.hold_effect = sum(a[:2] != b[:2] for a, b in zip(written, self.table))
        if either:
            self.tables = {0: written, **held}
            keys = [[descriptor(entry, 0) for entry in table] for table in self.tables.values()]
            if len(set(map(tuple, keys))) != len(keys):
                raise ModelError("two window table candidates give the same descriptors")
        elif hold:
            self.tables = held
        else:
            self.tables = {0: written}

    def beats(self, frame):
        """Expected beats of one readout as (tuser, tlast, low bound, high bound), with the first candidate."""
        out = []
        for p, (descriptors, lo, hi) in enumerate(frame):
            desc = descriptors[min(descriptors)]
            out.append((int(p == 0), 0, desc, desc))
            for w in range(WORDS_PER_PIXEL):
                low = lo[2 * w] | lo[2 * w + 1] << 16
                high = hi[2 * w] | hi[2 * w + 1] << 16
                out.append((0, int(w == WORDS_PER_PIXEL - 1), low, high))
        return out

    # STATUS
    def status(self):
        """Ring fields as (name, lsb, width, low, high) after a capture."""
        a, b = self.lanes
        fields = [
            ("lane_a_enable", 0, 1, self.shadow.lane_enable[0]), ("lane_b_enable", 1, 1, self.shadow.lane_enable[1]),
            ("lane_a_link_test", 2, 1, self.shadow.link_test[0]), ("lane_b_link_test", 3, 1, self.shadow.link_test[1]),
            ("wcfg0", 4, 2, self.shadow.wcfg0), ("wcfg1", 6, 2, self.shadow.wcfg1),
            ("shots_per_frame", 8, 12, self.shadow.shots_per_frame), ("close_wait", 20, 16, self.shadow.close_wait),
            ("track_min", 36, 16, self.shadow.track_min), ("acquire_min", 52, 16, self.shadow.acquire_min),
            ("window_hold", 68, 1, self.shadow.window_hold), ("reserved", 69, 3, self.shadow.reserved),
        ]
        out = [(name, lsb, width, value, value) for name, lsb, width, value in fields]
        for prefix, lane, base in (("lane_a", a, 72), ("lane_b", b, 118)):
            out += [(f"{prefix}_parity_errors", base, 8, lane.parity.lo, lane.parity.hi),
                    (f"{prefix}_format_errors", base + 8, 8, lane.format.lo, lane.format.hi),
                    (f"{prefix}_overflow_drops", base + 16, 8, lane.overflow.lo, lane.overflow.hi),
                    (f"{prefix}_link_flags", base + 24, 21, lane.flags, lane.flags),
                    (f"{prefix}_link_locked", base + 45, 1, int(lane.locked), int(lane.locked))]
        out += [("lane_a_framing_errors", 164, 8, a.framing.lo, a.framing.hi),
                ("lane_b_framing_errors", 172, 8, b.framing.lo, b.framing.hi),
                ("short_frames", 180, 8, self.short_frames.lo, self.short_frames.hi),
                ("frame_seq", 188, 4, self.frame_seq, self.frame_seq),
                ("readout_busy", 192, 1, 0, 0),
                ("saturated_pixels", 193, 7, *self.saturated)]
        return out


# HAND-WORKED CHECKS
def self_test():
    entry = [(100, 2, 0), (300, 1, 0)]
    assert [slot_of(entry, ts) for ts in (99, 100, 131, 132, 300, 315, 316, 4095)] == [65, 0, 31, 66, 32, 47, 68, 127]

    # window swap: wcfg0 3, wcfg1 1, targets at offset 56 of coarse bins 10 and 20 over 64 ambient counts
    cfg = Config(wcfg0=3, wcfg1=1, track_min=20, acquire_min=100)

    def frame_bins(entry):
        bins = [0] * SLOTS
        for c in (10, 20):
            for ts in range(64 * c, 64 * c + 64):
                bins[slot_of(entry, ts)] += 1
            bins[slot_of(entry, 64 * c + 56)] += 100
        return bins

    entry = [(0, 0, 0), (0, 0, 0)]
    history = []
    for _ in range(6):
        entry = next_entry(frame_bins(entry), entry, cfg)
        history.append(entry)
    assert history[0] == [(640, 3, 0), (1280, 1, 0)]
    assert history[1] == [(688, 3, 1), (1296, 1, 1)]
    assert history[2] == [(672, 3, 0), (1312, 1, 2)]
    assert history[3] == [(672, 3, 0), (1328, 1, 3)]
    assert history[4] == [(672, 3, 0), (1328, 1, 0)]

    # the neighbour case: window 0 reaching into bin a+1 keeps window 1 off that bin
    cfg = Config(wcfg0=3, wcfg1=1, track_min=20, acquire_min=100)
    bins = [0] * SLOTS
    bins[24] = 101
    bins[64 + 10] = 48
    bins[64 + 11] = 150
    assert next_entry(bins, [(672, 3, 0), (0, 0, 0)], cfg) == [(672, 3, 0), (0, 0, 0)]
    bins[24] = 1
    bins[64 + 10] = 164
    assert next_entry(bins, [(688, 3, 1), (0, 0, 0)], cfg) == [(640, 3, 0), (704, 1, 0)]

    # clamping at both ends of the range
    bins = [0] * SLOTS
    bins[2] = 30
    assert next_entry(bins, [(0, 2, 0), (0, 0, 0)], Config())[0] == (0, 2, 0)
    bins = [0] * SLOTS
    bins[31] = 30
    assert next_entry(bins, [(4064, 2, 0), (0, 0, 0)], Config())[0] == (4064, 2, 0)

    # A return spread over stamps 568 to 574, 40 counts a frame with no slot at track_min. Rule a once tracked
    # on the highest slot alone, which clearing a window below track_min reproduces, because rules b to d
    # read only the coarse bins. That rule loses the return each time the window holds it whole.
    def old_rule(bins, entry, cfg):
        bins = list(bins)
        first = 0
        for _, code, _ in entry:
            if code and highest(bins, first, 16 * code)[0] < cfg.track_min:
                bins[first:first + 16 * code] = [0] * (16 * code)
            first += 16 * code
        return next_entry(bins, entry, cfg)

    def diffuse_run(rule, cfg, extra=()):
        entry, seen = [(0, 0, 0), (0, 0, 0)], []
        for _ in range(9):
            seen.append(entry)
            bins = [0] * SLOTS
            for ts in [568 + k % 7 for k in range(40)] + list(extra):
                bins[slot_of(entry, ts)] += 1
            entry = rule(bins, entry, cfg)
        return seen

    def held(seen, window):
        return [start <= 568 and 574 < start + 16 * code for start, code, _ in (entry[window] for entry in seen)]

    cfg = Config(shots_per_frame=1)
    narrow = diffuse_run(next_entry, cfg)
    assert narrow[:4] == [[(0, 0, 0), (0, 0, 0)], [(512, 2, 0), (0, 0, 0)], [(544, 2, 1), (0, 0, 0)],
                          [(555, 2, 0), (0, 0, 0)]] and narrow[4:] == [narrow[3]] * 5
    assert [entry[0] for entry in diffuse_run(old_rule, cfg)][:7] == [(0, 0, 0), (512, 2, 0), (544, 2, 1),
                                                                     (0, 0, 0), (512, 2, 0), (544, 2, 1), (0, 0, 0)]
    wide = replace(cfg, wcfg0=3)
    assert [entry[0] for entry in diffuse_run(next_entry, wide)][:5] == [(0, 0, 0), (512, 3, 0), (560, 3, 1),
                                                                        (547, 3, 0), (547, 3, 0)]
    second = diffuse_run(next_entry, cfg, extra=[2000] * 60)
    assert [entry[1] for entry in second][1:7] == [(512, 1, 0), (528, 1, 1), (544, 1, 2), (560, 1, 3), (563, 1, 0),
                                                  (563, 1, 0)]
    for settings, window, extra in ((cfg, 0, ()), (wide, 0, ()), (cfg, 1, [2000] * 60)):
        new = held(diffuse_run(next_entry, settings, extra), window)
        found = new.index(True)
        assert all(new[found:])
        assert not all(held(diffuse_run(old_rule, settings, extra), window)[found:])

    # A return of three counts on each of stamps 1436 to 1443, across the boundary at offset 32 of coarse
    # bin 22. Judged without the coarse bin, the window holds 12 counts and the bin keeps 12, so the window
    # goes off every other frame. Window 1 is tested behind a strong return for window 0 at stamp 3000.
    def split_run(rule, cfg, stamps, extra=()):
        entry, seen = [(0, 0, 0), (0, 0, 0)], []
        for _ in range(10):
            seen.append(entry)
            bins = [0] * SLOTS
            for ts in [ts for ts in stamps for _ in range(3)] + list(extra):
                bins[slot_of(entry, ts)] += 1
            entry = rule(bins, entry, cfg)
        return seen

    def whole_from(seen, window, stamps):
        return [start <= stamps[0] and stamps[-1] < start + 16 * code
                for start, code, _ in (entry[window] for entry in seen)]

    def part_blind(bins, entry, cfg):
        return next_entry(bins, entry, cfg, parts=False)

    split = list(range(1436, 1444))
    assert [entry[0] for entry in split_run(next_entry, cfg, split)][:4] == [(0, 0, 0), (1408, 2, 0), (1422, 2, 0),
                                                                           (1424, 2, 0)]
    for code0, code1, window, extra in ((2, 1, 0, ()), (1, 1, 0, ()), (3, 1, 0, ()), (2, 2, 1, [3000] * 60),
                                        (1, 3, 1, [3000] * 60)):
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        for boundary in range(width, 64, width):
            stamps = list(range(1408 + boundary - 4, 1408 + boundary + 4))
            new = whole_from(split_run(next_entry, settings, stamps, extra), window, stamps)
            assert all(new[phases(width):]), (code0, code1, boundary, new)
            assert not all(whole_from(split_run(part_blind, settings, stamps, extra), window, stamps)[3:])

    # every return of up to W/2 occupied slots in one coarse bin, the first, the 23rd and the last
    def flat_run(settings, window, stamps, extra):
        entry, seen = [(0, 0, 0), (0, 0, 0)], []
        share = -(-cfg.acquire_min // len(stamps))
        for _ in range(7):
            seen.append(entry)
            bins = [0] * SLOTS
            for ts in [ts for ts in stamps for _ in range(share)] + list(extra):
                bins[slot_of(entry, ts)] += 1
            entry = next_entry(bins, entry, settings)
        return whole_from(seen, window, stamps)

    # A return inside one search phase is whole from frame nph(W) + 1, and one that a phase boundary cuts from
    # frame nph(W) + 2 at the latest.
    windows = ((2, 1, 0, ()), (1, 1, 0, ()), (3, 1, 0, ()), (1, 1, 1, [3000] * 60), (2, 2, 1, [3000] * 60),
               (1, 3, 1, [3000] * 60))
    for code0, code1, window, extra in windows:
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        for base in (0, 1408, 4032):
            for length in range(1, width // 2 + 1):
                for offset in range(64 - length + 1):
                    stamps = list(range(base + offset, base + offset + length))
                    cut = offset // width != (offset + length - 1) // width
                    found = phases(width) + cut
                    assert all(flat_run(settings, window, stamps, extra)[found:]), (code0, window, stamps)

    # One empty slot: a return of W/2 slots (eight at most) across each phase boundary, three counts on each of
    # its occupied slots, with any one of its inner slots empty.
    def counted_run(settings, window, counts, extra, frames=8):
        entry, seen = [(0, 0, 0), (0, 0, 0)], []
        for _ in range(frames):
            seen.append(entry)
            bins = [0] * SLOTS
            for ts, n in list(counts) + [(ts, 1) for ts in extra]:
                bins[slot_of(entry, ts)] += n
            entry = next_entry(bins, entry, settings)
        return seen

    for code0, code1, window, extra in windows:
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        length = min(width // 2, 8)
        for boundary in range(width, 64, width):
            stamps = list(range(1408 + boundary - length // 2, 1408 + boundary + length - length // 2))
            for empty in range(1, length - 1):
                counts = [(ts, 3) for k, ts in enumerate(stamps) if k != empty]
                seen = counted_run(settings, window, counts, extra)
                assert all(whole_from(seen, window, stamps)[phases(width) + 1:]), (code0, window, stamps, empty)

    # One count of up to three anywhere else in the bin of a return that lies inside one search phase
    for code0, code1, window, extra in windows:
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        length = min(width // 2, 8)
        for first in (52, 64 - width, width - length):
            stamps = list(range(1408 + first, 1408 + first + length))
            counts = [(ts, -(-cfg.acquire_min // length)) for ts in stamps]
            for offset in [k for k in range(64) if not first <= k < first + length]:
                for stray in (1, 2, 3):
                    seen = counted_run(settings, window, counts + [(1408 + offset, stray)], extra)
                    assert all(whole_from(seen, window, stamps)[phases(width):]), (code0, window, first, offset)

    # Every pattern of empty inner slots in a return of W/2 slots (eight at most) across each phase boundary,
    # both slots at the boundary empty among them. The occupied slots share acquire_min counts.
    for code0, code1, window, extra in windows:
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        length = min(width // 2, 8)
        for boundary in range(width, 64, width):
            stamps = list(range(1408 + boundary - length // 2, 1408 + boundary + length - length // 2))
            for empty in range(1 << (length - 2)):
                occupied = [ts for k, ts in enumerate(stamps) if k in (0, length - 1) or not empty >> (k - 1) & 1]
                counts = [(ts, -(-cfg.acquire_min // len(occupied))) for ts in occupied]
                seen = counted_run(settings, window, counts, extra)
                assert all(whole_from(seen, window, stamps)[phases(width) + 1:]), (code0, window, stamps, empty)

    # The rest outranked: a return of three counts on each of eight slots across each phase boundary, with
    # 15 and 14 counts in two other coarse bins, which outrank what a window that holds part of it leaves.
    for code0, code1, window, extra in windows:
        settings = replace(cfg, wcfg0=code0, wcfg1=code1)
        width = 16 * (code0 if window == 0 else min(code1, 4 - code0))
        for boundary in range(width, 64, width):
            stamps = list(range(1408 + boundary - 4, 1408 + boundary + 4))
            others = [(ts, 3) for ts in range(212, 217)] + [(ts, 2) for ts in range(3230, 3237)]
            seen = counted_run(settings, window, [(ts, 3) for ts in stamps] + others, extra)
            assert all(whole_from(seen, window, stamps)[phases(width) + 1:]), (code0, window, stamps)

    # the two returns that release 7.3's rules lost, with both slots at the boundary empty and with the rest
    # outranked, for both windows
    empty_pair = [(ts, 3) for ts in (1436, 1437, 1438, 1441, 1442, 1443)]
    outranked = ([(ts, 3) for ts in range(1436, 1444)] + [(ts, 3) for ts in range(212, 217)]
                 + [(ts, 2) for ts in range(3230, 3237)])
    for counts, third in ((empty_pair, (1421, 2, 0)), (outranked, (1422, 2, 0))):
        seen = counted_run(cfg, 0, counts, ())
        assert [entry[0] for entry in seen][:4] == [(0, 0, 0), (1408, 2, 0), third, (1424, 2, 0)]
        seen = counted_run(replace(cfg, wcfg0=1, wcfg1=2), 1, counts, [3008] * 60)
        assert [entry[1] for entry in seen][:4] == [(0, 0, 0), (1408, 2, 0), third, (1424, 2, 0)]

    # the two returns that release 7.2's part test lost: an empty slot just inside the end of window 0's first
    # phase, and one count at the first slot of the phase before the return's
    seen = counted_run(cfg, 0, [(ts, 3) for ts in (1436, 1437, 1438, 1440, 1441, 1442, 1443)], ())
    assert [entry[0] for entry in seen][:4] == [(0, 0, 0), (1408, 2, 0), (1421, 2, 0), (1424, 2, 0)]
    seen = counted_run(replace(cfg, wcfg0=3), 0, [(ts, 3) for ts in range(372, 380)] + [(320, 1)], ())
    assert [entry[0] for entry in seen][:4] == [(0, 0, 0), (320, 3, 0), (368, 3, 1), (352, 3, 0)]

    # a single slot at track_min or above still centres the window on it, whatever the span
    bins = [0] * SLOTS
    bins[26] = 40
    assert next_entry(bins, [(544, 2, 1), (0, 0, 0)], cfg)[0] == (554, 2, 0)
    bins[2] = bins[31] = 5
    assert next_entry(bins, [(544, 2, 1), (0, 0, 0)], cfg)[0] == (554, 2, 0)

    # Below track_min the span decides, and a sum under acquire_min or of zero never tracks. With acquire_min
    # at 0 an empty window falls through to rule c, which acquires coarse bin 0.
    bins[26] = 7
    assert next_entry(bins, [(544, 2, 1), (0, 0, 0)], cfg)[0] == (545, 2, 0)
    bins[26] = 0
    assert next_entry(bins, [(544, 2, 1), (0, 0, 0)], cfg)[0] == (0, 0, 0)
    assert next_entry([0] * SLOTS, [(544, 2, 1), (0, 0, 0)], replace(cfg, acquire_min=0))[0] == (0, 2, 0)

    # uncertain bins that could move the sum across acquire_min, or the span, are refused
    low, high = [0] * SLOTS, [0] * SLOTS
    entry = [(544, 2, 0), (0, 0, 0)]
    for slot in range(10, 15):
        low[slot] = high[slot] = 3
    assert unsettled(low, high, entry, cfg) is None
    high[20] = 1
    assert "sum" in unsettled(low, high, entry, cfg)
    low[20] = 1
    assert unsettled(low, high, entry, cfg) is None
    high[25] = 1
    assert "span" in unsettled(low, high, entry, cfg)
    high[25], high[12] = 0, 4
    assert unsettled(low, high, entry, cfg) is None

    # An uncertain count can move a searching window's span out of its upper half, and one in a third coarse
    # bin can outrank the window's own bin with its sum. Both are refused.
    few, many = [0] * SLOTS, [0] * SLOTS
    searching = [(1408, 2, 0), (0, 0, 0)]
    for slot in (28, 29, 30):
        few[slot] = many[slot] = 3
    few[64 + 22] = many[64 + 22] = 9
    assert unsettled(few, many, searching, cfg) is None
    many[3] = 1
    assert "part of a return" in unsettled(few, many, searching, cfg)
    few, many = [0] * SLOTS, [0] * SLOTS
    for slot, count in ((10, 7), (11, 7), (25, 1), (64 + 22, 1), (64 + 3, 16), (64 + 50, 15)):
        few[slot] = many[slot] = count
    assert next_entry(few, searching, cfg)[0] == (1440, 2, 1)
    assert unsettled(few, many, searching, cfg) is None
    many[64 + 50] = 16
    assert "rule b" in unsettled(few, many, searching, cfg)

    # both bounds centre on slot 15 here, while slot 8 alone would move the centre to 14
    high[8] = high[22] = 1
    assert next_entry(low, entry, cfg) == next_entry(high, entry, cfg)
    assert "span" in unsettled(low, high, entry, cfg)

    # window_hold in bit 68, reserved bits 71:69 above it
    assert Config(window_hold=1, reserved=5).pack() >> 68 == 0b1011
    assert DEFAULTS.pack() >> 68 == 0

    # parity and decode
    word = lane_word(5, 1000)
    assert decode(word) == (1, 5, 1000, 0, True)
    assert not decode(lane_word(5, 1000, bad_parity=True))[4]

    # a lane's local index at or above half the pixel count is a format error
    for pixels in (64, 80):
        model = Model(pixels=pixels)
        model.sweep_end(0.0)
        for pixel in (pixels // 2 - 1, pixels // 2, 63):
            model.word(1.0, 1, lane_word(pixel, 1000))
        assert model.lanes[1].format.lo == 2
    print("model self test passed")


if __name__ == "__main__":
    self_test()
