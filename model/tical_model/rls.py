# =============================================================================
# rls.py   Bit-true model of the per-sub-stream RLS estimator
# =============================================================================
"""Exponentially weighted RLS over four terms per sub-stream.

The regressor of one update is x = [r_I, r_Q, 1, r'] with r' = a*d_I + b*d_Q,
and the estimate is theta = [a, b, c, d]. The reference is taken at the
nearest table row, and the update carries the residual e_res from the row to
the exact position, so the error uses d + e_res in place of d. The covariance
is stored as Pn = 2^k * P / lambda with lambda = 1/(1 + 2^-k), so the
recursion reads

    pi    = Pn x
    w     = 2^k + x' Pn x              (w = 2^k (1 + x' P x / lambda))
    inv   = 2^k / w
    g     = pi * inv
    e     = y - a r_I - b r_Q - c - (d + e_res) r'
    theta = theta + g e 2^-k
    Pn    = (Pn - g pi' 2^-k) (1 + 2^-k)

Every multiply takes two 24-bit operands into a 48-bit accumulator, and a
24-bit operand is taken from an accumulator by an arithmetic right shift
(floor) and saturation. The model follows the RTL bit for bit.

Number formats (signed two's complement, F = fraction bits):

    y                12 bit   F11  (ADC sample as a fraction of full scale)
    r_I r_Q d_I d_Q  16 bit   F12  (Q3.12)
    e_res            18 bit   F16  (Q1.16 samples)
    theta stored     32 bit   F28  (Q4.28), operand theta >>> 8 (F20)
    d + e_res        24 bit   F20  sat24((d >>> 8) + (e_res << 4))
    Pn stored        32 bit   F22  (Q10.22), operand Pn >>> 8 (F14)
    r'               24 bit   F12
    w, v, pi, g      24 bit   F13
    e                24 bit   F21
    inv              24 bit   F22  (0 < inv <= 1)
"""
import math
import random
from dataclasses import dataclass, field
from typing import Iterable, List, Optional, Sequence, Tuple

SUBSTREAMS = 16
TERMS = 4
COV_TERMS = 10

THETA_F = 28
COV_F = 22
REF_F = 12
PI_F = 13
ERR_F = 21
INV_F = 22

# Default initial diagonal of Pn, 16.0 in Q10.22
P0_DEFAULT = 16 << COV_F
FORGET_SHIFT_DEFAULT = 6

# Growth hold: an update whose Pn has a diagonal term at or above the hold
# level leaves out the forgetting growth. The level is 512 - 2^(9-k) for k
# from 1 up and 192.0 for k = 0.
DIAGONAL = (0, 4, 7, 9)

# Covariance word layout: word i holds (low, high) = COV_PAIRS[i]
COV_PAIRS = ((0, 1), (2, 3), (4, 5), (6, 7), (8, 9))
COV_INDEX = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))

# Parameter memory: eight words per sub-stream
PAR_WORDS = 8
COV_WORDS = 8

# Lane timing: an update accepted in cycle A is written back by cycle
# A + UPDATE_LATENCY, and lane j of EST_MACS / 2 lanes accepts only in frame
# cycle floor(FRAME j / lanes) of a free-running FRAME-cycle frame.
UPDATE_LATENCY = 38
FRAME = 38
ACCEPTED_MACS = (2, 4, 6)


def lane_slots(macs: int) -> List[int]:
    if macs not in ACCEPTED_MACS:
        raise ValueError("EST_MACS must be 2, 4 or 6")
    lanes = macs // 2
    return [(FRAME * j) // lanes for j in range(lanes)]


# Reciprocal seed table: 64 entries of round(1024 / (1 + (i + 0.5) / 64))
SEED = tuple(int(math.floor(1024.0 / (1.0 + (i + 0.5) / 64.0) + 0.5)) for i in range(64))


# -----------------------------------------------------------------------------
# Fixed-point helpers
# -----------------------------------------------------------------------------
def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value: int, width: int) -> int:
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def acc48(value: int) -> int:
    return signed(value, 48)


def operand(acc: int, shift: int) -> int:
    """24-bit operand taken from an accumulator: floor shift, then saturate."""
    return sat(acc >> shift, 24)


