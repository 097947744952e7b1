# =============================================================================
# test_capture.py   Capture model tests
# =============================================================================
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model.capture import (CaptureConfig, Descriptor, FieldEntry, run_capture,
                                 unpack_word, beat_phases)
from tical_model.refgen import buffer_updates


def stream(count, start_value=0, gaps=(), strobes=()):
    beats = []
    value = start_value
    for c in range(count):
        valid = 0 if c in gaps else 1
        beats.append((value & ((1 << 48) - 1), valid, 1 if c in strobes else 0))
        if valid:
            value += 1
    return beats


def config(*entries, sf_len=999, sf_offset=0, cap_en=True):
    cfg = CaptureConfig(cap_en=cap_en, sf_len=sf_len, sf_offset=sf_offset)
    for i, e in enumerate(entries):
        cfg.fields[i] = e
    return cfg


# -----------------------------------------------------------------------------
# Positions and words
# -----------------------------------------------------------------------------
def test_single_field_words_and_tag():
    # Counter starts at 0 on the first beat, so the field table arms on the
    # wrap beat (position 99) and the field is taken in the second superframe.
    cfg = config(FieldEntry(enable=True, start=10, words=8, stride=1, sym_base=33, store=1), sf_len=99)
    result = run_capture(stream(200), cfg, hold=0)
    assert len(result.fills) == 1
    fill = result.fills[0]
    assert fill.buffer == 0
    assert fill.descriptor == Descriptor(0, False, 7, 1, 10, 33, 1)
    for n, word in enumerate(fill.words):
        beat, entry, last, phase, index = unpack_word(word)
        assert beat == 100 + 10 + n
        assert index == n
        assert phase == (110 + n) % 4
        assert entry == 0 and not last


def test_boundary_at_position_zero():
    cfg = config(sf_len=49)
    result = run_capture(stream(200), cfg)
    assert [b - result.boundaries[0] for b in result.boundaries] == [0, 50, 100, 150]
    assert result.boundaries[0] == 1


def test_valid_gaps_do_not_move_positions():
    cfg = config(FieldEntry(enable=True, start=20, words=4, stride=3), sf_len=99)
    gaps = set(range(105, 140, 2))
    result = run_capture(stream(400, gaps=gaps), cfg, hold=0)
    beats = [unpack_word(w)[0] for w in result.fills[0].words]
    assert beats == [120, 123, 126, 129]


def test_stride_is_forced_odd():
    cfg = config(FieldEntry(enable=True, start=0, words=4, stride=2), sf_len=99)
    result = run_capture(stream(300), cfg, hold=0)
    fill = result.fills[0]
    assert fill.descriptor.stride == 3
    assert [unpack_word(w)[0] for w in fill.words] == [100, 103, 106, 109]
    assert [unpack_word(w)[3] for w in fill.words] == [0, 3, 2, 1]


def test_repeat_spacing_and_symbol_increment():
    entry = FieldEntry(enable=True, start=5, words=2, stride=1, repeat=3, spacing=30,
                       sym_base=4090, sym_incr=4)
    result = run_capture(stream(400), config(entry, sf_len=199), hold=0)
    starts = [(f.descriptor.start_pos, f.descriptor.sym_addr) for f in result.fills]
    assert starts == [(5, 4090), (35, 4094), (65, 2)]
    assert [f.buffer for f in result.fills] == [0, 1, 2]


def rewrite_case(write_cycle, spacing):
    entry = FieldEntry(enable=True, start=100, last=True, words=16, stride=7, repeat=4, spacing=600,
                       sym_base=10, sym_incr=100)
    rewritten = FieldEntry(enable=True, start=100, last=True, words=12, stride=3, repeat=4,
                           spacing=spacing, sym_base=10, store=1, sym_incr=300)
    result = run_capture(stream(6000), config(FieldEntry(), FieldEntry(), entry, sf_len=2999),
                         hold=None, table_writes=[(write_cycle, 2, rewritten)])
    return [(f.descriptor.start_pos, f.descriptor.sym_addr, f.descriptor.store, f.descriptor.words_m1)
            for f in result.fills]


def test_table_write_applies_to_next_occurrence():
    # Cycle c carries position c - 3000 of the second superframe, and a write
    # in force from cycle c is first compared with the beat before it.
    assert rewrite_case(3400, 650) == [(100, 10, 0, 15), (750, 310, 1, 11), (1400, 610, 1, 11),
                                       (2050, 910, 1, 11)]
    assert rewrite_case(3701, 650) == [(100, 10, 0, 15), (750, 310, 1, 11), (1400, 610, 1, 11),
                                       (2050, 910, 1, 11)]
    assert rewrite_case(3702, 650) == [(100, 10, 0, 15), (700, 110, 0, 15), (1350, 410, 1, 11),
                                       (2000, 710, 1, 11)]


def test_spacing_written_behind_the_count_ends_the_superframe():
    assert rewrite_case(3651, 550)[:2] == [(100, 10, 0, 15), (650, 310, 1, 11)]
    assert rewrite_case(3652, 550) == [(100, 10, 0, 15)]


