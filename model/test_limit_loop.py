import copy
import os
import random
import time
from concurrent.futures import ProcessPoolExecutor

import pytest

import epd_model as m
from test_epd_model import LAG_UPDATES

CODE = 500
WIDTHS = (m.IDLE_WIDTH,) * 4
ERROR_MIN, ERROR_MAX = -128, 127
ALLOWED_STEPS = [(width, bias) for width in (18, 19, 20) for bias in (6, 7)]
LEVELS = (0, 1)
TARGETS = [target for target in range(-120, 121) if target]
LIMITS = range(1, m.ERR_LIMIT_MAX + 1)
SETTLED = LAG_UPDATES + 1       # errors in a row within one code before the limit is written
RUN_CAPTURES = 10**6            # after the limit is written
LONG_SWEEP = os.environ.get("EPD_LIMIT_SWEEP") == "1"
SWEEP_PROCESSES = 4


# CLOSED LOOP

class Loop:
    """The closed loop of the model's check at the longest lag, with every width at 255.

    The four width taps see the same input, shift and dither, so they stay equal and ``width`` stands for all of
    them. With a noise seed the TMU adds 0 or 1 code to every error at random, as for an edge that lies half a code
    off the code grid.
    """

    def __init__(self, step_width, step_bias, target, level, noise_seed=None):
        self.step_width, self.step_bias = step_width, step_bias
        self.target, self.level = target, level
        self.width = self.tl = self.tb = 0
        self.flight = [CODE] * (LAG_UPDATES + 1)    # unclamped code of each tap set still in flight
        self.noise = None if noise_seed is None else random.Random(noise_seed)
        self.dither = 1
        self.limit = 0
        self.taken = self.applied = self.skipped = 0
        self.still = 0      # captures in a row that moved no tap
        self.near = 0       # errors in a row within one code
        self.settled = SETTLED
        self.trace = None

    def taps(self):
        return m.Taps(self.width, self.width, self.width, self.width, self.tl, self.tb)

    def run(self, captures, until=()):
        """Take captures until one of the states in until holds, and return it, or "ran" if none did.

        "settled": the last self.settled errors were within one code. "rest": no tap has moved for longer than the
        lag and the error is 0. "frozen": no tap has moved for longer than the lag and every error that the TMU can
        report is skipped. Both of the last two hold for good.
        """
        step_width, step_bias, level, limit = self.step_width, self.step_bias, self.level, self.limit
        width_mask, bias_mask = (1 << step_width) - 1, (1 << step_bias) - 1
        goal = CODE + self.target
        width, tl, tb, dither = self.width, self.tl, self.tb, self.dither
        taken, applied, skipped, still, near = self.taken, self.applied, self.skipped, self.still, self.near
        flight, size, trace, settled = self.flight, LAG_UPDATES + 1, self.trace, self.settled
        noise = self.noise.getrandbits if self.noise else None
        spread = 1 if noise else 0
        state = "ran"

        for _ in range(captures):
            slot = (taken + 1) % size
            value = flight[slot]
            corrected = min(m.CODE_MAX, max(0, value))
            error = corrected - goal + (noise(1) if noise else 0)
            error = min(ERROR_MAX, max(ERROR_MIN, error))
            if trace is not None:
                trace.append(error)
            near = near + 1 if -1 <= error <= 1 else 0

            clamp_skip = value != corrected and (corrected == 0 and error > 0 or corrected == m.CODE_MAX and error < 0)
            if clamp_skip or limit and (error > limit or error < -limit):
                skipped += 1
                still += 1
            else:
                applied += 1
                width_delta = (error * m.IDLE_WIDTH + (dither & width_mask)) >> step_width
                level_delta = (error * level + (dither & bias_mask)) >> step_bias
                bias_delta = (error + (dither & bias_mask)) >> step_bias
                if width_delta or level_delta or bias_delta:
                    still = 0
                    width = min(m.TAP_MAX, max(m.TAP_MIN, width - width_delta))
                    tl = min(m.TAP_MAX, max(m.TAP_MIN, tl - level_delta))
                    tb = min(m.TAP_MAX, max(m.TAP_MIN, tb - bias_delta))
                else:
                    still += 1

            value = ((4 * m.IDLE_WIDTH * width + tl * level + 32) >> 6) + tb + CODE
            flight[slot] = value
            dither = (dither << 1 | (dither >> 31 ^ dither >> 21 ^ dither >> 1 ^ dither) & 1) & 0xFFFFFFFF
            taken += 1

            if near >= settled and "settled" in until:
                state = "settled"
                break
            if still > LAG_UPDATES:
                corrected = min(m.CODE_MAX, max(0, value))
                reports = {min(ERROR_MAX, max(ERROR_MIN, corrected - goal + n)) for n in range(spread + 1)}
                if reports == {0} and "rest" in until:
                    state = "rest"
                    break
                if "frozen" in until and all(
                        value != corrected and (corrected == 0 and e > 0 or corrected == m.CODE_MAX and e < 0)
                        or limit and abs(e) > limit for e in reports):
                    state = "frozen"
                    break

        self.width, self.tl, self.tb, self.dither = width, tl, tb, dither
        self.taken, self.applied, self.skipped, self.still, self.near = taken, applied, skipped, still, near
        return state


