import random

import pytest

import epd_model as m
import loop_sweep as sweep
from loop_sweep import Loop

PIN, TSET = 6, 40
WIDE = 1 << m.WIDE_BAND_BIT
WIDTHS = (120, 200, 255, 90)


def ring_of(corrected=500, clamp=0, level=1):
    return {0: m.pack_record(WIDTHS, level, TSET, PIN, corrected, clamp)}


def start_taps():
    return {(PIN, TSET): m.Taps(10, -20, 30, -40, 5, -7)}


def update(error, err_limit, corrected=500, clamp=0, release="1.3.1"):
    # both steps at 0, so the used error moves tb by exactly its own value
    return m.run_lms(ring_of(corrected, clamp), start_taps(), [(0, error)], 0x0000, 1 | PIN << 8, 1, err_limit,
                     release)


# USED ERROR

ERRORS = range(-3, 4)
USED = {
    (1, 0): (-3, -2, 0, 0, 0, 2, 3),
    (1, 1): (-1, -1, 0, 0, 0, 1, 1),
    (1, 2): (-2, -2, 0, 0, 0, 2, 2),
    (1, 3): (-3, -2, 0, 0, 0, 2, 3),
    (2, 0): (-3, 0, 0, 0, 0, 0, 3),
    (2, 1): (-1, 0, 0, 0, 0, 0, 1),
    (2, 2): (-2, 0, 0, 0, 0, 0, 2),
    (2, 3): (-3, 0, 0, 0, 0, 0, 3),
}


@pytest.mark.parametrize("band, limit", USED)
def test_used_error(band, limit):
    assert tuple(m.used_error(error, limit, band) for error in ERRORS) == USED[band, limit]


@pytest.mark.parametrize("band, limit", USED)
def test_update_uses_the_band_of_bit_8(band, limit):
    err_limit = limit | (WIDE if band == m.WIDE_BAND else 0)
    for error, used in zip(ERRORS, USED[band, limit]):
        run = update(error, err_limit)
        assert run.taps[PIN, TSET].tb == start_taps()[PIN, TSET].tb - used, error
        assert (run.applied, run.skipped) == (1, 0)


def test_limit_fields():
    assert m.limit_fields(0x17F) == (127, m.WIDE_BAND)
    assert m.limit_fields(0x07F) == (127, m.DEAD_BAND)
    assert m.limit_fields(0x100) == (0, m.WIDE_BAND)
    assert m.limit_fields(0x105, "1.2") == (5, m.DEAD_BAND)


# ERRORS OF TWO CODES

@pytest.mark.parametrize("limit", [1, 2])
@pytest.mark.parametrize("error", [-2, 2])
def test_two_codes_in_the_wide_band(error, limit):
    run = update(error, WIDE | limit)
    assert run.taps == start_taps()
    assert (run.applied, run.skipped) == (1, 0)
    assert m.unpack_record(run.ring[0]).error == error


@pytest.mark.parametrize("error", [-2, 2])
def test_two_codes_at_limit_1_without_the_band(error):
    run = update(error, 1)
    sign = 1 if error > 0 else -1
    taps = start_taps()[PIN, TSET]
    expected = m.Taps(*(t - sign * x for t, x in zip(taps, (*WIDTHS, 1, 1))))
    assert run.taps[PIN, TSET] == expected
    assert (run.applied, run.skipped) == (1, 0)


@pytest.mark.parametrize("err_limit", [0, 3, WIDE, WIDE | 3])
def test_clamp_rule_skips_in_both_bands(err_limit):
    low = update(2, err_limit, corrected=0, clamp=1)
    high = update(-2, err_limit, corrected=m.CODE_MAX, clamp=1)
    for run in low, high:
        assert run.taps == start_taps()
        assert (run.applied, run.skipped) == (0, 1)


# RELEASE 1.2 BIT FOR BIT

def test_bit_8_clear_is_release_12():
    rng = random.Random(1311)
    ring = {tag: m.pack_record(tuple(rng.randrange(256) for _ in range(4)), rng.randrange(2), TSET, PIN,
                               rng.choice([0, m.CODE_MAX, rng.randrange(1024)]), rng.randrange(2))
            for tag in range(64)}
    captures = [(rng.randrange(64), rng.randint(-128, 127) if rng.random() < 0.5 else rng.randint(-4, 4))
                for _ in range(400)]
    limits = [rng.choice([0, 1, 2, 3, 9, 127]) for _ in captures]
    taps = {(PIN, TSET): m.Taps(*(rng.randint(-100, 100) for _ in range(6)))}
    old = m.run_lms(ring, taps, captures, 0x0612, 1 | PIN << 8, 1, limits, "1.2")
    new = m.run_lms(ring, taps, captures, 0x0612, 1 | PIN << 8, 1, limits, "1.3.1")
    wide = m.run_lms(ring, taps, captures, 0x0612, 1 | PIN << 8, 1, [limit | WIDE for limit in limits], "1.3.1")
    assert new == old
    assert wide.taps != old.taps and wide.applied == old.applied and wide.ring == old.ring


# CLOSED LOOP

# widths 255 and no noise, at rest with every later error at +2
AT_TWO = (18, 6, -51, 0)


def test_wide_loop_at_rest_at_two_codes_is_settled():
    loop = Loop([AT_TWO], "1.3.1-wide")
    loop.run(10**4, until_lasting=True)
    assert loop.lasting()[0]
    assert loop.value[0, 0] - sweep.CODE - loop.target[0] == 2
    assert loop.settled_at[0] >= 0 and loop.steady_at[0] >= 0
    assert loop.worst[0] == loop.worst_steady[0] == m.WIDE_BAND


def test_wide_loop_at_two_codes_gets_its_limit_at_the_settle():
    result = sweep.limit_run("1.3.1-wide", "255", "none", [1, 2, 3], 2000, [AT_TWO], write_by=5000)
    assert result["unsettled"] == 0 and result["settled_at"][0] >= 0
    assert not any(result["frozen"][0]) and all(result["lasting"][0])


@pytest.mark.parametrize("widths", sweep.WIDTH_MODES)
def test_wide_band_no_limit_freezes(widths):
    cases = [(18, 6, 40, 1), (20, 7, -60, 0), (19, 6, -120, 1), (18, 7, -51, 0)]
    result = sweep.limit_run("1.3.1-wide", widths, "01", sweep.LIMITS, 5000, cases, write_by=5000)
    assert not any(any(row) for row in result["frozen"])
    assert result["over"] == result["over_applied"]
    if widths == "255":
        assert result["unsettled"] == 0 and all(all(row) for row in result["lasting"])
