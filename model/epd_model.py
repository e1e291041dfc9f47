from typing import NamedTuple

HISTORY_DEPTH = 4
CHANNELS = 16
LATENCY = 10
CODE_MAX = 1023
TAP_MIN, TAP_MAX = -512, 511
IDLE_GAP = 7
IDLE_WIDTH = 255
RING = 256
ERR_LIMIT_MAX = 127


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TAP WORDS

class Taps(NamedTuple):
    t0: int
    t1: int
    t2: int
    t3: int
    tl: int
    tb: int


def pack_taps(taps):
    word0 = (taps.t2 & 0x3FF) << 20 | (taps.t1 & 0x3FF) << 10 | taps.t0 & 0x3FF
    word1 = (taps.tb & 0x3FF) << 20 | (taps.tl & 0x3FF) << 10 | taps.t3 & 0x3FF
    return word0, word1


def unpack_taps(word0, word1):
    return Taps(signed(word0, 10), signed(word0 >> 10, 10), signed(word0 >> 20, 10),
                signed(word1, 10), signed(word1 >> 10, 10), signed(word1 >> 20, 10))


# LANE

class Correction(NamedTuple):
    widths: tuple  # w0 to w3 as used, w3 is 0 with a history depth of 3
    acc: int
    value: int
    corrected: int
    clamp: int


def correct(gap, last, history, code, level, taps, depth=HISTORY_DEPTH):
    x = gap * 1024 + code - last
    w0 = IDLE_WIDTH if x >= 4096 else x >> 4
    widths = (w0, *history[:depth - 1]) + (0,) * (4 - depth)
    acc = sum(t * w for t, w in zip(taps[:4], widths)) + taps.tl * level
    value = ((acc + 32) >> 6) + taps.tb + code
    corrected = min(CODE_MAX, max(0, value))
    return Correction(widths, acc, value, corrected, int(corrected != value))


class Lane:
    def __init__(self, depth=HISTORY_DEPTH):
        self.depth = depth
        self.idle()

    def idle(self):
        self.gap, self.last, self.history = IDLE_GAP, 0, (IDLE_WIDTH,) * 3

    def tick(self):
        self.gap = min(IDLE_GAP, self.gap + 1)

    def edge(self, code, level, taps):
        result = correct(self.gap, self.last, self.history, code, level, taps, self.depth)
        self.history = (result.widths[0],) + self.history[:2]
        self.last, self.gap = result.corrected, 0
        return result


# PATTERN STAGE

class PatternStage:
    def __init__(self):
        self.accepted = 0
        self.flags = 0

    def sample(self, valid, lane_en):
        """Take one cycle of pat_valid and lane enables as masks and return the accepted mask."""
        self.flags |= valid & lane_en & self.accepted
        self.accepted = valid & lane_en & ~self.accepted & (1 << CHANNELS) - 1
        return self.accepted


# LMS

def lfsr_next(dither):
    bit = (dither >> 31 ^ dither >> 21 ^ dither >> 1 ^ dither) & 1
    return (dither << 1 | bit) & 0xFFFFFFFF


def lms_delta(error, x, shift, dither):
    return (error * x + (dither & (1 << shift) - 1)) >> shift


def lms_skip(clamp, corrected, error, err_limit=0):
    over_limit = err_limit != 0 and abs(error) > err_limit
    into_clamp = bool(clamp) and (corrected == 0 and error > 0 or corrected == CODE_MAX and error < 0)
    return over_limit or into_clamp


def lms_update(taps, widths, level, error, step_width, step_bias, dither):
    inputs = (*widths, level, 1)
    shifts = (step_width,) * 4 + (step_bias,) * 2
    return Taps(*(min(TAP_MAX, max(TAP_MIN, t - lms_delta(error, x, s, dither)))
                  for t, x, s in zip(taps, inputs, shifts)))


# RELEASE 1.2 UPDATE

DEAD_BAND = 1
WIDE_BAND = 2           # release 1.3.1, ERR_LIMIT bit 8 set
WIDE_BAND_BIT = 8
LEAP = 8                # LFSR steps in each cycle of a frame that handles a capture
FRAME_CYCLES = 6


def lfsr_leap(dither, steps):
    for _ in range(steps):
        dither = lfsr_next(dither)
    return dither


def rotate16(dither):
    return (dither << 16 | dither >> 16) & 0xFFFFFFFF


def limit_fields(err_limit, release="1.3.1"):
    """Limit and dead band that an ERR_LIMIT value gives. Before release 1.3.1 the register keeps bits 6:0 alone."""
    wide = release == "1.3.1" and err_limit >> WIDE_BAND_BIT & 1
    return err_limit & ERR_LIMIT_MAX, WIDE_BAND if wide else DEAD_BAND


def used_error(error, err_limit=0, band=DEAD_BAND):
    """The error that drives the update: 0 inside the dead band, else clamped to the limit when one is set."""
    if abs(error) <= band:
        return 0
    if err_limit and abs(error) > err_limit:
        return err_limit if error > 0 else -err_limit
    return error


def tap_dithers(dither):
    """Dither of t0 to t3, tl and tb for a capture whose frame starts with the dither register at dither.

    Lane 0 adds the register as it stands in frame cycles 3 (t0) and 4 (t1), lane 1 the register turned by 16 bits
    in cycles 3 (t2), 4 (t3) and 5 (tl and tb).
    """
    cycle3, cycle4, cycle5 = (lfsr_leap(dither, LEAP * cycle) for cycle in (3, 4, 5))
    return cycle3, cycle4, rotate16(cycle3), rotate16(cycle4), rotate16(cycle5), rotate16(cycle5)


