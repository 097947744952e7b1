# =============================================================================
# refgen.py   Bit-true model of the reference generator
# =============================================================================
from dataclasses import dataclass
from typing import List, Sequence, Tuple

from .capture import Descriptor, unpack_word

T_MASK = (1 << 44) - 1
ROUND_PHASE = 1 << 25
ROW_MASK = (1 << 26) - 1
RESIDUAL_MAX = (1 << 17) - 1
RESIDUAL_MIN = -(1 << 17)
REF_MAX = (1 << 15) - 1
REF_MIN = -(1 << 15)
TAPS = 16
PHASES = 64
STORE_WORDS = 256


@dataclass(frozen=True)
class Update:
    sub: int
    y: int
    ri: int
    rq: int
    di: int
    dq: int
    last: bool
    residual: int = 0

    def as_tuple(self) -> Tuple[int, int, int, int, int, int, int, int]:
        return (self.sub, self.y, self.ri, self.rq, self.di, self.dq, int(self.last), self.residual)


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------
def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat_ref(total: int) -> int:
    value = (total + 2) >> 2
    return max(REF_MIN, min(REF_MAX, value))


def substream(position: int, phase: int) -> int:
    return (8 if position >= 2 else 0) + 2 * phase + (position & 1)


def row_taps(row: int) -> List[int]:
    return [signed(row >> (16 * j), 16) for j in range(TAPS)]


def taps_row(taps: Sequence[int]) -> int:
    return sum((t & 0xFFFF) << (16 * j) for j, t in enumerate(taps))


# -----------------------------------------------------------------------------
# Symbol position and window
# -----------------------------------------------------------------------------
def symbol_position(u: int, timing_phase: int, sym_step: int) -> int:
    """t = (u + T) * SYM_STEP in Q.32, kept modulo 2^44 (12 integer bits)."""
    t_fix = ((u << 16) + signed(timing_phase, 18)) * (sym_step & 0xFFFF)
    return t_fix & T_MASK


def split_position(t_fix: int) -> Tuple[int, int]:
    """Rounds to the nearest of 64 phases: returns (integer symbol mod 4096, row)."""
    t_round = (t_fix + ROUND_PHASE) & T_MASK
    return t_round >> 32, (t_round >> 26) & 63


def reciprocal_step(sym_step: int) -> Tuple[int, int]:
    """(h, rec): h is the leading one of SYM_STEP and rec = floor((2^32 - 1) / m)
    with m = SYM_STEP normalised to [2^15, 2^16). Formed once a buffer."""
    step = sym_step & 0xFFFF
    if step == 0:
        return 0, 0
    lead = step.bit_length() - 1
    return lead, ((1 << 32) - 1) // (step << (15 - lead))


def position_residual(t_fix: int, sym_step: int) -> int:
    """Sample time from the table row to the exact position, signed Q1.16
    samples, about (t_fix - row position) / SYM_STEP."""
    if sym_step & 0xFFFF == 0:
        return 0
    lead, rec = reciprocal_step(sym_step)
    delta = (((t_fix + ROUND_PHASE) & T_MASK) & ROW_MASK) - ROUND_PHASE
    residual = (delta * rec + (1 << (16 + lead))) >> (17 + lead)
    return max(RESIDUAL_MIN, min(RESIDUAL_MAX, residual))


def symbol_window(store: Sequence[int], base: int) -> List[int]:
    symbols = []
    for j in range(TAPS):
        index = (base + j) & 0xFFF
        word = store[index >> 4]
        symbols.append((word >> (2 * (index & 15))) & 3)
    return symbols


def reference_at(t_fix: int, sym_addr: int, store: Sequence[int],
                 pulse: Sequence[int], deriv: Sequence[int]) -> Tuple[int, int, int, int]:
    """r_I, r_Q, r_I', r_Q' of the row nearest to t_fix."""
    integer, row = split_position(t_fix)
    base = (integer - 7 + sym_addr) & 0xFFF
    symbols = symbol_window(store, base)
    h = row_taps(pulse[row])
    g = row_taps(deriv[row])
    sum_ri = sum(-h[j] if symbols[j] & 1 else h[j] for j in range(TAPS))
    sum_rq = sum(-h[j] if symbols[j] & 2 else h[j] for j in range(TAPS))
    sum_di = sum(-g[j] if symbols[j] & 1 else g[j] for j in range(TAPS))
    sum_dq = sum(-g[j] if symbols[j] & 2 else g[j] for j in range(TAPS))
    return sat_ref(sum_ri), sat_ref(sum_rq), sat_ref(sum_di), sat_ref(sum_dq)


# -----------------------------------------------------------------------------
# Buffer to update records
# -----------------------------------------------------------------------------
def buffer_updates(words: Sequence[int], descriptor: Descriptor,
                   stores: Sequence[Sequence[int]], pulse: Sequence[int], deriv: Sequence[int],
                   timing_phase: int, sym_step: int) -> List[Update]:
    """Update records of one buffer in issue order. Per word: I sample 2n,
    Q sample 2n, I sample 2n+1, Q sample 2n+1 (positions 0, 2, 1, 3).
    The I and Q records of a sample time carry its residual.
    pulse and deriv are 64 rows as 256-bit integers; stores are two lists of
    256 32-bit words; timing_phase is the 18-bit Q2.16 value latched at the
    start of the buffer."""
    count = descriptor.words_m1 + 1
    store = stores[descriptor.store]
    stride = descriptor.stride | 1
    updates = []
    for n in range(count):
        beat, _entry, _last, phase, _index = unpack_word(words[n])
        samples = [signed(beat >> (12 * k), 12) for k in range(4)]
        for j in range(2):
            u = 2 * n * stride + j
            t_fix = symbol_position(u, timing_phase, sym_step)
            ri, rq, di, dq = reference_at(t_fix, descriptor.sym_addr, store, pulse, deriv)
            residual = position_residual(t_fix, sym_step)
            for position in (j, j + 2):
                final = descriptor.last and n == count - 1 and position == 3
                updates.append(Update(substream(position, phase), samples[position],
                                      ri, rq, di, dq, final, residual))
    return updates


def fills_updates(fills, stores, pulse, deriv, timing_phase: int, sym_step: int) -> List[Update]:
    """Records of a sequence of capture fills, taken in ring order."""
    records = []
    for fill in fills:
        records.extend(buffer_updates(fill.words, fill.descriptor, stores, pulse, deriv,
                                      timing_phase, sym_step))
    return records