def test_same_beat_lower_entry_wins_and_overlap_is_dropped():
    low = FieldEntry(enable=True, start=10, words=4, stride=1)
    high = FieldEntry(enable=True, start=10, words=4, stride=1)
    later = FieldEntry(enable=True, start=12, words=4, stride=1)
    result = run_capture(stream(300), config(low, high, later, sf_len=99), hold=0)
    assert [f.descriptor.entry for f in result.fills] == [0, 0]
    assert result.overrun == 0
    assert [entry for _cycle, entry in result.dropped] == [2, 2]


# -----------------------------------------------------------------------------
# Ring, free rule and overrun
# -----------------------------------------------------------------------------
def test_one_buffer_kept_for_last_field():
    pilots = FieldEntry(enable=True, start=0, words=2, stride=1, repeat=5, spacing=10)
    final = FieldEntry(enable=True, start=60, words=2, stride=1, last=True)
    result = run_capture(stream(300), config(pilots, final, sf_len=199), hold=None)
    assert [(f.buffer, f.descriptor.entry) for f in result.fills] == [(0, 0), (1, 0), (2, 0), (3, 1)]
    assert result.overrun == 2


def test_overrun_saturates_and_clears():
    beats = stream(70000)
    result = run_capture(beats, config(FieldEntry(enable=True, start=0, words=1, repeat=4096,
                                                  spacing=1), sf_len=4999), hold=None)
    assert result.overrun == 4096 * 13 - 3
    clear = [0] * 70000
    clear[60000] = 1
    result = run_capture(beats, config(FieldEntry(enable=True, start=0, words=1, repeat=4096,
                                                  spacing=1), sf_len=4999), hold=None,
                         overrun_clear=clear)
    assert result.overrun == 4096 * 2
    long_run = stream(4 * 70000)
    result = run_capture(long_run, config(FieldEntry(enable=True, start=0, words=1, repeat=4096,
                                                     spacing=1), sf_len=4999), hold=None)
    assert result.overrun == 0xFFFF


def test_release_returns_buffers_in_ring_order():
    entry = FieldEntry(enable=True, start=0, words=4, stride=1, repeat=12, spacing=20)
    result = run_capture(stream(700), config(entry, sf_len=299), hold=30)
    assert [f.buffer for f in result.fills] == [k % 4 for k in range(len(result.fills))]
    assert len(result.fills) + result.overrun == 17


def test_cap_en_low_takes_nothing():
    entry = FieldEntry(enable=True, start=0, words=4, stride=1)
    result = run_capture(stream(300), config(entry, sf_len=99, cap_en=False), hold=0)
    assert result.fills == [] and result.overrun == 0


def test_est_reset_frees_all_buffers():
    entry = FieldEntry(enable=True, start=0, words=2, stride=1, repeat=8, spacing=10)
    reset = [1 if 150 <= c < 160 else 0 for c in range(400)]
    result = run_capture(stream(400), config(entry, sf_len=99), hold=None, est_in_reset=reset)
    assert [f.buffer for f in result.fills] == [0, 1, 2, 0, 1, 2]


# -----------------------------------------------------------------------------
# Frame strobe
# -----------------------------------------------------------------------------
def test_strobe_loads_offset_and_realigns():
    entry = FieldEntry(enable=True, start=40, words=1, stride=1, repeat=3, spacing=5)
    result = run_capture(stream(400, strobes={130}), config(entry, sf_len=99, sf_offset=20), hold=0)
    positions = [f.descriptor.start_pos for f in result.fills]
    beats = [unpack_word(f.words[0])[0] for f in result.fills]
    assert positions == [40, 45, 50, 40, 45, 50]
    assert beats == [250, 255, 260, 350, 355, 360]


def test_strobe_in_step_keeps_field_table_armed():
    entry = FieldEntry(enable=True, start=40, words=1, stride=1, repeat=3, spacing=5)
    result = run_capture(stream(400, strobes={120, 220}), config(entry, sf_len=99, sf_offset=20), hold=0)
    beats = [unpack_word(f.words[0])[0] for f in result.fills]
    assert beats == [140, 145, 150, 240, 245, 250, 340, 345, 350]


# -----------------------------------------------------------------------------
# Odd strides reach every sub-stream
# -----------------------------------------------------------------------------
def test_odd_stride_reaches_all_substreams():
    stores = [[0] * 256, [0] * 256]
    rows = [0] * 64
    for stride in (1, 2, 5, 6, 254):
        entry = FieldEntry(enable=True, start=3, words=8, stride=stride)
        result = run_capture(stream(3000), config(entry, sf_len=999), hold=0)
        records = buffer_updates(result.fills[0].words, result.fills[0].descriptor,
                                 stores, rows, rows, 0, 0x4000)
        assert sorted({r.sub for r in records}) == list(range(16))


def test_even_stride_would_miss_substreams():
    phases = beat_phases([1] * 64)
    taken = {phases[3 + 2 * k] for k in range(8)}
    assert len(taken) == 2
