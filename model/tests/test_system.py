# =============================================================================
# test_system.py   Block-level chain tests
# =============================================================================
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import capture, lanes, refgen, system


SF_BEATS = 16384
EST_MACS = 2


def fields(step):
    def entry(start, words, stride, sym_base, store, last=False):
        return capture.FieldEntry(enable=True, start=start, words=words, stride=stride,
                                  sym_base=sym_base, store=store, last=last)
    table = [entry(200, 16, 1, 16, 0), entry(3000, 16, 3, 16, 1), entry(6000, 8, 5, 600, 1),
             entry(7400, 8, 1, 2048, 0, last=True)]
    return table + [capture.FieldEntry() for _ in range(4)]


def channels(seed, common, phase_deg):
    rng = random.Random(seed)
    return [system.Channel(amplitude=0.45 * (1 + rng.uniform(-0.05, 0.05)), phase=math.radians(phase_deg),
                           offset=rng.uniform(-0.01, 0.01), delay=common + rng.uniform(-0.15, 0.15))
            for _ in range(16)]


def run(step, chans, superframes, forget_shift=2, table=None):
    table = table or fields(step)
    waveform = system.Waveform.random(SF_BEATS * 2 * step // 65536 + 64, step, 5)
    data = system.superframe_beats(waveform, chans, SF_BEATS)
    stores = system.store_for_fields(waveform, table, SF_BEATS)
    pulse_rows, deriv_rows = system.pulse_tables(step)
    count = SF_BEATS * superframes
    strobe = [1 if t % SF_BEATS == 0 else 0 for t in range(count)]
    config = system.SystemConfig(capture.CaptureConfig(True, SF_BEATS - 1, 0, table), step, forget_shift,
                                 EST_MACS)
    return system.run_system(config, [1] * count, data * superframes, strobe, stores,
                             pulse_rows, deriv_rows)


# -----------------------------------------------------------------------------
# Tables and signal
# -----------------------------------------------------------------------------
def test_pulse_row_zero_has_unit_centre_tap():
    pulse_rows, _ = system.pulse_tables(0x4000)
    taps = refgen.row_taps(pulse_rows[0])
    assert taps[7] == system.TAP_ONE
    assert all(abs(t) <= 2 for j, t in enumerate(taps) if j != 7)


def test_reference_matches_signal_at_symbol_centres():
    step = 0x4000
    waveform = system.Waveform.random(200, step, 3)
    table = [capture.FieldEntry(enable=True, start=40, words=8, stride=1, sym_base=16, store=0)]
    stores = system.store_for_fields(waveform, table, 400)
    pulse_rows, deriv_rows = system.pulse_tables(step)
    for u in range(0, 16):
        t_fix = refgen.symbol_position(u, 0, step)
        ri, rq, _, _ = refgen.reference_at(t_fix, 16, stores[0], pulse_rows, deriv_rows)
        si, sq = waveform.value(80 + u)
        assert abs(ri / 4096.0 - si) < 2e-3
        assert abs(rq / 4096.0 - sq) < 2e-3


def test_residual_moves_the_row_to_the_signal_between_rows():
    step = 0x2A00
    timing_phase = 0x06666
    waveform = system.Waveform.random(200, step, 4)
    table = [capture.FieldEntry(enable=True, start=64, words=32, stride=1, sym_base=16, store=0)]
    stores = system.store_for_fields(waveform, table, 400)
    pulse_rows, deriv_rows = system.pulse_tables(step)
    row_error = 0.0
    for u in range(64):
        t_fix = refgen.symbol_position(u, timing_phase, step)
        ri, rq, di, dq = refgen.reference_at(t_fix, 16, stores[0], pulse_rows, deriv_rows)
        residual = refgen.position_residual(t_fix, step) / 65536.0
        si, sq = waveform.value(128 + u + timing_phase / 65536.0)
        assert abs((ri + residual * di) / 4096.0 - si) < 2e-3
        assert abs((rq + residual * dq) / 4096.0 - sq) < 2e-3
        row_error = max(row_error, abs(ri / 4096.0 - si), abs(rq / 4096.0 - sq))
    assert row_error > 2e-3


# -----------------------------------------------------------------------------
# Chain
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("step, common, phase", [(0x4000, 0.2, 20.0), (0x8000, 1.0, 10.0),
                                                 (0x4000, 0.15, 90.0)])
def test_chain_settles_on_the_channel(step, common, phase):
    chans = channels(7, common, phase)
    result = run(step, chans, 7)
    timing, ideal = system.ideal_coefficients(chans)
    last = result.sets[-1]
    final_t = last.timing_phase / 65536.0
    assert abs(final_t - timing) <= 0.005
    for s in range(16):
        skew = last.coefs.delay[s] / 65536.0 - final_t
        assert abs(skew - (ideal[s][2] - timing)) < 0.015
        assert abs(last.coefs.gain[s] / 16384.0 - ideal[s][0]) < 0.015
        assert abs(last.coefs.offset[s] / 16.0 - ideal[s][1]) < 3.0


def test_one_set_per_captured_superframe():
    result = run(0x4000, channels(3, 0.1, 0.0), 4)
    assert len(result.sets) == 3
    assert [s.superframe for s in result.sets] == [1, 2, 3]
    assert result.updates == 3 * 4 * 48


def test_crowded_schedule_is_refused():
    table = fields(0x4000)
    table[3] = capture.FieldEntry(enable=True, start=14000, words=64, stride=1, sym_base=2048,
                                  store=0, last=True)
    with pytest.raises(system.ScheduleError):
        run(0x4000, channels(3, 0.1, 0.0), 3, table=table)


def test_ideal_coefficients_keep_the_common_gain():
    chans = [system.Channel(amplitude=0.4 if s % 2 else 0.5) for s in range(16)]
    _, ideal = system.ideal_coefficients(chans)
    mean = math.sqrt((0.16 + 0.25) / 2)
    assert ideal[0][0] == pytest.approx(mean / 0.5)
    assert ideal[1][0] == pytest.approx(mean / 0.4)
