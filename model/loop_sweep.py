import argparse
import json
import os
import time
from concurrent.futures import ProcessPoolExecutor
from typing import NamedTuple

import numpy as np

import epd_model as m

LAG_UPDATES = 41
FLIGHT = LAG_UPDATES + 1        # edges in flight, the one that returns included
SETTLED = LAG_UPDATES + 1       # errors in a row within the dead band, or one code for a rule without one
STEADY = 2 * SETTLED            # so that the last SETTLED errors come from one set of taps
CODE = 500
ERROR_MIN, ERROR_MAX = -128, 127
DRAWN_CODES = (128, 895)        # goal code plus offset stays inside 0 to 1023
DRAWN_GAPS = (2, 3)
ALLOWED_STEPS = [(width, bias) for width in (18, 19, 20) for bias in (6, 7)]
LOWER_STEPS = [(width, bias) for width in (20, 21, 22) for bias in (7, 8)]
LEVELS = (0, 1)
TARGETS = [target for target in range(-120, 121) if target]
LIMITS = range(1, m.ERR_LIMIT_MAX + 1)
NOISES = ("none", "01", "pm1")
NOISE_VALUES = {"none": (0,), "01": (0, 1), "pm1": (-1, 0, 1)}
NOISE_NAMES = {"none": "none", "01": "0 or 1", "pm1": "-1, 0 or +1"}
WIDTH_MODES = ("255", "drawn")
CHUNK = 1024                    # captures drawn at a time


# UPDATE RULES

class Rule(NamedTuple):
    dither: str             # "capture": one LFSR step a capture, shared; "frame": 48 steps, a word per tap
    dead_band: int          # errors within +-dead_band drive no tap
    limit: str              # "skip" or "clamp" for an error beyond ERR_LIMIT
    leak: int = 0           # width taps step one LSB toward 0 with probability 2**-leak, 0 for none
    fraction: int = 0       # width taps carry this many bits below the LSB that the lane uses


RULES = {
    "1.1": Rule("capture", 0, "skip"),
    "1.2": Rule("frame", m.DEAD_BAND, "clamp"),
    "1.2-nb": Rule("frame", 0, "clamp"),
    "1.2-leak": Rule("frame", m.DEAD_BAND, "clamp", leak=12),
    "1.2-frac4": Rule("frame", m.DEAD_BAND, "clamp", fraction=4),
    "1.3.1-wide": Rule("frame", m.WIDE_BAND, "clamp"),
}


def settle_band(rule):
    return max(1, rule.dead_band)


# DITHER REGISTER

_stream = np.zeros(0, np.uint8)


def lfsr_stream(length):
    """Bits of the dither register from reset, bits[n + 31 - i] being bit i of the register after n steps.

    The register is a Fibonacci LFSR, so every bit of the stream is the sum of the bits 1, 2, 22 and 32 places back.
    Squaring the feedback polynomial ten times gives the same sum 1024, 2048, 22528 and 32768 places back, which
    lets numpy fill 1024 bits at a time.
    """
    global _stream
    if len(_stream) >= length:
        return _stream
    stride = 1024
    head = 32 * stride
    size = max(length, 2 * len(_stream), head + stride)
    size += -size % stride
    bits = [0] * 31 + [1]
    for j in range(32, head):
        bits.append(bits[j - 1] ^ bits[j - 2] ^ bits[j - 22] ^ bits[j - 32])
    stream = np.zeros(size, np.uint8)
    stream[:head] = bits
    for start in range(head, size, stride):
        stream[start:start + stride] = (stream[start - stride:start] ^ stream[start - 2 * stride:start - stride]
                                        ^ stream[start - 22 * stride:start - 21 * stride]
                                        ^ stream[start - 32 * stride:start - 31 * stride])
    _stream = stream
    return stream


def lfsr_states(steps):
    steps = np.asarray(steps, np.int64)
    stream = lfsr_stream(int(steps.max()) + 32)
    word = np.zeros(steps.shape, np.int64)
    for i in range(32):
        word |= stream[steps + 31 - i].astype(np.int64) << i
    return word


def rotate16(word):
    return (word << 16 | word >> 16) & 0xFFFFFFFF


