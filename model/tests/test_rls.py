# =============================================================================
# test_rls.py   Estimator model tests
# =============================================================================
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import rls


def channels(seed, amplitude=0.45, delay_spread=0.1):
    rng = random.Random(seed)
    return [rls.Channel(amplitude * (1 + 0.03 * rng.uniform(-1, 1)),
                        0.3 + 0.02 * rng.uniform(-1, 1),
                        0.004 * rng.uniform(-1, 1),
                        delay_spread * rng.uniform(-1, 1)) for _ in range(16)]


def run_both(chans, samples, forget_shift, p0=16.0, timing_phase=0.0, seed=3, phase=None,
             rows=0, drop_residual=False):
    if phase is not None:
        chans = [rls.Channel(c.amplitude, phase, c.offset, c.delay) for c in chans]
    reference = rls.Reference(samples // 4 + 40, seed)
    records = rls.synthetic_records(chans, reference, samples, timing_phase, 1.0, seed + 1,
                                    rows=rows)
    fixed = rls.initial_states(int(p0 * (1 << rls.COV_F)))
    floating = [rls.float_initial(s, p0) for s in range(16)]
    for sub, y, ri, rq, di, dq, _, residual in records:
        if drop_residual:
            residual = 0
        fixed[sub] = rls.update(fixed[sub], y, ri, rq, di, dq, forget_shift, residual)
        floating[sub] = rls.float_update(floating[sub], y / 2048, ri / 4096, rq / 4096,
                                         di / 4096, dq / 4096, forget_shift, residual / 65536)
    return chans, fixed, floating


def worst(chans, fixed, floating, timing_phase=0.0):
    to_truth = [0.0] * 4
    to_float = [0.0] * 4
    for s in range(16):
        truth = chans[s].theta(s, timing_phase)
        value = rls.params_real(fixed[s])
        for i in range(4):
            to_truth[i] = max(to_truth[i], abs(value[i] - truth[i]))
            to_float[i] = max(to_float[i], abs(value[i] - floating[s].theta[i]))
    return to_truth, to_float


# -----------------------------------------------------------------------------
# Fixed point against floating point
# -----------------------------------------------------------------------------
def test_fixed_point_tracks_float_at_default_shift():
    chans, fixed, floating = run_both(channels(3), 4000, 6)
    to_truth, to_float = worst(chans, fixed, floating)
    print("k=6 truth", ["%.2e" % v for v in to_truth], "float", ["%.2e" % v for v in to_float])
    assert max(to_float) < 5e-5
    assert max(to_truth[:3]) < 1e-3
    assert to_truth[3] < 3e-3


def test_fixed_point_tracks_float_at_long_memory():
    chans, fixed, floating = run_both(channels(5), 12000, 10)
    _, to_float = worst(chans, fixed, floating)
    print("k=10 float", ["%.2e" % v for v in to_float])
    assert max(to_float) < 5e-5


def test_residual_phase_ninety_degrees():
    chans, fixed, floating = run_both(channels(9), 4000, 6, phase=math.pi / 2)
    to_truth, to_float = worst(chans, fixed, floating)
    assert max(to_float) < 5e-5
    assert to_truth[3] < 3e-3


# -----------------------------------------------------------------------------
# Residual of the row in the error term
# -----------------------------------------------------------------------------
def test_error_term_uses_delay_plus_residual():
    # y is the reference moved by d + e_res along r', so the error holds only
    # the rounding of y (half an LSB, 512 in F21) and the floor of r' to F12
    # times d + e_res (up to 120).
    rng = random.Random(21)
    for _ in range(500):
        sub = rng.randrange(16)
        state = rls.initial_state(sub)
        a = rng.uniform(0.3, 0.6)
        state.theta[0 if sub < 8 else 1] = int(a * (1 << rls.THETA_F))
        delay = rng.uniform(-0.2, 0.2)
        state.theta[3] = int(delay * (1 << rls.THETA_F))
        ri, rq = rng.randrange(-5000, 5000), rng.randrange(-5000, 5000)
        di = rng.choice((-1, 1)) * rng.randrange(2000, 4000)
        dq = rng.choice((-1, 1)) * rng.randrange(2000, 4000)
        residual = rng.choice((-1, 1)) * rng.randrange(1300, 2100)
        reference = ri if sub < 8 else rq
        slope = di if sub < 8 else dq
        exact = a * (reference + (delay + residual / 65536) * slope) / 4096
        y = int(math.floor(exact * 2048 + 0.5))
        moved = rls.update(state, y, ri, rq, di, dq, 6, residual)
        assert abs(moved.error) <= 650
        alone = rls.update(state, y, ri, rq, di, dq, 6, 0)
        assert abs(alone.error) > 4 * 650


def test_delay_operand_saturates():
    state = rls.initial_state(0)
    state.theta[3] = (1 << 31) - 1
    top = rls.update(state, 0, 0, 0, 4096, 0, 6, (1 << 17) - 1)
    clipped = rls.update(state, 0, 0, 0, 4096, 0, 6, 0)
    assert top.error == clipped.error
    state.theta[3] = -(1 << 31)
    bottom = rls.update(state, 0, 0, 0, 4096, 0, 6, -(1 << 17))
    clipped = rls.update(state, 0, 0, 0, 4096, 0, 6, 0)
    assert bottom.error == clipped.error


def test_row_reference_with_residual_finds_the_delay():
    # At four samples a symbol and T = 0.4 every sample is 0.4 row from its
    # row, 0.025 sample, which d takes up without the residual.
    late = [rls.Channel(c.amplitude, c.phase, c.offset, c.delay + 0.4) for c in channels(3)]
    chans, fixed, floating = run_both(late, 4000, 6, timing_phase=0.4, rows=64)
    to_truth, to_float = worst(chans, fixed, floating, 0.4)
    print("rows truth", ["%.2e" % v for v in to_truth], "float", ["%.2e" % v for v in to_float])
    assert max(to_float) < 5e-5
    assert to_truth[3] < 3e-3

    chans, fixed, _ = run_both(late, 4000, 6, timing_phase=0.4, rows=64, drop_residual=True)
    to_truth, _ = worst(chans, fixed, floating, 0.4)
    assert to_truth[3] > 0.02


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------
def test_reciprocal_accuracy():
    rng = random.Random(1)
    for _ in range(3000):
        k = rng.randrange(16)
        s_acc = rng.randrange(0, 1 << rng.randrange(1, 42))
        inv = rls.reciprocal(s_acc, k)
        exact = (1 << 22) * (1 << (25 + k)) / ((1 << (25 + k)) + s_acc)
        assert abs(inv - exact) <= max(2.0, exact * 2 ** -13)


def test_reciprocal_negative_input_clamps():
    assert rls.reciprocal(-12345, 6) == rls.reciprocal(0, 6)


# -----------------------------------------------------------------------------
# State layout and adjustment
# -----------------------------------------------------------------------------
def test_initial_words():
    state = rls.initial_state(3)
    assert state.par_words()[0] == 1 << 28
    assert state.cov_words()[0] == rls.P0_DEFAULT
    assert state.cov_words()[2] == rls.P0_DEFAULT
    assert state.cov_words()[3] == rls.P0_DEFAULT << 32
    assert state.cov_words()[4] == rls.P0_DEFAULT << 32
    assert rls.initial_state(11).par_words()[0] == (1 << 28) << 32


def test_adjust_subtracts_from_every_delay():
    states = rls.initial_states()
    states[4].theta[3] = 5 << 16
    rls.adjust_delay(states, 3)
    assert states[4].theta[3] == (5 << 16) - (3 << 12)
    assert states[0].theta[3] == -(3 << 12)


def test_run_returns_each_state():
    records = [(2, 100, 4096, 0, 100, 0, 0), (2, -100, -4096, 0, 100, 0, 1)]
    trace = rls.run(records)
    assert [sub for sub, _ in trace] == [2, 2]
    assert trace[1][1].count == 2
    assert trace[0][1].theta != trace[1][1].theta
