import os
from functools import cache
from math import comb

import numpy as np
import pytest

import epd_model as m
import loop_sweep as sweep
from loop_sweep import LIMITS, Loop

LONG_SWEEP = os.environ.get("EPD_LIMIT_SWEEP") == "1"
RUN_CAPTURES = 10**6
PIN, TSET = 3, 9


# MODEL LOOP

def model_loop(case, release, widths, draws, noise, captures, schedule, band_bit=0):
    """The loop of one case from the model's own lane and LMS driver, one capture a call of run_lms.

    draws and noise are the watched case's edges (gap, code) and TMU noise as the loop drew them. schedule maps a
    capture to (limit, target) from it on. band_bit is ERR_LIMIT bit 8 for every capture.
    """
    step_width, step_bias, target, level = case
    step = step_bias << 8 | step_width
    lane = m.Lane()
    history = [m.Taps(0, 0, 0, 0, 0, 0)]
    dither, limit, errors, applied, skipped = 1, 0, [], 0, 0
    for k in range(captures):
        limit, target = schedule.get(k, (limit, target))
        gap, code = draws[k] if widths == "drawn" else (m.IDLE_GAP, sweep.CODE)
        for _ in range(gap):
            lane.tick()
        edge = lane.edge(code, level, history[max(0, k - sweep.LAG_UPDATES)])
        error = edge.corrected - code - target + (noise[k] if noise else 0)
        error = min(sweep.ERROR_MAX, max(sweep.ERROR_MIN, error))
        errors.append(error)

        ring = {0: m.pack_record(edge.widths, level, TSET, PIN, edge.corrected, edge.clamp)}
        run = m.run_lms(ring, {(PIN, TSET): history[-1]}, [(0, error)], step, 1 | PIN << 8, dither,
                        limit | band_bit << m.WIDE_BAND_BIT, release)
        history.append(run.taps[PIN, TSET])
        dither = run.dither
        applied += run.applied
        skipped += run.skipped
    return errors, history[-1], applied, skipped


# BIT FOR BIT

def test_dither_words_follow_the_model():
    words = sweep.dither_words(sweep.RULES["1.1"], 0, 3000)
    dither = 1
    for k in range(3000):
        assert words[0, k] == dither & 0x7FFFFFFF
        dither = m.lfsr_next(dither)

    words = sweep.dither_words(sweep.RULES["1.2"], 0, 3000)
    dither = 1
    for k in range(3000):
        assert tuple(words[:, k]) == tuple(word & 0x7FFFFFFF for word in m.tap_dithers(dither)), k
        dither = m.lfsr_leap(dither, m.LEAP * m.FRAME_CYCLES)
    far = 48 * 10**5 + 17
    assert sweep.lfsr_states([far])[0] == m.lfsr_leap(m.lfsr_leap(1, 48 * 10**5), 17)


# the last case drives the edge into the clamp at 1023
FOLLOWED = [((18, 6, 40, 1), "01", 3), ((20, 7, -60, 0), "none", 16), ((19, 6, 117, 1), "pm1", 1),
            ((18, 7, 560, 1), "none", 0)]


# loop rule: model release and ERR_LIMIT bit 8
MODEL_RELEASES = {"1.1": ("1.1", 0), "1.2": ("1.2", 0), "1.3.1-wide": ("1.3.1", 1)}