def dither_words(rule, first, count):
    """Dither of t0 to t3, tl and tb for captures first to first + count - 1, low 31 bits, shape (6, count)."""
    captures = np.arange(first, first + count, dtype=np.int64)
    if rule.dither == "capture":
        words = np.repeat(lfsr_states(captures)[None], 6, axis=0)
    else:
        frame = m.LEAP * m.FRAME_CYCLES * captures
        cycle3, cycle4, cycle5 = (lfsr_states(frame + m.LEAP * cycle) for cycle in (3, 4, 5))
        words = np.stack([cycle3, cycle4, rotate16(cycle3), rotate16(cycle4), rotate16(cycle5), rotate16(cycle5)])
    return (words & 0x7FFFFFFF).astype(np.int32)


def leak_draws(first, count):
    """Leak draws of the experimental rule, from frame cycles 1 and 2, which no rounding dither uses."""
    frame = m.LEAP * m.FRAME_CYCLES * np.arange(first, first + count, dtype=np.int64)
    cycle1, cycle2 = (lfsr_states(frame + m.LEAP * cycle) for cycle in (1, 2))
    return np.stack([cycle1 & 0xFFF, cycle1 >> 12 & 0xFFF, cycle2 & 0xFFF, cycle2 >> 12 & 0xFFF])


# CLOSED LOOP

def case_arrays(cases):
    columns = np.array(cases, np.int32).reshape(-1, 4).T
    return tuple(np.ascontiguousarray(column) for column in columns)


