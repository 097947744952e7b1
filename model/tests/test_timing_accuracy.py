# =============================================================================
# test_timing_accuracy.py   Settled timing phase and lane delays
# =============================================================================
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import capture, system

# Superframe of SF_LEN 59999 with one strobe. Entry 0 takes four 64-word
# occurrences from position 0, entry 1 one 32-word LAST field, so every
# estimate has 1,152 updates. Fields start on whole symbols. At SYM_STEP
# 0x4000 the spacing is 12,700 beats, at other rates the nearest multiple of
# 128 beats.
SF_BEATS = 60000
AMPLITUDE = 0.4
NOISE = 0.5
FORGET_SHIFT = 6
EST_MACS = 2

# Half a table row is 1/128 symbol, 0.031 sample at 0x4000 and 0.048 at
# 0x2A00. With the residual in the error term the cases below come within
# 0.0017 sample of the channel where they are checked, noise included, so
# 0.002 sample catches an error of a fraction of a row.
TOLERANCE = 0.002


def layout(step):
    spacing, last_start = (12700, 50800) if step == 0x4000 else (12672, 50688)

    def symbol(beat):
        assert (2 * beat * step) % 65536 == 0
        return 2 * beat * step // 65536

    entries = [capture.FieldEntry(enable=True, start=0, words=64, stride=1, repeat=4, spacing=spacing,
                                  sym_base=0, store=0, sym_incr=symbol(spacing)),
               capture.FieldEntry(enable=True, start=last_start, words=32, stride=1, last=True,
                                  sym_base=symbol(last_start) % 4096, store=1)]
    return entries + [capture.FieldEntry() for _ in range(6)]


def run(step, delays, estimates, seed=3):
    """Sets of the chain after each estimate. The first superframe only arms
    the field table, so estimates + 1 superframes are streamed."""
    table = layout(step)
    chans = [system.Channel(amplitude=AMPLITUDE, delay=d) for d in delays]
    waveform = system.Waveform.random(SF_BEATS * 2 * step // 65536 + 64, step, seed)
    data = system.superframe_beats(waveform, chans, SF_BEATS, NOISE, seed + 1)
    stores = system.store_for_fields(waveform, table, SF_BEATS)
    pulse_rows, deriv_rows = system.pulse_tables(step)
    count = SF_BEATS * (estimates + 1)
    strobe = [1 if t == 0 else 0 for t in range(count)]
    config = system.SystemConfig(capture.CaptureConfig(True, SF_BEATS - 1, 0, table), step,
                                 FORGET_SHIFT, EST_MACS)
    result = system.run_system(config, [1] * count, data * (estimates + 1), strobe, stores,
                               pulse_rows, deriv_rows)
    assert len(result.sets) == estimates
    return result.sets


def spread_delays(seed, common, skew):
    """Delays with a mean of exactly common and skews of up to about skew."""
    rng = random.Random(seed)
    offsets = [rng.uniform(-skew, skew) for _ in range(16)]
    mean = sum(offsets) / 16
    return [common + v - mean for v in offsets]


def timing_phases(sets):
    return [st.timing_phase / 65536.0 for st in sets]


def lane_delays(st):
    return [d / 65536.0 for d in st.coefs.delay]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def test_common_delay_settles_without_limit_cycle():
    delays = [0.40] * 16
    sets = run(0x4000, delays, 8)
    phases = timing_phases(sets)
    print("T", " ".join("%.4f" % t for t in phases))
    for t in phases[5:]:
        assert abs(t - 0.40) <= TOLERANCE

    # Each lane adds the noise of its own d to the approach of T, so the lanes
    # are held from the seventh estimate on.
    for st in sets[6:]:
        assert max(abs(d - 0.40) for d in lane_delays(st)) <= TOLERANCE


def test_small_common_delay_does_not_walk():
    delays = spread_delays(21, -0.0066, 0.05)
    sets = run(0x4000, delays, 8)
    phases = timing_phases(sets)
    print("T", " ".join("%.4f" % t for t in phases))
    for t in phases[5:]:
        assert abs(t + 0.0066) <= TOLERANCE
    assert abs(phases[-1] - phases[5]) <= TOLERANCE


@pytest.mark.parametrize("step, common", [(0x2A00, 0.13), (0x3300, 0.38)])
def test_skews_at_rates_of_fractional_rows(step, common):
    delays = spread_delays(step, common, 0.03)
    sets = run(step, delays, 6)
    final = sets[-1]
    t = final.timing_phase / 65536.0
    skews = [d - t for d in lane_delays(final)]
    truth = [d - common for d in delays]
    print("skew", " ".join("%.4f/%.4f" % pair for pair in zip(skews, truth)))
    assert max(abs(skews[s] - truth[s]) for s in range(16)) <= TOLERANCE