@pytest.mark.parametrize("rule", MODEL_RELEASES)
@pytest.mark.parametrize("widths", sweep.WIDTH_MODES)
@pytest.mark.parametrize("case, noise, limit", FOLLOWED)
def test_loop_follows_the_model(rule, widths, case, noise, limit):
    release, band_bit = MODEL_RELEASES[rule]
    loop = Loop([(19, 7, 5, 0), case, (20, 6, -90, 1)], rule, widths, noise, seed=7, watch=1)
    loop.run(3000)
    written = loop.taken
    loop.limit[:] = limit
    loop.run(1500)
    step_at = loop.taken
    loop.target += limit + 1
    loop.run(700)

    schedule = {written: (limit, case[2]), step_at: (limit, case[2] + limit + 1)}
    errors, taps, applied, skipped = model_loop(case, release, widths, loop.draws, loop.noise_trace, loop.taken,
                                                schedule, band_bit)
    assert loop.trace == errors
    assert tuple(loop.taps[:, 1]) == taps
    assert (loop.applied[1], loop.skipped[1]) == (applied, skipped)
    if release != "1.1":
        assert (skipped > 0) == (case[2] > 500)


def test_draws_do_not_depend_on_the_split():
    cases = [(18, 6, 40, 1), (20, 7, -60, 0)]
    whole = Loop(cases, "1.2", "drawn", "pm1", seed=3, watch=0)
    whole.run(5000)
    split = Loop(cases, "1.2", "drawn", "pm1", seed=3, watch=0)
    for count in (1, 1500, 7, 2492, 1000):
        split.run(count)
    assert whole.trace == split.trace
    assert (whole.taps == split.taps).all()


# DITHER BURSTS

def burst_ratio(rule, shift, threshold, captures=2 * 10**5, hits=4):
    """Windows of one lag in which the rounding of t0 stepped at least hits times, over the binomial expectation."""
    words = sweep.dither_words(sweep.RULES[rule], 0, captures)[0].astype(np.int64)
    steps = (words & (1 << shift) - 1) < threshold
    counts = np.convolve(steps, np.ones(sweep.FLIGHT, np.int64), "valid")
    p = threshold / (1 << shift)
    expected = 1 - sum(comb(sweep.FLIGHT, j) * p**j * (1 - p)**(sweep.FLIGHT - j) for j in range(hits))
    return (counts >= hits).mean() / expected


def test_shared_dither_steps_in_bursts():
    # t0 at an error of -4 and s_w = 18 steps when the low 18 dither bits are below 1020
    assert burst_ratio("1.1", 18, 4 * m.IDLE_WIDTH) > 100
    assert burst_ratio("1.2", 18, 4 * m.IDLE_WIDTH) < 3


# RELEASE 1.1

REST_CASES = [(width, bias, target, level) for width, bias in sweep.ALLOWED_STEPS for target in (-60, 7, 40, 90)
              for level in sweep.LEVELS]

# between them the first two freeze at every limit up to 126
REDUCED_CASES = [(19, 7, -53, 1), (18, 6, 1, 0), (18, 6, 40, 1), (20, 7, -60, 0)]


def test_release_11_without_limit_comes_to_rest():
    loop = Loop(REST_CASES, "1.1")
    loop.run(RUN_CAPTURES, until_lasting=True)
    assert loop.lasting().all()
    assert not loop.skipped.any()


def test_release_11_no_limit_below_127_is_safe():
    result = sweep.limit_run("1.1", "255", "none", LIMITS, 10**4, REDUCED_CASES)
    frozen = sweep.frozen_by_limit(result)
    assert all(all(row) for row in result["lasting"])
    assert all(frozen[limit] for limit in LIMITS if limit < m.ERR_LIMIT_MAX), frozen
    assert frozen[m.ERR_LIMIT_MAX] == 0


def test_release_11_noise_freezes_small_limits():
    result = sweep.limit_run("1.1", "255", "01", [1, 4, 16], 10**4, [(18, 6, 40, 1), (20, 7, -60, 0)])
    assert all(all(row) for row in result["frozen"]), result["frozen"]


def step_after_rest(release, cases, limits, signs, captures):
    """Bring every case to rest, write its limit, then move its plant by the limit plus one code."""
    loop = Loop(cases, release)
    loop.run(RUN_CAPTURES, until_lasting=True)
    assert loop.lasting().all()
    loop.limit[:] = limits
    loop.run(1000)
    assert not loop.skipped.any()

    taps, applied = loop.taps.copy(), loop.applied.copy()
    loop.target += np.array(signs) * (np.array(limits) + 1)
    loop.run(captures)
    return loop, taps, applied