class Loop:
    """Closed loops of one tap set at the longest lag, one per case, all stepped together.

    Every capture returns the error of the edge corrected LAG_UPDATES updates earlier, and the edge corrected with
    the updated taps goes in flight. With widths "255" every edge is idle (code 500, all widths 255). With "drawn",
    edges follow each other at gaps of 2 or 3 cycles with codes drawn uniformly from DRAWN_CODES, and the lane
    computes w0 from the last corrected code as the hardware does. The goal of an edge is its code plus the case
    offset, and the TMU adds the noise to the error.
    """

    def __init__(self, cases, rule="1.2", widths="255", noise="none", seed=1, watch=None, plant=(0, 0, 0, 0)):
        self.rule = RULES[rule] if isinstance(rule, str) else rule
        self.widths, self.noise = widths, noise
        self.step_width, self.step_bias, self.target, self.level = case_arrays(cases)
        self.plant = plant      # width taps that the edges need, tb takes the offset
        size = len(self.target)
        self.size = size
        self.rng = np.random.default_rng(seed)
        self.limit = np.zeros(size, np.int32)
        self.pending = None     # limit written to each case when it first settles
        self.write_after = SETTLED

        self.taps = np.zeros((6, size), np.int32)
        self.taken = 0
        self.applied = np.zeros(size, np.int64)
        self.skipped = np.zeros(size, np.int64)
        self.still = np.zeros(size, np.int32)
        self.near = np.zeros(size, np.int32)
        self.settled_at = np.full(size, -1, np.int64)
        self.worst = np.zeros(size, np.int32)
        self.worst_at = np.full(size, -1, np.int64)
        self.steady_at = np.full(size, -1, np.int64)
        self.worst_steady = np.zeros(size, np.int32)
        self.rest_at = np.full(size, -1, np.int64)      # end of the first block found lasting
        self.square_sum = np.zeros(size, np.int64)      # of errors after settling
        self.square_steady = np.zeros(size, np.int64)
        self.starved = np.zeros(size, np.int32)         # captures in a row over the limit and skipped
        self.starved_max = np.zeros(size, np.int32)
        self.over = np.zeros(size, np.int64)
        self.over_applied = np.zeros(size, np.int64)
        self.written_at = np.full(size, -1, np.int64)

        # watched case
        self.watch = watch
        self.trace = [] if watch is not None else None
        self.draws = [] if watch is not None else None
        self.noise_trace = [] if watch is not None else None

        # edges in flight
        self.chunk = None
        self.value = np.full((FLIGHT, size), CODE, np.int32)
        self.goal = np.full((FLIGHT, size), CODE + (sum(plant) * m.IDLE_WIDTH + 32 >> 6), np.int32)
        self.edge_widths = np.full((FLIGHT, 4, size), m.IDLE_WIDTH, np.int32)
        self.gap = np.full(size, m.IDLE_GAP, np.int32)
        self.last = np.zeros(size, np.int32)
        self.history = np.full((3, size), m.IDLE_WIDTH, np.int32)
        if widths == "drawn":
            gaps, codes = self.draw_edges(FLIGHT)
            for slot in range(FLIGHT):
                self.new_edge(slot, gaps[slot], codes[slot])

    # STIMULUS

    def draw_edges(self, count):
        gaps = self.rng.integers(DRAWN_GAPS[0], DRAWN_GAPS[1] + 1, (count, self.size), np.int32)
        codes = self.rng.integers(DRAWN_CODES[0], DRAWN_CODES[1] + 1, (count, self.size), np.int32)
        if self.draws is not None:
            self.draws.extend(zip(gaps[:, self.watch].tolist(), codes[:, self.watch].tolist()))
        return gaps, codes

    def draw_noise(self, count):
        if self.noise == "none":
            return None
        values = NOISE_VALUES[self.noise]
        noise = self.rng.integers(values[0], values[-1] + 1, (count, self.size), np.int32)
        if self.noise_trace is not None:
            self.noise_trace.extend(noise[:, self.watch].tolist())
        return noise

    def new_edge(self, slot, gap, code):
        """Correct the next edge of the lane with the current taps and put it in flight at slot."""
        self.gap = np.minimum(m.IDLE_GAP, self.gap + gap)
        x = self.gap * 1024 + code - self.last
        w0 = np.where(x >= 4096, m.IDLE_WIDTH, x >> 4)
        widths = self.edge_widths[slot]
        widths[0] = w0
        widths[1:] = self.history
        taps, fraction = self.taps, self.rule.fraction
        acc = ((taps[0] >> fraction) * w0 + (taps[1] >> fraction) * widths[1] + (taps[2] >> fraction) * widths[2]
               + (taps[3] >> fraction) * widths[3] + taps[4] * self.level)
        value = ((acc + 32) >> 6) + taps[5] + code
        self.value[slot] = value
        self.goal[slot] = code
        if any(self.plant):
            self.goal[slot] += (sum(p * w for p, w in zip(self.plant, widths)) + 32) >> 6
        self.history = widths[:3].copy()
        self.last = np.clip(value, 0, m.CODE_MAX)
        self.gap = np.zeros_like(self.gap)

    # RUN

    def run(self, captures, until_lasting=False):
        """Take captures, in blocks that never cross a multiple of CHUNK, so that the draws do not depend on how
        a run is split."""
        done = 0
        while done < captures:
            count = min(CHUNK - self.taken % CHUNK, captures - done)
            self.run_block(count)
            done += count
            if self.taken % CHUNK == 0:
                lasting = self.lasting()
                self.rest_at = np.where(lasting & (self.rest_at < 0), self.taken, self.rest_at)
                if until_lasting and lasting.all():
                    break
        return done

    def stimulus(self, first, count):
        if first % CHUNK == 0:
            noise = self.draw_noise(CHUNK)
            edges = self.draw_edges(CHUNK) if self.widths == "drawn" else (None, None)
            self.chunk = noise, *edges
        offset = first % CHUNK
        return [None if draws is None else draws[offset:offset + count] for draws in self.chunk]

    def run_block(self, count):
        rule = self.rule
        first = self.taken
        dithers = dither_words(rule, first, count).T.tolist()
        leaks = leak_draws(first, count).T.tolist() if rule.leak else None
        noise, gaps, codes = self.stimulus(first, count)
        drawn = self.widths == "drawn"

        taps, level, target = self.taps, self.level, self.target
        step_width, step_bias = self.step_width, self.step_bias
        fraction = rule.fraction
        width_shift = step_width - fraction
        width_mask, bias_mask = (1 << width_shift) - 1, (1 << step_bias) - 1
        width_min, width_max = m.TAP_MIN << fraction, (m.TAP_MAX + 1 << fraction) - 1
        band = rule.dead_band
        near_band = settle_band(rule)
        limited = bool(self.limit.any())
        bound = np.where(self.limit != 0, self.limit, ERROR_MAX + 1).astype(np.int32)
        pending = self.pending
        after = self.settled_at >= 0
        steady = self.steady_at >= 0
        leak_mask = (1 << rule.leak) - 1

        for j in range(count):
            k = first + j
            slot = k % FLIGHT
            value = self.value[slot]
            corrected = np.clip(value, 0, m.CODE_MAX)
            error = corrected - self.goal[slot] - target
            if noise is not None:
                error += noise[j]
            np.clip(error, ERROR_MIN, ERROR_MAX, out=error)
            magnitude = np.abs(error)

            # skip rules
            clamped = value != corrected
            skip = None
            if clamped.any():
                skip = clamped & ((corrected == 0) & (error > 0) | (corrected == m.CODE_MAX) & (error < 0))
            over = magnitude > bound if limited else None
            if over is not None and rule.limit == "skip":
                skip = over if skip is None else skip | over

            # used error
            used = error
            if band:
                used = np.where(magnitude <= band, 0, used)
            if limited and rule.limit == "clamp":
                used = np.clip(used, -bound, bound)
            if skip is not None:
                used = np.where(skip, 0, used)
                self.skipped += skip
                self.applied += ~skip
            else:
                self.applied += 1

            # taps
            d0, d1, d2, d3, dl, db = dithers[j]
            if drawn:
                widths = self.edge_widths[slot]
                delta = [(used * widths[i] + (d & width_mask)) >> width_shift
                         for i, d in enumerate((d0, d1, d2, d3))]
            else:
                product = used * m.IDLE_WIDTH
                delta = [(product + (d & width_mask)) >> width_shift for d in (d0, d1, d2, d3)]
            delta.append((used * level + (dl & bias_mask)) >> step_bias)
            delta.append((used + (db & bias_mask)) >> step_bias)
            if rule.leak:
                move = used != 0
                for i in range(4):
                    hit = move & (leaks[j][i] & leak_mask == 0)
                    delta[i] = delta[i] + np.where(hit, np.sign(taps[i]), 0)
            moved = delta[0] != 0
            for i in range(6):
                taps[i] -= delta[i]
                if i:
                    moved |= delta[i] != 0
            if fraction:
                np.clip(taps[:4], width_min, width_max, out=taps[:4])
                np.clip(taps[4:], m.TAP_MIN, m.TAP_MAX, out=taps[4:])
            else:
                np.clip(taps, m.TAP_MIN, m.TAP_MAX, out=taps)

            # monitors
            self.still = np.where(moved, 0, self.still + 1)
            near = magnitude <= near_band
            self.near = np.where(near, self.near + 1, 0)
            if after.any():
                worse = after & (magnitude > self.worst)
                if worse.any():
                    self.worst = np.where(worse, magnitude, self.worst)
                    self.worst_at = np.where(worse, k, self.worst_at)
            if steady.any():
                self.worst_steady = np.maximum(self.worst_steady, np.where(steady, magnitude, 0))
                self.square_steady += np.where(steady, magnitude * magnitude, 0)
            if after.any():
                self.square_sum += np.where(after, magnitude * magnitude, 0)
            steadied = ~steady & (self.near >= STEADY)
            if steadied.any():
                self.steady_at[steadied] = k
                steady = steady | steadied
            newly = ~after & (self.near >= SETTLED)
            if newly.any():
                self.settled_at[newly] = k
                after = after | newly
            if pending is not None:
                write = (self.near >= self.write_after) & (pending != 0)
                if write.any():
                    self.limit[write] = pending[write]
                    pending[write] = 0
                    self.written_at[write] = k
                    limited = True
                    bound = np.where(self.limit != 0, self.limit, ERROR_MAX + 1).astype(np.int32)
            if over is not None:
                starving = over & skip if skip is not None else np.zeros_like(over)
                self.starved = np.where(starving, self.starved + 1, 0)
                self.starved_max = np.maximum(self.starved_max, self.starved)
                self.over += over
                self.over_applied += over & ~starving
            if self.trace is not None:
                self.trace.append(int(error[self.watch]))

            # next edge
            if drawn:
                self.new_edge(slot, gaps[j], codes[j])
            else:
                acc = ((taps[0] >> fraction) + (taps[1] >> fraction) + (taps[2] >> fraction)
                       + (taps[3] >> fraction)) * m.IDLE_WIDTH + taps[4] * level
                self.value[slot] = ((acc + 32) >> 6) + taps[5] + CODE

        self.taken += count

    # LASTING STATES

    def lasting(self):
        """Cases in a state that holds for good, widths 255 only. No tap has moved for longer than the lag, so every
        edge in flight has the same value, and every error that the TMU can report for it moves no tap."""
        if self.widths != "255":
            return np.zeros(self.size, bool)
        value = self.value[self.taken % FLIGHT]
        corrected = np.clip(value, 0, m.CODE_MAX)
        base = corrected - self.goal[self.taken % FLIGHT] - self.target
        bound = np.where(self.limit != 0, self.limit, ERROR_MAX + 1)
        held = self.still > LAG_UPDATES
        for noise in NOISE_VALUES[self.noise]:
            error = np.clip(base + noise, ERROR_MIN, ERROR_MAX)
            idle = np.abs(error) <= self.rule.dead_band
            if self.rule.limit == "skip":
                idle |= np.abs(error) > bound
            idle |= (value != corrected) & ((corrected == 0) & (error > 0) | (corrected == m.CODE_MAX) & (error < 0))
            held &= idle
        return held

    def frozen(self):
        """Cases whose last captures, more than the lag, were all over the limit and skipped."""
        return self.starved > LAG_UPDATES