def lms_update_dithered(taps, widths, level, error, step_width, step_bias, dithers):
    inputs = (*widths, level, 1)
    shifts = (step_width,) * 4 + (step_bias,) * 2
    return Taps(*(min(TAP_MAX, max(TAP_MIN, t - lms_delta(error, x, s, d)))
                  for t, x, s, d in zip(taps, inputs, shifts, dithers)))


def step_fields(step):
    return step & 0x1F, step >> 8 & 0x1F


# RECORDS

class Record(NamedTuple):
    widths: tuple
    level: int
    tset: int
    pin: int
    corrected: int
    clamp: int
    error: int
    error_valid: int


def pack_record(widths, level, tset, pin, corrected, clamp, error=None):
    record = sum(w << 8 * i for i, w in enumerate(widths))
    record |= level << 32 | tset << 33 | pin << 40 | corrected << 44 | clamp << 54
    return record if error is None else write_error(record, error)


def write_error(record, error):
    return record & (1 << 55) - 1 | (error & 0xFF) << 55 | 1 << 63


def unpack_record(record):
    return Record(tuple(record >> 8 * i & 0xFF for i in range(4)), record >> 32 & 1, record >> 33 & 0x7F,
                  record >> 40 & 0xF, record >> 44 & 0x3FF, record >> 54 & 1, signed(record >> 55, 8),
                  record >> 63)


# CYCLE DRIVER

class Sample(NamedTuple):
    valid: int
    code: int = 0
    level: int = 0
    tset: int = 0


class PatternRun(NamedTuple):
    edges: list     # per vclk edge k, per channel: (code, level) or None
    flags: int
    ring: dict      # tag -> record
    meas_count: int
    log: list       # (cycle, channel, tset, level, Correction) of every accepted edge


def run_pattern(stimulus, taps, lane_en, ctrl=0, depth=HISTORY_DEPTH):
    """Run the pattern and lane path over stimulus[k][channel] (Sample) with taps[(pin, tset)].

    lane_en is a mask, or a list of masks, one per cycle. edges[k] is what edge_* shows right after vclk edge k.
    """
    enables = [lane_en] * len(stimulus) if isinstance(lane_en, int) else lane_en
    meas_en, meas_pin = ctrl & 1, ctrl >> 8 & 0xF
    lanes = [Lane(depth) for _ in range(CHANNELS)]
    stage = PatternStage()
    last_accept = [-LATENCY] * CHANNELS
    edges = [[None] * CHANNELS for _ in range(len(stimulus) + LATENCY)]
    ring, count, log = {}, 0, []

    for k, samples in enumerate(stimulus):
        valid = sum(s.valid << c for c, s in enumerate(samples))
        accepted = stage.sample(valid, enables[k])
        for c, lane in enumerate(lanes):
            lane.tick()

            # idle once disabled with stages 1 to 8 empty
            if not enables[k] >> c & 1 and last_accept[c] < k - 8:
                lane.idle()
            if not accepted >> c & 1:
                continue

            s = samples[c]
            result = lane.edge(s.code, s.level, taps[c, s.tset])
            edges[k + LATENCY][c] = (result.corrected, s.level)
            last_accept[c] = k
            log.append((k, c, s.tset, s.level, result))
            if meas_en and c == meas_pin:
                ring[count % RING] = pack_record(result.widths, s.level, s.tset, c, result.corrected, result.clamp)
                count += 1

    return PatternRun(edges, stage.flags, ring, count & 0xFFFF, log)


class LmsRun(NamedTuple):
    taps: dict
    ring: dict
    applied: int
    skipped: int
    dither: int

    @property
    def lms_count(self):
        return (self.skipped & 0xFFFF) << 16 | self.applied & 0xFFFF


def run_lms(ring, taps, captures, step, ctrl, dither=1, err_limit=0, release="1.1"):
    """Apply captures [(tag, error)] in order to copies of the record ring and the tap sets.

    err_limit is ERR_LIMIT for every capture, or a list with one value per capture. Release "1.1" (release 1.0's
    update with ERR_LIMIT at 0) skips a capture over the limit, release "1.2" clamps its error to the limit, uses no
    error inside the dead band and gives every tap dither of its own. Release "1.3.1" is release 1.2 with the dead
    band widened to 2 codes while ERR_LIMIT bit 8 is set.
    """
    ring, taps = dict(ring), dict(taps)
    step_width, step_bias = step_fields(step)
    limits = [err_limit] * len(captures) if isinstance(err_limit, int) else err_limit
    pin = ctrl >> 8 & 0xF
    applied = skipped = 0

    for (tag, error), limit in zip(captures, limits, strict=True):
        record = unpack_record(ring[tag])
        key = pin, record.tset
        if release in ("1.2", "1.3.1"):
            if lms_skip(record.clamp, record.corrected, error):
                skipped += 1
            else:
                used = used_error(error, *limit_fields(limit, release))
                taps[key] = lms_update_dithered(taps[key], record.widths, record.level, used, step_width, step_bias,
                                                tap_dithers(dither))
                applied += 1
            dither = lfsr_leap(dither, LEAP * FRAME_CYCLES)
        else:
            if lms_skip(record.clamp, record.corrected, error, limit):
                skipped += 1
            else:
                taps[key] = lms_update(taps[key], record.widths, record.level, error, step_width, step_bias, dither)
                applied += 1
            dither = lfsr_next(dither)
        ring[tag] = write_error(ring[tag], error)

    return LmsRun(taps, ring, applied, skipped, dither)
