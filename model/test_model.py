"""Tests of the Cowberry-EMIP reference model itself."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import copy
from fractions import Fraction

import numpy as np
import pytest

import emip_model as emip


def half_up(value):
    return int(value + Fraction(1, 2)) if value >= 0 else -int(-value + Fraction(1, 2))


def regressor(taps):
    """Regressor (2, 32) from {index: (re, im)}."""
    u = np.zeros((2, emip.TAPS_TOTAL), np.int64)
    for j, (re, im) in taps.items():
        u[:, j] = re, im
    return u


# Constant tables
def test_lambda_and_seed_tables():
    for m in range(16):
        assert emip.LAMBDA[m] == half_up(Fraction(2**30 * 2**m, 2**m + 1))
    for s in range(64):
        assert emip.SEED[s] == half_up(Fraction(2**31 * 128, 129 + 2 * s))
    assert emip.LAMBDA[0] == 1 << 29
    assert emip.LAMBDA[10] == 1072694271
    assert emip.SEED[0] == 2130836488
    assert emip.SEED[63] == 1077952576


def test_symmetric_saturation():
    values = np.array([-(2**40), -(2**31), -(2**31) + 1, 0, 2**31 - 1, 2**31, 2**40])
    assert list(emip.sat(32, values)) == [-(2**31 - 1), -(2**31 - 1), -(2**31 - 1), 0, 2**31 - 1, 2**31 - 1, 2**31 - 1]


# Gain reciprocal, worked by hand for alpha = 1.25
def test_reciprocal_by_hand():
    alpha = 5 << 28
    # L = 30, M = alpha << 9 = 687194767360, mantissa 2684354560, seed index 16
    seed = emip.SEED[16]
    assert seed == 1707316192
    p = (2684354560 * seed) >> 32
    y = (seed * (2**31 - p)) >> 30
    assert (p, y) == (1067072620, 1717920640)
    p = (2684354560 * y) >> 32
    y = (y * (2**31 - p)) >> 30
    assert (p, y) == (1073700400, 1717986915)
    assert emip.reciprocal(alpha) == y >> 1 == 858993457
    assert abs(emip.reciprocal(alpha) - Fraction(2**60, alpha)) < 3


@pytest.mark.parametrize("alpha", [1 << 29, (1 << 29) + 12345, 1 << 30, 3 << 29, 1 << 35, (1 << 40) - 1])
def test_reciprocal_accuracy(alpha):
    assert 0 <= Fraction(2**60, alpha) - emip.reciprocal(alpha) < 9


# First step from initialization, worked by hand
def test_first_step_by_hand():
    core = emip.Core()
    u = regressor({0: (16384, 0)})
    d = np.array([[8192, 0, 0, 0], [0, 0, 0, 0]], np.int64)
    staged = core.train(u, d, 10)

    # The level is 0 after initialization, so the dither is 2^0 on element 0, and the seed
    # 0xACE1 has bit 0 set and bit 1 clear: the step trains on u_d[0] = (16383, 1).

    # weights are zero, so xi = d in 24 fraction bits
    assert list(staged.xi[0]) == [4194304, 0, 0, 0]
    assert not staged.xi[1].any()

    # P = (c / lambda) I for antenna 0 (2^26 + 2^16 in the lane, 2^18 + 2^8 stored),
    # while antennas 1 to 3 are silent and keep c
    diagonal = np.where(np.arange(32) % 4 == 0, 262400, 262144)
    assert (staged.p[0] == np.diag(diagonal)).all()
    assert not staged.p[1].any()

    # pi = P u_d, x = u_d^H pi, alpha = x + lambda
    assert staged.pi[0, 0] == (262400 * 16383) >> 9 == 8396287
    assert staged.pi[1, 0] == (262400 * 1) >> 9 == 512
    assert not staged.pi[:, 1:].any()
    assert staged.x == 16383 * 8396287 + 1 * 512
    assert staged.r == emip.reciprocal((staged.x >> 9) + emip.LAMBDA[10]) == 859517441
    assert staged.k[0, 0] == (859517441 * 8396287) >> 30 == 6721126
    assert staged.k[1, 0] == (859517441 * 512) >> 30 == 409
    assert not staged.k[:, 1:].any()

    # the next weight pass applies k xi*
    core.commit(staged)
    core.apply_update()
    assert core.w[0, 0, 0] == (6721126 * 4194304 + 2**23) >> 24 == 1680282
    assert core.w[1, 0, 0] == (409 * 4194304 + 2**23) >> 24 == 102
    assert staged.level == 15
    assert not core.pending


# Regularizing dither
def test_dither_shift_follows_the_level():
    # the specification's table of offsets below the level
    assert [emip.dither_shift(15, m) for m in range(16)] == [12, 12, 12, 11, 13, 12, 12] + [10] * 4 + [11] * 5
    assert [emip.dither_shift(level, 6) for level in range(16)] == [0] * 4 + list(range(1, 13))
    assert [emip.dither_shift(level, 10) for level in range(16)] == [0] * 6 + list(range(1, 11))
    assert [emip.dither_shift(level, 4) for level in range(16)] == [0] * 3 + list(range(1, 14))
    assert emip.dither_shift(0, 0) == 0


def test_regressor_level_by_hand():
    u = np.zeros((2, 32), np.int64)
    assert emip.regressor_level(u) == 0
    u[0, 3] = 1
    assert emip.regressor_level(u) == 1
    u[1, 30] = -1              # magnitude 0
    assert emip.regressor_level(u) == 1
    u[1, 30] = -2              # magnitude 1
    u[0, 9] = 256
    assert emip.regressor_level(u) == 9
    u[1, 0] = -32768           # magnitude 32767
    assert emip.regressor_level(u) == 15


def test_level_follows_completed_steps():
    rng = np.random.default_rng(3)
    core = emip.Core()
    assert core.level == 0
    u = rng.integers(-3000, 3000, (2, 32))
    d = rng.integers(-3000, 3000, (2, 4))
    core.train(u, d, 6)
    assert core.level == 0
    core.commit(core.train(u, d, 6))
    assert core.level == emip.regressor_level(u) == 12
    core.initialize(1 << 18)
    assert core.level == 0


def test_dither_lfsr_by_hand():
    # feedback of bits 0, 2, 3 and 5 into bit 15
    words = [emip.DITHER_SEED]
    for _ in range(4):
        words.append(emip.dither_next(words[-1]))
    assert words == [0xACE1, 0x5670, 0xAB38, 0x559C, 0x2ACE]

    lfsr, period = emip.dither_next(emip.DITHER_SEED), 1
    while lfsr != emip.DITHER_SEED:
        lfsr, period = emip.dither_next(lfsr), period + 1
    assert period == 2**16 - 1


def test_dither_saturates_symmetrically():
    core = emip.Core()
    u = regressor({0: (-30000, 30000), 1: (500, -500)})
    # seed bits 0 and 1 give -2^12 to the real part and +2^12 to the imaginary part
    core.level = 15
    ud = core.dither(u, 0)
    assert list(ud[:, 0]) == [-32767, 32767]
    assert (ud[:, 1:] == u[:, 1:]).all()


def test_dither_walks_the_elements_on_completed_steps():
    rng = np.random.default_rng(8)
    core = emip.Core()
    lfsr = emip.DITHER_SEED
    for step in range(70):
        u = rng.integers(-6000, 6000, (2, 32))
        d = rng.integers(-6000, 6000, (2, 4))
        m = 6 + step % 4
        amplitude = 1 << emip.dither_shift(core.level, m)
        j = step % 32
        moved = core.dither(u, m) - u
        assert list(np.flatnonzero(moved.any(axis=0))) == [j]
        assert moved[0, j] == (-amplitude if lfsr & 1 else amplitude)
        assert moved[1, j] == (-amplitude if lfsr & 2 else amplitude)

        # a step that is never committed, as an abandoned one, moves neither
        core.train(u, d, m)
        assert (core.dither_index, core.dither_lfsr) == (j, lfsr)
        core.commit(core.train(u, d, m))
        lfsr = emip.dither_next(lfsr)
        assert (core.dither_index, core.dither_lfsr) == ((step + 1) % 32, lfsr)


def test_step_trains_on_the_dithered_regressor():
    core, rng = trained_core()
    u = rng.integers(-4000, 4000, (2, 32))
    d = rng.integers(-4000, 4000, (2, 4))
    ud = core.dither(u, 6)
    undithered = copy.deepcopy(core)
    undithered.dither = lambda u, m: u
    staged = core.train(u, d, 6)
    again = undithered.train(ud, d, 6)
    for name in ("xi", "p", "pi", "k"):
        assert (getattr(staged, name) == getattr(again, name)).all(), name
    assert (staged.x, staged.r, staged.hold) == (again.x, again.r, again.hold)


def test_prediction_uses_the_plain_regressor():
    core, rng = trained_core()
    core.apply_update()
    u = rng.integers(-4000, 4000, (2, 32))
    d = rng.integers(-4000, 4000, (2, 4))

    # d - w^H u in 24 fraction bits, rounded half up
    wanted = np.zeros((2, 4), np.int64)
    u_re, u_im = u.tolist()
    for coil in range(4):
        w_re, w_im = core.w[0, coil].tolist(), core.w[1, coil].tolist()
        re = (int(d[0, coil]) << 24) - sum(a * x + b * y for a, b, x, y in zip(w_re, w_im, u_re, u_im))
        im = (int(d[1, coil]) << 24) - sum(a * y - b * x for a, b, x, y in zip(w_re, w_im, u_re, u_im))
        wanted[:, coil] = (re + 2**23) >> 24, (im + 2**23) >> 24
    assert np.abs(wanted).max() < 32767

    for j in range(32):
        core.dither_index = j
        assert (core.predict(u, d) == wanted).all()
        assert not (core.predict(core.dither(u, 6), d) == wanted).all()


# Write-back of revision A and B
def test_write_back_truncates_or_jams():
    v = np.array([0x100, 0x0FF, 0x200, 0x201, 0x2FF, -1, -256, -257, -512, -511], np.int64)
    assert list(emip.Core(jam=False).write_back(v)) == [1, 0, 2, 2, 2, -1, -1, -2, -2, -2]
    assert list(emip.Core(jam=True).write_back(v)) == [1, 1, 2, 3, 3, -1, -1, -1, -2, -1]


# Hermitian read
def trained_core(steps=40, seed=1):
    rng = np.random.default_rng(seed)
    core = emip.Core()
    for _ in range(steps):
        core.commit(core.train(rng.integers(-4000, 4000, (2, 32)), rng.integers(-4000, 4000, (2, 4)), 10))
    return core, rng


def test_sweep_reads_only_the_upper_triangle():
    core, rng = trained_core()
    u = rng.integers(-4000, 4000, (2, 32))
    reference = core.sweep(u, 10)
    lower = ~np.triu(np.ones((32, 32), bool))
    core.p[:, lower] = rng.integers(-(2**23), 2**23, (2, int(lower.sum())))
    core.p[1][np.diag_indices(32)] = 12345
    again = core.sweep(u, 10)
    assert (again[0] == reference[0]).all() and (again[1] == reference[1]).all()
    assert not again[0][1].diagonal().any()


def test_read_matrix_is_hermitian():
    core, _ = trained_core()
    p = core.read_matrix()
    assert (p[0] == p[0].T).all() and (p[1] == -p[1].T).all()


# Silent antenna, matrix scale and forgetting hold
def test_silent_antenna_keeps_its_elements():
    rng = np.random.default_rng(3)
    core = emip.Core()
    quiet = [j for j in range(32) if j % 4 == 2]
    for step in range(1, 80):
        u = rng.integers(-6000, 6000, (2, 32))
        u[:, quiet] = 0
        # keep the dither on antenna 0, since on antenna 2 it would wake the antenna
        core.dither_index = 4 * (step % 8)
        core.commit(core.train(u, rng.integers(-6000, 6000, (2, 4)), 4))
        # the true diagonal of the silent antenna stays at c = 1.0 through every halving
        assert (core.p[0].diagonal()[quiet] << core.scale == 1 << 18).all()
        assert not core.hold
    assert core.p.max() < 2**23


def test_dither_wakes_a_silent_antenna():
    rng = np.random.default_rng(3)
    core = emip.Core()
    quiet = [j for j in range(32) if j % 4 == 2]
    diagonals = []
    for step in range(3):
        u = rng.integers(-6000, 6000, (2, 32))
        u[:, quiet] = 0
        staged = core.train(u, rng.integers(-6000, 6000, (2, 4)), 4)
        core.commit(staged)
        diagonals.append(set(staged.p[0].diagonal()[quiet].tolist()))

    # the third step dithers element 2 (tap 0 of antenna 2), so all eight of its taps forget
    assert diagonals == [{1 << 18}, {1 << 18}, {(1 << 18) + (1 << 14)}]
    assert staged.pi[:, 2].all() and not staged.pi[:, quiet[1:]].any()


def test_scale_rises_to_its_top_then_holds():
    rng = np.random.default_rng(4)
    core = emip.Core()
    scales = []
    holds = 0
    for step in range(1, 40):
        # antenna 2 holds +1 LSB, so seven of its directions get no information
        u = rng.integers(-6000, 6000, (2, 32))
        u[0, 2::4] = 1
        u[1, 2::4] = 0
        staged = core.train(u, rng.integers(-6000, 6000, (2, 4)), 0)
        core.commit(staged)
        scales.append(core.scale)
        holds += staged.hold
        assert core.p.max() < 2**23
    # From c = 1 the diagonal reaches 16 in five doublings, then the scale counts up
    # once a step to its top of m + 4, and the forgetting holds from there on.
    assert scales[:8] == [0, 0, 0, 0, 1, 2, 3, 4]
    assert max(scales) == emip.scale_top(0) == 4
    assert holds > 20


def test_halving_keeps_the_true_matrix():
    rng = np.random.default_rng(5)
    plain = emip.Core()
    for step in range(3):
        plain.commit(plain.train(rng.integers(-6000, 6000, (2, 32)), rng.integers(-6000, 6000, (2, 4)), 10))
    halved = emip.Core()
    halved.p, halved.pi, halved.k = plain.p.copy(), plain.pi.copy(), plain.k.copy()
    halved.halve, halved.scale = True, 1
    u = rng.integers(-6000, 6000, (2, 32))

    # a halving sweep stores half the matrix and returns the same pi, to rounding
    p_plain, pi_plain, _, _ = plain.sweep(u, 10)
    p_halved, pi_halved, _, _ = halved.sweep(u, 10)
    assert np.abs(p_halved * 2 - p_plain).max() <= 2
    assert np.abs(pi_halved - pi_plain).max() <= 1 << 12


def test_tracking_follows_float64_rls():
    import precision
    model_db, float_db, scale, hold_steps = precision.floor_run(-50.0, 6, True)
    assert model_db > float_db - 1.0
    assert hold_steps == 0 and scale < emip.scale_top(6)


# Deferred update rule on the engine
SPACING = 685


class Events:
    def __init__(self):
        self.rows = []
        self.last = 0
        self.rng = np.random.default_rng(7)

    def sample(self, cycle, kind):
        re = self.rng.integers(-3000, 3000, 8)
        im = self.rng.integers(-3000, 3000, 8)
        control = emip.sample_control(0, kind == "noise", kind == "echo")
        self.rows.append((cycle - self.last, emip.SAMPLE, control, emip.pack_channels(re, im)))
        self.last = cycle

    def window(self, cycle, kinds):
        for kind in kinds:
            self.sample(cycle, kind)
            cycle += SPACING
        return cycle

    def write(self, cycle, address, data):
        self.rows.append((cycle - self.last, emip.REG_WRITE, 0, emip.register_payload(address, data)))
        self.last = cycle

    def read(self, cycle, address):
        self.rows.append((cycle - self.last, emip.REG_READ, 0, emip.register_payload(address, 0, ~0)))
        self.last = cycle
        return len(self.rows) - 1

    def run(self, end, revision="A"):
        self.rows.append((end - self.last, emip.END, 0, 2000))
        return emip.run(self.rows, revision=revision)


def activity(result, text):
    return [cycle for cycle, entry in result.log if entry == text]


def test_gap_after_the_window_applies_the_update():
    events = Events()
    t = events.window(100, ["noise"] * 11)
    pending = events.read(t - 100, emip.STATUS)
    t = events.window(t, ["gap"])
    cleared = events.read(t - SPACING + 300, emip.STATUS)
    result = events.run(t)
    assert result.reads[pending] & emip.PENDING
    assert not result.reads[cleared] & emip.PENDING
    assert activity(result, "update") == [t - SPACING + emip.TIMING.accept]


def test_gap_during_the_step_runs_the_update_at_completion():
    events = Events()
    t = events.window(100, ["noise"] * 8)
    t = events.window(t, ["gap"])
    result = events.run(t + 1000)
    assert activity(result, "accepted gap during a step")
    assert activity(result, "update") == [activity(result, "complete")[-1] + 1]


def test_noise_latest_keeps_the_update_pending():
    events = Events()
    t = events.window(100, ["noise"] * 11)
    status = events.read(t + 2000, emip.STATUS)
    result = events.run(t + 2100)
    assert result.reads[status] & emip.PENDING
    assert not activity(result, "update")


def test_echo_after_a_completed_step_is_one_update_behind():
    events = Events()
    t = events.window(100, ["noise"] * 10)
    before = emip.Emip()
    before.run(events.rows + [(1500, emip.END, 0, 0)])
    events.sample(t + SPACING, "echo")
    result = events.run(t + 2000)
    assert activity(result, "predict")[0] < activity(result, "update")[0]

    echo = emip.Sample.from_event(*events.rows[-2][2:])
    u = before._regressor(echo)
    d = np.stack((echo.re[:4], echo.im[:4]))
    cleaned = result.outputs[0][1]
    assert (cleaned == before.core.predict(u, d)).all()
    before.core.apply_update()
    assert not (cleaned == before.core.predict(u, d)).all()


def test_echo_during_the_sweep_abandons_the_step():
    events = Events()
    t = events.window(100, ["noise"] * 8)
    events.sample(t - SPACING + 600, "echo")
    abandoned = events.read(t + 1000, emip.ABANDON_COUNT)
    steps = events.read(t + 1100, emip.STEP_COUNT)
    result = events.run(t + 1200)
    assert result.reads[abandoned] == 1 and result.reads[steps] == 0
    assert len(result.outputs) == 1


# Dither state on the engine
class DitherLog(emip.Emip):
    def _start_step(self, cycle, u, d):
        self.dither_states.append((self.core.dither_index, self.core.dither_lfsr))
        super()._start_step(cycle, u, d)


def dither_states(events, end):
    engine = DitherLog()
    engine.dither_states = []
    engine.run(events.rows + [(end - events.last, emip.END, 0, 2000)])
    return engine


def lfsr_after(steps):
    lfsr = emip.DITHER_SEED
    for _ in range(steps):
        lfsr = emip.dither_next(lfsr)
    return lfsr


def test_abandoned_step_keeps_the_dither():
    events = Events()
    t = events.window(100, ["noise"] * 8)
    events.sample(t - SPACING + 600, "echo")
    t = events.window(t - SPACING + 600 + SPACING, ["noise"] * 5)
    engine = dither_states(events, t)
    assert activity(engine.result, "abandon by echo")
    assert engine.dither_states == [(0, lfsr_after(0)), (0, lfsr_after(0)), (1, lfsr_after(1)), (2, lfsr_after(2))]
    assert (engine.core.dither_index, engine.core.dither_lfsr) == (3, lfsr_after(3))


def test_restart_and_core_reset_seed_the_dither():
    events = Events()
    t = events.window(100, ["noise"] * 18)
    events.write(t + 100, emip.COMMAND, 1)
    t = events.window(t + 1000, ["noise"] * 12)
    events.rows.append((t + 100 - events.last, emip.CORE_RESET, 0, 9))
    events.last = t + 100
    t = events.window(t + 1000, ["noise"] * 8)
    engine = dither_states(events, t)
    assert activity(engine.result, "init")
    seeded = (0, emip.DITHER_SEED)
    states = engine.dither_states
    assert len(states) == 6 + 3 + 1
    assert states[0] == states[6] == states[9] == seeded
    assert states[5] == (5, lfsr_after(5)) and states[8] == (2, lfsr_after(2))


# Step edges
def step_start():
    events = Events()
    t = events.window(100, ["noise"] * 8)
    return events, t - SPACING + emip.TIMING.accept


def test_echo_in_the_completion_cycle_keeps_the_step():
    events, start = step_start()
    events.sample(start + emip.TIMING.step - emip.TIMING.accept, "echo")
    result = events.run(start + 2000)
    assert activity(result, "complete") == [start + emip.TIMING.step]
    assert not activity(result, "abandon by echo")
    assert activity(result, "update") == [start + emip.TIMING.step + emip.TIMING.predict_locked]


def test_noise_in_the_completion_cycle_starts_no_step():
    events, start = step_start()
    events.sample(start + emip.TIMING.step - emip.TIMING.accept, "noise")
    result = events.run(start + 2000)
    assert activity(result, "step") == [start]
    assert activity(result, "accepted noise during a step") == [start + emip.TIMING.step]


def test_echo_at_the_end_of_the_locked_part():
    for offset, abandoned in ((-1, False), (0, True)):
        events, start = step_start()
        events.sample(start + emip.TIMING.step_locked + offset - emip.TIMING.accept, "echo")
        result = events.run(start + 2000)
        assert bool(activity(result, "abandon by echo")) == abandoned
        assert bool(activity(result, "dropped echo")) != abandoned


def test_restart_in_the_locked_part_waits_for_its_end():
    events, start = step_start()
    events.write(start + 20, emip.COMMAND, 1)
    result = events.run(start + 2000)
    access = start + 20 + emip.TIMING.register_to_core
    assert access < start + emip.TIMING.step_locked
    assert activity(result, "abandon by restart") == [start + emip.TIMING.step_locked]
    assert activity(result, "init") == [start + emip.TIMING.step_locked + emip.TIMING.init_start]


def test_restart_in_the_completion_cycle_keeps_the_step():
    events, start = step_start()
    write = start + emip.TIMING.step - emip.TIMING.register_to_core
    events.write(write, emip.COMMAND, 1)
    result = events.run(start + 2000)
    assert activity(result, "complete") == [start + emip.TIMING.step]
    assert not activity(result, "abandon by restart")
    assert activity(result, "init") == [start + emip.TIMING.step + 1 + emip.TIMING.init_start]


# STATUS.NEGATIVE of revision B
def negative_window(revision):
    events = Events()
    events.write(100, emip.INIT_SCALE, 0xFC0000)
    events.write(200, emip.COMMAND, 1)
    t = events.window(1000, ["noise"] * 8)
    reads = [events.read(t + 1000, emip.STATUS)]
    events.write(t + 1100, emip.COMMAND, 1)
    reads.append(events.read(t + 1500, emip.STATUS))
    events.write(t + 1600, emip.STATUS, emip.NEGATIVE)
    reads.append(events.read(t + 1700, emip.STATUS))
    t = events.window(t + 2000, ["noise"] * 8)
    reads.append(events.read(t + 1000, emip.STATUS))
    events.rows.append((t + 1100 - events.last, emip.CORE_RESET, 0, 9))
    events.last = t + 1100
    reads.append(events.read(t + 1600, emip.STATUS))
    result = events.run(t + 2000, revision)
    return [bool(result.reads[read] & emip.NEGATIVE) for read in reads], result


def test_negative_flag_is_sticky_in_revision_b():
    flags, result = negative_window("B")
    assert flags == [True, True, False, True, False]
    step = activity(result, "step")[0]
    assert activity(result, "negative x")[0] == step + emip.TIMING.dot_sign


def test_revision_a_has_no_negative_flag():
    flags, result = negative_window("A")
    assert not any(flags) and not activity(result, "negative x")
