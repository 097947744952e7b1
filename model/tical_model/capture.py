# =============================================================================
# capture.py   Cycle model of the capture unit
# =============================================================================
import copy
from dataclasses import dataclass, field
from typing import Iterable, List, Optional, Sequence, Tuple

POS_MASK = 0xFFFFFF
SYM_MASK = 0xFFF
BUFFERS = 4
ENTRIES = 8
OVERRUN_MAX = 0xFFFF


# -----------------------------------------------------------------------------
# Field table
# -----------------------------------------------------------------------------
@dataclass
class FieldEntry:
    enable: bool = False
    start: int = 0
    last: bool = False
    words: int = 1
    stride: int = 1
    repeat: int = 1
    spacing: int = 0
    sym_base: int = 0
    store: int = 0
    sym_incr: int = 0

    @property
    def stride_odd(self) -> int:
        return (self.stride & 0xFF) | 1

    @property
    def words_m1(self) -> int:
        return (self.words - 1) & 0x7F

    def registers(self) -> Tuple[int, int, int, int]:
        start = (self.start & POS_MASK) | (int(self.last) << 30) | (int(self.enable) << 31)
        shape = ((self.words - 1) & 0x7F) | ((self.stride & 0xFF) << 8) | (((self.repeat - 1) & 0xFFF) << 16)
        spacing = self.spacing & POS_MASK
        ref = (self.sym_base & SYM_MASK) | ((self.store & 1) << 12) | ((self.sym_incr & SYM_MASK) << 16)
        return start, shape, spacing, ref

    @classmethod
    def from_registers(cls, start: int, shape: int, spacing: int, ref: int) -> "FieldEntry":
        return cls(enable=bool((start >> 31) & 1),
                   start=start & POS_MASK,
                   last=bool((start >> 30) & 1),
                   words=(shape & 0x7F) + 1,
                   stride=(shape >> 8) & 0xFF,
                   repeat=((shape >> 16) & 0xFFF) + 1,
                   spacing=spacing & POS_MASK,
                   sym_base=ref & SYM_MASK,
                   store=(ref >> 12) & 1,
                   sym_incr=(ref >> 16) & SYM_MASK)


@dataclass
class CaptureConfig:
    cap_en: bool = True
    sf_len: int = POS_MASK
    sf_offset: int = 0
    fields: List[FieldEntry] = field(default_factory=lambda: [FieldEntry() for _ in range(ENTRIES)])


# -----------------------------------------------------------------------------
# Descriptor and word formats
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    entry: int
    last: bool
    words_m1: int
    stride: int
    start_pos: int
    sym_addr: int
    store: int

    def pack(self) -> int:
        value = self.store & 1
        value |= (self.sym_addr & SYM_MASK) << 1
        value |= (self.start_pos & POS_MASK) << 13
        value |= (self.stride & 0xFF) << 37
        value |= (self.words_m1 & 0x7F) << 45
        value |= int(self.last) << 52
        value |= (self.entry & 0x7) << 53
        return value

    @classmethod
    def unpack(cls, value: int) -> "Descriptor":
        return cls(entry=(value >> 53) & 0x7,
                   last=bool((value >> 52) & 1),
                   words_m1=(value >> 45) & 0x7F,
                   stride=(value >> 37) & 0xFF,
                   start_pos=(value >> 13) & POS_MASK,
                   sym_addr=(value >> 1) & SYM_MASK,
                   store=value & 1)


DESC_W = 56


def pack_word(beat: int, entry: int, last: bool, phase: int, index: int) -> int:
    tag = ((entry & 7) << 13) | (int(last) << 12) | ((phase & 3) << 10) | (index & 0x3FF)
    return (tag << 48) | (beat & ((1 << 48) - 1))


def unpack_word(word: int) -> Tuple[int, int, bool, int, int]:
    tag = word >> 48
    return (word & ((1 << 48) - 1), (tag >> 13) & 7, bool((tag >> 12) & 1), (tag >> 10) & 3, tag & 0x3FF)


@dataclass
class Fill:
    buffer: int
    descriptor: Descriptor
    words: List[int]
    start_cycle: int
    full_cycle: int = -1


@dataclass(frozen=True)
class Occurrence:
    """Values of an entry as the occurrence tracker saw them at the compare."""
    last: int = 0
    words_m1: int = 0
    stride: int = 1
    store: int = 0
    sym_addr: int = 0


@dataclass
class CaptureResult:
    fills: List[Fill]
    writes: List[Tuple[int, int, int, int]]
    overrun: int
    boundaries: List[int]
    skipped: List[Tuple[int, int]]
    dropped: List[Tuple[int, int]]
    full_trace: List[int]