STEPPED = [(step_width, step_bias, target, level, limit, sign) for step_width, step_bias, target, level in
           [(18, 6, 40, 1), (20, 7, -60, 0)] for limit in (4, 16) for sign in (1, -1)]


def test_release_11_plant_step_above_the_limit_is_never_corrected():
    cases = [case[:4] for case in STEPPED]
    limits, signs = [case[4] for case in STEPPED], [case[5] for case in STEPPED]
    loop, taps, applied = step_after_rest("1.1", cases, limits, signs, RUN_CAPTURES if LONG_SWEEP else 10**5)
    assert (loop.taps == taps).all() and (loop.applied == applied).all()
    assert loop.frozen().all() and loop.lasting().all()
    assert (loop.value[0] - sweep.CODE - loop.target == -np.array(signs) * (np.array(limits) + 1)).all()


# RELEASE 1.2, EVERY WIDTH AT 255

SETTLE_BOUND = 7000             # captures to settle without noise, every case
FIRST_SETTLE_BOUND = 32         # error after a first settle with noise, not a rest


def test_release_12_settles_to_rest_without_noise():
    # 42 errors in a row within the dead band move no tap, so every edge in flight has the value of the last of them
    loop = Loop(sweep.SWEEP_CASES, "1.2")
    loop.run(3 * SETTLE_BOUND, until_lasting=True)
    assert (loop.settled_at >= 0).all() and loop.settled_at.max() < SETTLE_BOUND
    assert loop.lasting().all()
    assert loop.worst.max() <= m.DEAD_BAND
    assert not loop.skipped.any()


@pytest.mark.parametrize("noise", ["01", "pm1"])
def test_release_12_comes_to_rest_with_noise(noise):
    loop = Loop(sweep.SWEEP_CASES, "1.2", "255", noise)
    loop.run(5 * 10**4, until_lasting=True)
    assert loop.lasting().all()
    assert (loop.steady_at >= 0).all()
    assert loop.worst_steady.max() <= m.DEAD_BAND
    assert loop.worst.max() <= FIRST_SETTLE_BOUND


# RELEASE 1.2, LIMITS

LIMIT_CASES = REDUCED_CASES + [(20, 6, 117, 0), (19, 6, -120, 1), (18, 7, -7, 1), (20, 7, 90, 1)]


def assert_limits_never_freeze(result):
    assert not any(any(row) for row in result["frozen"])
    assert max(max(row) for row in result["starved"]) == 0
    assert result["over"] == result["over_applied"]


@pytest.mark.parametrize("widths", sweep.WIDTH_MODES)
@pytest.mark.parametrize("noise", sweep.NOISES)
def test_release_12_no_limit_freezes(widths, noise):
    write_by = 5000 if widths == "drawn" else sweep.SETTLE_CAP
    result = sweep.limit_run("1.2", widths, noise, LIMITS, 5000, LIMIT_CASES, write_by=write_by)
    assert_limits_never_freeze(result)
    if widths == "255":
        assert result["unsettled"] == 0
        assert all(all(row) for row in result["lasting"])
        assert max(max(row) for row in result["worst"]) <= FIRST_SETTLE_BOUND


@pytest.mark.parametrize("widths", sweep.WIDTH_MODES)
@pytest.mark.parametrize("noise", sweep.NOISES)
def test_release_12_limit_from_the_start_slows_but_never_stops(widths, noise):
    # offsets of up to 120 codes start far above the smaller limits
    result = sweep.limit_run("1.2", widths, noise, LIMITS, 3 * 10**4, LIMIT_CASES, write_after=0)
    assert_limits_never_freeze(result)
    assert sum(map(sum, result["over"])) > 10**5
    if widths == "255":
        assert all(all(row) for row in result["lasting"])


