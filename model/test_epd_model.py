import pytest

import epd_model as m

IDLE = (255, 255, 255)


def taps(t0=0, t1=0, t2=0, t3=0, tl=0, tb=0):
    return m.Taps(t0, t1, t2, t3, tl, tb)


@pytest.mark.parametrize("tl, expected", [(32, 501), (31, 500), (-32, 500), (-33, 499), (-96, 499), (96, 502)])
def test_rounding_ties_go_up(tl, expected):
    assert m.correct(7, 0, IDLE, 500, 1, taps(tl=tl)).corrected == expected


@pytest.mark.parametrize("code, tb, corrected, clamp", [
    (5, -10, 0, 1), (0, 0, 0, 0), (1020, 10, 1023, 1), (1023, 0, 1023, 0), (10, -10, 0, 0)])
def test_clamp_both_sides(code, tb, corrected, clamp):
    result = m.correct(7, 0, IDLE, code, 0, taps(tb=tb))
    assert (result.corrected, result.clamp) == (corrected, clamp)


@pytest.mark.parametrize("gap, code, last, w0", [
    (2, 0, 1023, 64), (3, 0, 0, 192), (3, 1007, 0, 254), (3, 1023, 0, 255), (4, 0, 1, 255),
    (4, 0, 0, 255), (7, 1023, 0, 255)])
def test_w0_saturates_from_4096(gap, code, last, w0):
    assert m.correct(gap, last, IDLE, code, 0, taps()).widths[0] == w0


def test_lane_sequence_at_full_rate():
    lane = m.Lane()
    first = lane.edge(100, 1, taps(t0=4))
    lane.tick()
    lane.tick()
    second = lane.edge(100, 1, taps(t0=4))
    assert (first.widths, first.corrected) == ((255, 255, 255, 255), 116)
    assert (second.widths, second.corrected) == ((127, 255, 255, 255), 108)
    assert lane.history == (127, 255, 255)


def test_history_depth_drops_w3():
    history = (10, 20, 100)
    four = m.correct(7, 0, history, 300, 0, taps(t3=64))
    three = m.correct(7, 0, history, 300, 0, taps(t3=64), depth=3)
    assert four.widths == (255, 10, 20, 100) and four.corrected == 400
    assert three.widths == (255, 10, 20, 0) and three.corrected == 300
    assert m.lms_update(taps(t3=7), three.widths, 0, -100, 0, 0, 0).t3 == 7


def test_two_cycle_rule_on_accepted_edges():
    stage = m.PatternStage()
    accepted = [stage.sample(0b11, 0b01) for _ in range(4)]
    assert accepted == [1, 0, 1, 0] and stage.flags == 0b01


def test_lfsr_sequence():
    values = [1]
    for _ in range(3):
        values.append(m.lfsr_next(values[-1]))
    assert values == [1, 3, 6, 13]
    assert m.lfsr_next(0x80000000) == 1


def test_tap_saturation():
    widths = (255, 255, 255, 255)
    high = m.lms_update(taps(511, 511, 511, 511, 511, 511), widths, 1, -128, 0, 0, 0)
    low = m.lms_update(taps(-512, -512, -512, -512, -512, -512), widths, 1, 127, 0, 0, 0)
    assert set(high) == {511} and set(low) == {-512}


@pytest.mark.parametrize("error, x, shift", [(-1, 1, 8), (37, 255, 18), (-90, 1, 6)])
def test_dither_is_unbiased(error, x, shift):
    dither, total, trials = 1, 0, 1 << 16
    for _ in range(trials):
        total += m.lms_delta(error, x, shift, dither)
        dither = m.lfsr_next(dither)
    exact = error * x / (1 << shift)
    assert abs(total / trials - exact) < 0.01
    assert m.lms_delta(error, x, shift, 0) != pytest.approx(exact, abs=0.01)


@pytest.mark.parametrize("clamp, corrected, error, skip", [
    (1, 0, 5, True), (1, 0, -5, False), (1, 0, 0, False), (1, 1023, -5, True), (1, 1023, 5, False),
    (0, 0, 5, False), (0, 1023, -5, False)])
def test_skip_rule(clamp, corrected, error, skip):
    assert m.lms_skip(clamp, corrected, error) == skip


def test_tap_and_record_packing():
    words = m.pack_taps(taps(-1, 0, 511, -512, 1, -2))
    assert words == (0x1FF003FF, 0x3FE00600)
    assert m.unpack_taps(*words) == taps(-1, 0, 511, -512, 1, -2)
    record = m.pack_record((1, 2, 3, 4), 1, 0x7F, 0xF, 1023, 1, -1)
    assert record == 0xFFFFFFFF04030201
    assert m.unpack_record(record).error == -1


