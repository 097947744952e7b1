# =============================================================================
# test_refgen.py   Reference generator model tests
# =============================================================================
import random
import sys
from fractions import Fraction
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model.capture import Descriptor, pack_word
from tical_model.refgen import (buffer_updates, position_residual, reciprocal_step, reference_at,
                                sat_ref, split_position, symbol_position, symbol_window, taps_row)


def symbols_store(symbols):
    words = [0] * 256
    for i, s in enumerate(symbols):
        words[i >> 4] |= (s & 3) << (2 * (i & 15))
    return words


# -----------------------------------------------------------------------------
# Symbol position
# -----------------------------------------------------------------------------
def test_position_matches_exact_arithmetic():
    rng = random.Random(7)
    for _ in range(2000):
        u = rng.randrange(0, 65536)
        t_phase = rng.randrange(-(1 << 17), 1 << 17)
        step = rng.randrange(0, 65536)
        exact = (u + Fraction(t_phase, 1 << 16)) * Fraction(step, 1 << 16)
        rounded = Fraction(floor(exact * 64 + Fraction(1, 2)), 64)
        integer, row = split_position(symbol_position(u, t_phase & 0x3FFFF, step))
        assert integer == floor(rounded) % 4096
        assert row == (rounded - floor(rounded)) * 64


def test_position_examples():
    assert split_position(symbol_position(0, 0, 0x4000)) == (0, 0)
    assert split_position(symbol_position(5, 0, 0x4000)) == (1, 16)
    assert split_position(symbol_position(0, 0x3C000, 0x4000)) == (4095, 60)
    assert split_position(symbol_position(3, 0x0FFFF, 0x8000)) == (2, 0)


# -----------------------------------------------------------------------------
# Residual from the row to the exact position
# -----------------------------------------------------------------------------
def test_residual_matches_exact_offset():
    rng = random.Random(9)
    for _ in range(3000):
        u = rng.randrange(0, 65536)
        t_phase = rng.randrange(-(1 << 17), 1 << 17)
        step = rng.randrange(1, 65536)
        exact = (u + Fraction(t_phase, 1 << 16)) * Fraction(step, 1 << 16) * 64
        offset = (exact - floor(exact + Fraction(1, 2))) / 64 / Fraction(step, 1 << 16) * (1 << 16)
        residual = position_residual(symbol_position(u, t_phase & 0x3FFFF, step), step)
        assert -(1 << 17) <= residual < (1 << 17)
        assert abs(residual - max(-(1 << 17), min((1 << 17) - 1, offset))) <= 1


def test_residual_examples():
    assert reciprocal_step(0x4000) == (14, 131071)
    assert reciprocal_step(0x2A00) == (13, 99864)
    assert reciprocal_step(0x0001) == (0, 131071)
    assert position_residual(symbol_position(0, 0x06666, 0x4000), 0x4000) == 1638
    assert position_residual(symbol_position(7, 0, 0x4000), 0x4000) == 0
    assert position_residual(symbol_position(1, 0, 0x2A00), 0x2A00) == -3121
    assert position_residual(symbol_position(12345, 0x1234, 0), 0) == 0
    assert position_residual(symbol_position(4, 0, 0x0040), 0x0040) == (1 << 17) - 1
    assert position_residual(symbol_position(12, 0, 0x0040), 0x0040) == -(1 << 17)


def test_reference_stays_at_the_row():
    rng = random.Random(11)
    store = [rng.getrandbits(32) for _ in range(256)]
    pulse = [taps_row([rng.randrange(-8000, 8000) for _ in range(16)]) for _ in range(64)]
    deriv = [taps_row([rng.randrange(-4000, 4000) for _ in range(16)]) for _ in range(64)]
    step = 0x2A00
    for u in range(0, 400):
        t_fix = symbol_position(u, 0x06666, step)
        on_row = (((t_fix + (1 << 25)) >> 26) << 26) & ((1 << 44) - 1)
        assert reference_at(t_fix, 5, store, pulse, deriv) == reference_at(on_row, 5, store, pulse, deriv)


# -----------------------------------------------------------------------------
# Window and sums
# -----------------------------------------------------------------------------
def test_window_crosses_words_and_wraps():
    symbols = [(i * 7) & 3 for i in range(4096)]
    store = symbols_store(symbols)
    for base in (0, 5, 16, 4087, 4095):
        assert symbol_window(store, base) == [symbols[(base + j) & 0xFFF] for j in range(16)]


def test_rounding_and_saturation():
    assert sat_ref(5) == 1
    assert sat_ref(6) == 2
    assert sat_ref(-6) == -1
    assert sat_ref(-7) == -2
    assert sat_ref(16 * 32767) == 32767
    assert sat_ref(-16 * 32768) == -32768


def test_impulse_row_picks_centre_symbol():
    symbols = [0] * 4096
    symbols[100] = 1
    symbols[101] = 2
    store = symbols_store(symbols)
    pulse = [taps_row([16384 if j == 7 else 0 for j in range(16)])] * 64
    deriv = [taps_row([-8192 if j == 8 else 0 for j in range(16)])] * 64
    ri, rq, di, dq = reference_at(0, 100, store, pulse, deriv)
    assert (ri, rq, di, dq) == (-4096, 4096, -2048, 2048)
    t_fix = symbol_position(4, 0, 0x4000)
    assert reference_at(t_fix, 99, store, pulse, deriv)[:2] == (-4096, 4096)


# -----------------------------------------------------------------------------
# Record order
# -----------------------------------------------------------------------------
def test_record_order_and_last():
    beat = (0x123 << 0) | (0x456 << 12) | (0x789 << 24) | (0xABC << 36)
    words = [pack_word(beat, 2, True, 1, 0), pack_word(beat, 2, True, 2, 1)]
    desc = Descriptor(2, True, 1, 1, 0, 0, 0)
    rows = [0] * 64
    records = buffer_updates(words, desc, [[0] * 256, [0] * 256], rows, rows, 0, 0x4000)
    assert [r.sub for r in records] == [2, 10, 3, 11, 4, 12, 5, 13]
    assert [r.y for r in records[:4]] == [0x123, 0x789, 0x456, 0xABC - 4096]
    assert [r.last for r in records] == [False] * 7 + [True]


def test_records_carry_the_residual_of_their_sample_time():
    rng = random.Random(12)
    stores = [[rng.getrandbits(32) for _ in range(256)] for _ in range(2)]
    pulse = [taps_row([rng.randrange(-8000, 8000) for _ in range(16)]) for _ in range(64)]
    deriv = [taps_row([rng.randrange(-4000, 4000) for _ in range(16)]) for _ in range(64)]
    step, t_phase, stride = 0x2A35, 0x3C123, 3
    words = [pack_word(rng.getrandbits(48), 1, False, n & 3, n) for n in range(6)]
    desc = Descriptor(1, False, 5, stride, 0, 77, 1)
    records = buffer_updates(words, desc, stores, pulse, deriv, t_phase, step)
    residuals = set()
    for k, record in enumerate(records):
        u = 2 * (k // 4) * stride + (k // 2) % 2
        t_fix = symbol_position(u, t_phase, step)
        assert (record.ri, record.rq, record.di, record.dq) == reference_at(t_fix, 77, stores[1], pulse, deriv)
        assert record.residual == position_residual(t_fix, step)
        assert record.as_tuple()[7] == record.residual
        residuals.add(record.residual)
    assert len(residuals) > 8