def cov_index(i: int, j: int) -> int:
    if i > j:
        i, j = j, i
    return COV_INDEX.index((i, j))


# -----------------------------------------------------------------------------
# Reciprocal unit
# -----------------------------------------------------------------------------
def reciprocal(s_acc: int, forget_shift: int) -> int:
    """inv = 2^k / (2^k + s) in F22, s the accumulator of x' pi in F25."""
    s_pos = max(s_acc, 0)
    w = (1 << (25 + forget_shift)) + s_pos
    msb = w.bit_length() - 1
    mantissa = w >> (msb - 15)
    y0 = SEED[(mantissa >> 9) & 63]
    t = mantissa * y0
    u = ~t & ((1 << 26) - 1)
    y1 = y0 * u
    return (y1 >> 13) >> (msb - 25 - forget_shift)


# -----------------------------------------------------------------------------
# Sub-stream state
# -----------------------------------------------------------------------------
@dataclass
class SubState:
    theta: List[int]
    cov: List[int]
    count: int = 0
    error: int = 0

    def copy(self) -> "SubState":
        return SubState(list(self.theta), list(self.cov), self.count, self.error)

    def par_words(self) -> List[int]:
        """u_par words 8s+0..8s+7 of this sub-stream."""
        words = [0] * PAR_WORDS
        words[0] = (self.theta[0] & 0xFFFFFFFF) | ((self.theta[1] & 0xFFFFFFFF) << 32)
        words[1] = (self.theta[2] & 0xFFFFFFFF) | ((self.theta[3] & 0xFFFFFFFF) << 32)
        words[2] = (self.count & 0xFFFFFFFF) | ((self.error & 0xFFFFFFFF) << 32)
        return words

    def cov_words(self) -> List[int]:
        """u_cov words 8s+0..8s+7 of this sub-stream."""
        words = [0] * COV_WORDS
        for w, (low, high) in enumerate(COV_PAIRS):
            words[w] = (self.cov[low] & 0xFFFFFFFF) | ((self.cov[high] & 0xFFFFFFFF) << 32)
        return words


def initial_state(sub: int, p0: int = P0_DEFAULT) -> SubState:
    """theta = [1, 0, 0, 0] for I sub-streams, [0, 1, 0, 0] for Q, Pn = p0 I."""
    theta = [0] * TERMS
    theta[1 if sub >= 8 else 0] = 1 << THETA_F
    cov = [0] * COV_TERMS
    for i in range(TERMS):
        cov[cov_index(i, i)] = p0
    return SubState(theta, cov)


def initial_states(p0: int = P0_DEFAULT) -> List[SubState]:
    return [initial_state(s, p0) for s in range(SUBSTREAMS)]


# -----------------------------------------------------------------------------
# One update
# -----------------------------------------------------------------------------
def hold_level(forget_shift: int) -> int:
    """Hold level of the growth in Q10.22 for FORGET_SHIFT k."""
    k = forget_shift & 15
    if k == 0:
        return 192 << COV_F
    return (1 << 31) - (1 << (31 - k))


def growth_held(cov: Sequence[int], forget_shift: int) -> bool:
    """True when a diagonal term of Pn is at or above the hold level."""
    level = hold_level(forget_shift)
    return any(cov[n] >= level for n in DIAGONAL)