def test_lms_run_skips_and_writes_error():
    ring = {0: m.pack_record((255,) * 4, 1, 3, 7, 0, 1), 1: m.pack_record((255,) * 4, 1, 3, 7, 500, 0)}
    start = {(7, 3): taps(tb=-300)}
    run = m.run_lms(ring, start, [(0, 20), (1, -128)], 0x0812, 0x0703)
    assert (run.applied, run.skipped, run.lms_count) == (1, 1, 0x00010001)
    assert run.taps[7, 3].tb == -300 + 1 and run.ring[0] >> 55 == 0x100 | 20
    assert run.dither == 6


# ERROR LIMIT

@pytest.mark.parametrize("limit, error, skip", [
    (0, 127, False), (0, -128, False), (20, 20, False), (20, -20, False), (20, 21, True), (20, -21, True),
    (20, 0, False), (1, 1, False), (1, -2, True), (127, 127, False), (127, -127, False), (127, -128, True),
    (1, -128, True)])
def test_limit_rule(limit, error, skip):
    assert m.lms_skip(0, 500, error, limit) == skip


@pytest.mark.parametrize("corrected, error, skip", [
    (0, 30, True), (0, -30, True), (0, 5, True), (0, -5, False), (1023, -30, True), (1023, 30, True),
    (1023, -5, True), (1023, 5, False), (1023, -128, True)])
def test_clamp_and_limit(corrected, error, skip):
    assert m.lms_skip(1, corrected, error, 20) == skip


def test_capture_skipped_by_both_rules_counts_once():
    ring = {0: m.pack_record((255,) * 4, 1, 3, 7, 0, 1), 1: m.pack_record((255,) * 4, 1, 3, 7, 500, 0)}
    start = {(7, 3): taps(tb=-300)}
    captures = [(0, 30), (0, -30), (0, 5), (1, 21), (1, 20), (1, -128)]
    run = m.run_lms(ring, start, captures, 0x0012, 0x0703, err_limit=20)
    assert (run.applied, run.skipped) == (1, 5)
    assert run.ring[1] >> 55 == 0x100 | 0x80 and run.ring[0] >> 55 == 0x100 | 5
    assert run.taps[7, 3] == taps(tl=-20, tb=-320)


def test_skipped_captures_advance_the_dither():
    ring = {0: m.pack_record((200, 180, 160, 140), 1, 3, 7, 500, 0)}
    start = {(7, 3): taps(t0=10, tb=-20)}
    captures = [(0, 50)] * 5
    run = m.run_lms(ring, start, captures, 0x0612, 0x0703, err_limit=[1, 1, 1, 1, 0])
    assert (run.applied, run.skipped) == (1, 4)
    dither = 1
    for _ in range(4):
        dither = m.lfsr_next(dither)
    alone = m.run_lms(ring, start, captures[:1], 0x0612, 0x0703, dither)
    assert run.taps == alone.taps and run.dither == alone.dither
    assert m.run_lms(ring, start, captures[:1], 0x0612, 0x0703).taps != run.taps


def test_limit_off_is_release_one():
    ring = {0: m.pack_record((255,) * 4, 1, 3, 7, 1023, 1), 1: m.pack_record((90, 80, 70, 60), 0, 3, 7, 400, 0)}
    start = {(7, 3): taps(4, -3, 2, 1, 30, 100)}
    captures = [(0, -128), (1, 127), (1, -128), (0, 127), (1, 3)]
    assert m.run_lms(ring, start, captures, 0x0612, 0x0703, err_limit=0) == \
        m.run_lms(ring, start, captures, 0x0612, 0x0703)


# CLOSED LOOP AT THE LONGEST LAG

LAG_UPDATES = 41


def closed_loop(step_width, step_bias, target, level, updates=4000):
    # Every width at 255, the case of highest loop gain. The error that reaches update k was measured on an edge
    # corrected with the taps of update k - LAG_UPDATES.
    widths, code = (255,) * 4, 500
    history = [taps()]
    dither, errors = 1, []
    for k in range(updates):
        used = history[max(0, k - LAG_UPDATES)]
        edge = m.correct(m.IDLE_GAP, 0, widths[1:], code, level, used)
        error = max(-128, min(127, edge.corrected - (code + target)))
        errors.append(error)
        history.append(m.lms_update(history[-1], edge.widths, level, error, step_width, step_bias, dither))
        dither = m.lfsr_next(dither)
    return max(abs(e) for e in errors[-500:])


@pytest.mark.parametrize("step_width, step_bias", [(18, 6), (18, 7), (20, 6), (20, 7)])
@pytest.mark.parametrize("target", [-60, 7, 40, 90])
def test_allowed_steps_converge(step_width, step_bias, target):
    assert closed_loop(step_width, step_bias, target, 1) <= 1
    assert closed_loop(step_width, step_bias, target, 0) <= 1


@pytest.mark.parametrize("step_width, step_bias", [(16, 6), (17, 6), (18, 4)])
def test_steps_outside_the_range_oscillate(step_width, step_bias):
    assert closed_loop(step_width, step_bias, 40, 1) > 20