# SWEEPS

def sweep_cases(steps=ALLOWED_STEPS):
    return [(width, bias, target, level) for width, bias in steps for target in TARGETS for level in LEVELS]


SWEEP_CASES = sweep_cases()
SETTLE_CAP = 2 * 10**5
DRAWN_WRITE_BY = 2 * 10**4      # drawn widths settle by chance, so the limit is written by then at the latest
PROCESSES = 8


def settle(loop, cap=SETTLE_CAP):
    while loop.taken < cap and (loop.settled_at < 0).any():
        loop.run(min(CHUNK, cap - loop.taken))


def hold(rule, widths, noise, after, cases=SWEEP_CASES, seed=1, plant=(0, 0, 0, 0)):
    """Adapt every case until it first settles, then run on for at least after captures.

    Returns per case the capture at which it settled (-1 if it never did), the worst error after that and the
    capture that showed it, the same after STEADY errors in a row within the band, the first block end at which it
    was found at rest, the sums of squared errors after settling and after steady, LMS_COUNT and the final taps.
    """
    start = time.monotonic()
    loop = Loop(cases, rule, widths, noise, seed, plant=plant)
    settle(loop)
    loop.run(after)
    return dict(rule=rule, widths=widths, noise=noise, after=after, seed=seed, plant=list(plant),
                cases=[list(c) for c in cases], taken=loop.taken,
                settled_at=loop.settled_at.tolist(), worst=loop.worst.tolist(), worst_at=loop.worst_at.tolist(),
                steady_at=loop.steady_at.tolist(), worst_steady=loop.worst_steady.tolist(),
                rest_at=loop.rest_at.tolist(), square_sum=loop.square_sum.tolist(),
                square_steady=loop.square_steady.tolist(),
                applied=loop.applied.tolist(), skipped=loop.skipped.tolist(), taps=loop.taps.T.tolist(),
                seconds=time.monotonic() - start)