def model_loop(step_width, step_bias, target, level, schedule, captures, noise_seed=None):
    """The same loop from the model's own functions. schedule maps a capture to (limit, target) from it on."""
    history = [m.Taps(0, 0, 0, 0, 0, 0)]
    noise = None if noise_seed is None else random.Random(noise_seed)
    dither, limit, errors = 1, 0, []
    for k in range(captures):
        limit, target = schedule.get(k, (limit, target))
        used = history[max(0, k - LAG_UPDATES)]
        edge = m.correct(m.IDLE_GAP, 0, WIDTHS[1:], CODE, level, used)
        error = edge.corrected - (CODE + target) + (noise.getrandbits(1) if noise else 0)
        error = min(ERROR_MAX, max(ERROR_MIN, error))
        errors.append(error)
        taps = history[-1]
        if not m.lms_skip(edge.clamp, edge.corrected, error, limit):
            taps = m.lms_update(taps, edge.widths, level, error, step_width, step_bias, dither)
        history.append(taps)
        dither = m.lfsr_next(dither)
    return errors, history[-1]


# LIMIT WRITTEN TO A SETTLED LOOP

def limit_outcomes(case, limits, noise_seed=None, settled=SETTLED):
    """Adapt with no limit until the loop has settled, then write each limit and run on to a state that holds.

    Returns the case, the state in which the limit was written and {limit: (state, captures after the write)}.
    """
    loop = Loop(*case, noise_seed=noise_seed)
    loop.settled = settled
    start = loop.run(RUN_CAPTURES, until=("settled", "rest"))
    outcomes = {}
    for limit in limits:
        if start != "settled":
            outcomes[limit] = (start, 0)
            continue
        trial = copy.deepcopy(loop)
        trial.limit = limit
        state = trial.run(RUN_CAPTURES, until=("rest", "frozen"))
        outcomes[limit] = (state, trial.taken - loop.taken)
    return case, start, outcomes


def sweep(cases, limits, noise=False, settled=SETTLED, processes=1):
    seeds = [sum(value % 256 << 8 * i for i, value in enumerate(case)) if noise else None for case in cases]
    arguments = cases, [limits] * len(cases), seeds, [settled] * len(cases)
    if processes == 1:
        return list(map(limit_outcomes, *arguments))
    with ProcessPoolExecutor(processes) as pool:
        return list(pool.map(limit_outcomes, *arguments, chunksize=8))


def frozen_counts(results, limits):
    return {limit: sum(outcomes[limit][0] == "frozen" for _, _, outcomes in results) for limit in limits}


def states(results):
    return {state for _, _, outcomes in results for state, _ in outcomes.values()}


def summary(name, results, limits, start):
    frozen = frozen_counts(results, limits)
    at_rest = sum(start_state == "rest" for _, start_state, _ in results)
    longest = max(captures for _, _, outcomes in results for _, captures in outcomes.values())
    print(f"\n{name}: {len(results)} cases, {at_rest} at rest before the limit was written, "
          f"longest run after the write {longest} captures, {time.monotonic() - start:.0f} s")
    print("frozen cases by limit: " + ", ".join(f"{limit} {count}" for limit, count in frozen.items()))
    return frozen


# REDUCED CHECKS

@pytest.mark.parametrize("step_width, step_bias, target, level, limit", [
    (18, 6, 40, 1, 2), (18, 7, -60, 0, 16), (19, 6, 7, 1, 1), (20, 7, 90, 1, 5), (20, 6, -7, 0, 127)])