def test_release_12_plant_step_above_the_limit_is_corrected():
    cases = [case[:4] for case in STEPPED]
    limits, signs = [case[4] for case in STEPPED], [case[5] for case in STEPPED]
    loop, taps, applied = step_after_rest("1.2", cases, limits, signs, 2 * 10**4)
    assert (loop.applied - applied == 2 * 10**4).all()
    assert loop.lasting().all()
    assert np.abs(loop.value[0] - sweep.CODE - loop.target).max() <= m.DEAD_BAND


# COUNTEREXAMPLES

def test_release_11_leaves_a_settled_loop():
    old, new = Loop([(19, 7, -53, 1)], "1.1"), Loop([(19, 7, -53, 1)], "1.2")
    for loop in old, new:
        loop.run(10**4)
    assert old.settled_at[0] == 513 and (old.worst[0], old.worst_at[0]) == (127, 5579)
    assert new.worst[0] <= m.DEAD_BAND and new.lasting()[0]


def test_release_11_dither_after_reset_steps_every_capture():
    # the register holds 1 after a reset, so a small negative error rounds every width tap up on each of the
    # first eight captures
    old, new = Loop([(18, 6, 1, 0)], "1.1"), Loop([(18, 6, 1, 0)], "1.2")
    for loop in old, new:
        loop.run(4000)
    assert old.settled_at[0] == sweep.SETTLED - 1 and (old.worst[0], old.worst_at[0]) == (127, 49)
    assert new.worst[0] <= m.DEAD_BAND and new.lasting()[0]


def test_fresh_dither_alone_does_not_settle():
    loop = Loop([(18, 6, -23, 0)], "1.2-nb")
    loop.run(10**4)
    assert loop.settled_at[0] == 509 and loop.worst[0] == 28


def test_release_12_first_settle_with_noise_is_not_rest():
    # the settling errors come from edges corrected before the last tap moved, and one noisy report of the edge
    # that followed it lies inside the dead band by chance
    loop = Loop([(18, 7, -39, 0)] * 256, "1.2", "255", "01", seed=2)
    loop.run(3 * 10**4, until_lasting=True)
    assert loop.worst.max() == 25
    assert loop.worst_steady.max() <= m.DEAD_BAND and loop.lasting().all()


def test_release_12_drawn_widths_keep_moving():
    loop = Loop([(18, 6, 40, 1)] * 64, "1.2", "drawn", "none", seed=1)
    loop.run(3 * 10**4)
    assert (loop.settled_at >= 0).sum() == 24 and loop.worst.max() == 25


# EXPERIMENTAL RULES

PLANT = (6, -3, 2, 1)