def limit_run(rule, widths, noise, limits, after, cases=SWEEP_CASES, seed=1, write_after=SETTLED,
              write_by=SETTLE_CAP):
    """Write each limit to each case once write_after errors in a row have been within the band, or at capture
    write_by if that comes first, and run on for at least after captures.

    Returns per case and limit whether the case ends frozen, the longest run of captures over the limit that were
    all skipped, the captures over the limit and how many of them were applied, the worst error after the case first
    settled, and whether the case ends in a state that lasts (widths 255).
    """
    start = time.monotonic()
    limits = list(limits)
    loop = Loop([case for case in cases for _ in limits], rule, widths, noise, seed)
    loop.pending = np.tile(np.array(limits, np.int32), len(cases))
    loop.write_after = write_after
    while loop.taken < write_by and loop.pending.any():
        loop.run(min(CHUNK, write_by - loop.taken))
    unsettled = loop.pending != 0
    loop.limit[unsettled] = loop.pending[unsettled]
    loop.written_at[unsettled] = loop.taken
    loop.pending[:] = 0
    loop.run(after)
    shape = len(cases), len(limits)
    return dict(rule=rule, widths=widths, noise=noise, after=after, seed=seed, limits=limits,
                cases=[list(c) for c in cases], taken=loop.taken, write_after=write_after,
                unsettled=int(unsettled.sum()),
                settled_at=loop.settled_at.reshape(shape)[:, 0].tolist(),
                frozen=loop.frozen().reshape(shape).tolist(), starved=loop.starved_max.reshape(shape).tolist(),
                over=loop.over.reshape(shape).tolist(), over_applied=loop.over_applied.reshape(shape).tolist(),
                worst=loop.worst.reshape(shape).tolist(), lasting=loop.lasting().reshape(shape).tolist(),
                seconds=time.monotonic() - start)


