# =============================================================================
# test_covariance_range.py   Covariance range at short memories
# =============================================================================
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import capture, rls, system

# Calibration case at SYM_STEP 0x2A00 with FORGET_SHIFT 2. Entry 0 takes four
# 64-word occurrences from position 0, entry 1 one 32-word LAST field, all on
# whole symbols. Without the growth hold, seed 74 takes Pn of sub-stream 4 to
# the limit of Q10.22 within the first estimate, its d runs to -8 and T comes
# out at -0.18 sample.
SF_BEATS = 60000
SYM_STEP = 0x2A00
FORGET_SHIFT = 2
EST_MACS = 2
LEVEL = 0.45
COMMON_DELAY = 0.34
SEED = 74
ESTIMATES = 3

COV_HIGH = (1 << 31) - 1
COV_LOW = -(1 << 31)

# At a memory of five updates every estimate is noisy, the first most
TIMING_TOLERANCE = 0.005
DELAY_TOLERANCE = 0.005
GAIN_TOLERANCE = 0.002
OFFSET_TOLERANCE = 1.0


def field_table():
    entries = [capture.FieldEntry(enable=True, start=0, words=64, stride=1, repeat=4, spacing=12672,
                                  sym_base=0, store=0, sym_incr=62),
               capture.FieldEntry(enable=True, start=50816, words=32, stride=1, last=True,
                                  sym_base=290, store=1)]
    return entries + [capture.FieldEntry() for _ in range(6)]


def channels(seed):
    rng = random.Random(seed)
    skews = [rng.uniform(-0.03, 0.03) for _ in range(16)]
    mean = sum(skews) / 16
    return [system.Channel(amplitude=LEVEL * (1 + rng.uniform(-0.03, 0.03)), phase=0.3,
                           offset=rng.uniform(-0.004, 0.004), delay=COMMON_DELAY + v - mean)
            for v in skews]


class Shifted:
    def __init__(self, waveform, offset):
        self.waveform = waveform
        self.offset = offset

    def value(self, sample_time):
        return self.waveform.value(sample_time + self.offset)


def field_beats(waveform, chans, table, seed):
    # Capture reads only the field beats, so the rest stay at zero to save time
    data = [0] * SF_BEATS
    for entry in table:
        if not entry.enable:
            continue
        for k in range(entry.repeat):
            start = entry.start + k * entry.spacing
            data[start:start + entry.words] = system.superframe_beats(
                Shifted(waveform, 2 * start), chans, entry.words, 0.5, seed + start, first_beat=start)
    return data


def test_short_memory_keeps_covariance_in_range(monkeypatch):
    table = field_table()
    chans = channels(SEED)
    waveform = system.Waveform.random(SF_BEATS * 2 * SYM_STEP // 65536 + 64, SYM_STEP, SEED)
    data = field_beats(waveform, chans, table, SEED + 1)
    stores = system.store_for_fields(waveform, table, SF_BEATS)
    pulse_rows, deriv_rows = system.pulse_tables(SYM_STEP)
    count = SF_BEATS * (ESTIMATES + 1)
    strobe = [1 if t == 0 else 0 for t in range(count)]
    config = system.SystemConfig(capture.CaptureConfig(True, SF_BEATS - 1, 0, table), SYM_STEP,
                                 FORGET_SHIFT, EST_MACS)

    # Covariance terms as written
    terms = [0, 0]
    original = rls.update

    def watched(*args, **kwargs):
        state = original(*args, **kwargs)
        terms[0] = max(terms[0], *state.cov)
        terms[1] = min(terms[1], *state.cov)
        return state

    monkeypatch.setattr(rls, "update", watched)
    result = system.run_system(config, [1] * count, data * (ESTIMATES + 1), strobe, stores,
                               pulse_rows, deriv_rows)
    assert len(result.sets) == ESTIMATES

    timing, ideal = system.ideal_coefficients(chans)
    phases = [st.timing_phase / 65536.0 for st in result.sets]
    last = result.sets[-1].coefs
    delay_error = max(abs(last.delay[s] / 65536.0 - ideal[s][2]) for s in range(16))
    gain_error = max(abs(last.gain[s] / 16384.0 - ideal[s][0]) for s in range(16))
    offset_error = max(abs(last.offset[s] / 16.0 - ideal[s][1]) for s in range(16))
    print("mean delay %.4f  T %s" % (timing, " ".join("%.4f" % t for t in phases)))
    print("Pn from %.1f to %.1f" % (terms[1] / 2.0 ** 22, terms[0] / 2.0 ** 22))
    print("lane delay %.4f  gain %.4f  offset %.2f LSB" % (delay_error, gain_error, offset_error))

    for t in phases:
        assert abs(t - timing) <= TIMING_TOLERANCE
    assert COV_LOW < terms[1] and terms[0] < COV_HIGH
    assert delay_error <= DELAY_TOLERANCE
    assert gain_error <= GAIN_TOLERANCE
    assert offset_error <= OFFSET_TOLERANCE