# -----------------------------------------------------------------------------
# Consumer on the far side of the ring
# -----------------------------------------------------------------------------
class RingConsumer:
    """Stand-in for the reference generator, working in clk_smp cycles with
    no synchroniser of its own. It takes full buffers in ring order, keeps
    each for a fixed number of cycles, then raises its release until the full
    flag drops. hold=None never releases. step() gives the release levels
    driven in the next cycle."""

    def __init__(self, hold: Optional[int]):
        self.hold = hold
        self.reset()

    def reset(self) -> None:
        self.pointer = 0
        self.busy = False
        self.count = 0
        self.release = [0] * BUFFERS

    def step(self, full: Sequence[int], est_in_reset: int = 0) -> List[int]:
        if est_in_reset:
            self.reset()
            return list(self.release)
        current = list(self.release)
        for b in range(BUFFERS):
            if current[b] and not full[b]:
                self.release[b] = 0
        if self.hold is not None:
            if not self.busy:
                if full[self.pointer] and not current[self.pointer]:
                    self.busy = True
                    self.count = self.hold
            elif self.count == 0:
                self.release[self.pointer] = 1
                self.pointer = (self.pointer + 1) % BUFFERS
                self.busy = False
            else:
                self.count -= 1
        return list(self.release)


# -----------------------------------------------------------------------------
# Capture unit
# -----------------------------------------------------------------------------
class CaptureModel:
    """Register-transfer model of capture. Cycle i of step() is the cycle in
    which the raw tap presents beat i and the registered frame strobe of the
    same beat is seen. A field table write made to config.fields before
    step(i) is in force from cycle i, and the trackers first compare beat
    i - 1 with it."""

    def __init__(self, config: CaptureConfig):
        self.config = config
        self.cycle = 0
        self.reset()

    def reset(self) -> None:
        self.pos = 0
        self.a = dict(valid=0, data=0, phase=0, pos=0, wrap=0, realign=0)
        self.boundary = 0
        self.armed = [0] * ENTRIES
        self.first = [0] * ENTRIES
        self.count = [0] * ENTRIES
        self.start_pos = [0] * ENTRIES
        self.distance = [0] * ENTRIES
        self.sym = [0] * ENTRIES
        self.b = dict(hit=[0] * ENTRIES, valid=0, data=0, phase=0, pos=0)
        self.occurrence = [Occurrence() for _ in range(ENTRIES)]
        self.active = 0
        self.act_buf = 0
        self.act_entry = 0
        self.act_last = 0
        self.act_words_m1 = 0
        self.act_stride = 1
        self.skip = 0
        self.index = 0
        self.wr_ptr = 0
        self.writing = [0] * BUFFERS
        self.full = [0] * BUFFERS
        self.draining = [1] * BUFFERS
        self.finish = 0
        self.finish_buf = 0
        self.desc = [0] * BUFFERS
        self.overrun = 0
        self.wen = [0] * BUFFERS
        self.waddr = 0
        self.wdata = 0
        self.rel_s1 = [0] * BUFFERS
        self.rel_s2 = [0] * BUFFERS

    def step(self, valid: int, data: int, phase: int, strobe: int,
             release: Sequence[int], est_in_reset: int = 0, overrun_clear: int = 0) -> dict:
        cfg = self.config
        f = cfg.fields
        events = dict(start=None, skipped=None, dropped=None)

        # stage A: position counter
        cur_pos = (cfg.sf_offset & POS_MASK) if strobe else self.pos
        realign = int(bool(strobe) and self.pos != (cfg.sf_offset & POS_MASK))
        wrap = int(cur_pos >= (cfg.sf_len & POS_MASK))
        if valid:
            n_pos = 0 if wrap else (cur_pos + 1) & POS_MASK
        else:
            n_pos = cur_pos
        n_a = dict(valid=int(bool(valid)), data=data, phase=phase & 3, pos=cur_pos, wrap=wrap, realign=realign)
        n_boundary = int(bool(valid) and cur_pos == 0)

        # stage B: occurrence trackers. Occurrence 0 is found by position,
        # every later one by its distance in valid beats from the previous
        # start, compared with SPACING as the table holds it in this cycle.
        a = self.a
        hit = []
        for i in range(ENTRIES):
            if self.first[i]:
                due = a['pos'] == self.start_pos[i]
            else:
                due = self.distance[i] == (f[i].spacing & POS_MASK)
            hit.append(int(bool(a['valid'] and self.armed[i] and not a['realign'] and due)))
        n_armed = list(self.armed)
        n_first = list(self.first)
        n_count = list(self.count)
        n_start_pos = list(self.start_pos)
        n_distance = list(self.distance)
        n_sym = list(self.sym)
        n_occurrence = []
        for i in range(ENTRIES):
            e = f[i]
            sym_next = self.sym[i] if self.first[i] else (self.sym[i] + e.sym_incr) & SYM_MASK
            if a['valid'] and a['wrap']:
                n_armed[i] = int(e.enable)
            elif a['realign']:
                n_armed[i] = 0
            elif hit[i]:
                n_armed[i] = int(self.count[i] < ((e.repeat - 1) & 0xFFF))
            if a['valid'] and a['wrap']:
                n_first[i] = 1
                n_count[i] = 0
                n_start_pos[i] = e.start & POS_MASK
                n_sym[i] = e.sym_base & SYM_MASK
            elif hit[i]:
                n_first[i] = 0
                n_count[i] = (self.count[i] + 1) & 0xFFF
                n_sym[i] = sym_next
            if hit[i]:
                n_distance[i] = 1
            elif a['valid']:
                n_distance[i] = (self.distance[i] + 1) & POS_MASK
            n_occurrence.append(Occurrence(int(e.last), e.words_m1, e.stride_odd, e.store & 1, sym_next))
        n_b = dict(hit=hit, valid=a['valid'], data=a['data'], phase=a['phase'], pos=a['pos'])

        # stage C: start decision, on the entry as seen at the compare
        b = self.b
        free = [int(not (self.writing[k] or self.full[k] or self.draining[k])) for k in range(BUFFERS)]
        any_hit = any(b['hit'])
        sel = b['hit'].index(1) if any_hit else 0
        occ = self.occurrence[sel]
        avail = free[self.wr_ptr] and (occ.last or sum(free) >= 2)
        request = any_hit and cfg.cap_en and not est_in_reset
        start = int(bool(request and not self.active and avail))
        skipped = int(bool(request and not self.active and not avail))
        if request and self.active:
            events['dropped'] = sel
        if skipped:
            events['skipped'] = sel
        take_cont = int(bool(self.active and b['valid'] and self.skip == 0))

        # stage C: buffer write
        n_wen = [0] * BUFFERS
        n_waddr = self.waddr
        n_wdata = self.wdata
        if start:
            n_wen[self.wr_ptr] = 1
            n_waddr = 0
            n_wdata = pack_word(b['data'], sel, occ.last, b['phase'], 0)
        elif take_cont:
            n_wen[self.act_buf] = 1
            n_waddr = self.index & 0x7F
            n_wdata = pack_word(b['data'], self.act_entry, self.act_last, b['phase'], self.index)

        # stage C: writer state
        n_active = self.active
        n_act_buf = self.act_buf
        n_act_entry = self.act_entry
        n_act_last = self.act_last
        n_act_words_m1 = self.act_words_m1
        n_act_stride = self.act_stride
        n_skip = self.skip
        n_index = self.index
        n_wr_ptr = self.wr_ptr
        n_writing = list(self.writing)
        n_full = list(self.full)
        n_draining = list(self.draining)
        n_desc = list(self.desc)
        n_finish = 0
        n_finish_buf = self.finish_buf
        if start:
            n_act_buf = self.wr_ptr
            n_act_entry = sel
            n_act_last = occ.last
            n_act_words_m1 = occ.words_m1
            n_act_stride = occ.stride
            n_skip = occ.stride - 1
            n_index = 1
            n_active = int(n_act_words_m1 != 0)
            n_finish = int(n_act_words_m1 == 0)
            n_finish_buf = self.wr_ptr
            n_desc[self.wr_ptr] = Descriptor(sel, bool(occ.last), occ.words_m1, occ.stride,
                                             b['pos'], occ.sym_addr, occ.store).pack()
            n_writing[self.wr_ptr] = 1
            n_wr_ptr = (self.wr_ptr + 1) % BUFFERS
            events['start'] = (self.wr_ptr, sel)
        elif self.active and b['valid']:
            if self.skip == 0:
                if self.index == self.act_words_m1:
                    n_active = 0
                    n_finish = 1
                    n_finish_buf = self.act_buf
                n_index = (self.index + 1) & 0x7F
                n_skip = self.act_stride - 1
            else:
                n_skip = self.skip - 1

        # stage C: buffer handshake
        if self.finish:
            n_full[self.finish_buf] = 1
            n_writing[self.finish_buf] = 0
        for k in range(BUFFERS):
            if self.full[k] and self.rel_s2[k]:
                n_full[k] = 0
                n_draining[k] = 1
            if self.draining[k] and not self.rel_s2[k]:
                n_draining[k] = 0

        if est_in_reset:
            n_active = 0
            n_finish = 0
            n_wr_ptr = 0
            n_writing = [0] * BUFFERS
            n_full = [0] * BUFFERS
            n_draining = [1] * BUFFERS

        # overrun counter
        if overrun_clear:
            n_overrun = 0
        elif skipped and self.overrun != OVERRUN_MAX:
            n_overrun = self.overrun + 1
        else:
            n_overrun = self.overrun

        outputs = dict(wen=list(self.wen), waddr=self.waddr, wdata=self.wdata,
                       full=list(self.full), desc=list(self.desc), boundary=self.boundary,
                       overrun=self.overrun, events=events)

        # register update
        self.pos = n_pos
        self.a = n_a
        self.boundary = n_boundary
        self.armed = n_armed
        self.first = n_first
        self.count = n_count
        self.start_pos = n_start_pos
        self.distance = n_distance
        self.sym = n_sym
        self.occurrence = n_occurrence
        self.b = n_b
        self.active = n_active
        self.act_buf = n_act_buf
        self.act_entry = n_act_entry
        self.act_last = n_act_last
        self.act_words_m1 = n_act_words_m1
        self.act_stride = n_act_stride
        self.skip = n_skip
        self.index = n_index
        self.wr_ptr = n_wr_ptr
        self.writing = n_writing
        self.full = n_full
        self.draining = n_draining
        self.desc = n_desc
        self.finish = n_finish
        self.finish_buf = n_finish_buf
        self.overrun = n_overrun
        self.wen = n_wen
        self.waddr = n_waddr
        self.wdata = n_wdata
        self.rel_s2 = list(self.rel_s1)
        self.rel_s1 = [int(bool(r)) for r in release]
        self.cycle += 1
        return outputs