def update(state: SubState, y: int, ri: int, rq: int, di: int, dq: int,
           forget_shift: int, residual: int = 0) -> SubState:
    """Returns the state after one update. Inputs are the raw integers of the
    update record (y 12-bit, references Q3.12, residual Q1.16)."""
    k = forget_shift & 15
    theta_op = [t >> 8 for t in state.theta]
    cov_op = [p >> 8 for p in state.cov]

    # Delay regressor
    r_d = operand(acc48(theta_op[0] * di + theta_op[1] * dq), 20)
    # Partial products without the delay term
    w = []
    for i in range(TERMS):
        acc = (state.cov[cov_index(i, 2)] << 4) + cov_op[cov_index(i, 0)] * ri \
            + cov_op[cov_index(i, 1)] * rq
        w.append(operand(acc48(acc), 13))
    v = operand(acc48((w[3] << 14) + cov_op[cov_index(3, 3)] * r_d), 13)

    # Denominator and reciprocal, s = x' Pn x = w0 rI + w1 rQ + w2 + r' v
    s_acc = acc48((w[2] << 12) + w[1] * rq + w[0] * ri + v * r_d)
    inv = reciprocal(s_acc, k)

    # Gain vector numerator
    pi = [operand(acc48((w[i] << 13) + cov_op[cov_index(i, 3)] * r_d), 13) for i in range(TERMS)]

    # Prediction error
    d_op = sat(theta_op[3] + (residual << 4), 24)
    y_minus_c = (y << 21) - (state.theta[2] << 4)
    e_acc = acc48(y_minus_c - theta_op[0] * ri - theta_op[1] * rq - d_op * r_d)
    e = operand(e_acc, 11)

    # Gain vector
    g = [operand(acc48(pi[i] * inv), 22) for i in range(TERMS)]

    # Parameter write-back
    theta = []
    for i in range(TERMS):
        u_acc = acc48(g[i] * e)
        theta.append(sat(state.theta[i] + (u_acc >> (6 + k)), 32))

    # Covariance write-back, with the growth held when a diagonal term of the
    # Pn read is in the upper half of its range
    hold = growth_held(state.cov, k)
    cov = []
    for n, (i, j) in enumerate(COV_INDEX):
        q_acc = acc48(g[i] * pi[j])
        t = state.cov[n] - (q_acc >> (4 + k))
        cov.append(sat(t if hold else t + (t >> k), 32))

    return SubState(theta, cov, (state.count + 1) & 0xFFFFFFFF, e)


def adjust_delay(states: List[SubState], adj_value: int) -> None:
    """Subtracts adj_value (Q3.16) from d of all sub-streams."""
    for state in states:
        state.theta[3] = sat(state.theta[3] - (adj_value << 12), 32)


def run(records: Iterable[Sequence[int]], forget_shift: int = FORGET_SHIFT_DEFAULT,
        p0: int = P0_DEFAULT, states: Optional[List[SubState]] = None
        ) -> List[Tuple[int, SubState]]:
    """Applies update records (sub, y, ri, rq, di, dq, last, residual) in
    order and returns [(sub, state of that sub-stream after the update), ...].
    A record without the residual field has a residual of 0.
    states, when given, is updated in place; otherwise the run starts from
    the cleared states for p0."""
    if states is None:
        states = initial_states(p0)
    trace = []
    for record in records:
        sub, y, ri, rq, di, dq = (int(v) for v in record[:6])
        residual = int(record[7]) if len(record) > 7 else 0
        states[sub] = update(states[sub], y, ri, rq, di, dq, forget_shift, residual)
        trace.append((sub, states[sub].copy()))
    return trace


def params_real(state: SubState) -> Tuple[float, float, float, float]:
    return tuple(t / (1 << THETA_F) for t in state.theta)


# -----------------------------------------------------------------------------
# Floating-point reference of the same recursion
# -----------------------------------------------------------------------------
@dataclass
class FloatState:
    theta: List[float]
    cov: List[List[float]] = field(default_factory=list)


def float_initial(sub: int, p0: float) -> FloatState:
    theta = [0.0] * TERMS
    theta[1 if sub >= 8 else 0] = 1.0
    return FloatState(theta, [[p0 if i == j else 0.0 for j in range(TERMS)] for i in range(TERMS)])


def float_update(state: FloatState, y: float, ri: float, rq: float, di: float, dq: float,
                 forget_shift: int, residual: float = 0.0) -> FloatState:
    scale = 2.0 ** forget_shift
    a, b = state.theta[0], state.theta[1]
    x = [ri, rq, 1.0, a * di + b * dq]
    p = state.cov
    pi = [sum(p[i][j] * x[j] for j in range(TERMS)) for i in range(TERMS)]
    inv = scale / (scale + sum(x[i] * pi[i] for i in range(TERMS)))
    g = [v * inv for v in pi]
    e = y - sum(state.theta[i] * x[i] for i in range(TERMS)) - residual * x[3]
    theta = [state.theta[i] + g[i] * e / scale for i in range(TERMS)]
    hold = any(p[i][i] >= hold_level(forget_shift) / float(1 << COV_F) for i in range(TERMS))
    grow = 1.0 if hold else 1.0 + 1.0 / scale
    cov = [[(p[i][j] - g[i] * pi[j] / scale) * grow for j in range(TERMS)] for i in range(TERMS)]
    for i in range(TERMS):
        for j in range(i):
            cov[i][j] = cov[j][i]
    return FloatState(theta, cov)