@cache
def drawn_with_plant(rule, captures=2 * 10**4, window=3 * 10**4):
    """Mean taps and error rms of 32 loops over a window after captures, with a plant that needs width taps."""
    loop = Loop([(18, 6, 40, 1)] * 32, rule, "drawn", "01", seed=1, plant=PLANT)
    loop.run(captures)
    loop.settled_at[:] = 0
    loop.square_sum[:] = 0
    taps = np.zeros(4)
    for _ in range(window // 1000):
        loop.run(1000)
        taps += loop.taps[:4].mean(axis=1) / (1 << loop.rule.fraction)
    return taps / (window // 1000), np.sqrt(loop.square_sum / window).mean()


def test_width_fraction_cuts_the_wander():
    taps, rms = drawn_with_plant("1.2")
    fine_taps, fine_rms = drawn_with_plant("1.2-frac4")
    assert fine_rms < rms / 2
    assert np.abs(fine_taps - PLANT).max() < 1


def test_leak_pulls_needed_width_taps_toward_zero():
    taps, _ = drawn_with_plant("1.2")
    leaky_taps, _ = drawn_with_plant("1.2-leak")
    assert leaky_taps[0] < taps[0] - 1


# LONG SWEEP

long_sweep = pytest.mark.skipif(not LONG_SWEEP, reason="long sweep, run with EPD_LIMIT_SWEEP=1")
LIMIT_CAPTURES = 2 * 10**4      # after the write
DRAWN_BOUND = 64
NOISY_CASES = [(width, bias, target, level) for width, bias in sweep.ALLOWED_STEPS
               for target in (-90, -60, -7, 7, 40, 90) for level in sweep.LEVELS]


def limit_sweep(rule, settings, limits, after, cases=sweep.SWEEP_CASES, write_after=sweep.SETTLED):
    chunks = sweep.limit_chunks(limits, sweep.PROCESSES)
    jobs = [(sweep.limit_run, (rule, widths, noise, chunk, after, cases, 1, write_after,
                               sweep.DRAWN_WRITE_BY if widths == "drawn" else sweep.SETTLE_CAP))
            for widths, noise in settings for chunk in chunks]
    parts = sweep.run_jobs(jobs)
    results = [sweep.merge_limit_runs(parts[i:i + len(chunks)]) for i in range(0, len(parts), len(chunks))]
    print("\n" + sweep.limit_table(results))
    return results


@long_sweep
def test_long_release_12_hold():
    jobs = [(sweep.hold, ("1.2", widths, noise, RUN_CAPTURES)) for widths in sweep.WIDTH_MODES
            for noise in sweep.NOISES]
    results = sweep.run_jobs(jobs)
    print("\n" + sweep.hold_table(results))
    for result in results:
        settled = [worst for worst, at in zip(result["worst"], result["settled_at"]) if at >= 0]
        if result["widths"] == "255":
            assert len(settled) == len(result["cases"]) and min(result["rest_at"]) > 0
            assert max(result["worst_steady"]) <= m.DEAD_BAND
            assert max(settled) <= (m.DEAD_BAND if result["noise"] == "none" else FIRST_SETTLE_BOUND)
            assert max(result["settled_at"]) < SETTLE_BOUND or result["noise"] != "none"
        else:
            assert max(settled) <= DRAWN_BOUND


@long_sweep
def test_long_release_12_limits():
    settings = [(widths, noise) for widths in sweep.WIDTH_MODES for noise in sweep.NOISES]
    for result in limit_sweep("1.2", settings, LIMITS, LIMIT_CAPTURES):
        assert_limits_never_freeze(result)
        if result["widths"] == "255":
            assert result["unsettled"] == 0
            assert all(all(row) for row in result["lasting"])


@long_sweep
def test_long_release_12_limit_from_the_start():
    settings = [("255", noise) for noise in sweep.NOISES]
    for result in limit_sweep("1.2", settings, LIMITS, 3 * 10**4, write_after=0):
        assert_limits_never_freeze(result)
        assert all(all(row) for row in result["lasting"])


@long_sweep
def test_long_release_11_sweep():
    result, = limit_sweep("1.1", [("255", "none")], LIMITS, 10**4)
    frozen = sweep.frozen_by_limit(result)
    assert all(all(row) for row in result["lasting"])
    assert all(frozen[limit] for limit in LIMITS if limit < m.ERR_LIMIT_MAX), frozen
    assert frozen[m.ERR_LIMIT_MAX] == 0


@long_sweep
def test_long_release_11_late_write():
    result, = limit_sweep("1.1", [("255", "none")], range(1, 17), 10**4, write_after=512)
    assert all(all(row) for row in result["lasting"])
    assert all(sweep.frozen_by_limit(result).values())


@long_sweep
def test_long_release_11_noise():
    result, = limit_sweep("1.1", [("255", "01")], LIMITS, 10**5, NOISY_CASES)
    frozen = sweep.frozen_by_limit(result)
    assert all(frozen[limit] == len(NOISY_CASES) for limit in range(1, 17)), frozen
    assert all(frozen.values()), frozen