# -----------------------------------------------------------------------------
# Stream runner
# -----------------------------------------------------------------------------
def beat_phases(valids: Iterable[int]) -> List[int]:
    """Beat phase of every cycle: valid beats counted from reset, mod 4."""
    phases = []
    count = 0
    for valid in valids:
        phases.append(count & 3)
        if valid:
            count += 1
    return phases


def run_capture(beats: Sequence[Tuple[int, int, int]], config: CaptureConfig,
                hold: Optional[int] = None, tail: int = 64,
                est_in_reset: Optional[Sequence[int]] = None,
                overrun_clear: Optional[Sequence[int]] = None,
                table_writes: Sequence[Tuple[int, int, FieldEntry]] = ()) -> CaptureResult:
    """beats: (data, valid, strobe) for every clk_smp cycle at the ports.
    hold: cycles a RingConsumer keeps each full buffer (None: never released).
    table_writes: (cycle, entry, new entry), each in force from its cycle;
    config itself is left unchanged.
    Returns every fill in the order the buffers were started, with its words
    and descriptor, plus the write trace and counters."""
    writes_at = {}
    for cycle, index, entry in table_writes:
        writes_at.setdefault(cycle, []).append((index, entry))
    model = CaptureModel(copy.deepcopy(config) if writes_at else config)
    consumer = RingConsumer(hold)
    phases = beat_phases([b[1] for b in beats])
    total = len(beats) + tail
    fills: List[Fill] = []
    open_fill = {}
    writes = []
    boundaries = []
    skipped = []
    dropped = []
    full_trace = []
    prev_full = [0] * BUFFERS
    release = [0] * BUFFERS
    for c in range(total):
        if c < len(beats):
            data, valid, strobe = beats[c]
            phase = phases[c]
        else:
            data, valid, strobe, phase = 0, 0, 0, 0
        eir = est_in_reset[c] if est_in_reset is not None and c < len(est_in_reset) else 0
        clr = overrun_clear[c] if overrun_clear is not None and c < len(overrun_clear) else 0
        for index, entry in writes_at.get(c, ()):
            model.config.fields[index] = entry
        out = model.step(valid, data, phase, strobe, release, eir, clr)
        if eir:
            open_fill = {}
        release = consumer.step(out['full'], eir)
        ev = out['events']
        if ev['start'] is not None:
            buf, entry = ev['start']
            fill = Fill(buf, None, [], c)
            fills.append(fill)
            open_fill[buf] = fill
        if ev['skipped'] is not None:
            skipped.append((c, ev['skipped']))
        if ev['dropped'] is not None:
            dropped.append((c, ev['dropped']))
        for k in range(BUFFERS):
            if out['wen'][k]:
                writes.append((c, k, out['waddr'], out['wdata']))
                if k in open_fill:
                    open_fill[k].words.append(out['wdata'])
            if out['full'][k] and not prev_full[k] and k in open_fill:
                open_fill[k].descriptor = Descriptor.unpack(out['desc'][k])
                open_fill[k].full_cycle = c
                del open_fill[k]
        if out['boundary']:
            boundaries.append(c)
        full_trace.append(sum(v << k for k, v in enumerate(out['full'])))
        prev_full = out['full']
    fills = [fl for fl in fills if fl.full_cycle >= 0]
    return CaptureResult(fills, writes, model.overrun, boundaries, skipped, dropped, full_trace)