@pytest.mark.parametrize("noise_seed", [None, 3])
def test_loop_follows_the_model(step_width, step_bias, target, level, limit, noise_seed):
    loop = Loop(step_width, step_bias, target, level, noise_seed)
    loop.trace = []
    loop.run(4000, until=("settled",))
    written = loop.taken
    loop.limit = limit
    loop.run(1500)
    step_at = loop.taken
    loop.target += limit + 1
    loop.run(500)

    schedule = {written: (limit, target), step_at: (limit, target + limit + 1)}
    errors, taps = model_loop(step_width, step_bias, target, level, schedule, loop.taken, noise_seed)
    assert loop.trace == errors
    assert loop.taps() == taps
    assert loop.applied + loop.skipped == loop.taken


def test_loop_without_limit_comes_to_rest():
    for case in [(width, bias, target, level) for width, bias in ALLOWED_STEPS for target in (-60, 7, 40, 90)
                 for level in LEVELS]:
        loop = Loop(*case)
        assert loop.run(RUN_CAPTURES, until=("rest", "frozen")) == "rest", case
        assert loop.skipped == 0


# between them the first two freeze at every limit up to 126
REDUCED_CASES = [(19, 7, -53, 1), (18, 6, 1, 0), (18, 6, 40, 1), (20, 7, -60, 0)]


def test_no_limit_below_127_is_safe():
    results = sweep(REDUCED_CASES, LIMITS)
    frozen = frozen_counts(results, LIMITS)
    assert states(results) <= {"rest", "frozen"}
    assert all(frozen[limit] for limit in LIMITS if limit < m.ERR_LIMIT_MAX), frozen
    assert frozen[m.ERR_LIMIT_MAX] == 0


def test_noise_freezes_small_limits():
    results = sweep([(18, 6, 40, 1), (20, 7, -60, 0)], [1, 4, 16], noise=True)
    assert states(results) == {"frozen"}, results


@pytest.mark.parametrize("step_width, step_bias, target, level", [(18, 6, 40, 1), (20, 7, -60, 0)])
@pytest.mark.parametrize("limit", [4, 16])
@pytest.mark.parametrize("sign", [1, -1])
def test_plant_step_above_the_limit_is_never_corrected(step_width, step_bias, target, level, limit, sign):
    loop = Loop(step_width, step_bias, target, level)
    assert loop.run(RUN_CAPTURES, until=("rest",)) == "rest"
    loop.limit = limit
    loop.run(1000)
    assert loop.skipped == 0

    loop.target += sign * (limit + 1)
    taps, applied = loop.taps(), loop.applied
    loop.trace = []
    loop.run(RUN_CAPTURES if LONG_SWEEP else 10**5)
    assert loop.applied == applied and loop.taps() == taps
    assert set(loop.trace) == {-sign * (limit + 1)}


# LONG SWEEP

long_sweep = pytest.mark.skipif(not LONG_SWEEP, reason="long sweep, run with EPD_LIMIT_SWEEP=1")
SWEEP_CASES = [(width, bias, target, level) for width, bias in ALLOWED_STEPS for target in TARGETS for level in LEVELS]
NOISY_CASES = [(width, bias, target, level) for width, bias in ALLOWED_STEPS for target in (-90, -60, -7, 7, 40, 90)
               for level in LEVELS]


@long_sweep
def test_long_sweep():
    start = time.monotonic()
    results = sweep(SWEEP_CASES, LIMITS, processes=SWEEP_PROCESSES)
    frozen = summary(f"noiseless plant, limit written after {SETTLED} errors within one code", results, LIMITS, start)
    assert states(results) <= {"rest", "frozen"}
    assert all(frozen[limit] for limit in LIMITS if limit < m.ERR_LIMIT_MAX), frozen
    assert frozen[m.ERR_LIMIT_MAX] == 0


@long_sweep
def test_long_sweep_late_write():
    start = time.monotonic()
    results = sweep(SWEEP_CASES, range(1, 17), settled=512, processes=SWEEP_PROCESSES)
    frozen = summary("noiseless plant, limit written after 512 errors within one code", results, range(1, 17), start)
    assert states(results) <= {"rest", "frozen"}
    assert all(frozen.values()), frozen


@long_sweep
def test_long_sweep_noise():
    start = time.monotonic()
    results = sweep(NOISY_CASES, LIMITS, noise=True, processes=SWEEP_PROCESSES)
    frozen = summary("half-code noise", results, LIMITS, start)
    assert all(frozen[limit] == len(NOISY_CASES) for limit in range(1, 17)), frozen
    assert all(frozen.values()), frozen