def _call(job):
    function, arguments = job
    return function(*arguments)


def run_jobs(jobs, processes=PROCESSES):
    if processes == 1:
        return [_call(job) for job in jobs]
    with ProcessPoolExecutor(processes) as pool:
        return list(pool.map(_call, jobs))


def limit_chunks(limits, count):
    limits = list(limits)
    size = -(-len(limits) // count)
    return [limits[i:i + size] for i in range(0, len(limits), size)]


def merge_limit_runs(results):
    """Join the limit runs of one rule, width mode and noise, split over limits, into one."""
    merged = dict(results[0])
    merged["limits"] = [limit for result in results for limit in result["limits"]]
    for key in ("frozen", "starved", "over", "over_applied", "worst", "lasting"):
        merged[key] = [sum((result[key][i] for result in results), []) for i in range(len(merged["cases"]))]
    merged["seconds"] = sum(result["seconds"] for result in results)
    merged["taken"] = max(result["taken"] for result in results)
    merged["unsettled"] = sum(result["unsettled"] for result in results)
    return merged


# SUMMARIES

def by_setting(result):
    """Per allowed setting: cases, cases settled, longest settle, worst error after settling, cases steady, worst
    error after that, cases at rest and the latest block end at which one was found at rest."""
    rows = {}
    for i, case in enumerate(result["cases"]):
        row = rows.setdefault(tuple(case[:2]), [0] * 8)
        row[0] += 1
        if result["settled_at"][i] >= 0:
            row[1] += 1
            row[2] = max(row[2], result["settled_at"][i] + 1)
            row[3] = max(row[3], result["worst"][i])
        if result["steady_at"][i] >= 0:
            row[4] += 1
            row[5] = max(row[5], result["worst_steady"][i])
        if result["rest_at"][i] >= 0:
            row[6] += 1
            row[7] = max(row[7], result["rest_at"][i])
    return rows


def hold_table(results):
    lines = ["rule     widths noise        s_w s_b  cases settled  settle  worst steady  worst   rest  rested by"]
    for result in results:
        for (width, bias), row in sorted(by_setting(result).items()):
            lines.append(f"{result['rule']:8} {result['widths']:6} {NOISE_NAMES[result['noise']]:12} "
                         f"{width:3} {bias:3} "
                         + "{:6} {:7} {:7} {:6} {:6} {:6} {:6} {:10}".format(*row))
        lines.append(f"{result['rule']} {result['widths']} {NOISE_NAMES[result['noise']]}: {result['taken']} captures, "
                     f"{result['seconds']:.0f} s")
    return "\n".join(lines)


def figures(result):
    """Figures over every case of a hold run: cases settled and steady, worst error and rms after each, and the
    longest and median capture count to steady."""
    taken = result["taken"]
    settled = [i for i, at in enumerate(result["settled_at"]) if at >= 0]
    steady = [i for i, at in enumerate(result["steady_at"]) if at >= 0]

    def rms(indices, starts, squares):
        count = sum(taken - 1 - starts[i] for i in indices)
        return (sum(squares[i] for i in indices) / count) ** 0.5 if count else float("nan")

    steady_counts = sorted(result["steady_at"][i] + 1 for i in steady)
    return dict(cases=len(result["cases"]), settled=len(settled), steady=len(steady),
                worst=max((result["worst"][i] for i in settled), default=-1),
                rms=rms(settled, result["settled_at"], result["square_sum"]),
                worst_steady=max((result["worst_steady"][i] for i in steady), default=-1),
                rms_steady=rms(steady, result["steady_at"], result["square_steady"]),
                steady_longest=steady_counts[-1] if steady else -1,
                steady_median=steady_counts[len(steady_counts) // 2] if steady else -1)


def figure_table(results):
    lines = ["rule       widths noise        s_w    s_b   cases settled worst   rms  steady worst   rms longest median"]
    for result in results:
        widths = sorted({case[0] for case in result["cases"]})
        biases = sorted({case[1] for case in result["cases"]})
        row = figures(result)
        lines.append(f"{result['rule']:10} {result['widths']:6} {NOISE_NAMES[result['noise']]:12} "
                     f"{widths[0]}-{widths[-1]:<3} {biases[0]}-{biases[-1]:<3} "
                     "{cases:5} {settled:7} {worst:5} {rms:5.2f} {steady:7} {worst_steady:5} {rms_steady:5.2f} "
                     "{steady_longest:7} {steady_median:6}".format(**row))
    return "\n".join(lines)


def frozen_by_limit(result):
    return {limit: sum(row[i] for row in result["frozen"]) for i, limit in enumerate(result["limits"])}


def limit_table(results):
    lines = []
    for result in results:
        frozen = frozen_by_limit(result)
        starved = max(max(row) for row in result["starved"])
        unapplied = sum(over and not applied for row_over, row_applied in zip(result["over"], result["over_applied"])
                        for over, applied in zip(row_over, row_applied))
        worst = max(max(row) for row in result["worst"])
        lines.append(f"{result['rule']} widths {result['widths']} noise {NOISE_NAMES[result['noise']]}: "
                     f"{len(result['cases'])} cases, {result['seconds']:.0f} s, frozen cases by limit "
                     + ", ".join(f"{limit} {count}" for limit, count in frozen.items() if count)
                     + f"; longest skipped run over the limit {starved}; cases over the limit with none applied "
                     f"{unapplied}; worst error after the write {worst}")
    return "\n".join(lines)


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("part", choices=("hold", "limits"))
    parser.add_argument("--rules", default="1.1,1.2")
    parser.add_argument("--widths", default=",".join(WIDTH_MODES))
    parser.add_argument("--noise", default=",".join(NOISES))
    parser.add_argument("--after", type=int, default=10**6, help="captures after the settle or the write")
    parser.add_argument("--limits", default="1-127")
    parser.add_argument("--chunks", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", default="0,0,0,0")
    parser.add_argument("--step-width", default="18-20", help="s_w range of the cases")
    parser.add_argument("--step-bias", default="6-7", help="s_b range of the cases")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--out", default=".")
    options = parser.parse_args()

    def span(text):
        low, _, high = text.partition("-")
        return range(int(low), int(high or low) + 1)

    steps = [(width, bias) for width in span(options.step_width) for bias in span(options.step_bias)]
    cases = sweep_cases(steps)
    suffix = "" if steps == ALLOWED_STEPS else f"_sw{options.step_width}_sb{options.step_bias}"
    settings = [(rule, widths, noise) for rule in options.rules.split(",") for widths in options.widths.split(",")
                for noise in options.noise.split(",")]
    os.makedirs(options.out, exist_ok=True)
    start = time.monotonic()
    if options.part == "hold":
        plant = tuple(int(value) for value in options.plant.split(","))
        jobs = [(hold, (*setting, options.after, cases, options.seed, plant)) for setting in settings]
        results = run_jobs(jobs, options.processes)
        print(hold_table(results))
        print(figure_table(results))
    else:
        chunks = limit_chunks(span(options.limits), options.chunks)
        jobs = [(limit_run, (*setting, chunk, options.after, cases, options.seed, SETTLED,
                             DRAWN_WRITE_BY if setting[1] == "drawn" else SETTLE_CAP))
                for setting in settings for chunk in chunks]
        parts = run_jobs(jobs, options.processes)
        results = [merge_limit_runs(parts[i:i + len(chunks)]) for i in range(0, len(parts), len(chunks))]
        print(limit_table(results))
    for result in results:
        plant = "_plant" if any(result.get("plant", ())) else ""
        name = (f"{options.part}_{result['rule']}_{result['widths']}{plant}_{result['noise']}{suffix}_{options.seed}"
                ".json")
        with open(os.path.join(options.out, name), "w") as file:
            json.dump(result, file)
    print(f"{len(jobs)} jobs, {time.monotonic() - start:.0f} s on {options.processes} processes")


if __name__ == "__main__":
    main()