# -----------------------------------------------------------------------------
# Synthetic update records
# -----------------------------------------------------------------------------
def raised_cosine(t: float, rolloff: float = 0.35) -> float:
    if abs(t) < 1e-12:
        return 1.0
    edge = 2.0 * rolloff * t
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi * t) / (math.pi * t)
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * rolloff * t) / (1.0 - edge * edge)


@dataclass
class Channel:
    """True parameters of one sub-stream: amplitude (full scale per reference
    unit), carrier phase (rad), offset (full scale), delay (samples)."""
    amplitude: float
    phase: float
    offset: float
    delay: float

    def theta(self, sub: int, timing_phase: float) -> Tuple[float, float, float, float]:
        if sub < 8:
            a, b = math.cos(self.phase), -math.sin(self.phase)
        else:
            a, b = math.sin(self.phase), math.cos(self.phase)
        return (self.amplitude * a, self.amplitude * b, self.offset, self.delay - timing_phase)


class Reference:
    """Band-limited QPSK reference r(t) and its derivative in samples."""

    def __init__(self, symbols: int, seed: int, sym_step: float = 0.25, span: int = 8):
        rng = random.Random(seed)
        self.sym_i = [rng.choice((-1.0, 1.0)) for _ in range(symbols)]
        self.sym_q = [rng.choice((-1.0, 1.0)) for _ in range(symbols)]
        self.sym_step = sym_step
        self.span = span

    def value(self, u: float) -> Tuple[float, float]:
        t = u * self.sym_step
        centre = int(math.floor(t))
        ri = rq = 0.0
        for n in range(centre - self.span, centre + self.span + 1):
            if 0 <= n < len(self.sym_i):
                h = raised_cosine(t - n)
                ri += self.sym_i[n] * h
                rq += self.sym_q[n] * h
        return ri, rq

    def slope(self, u: float) -> Tuple[float, float]:
        step = 1e-4
        hi = self.value(u + step)
        lo = self.value(u - step)
        return (hi[0] - lo[0]) / (2 * step), (hi[1] - lo[1]) / (2 * step)


def quantise_ref(v: float) -> int:
    return sat(int(math.floor(v * (1 << REF_F) + 0.5)), 16)


def synthetic_records(channels: Sequence[Channel], reference: Reference, samples: int,
                      timing_phase: float, noise: float, seed: int, start: int = 0,
                      rows: int = 0) -> List[Tuple[int, int, int, int, int, int, int, int]]:
    """Update records in ref_gen order (I 2n, Q 2n, I 2n+1, Q 2n+1) for
    samples start..start+samples-1. The reference is evaluated at u + T and
    the converters sample the signal at u + delay. noise is the rms in ADC LSB.
    With rows > 0 the reference is taken at the nearest of rows positions a
    symbol, and the record carries the residual to u + T in Q1.16 samples."""
    rng = random.Random(seed)
    records = []
    for u in range(start, start + samples):
        position = u + timing_phase
        residual = 0
        if rows:
            row_position = math.floor(position * reference.sym_step * rows + 0.5) \
                / rows / reference.sym_step
            residual = int(math.floor((position - row_position) * 65536 + 0.5))
            position = row_position
        ri, rq = reference.value(position)
        di, dq = reference.slope(position)
        refs = (quantise_ref(ri), quantise_ref(rq), quantise_ref(di), quantise_ref(dq))
        for sub in (u % 8, 8 + u % 8):
            channel = channels[sub]
            si, sq = reference.value(u + channel.delay)
            c, s = math.cos(channel.phase), math.sin(channel.phase)
            if sub < 8:
                level = si * c - sq * s
            else:
                level = si * s + sq * c
            value = 2048.0 * (channel.amplitude * level + channel.offset) + rng.gauss(0.0, noise)
            y = max(-2048, min(2047, int(math.floor(value + 0.5))))
            records.append((sub, y) + refs + (0, residual))
    return records
