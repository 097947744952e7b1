#!/usr/bin/env python3
# =============================================================================
# settling.py   Settled timing phase and lane delays over many seeds
# =============================================================================
import argparse
import json
import multiprocessing
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import capture, rls, system  # noqa: E402

# Calibration case
# Fields must start on whole symbols, so the spacing is 12,700 beats at
# SYM_STEP 0x4000 and 12,672 (a multiple of 128 beats) at the other rates.
SF_BEATS = 60000
AMPLITUDE = 0.4
NOISE = 0.5
FORGET_SHIFT = 6
EST_MACS = 2
COMMON_DELAY = 0.30
SKEW = 0.06
FIRST_SETTLED = 9


def field_table(step):
    spacing, last_start = (12700, 50800) if step == 0x4000 else (12672, 50688)

    def symbol(beat):
        if (2 * beat * step) % 65536:
            raise ValueError("SYM_STEP {:#06x} puts a field off a symbol".format(step))
        return 2 * beat * step // 65536

    entries = [capture.FieldEntry(enable=True, start=0, words=64, stride=1, repeat=4, spacing=spacing,
                                  sym_base=0, store=0, sym_incr=symbol(spacing) % 4096),
               capture.FieldEntry(enable=True, start=last_start, words=32, stride=1, last=True,
                                  sym_base=symbol(last_start) % 4096, store=1)]
    return entries + [capture.FieldEntry() for _ in range(6)]


def spread_delays(seed):
    """Delays with a mean of exactly COMMON_DELAY and skews of up to about SKEW."""
    rng = random.Random(seed)
    offsets = [rng.uniform(-SKEW, SKEW) for _ in range(16)]
    mean = sum(offsets) / 16
    return [COMMON_DELAY + v - mean for v in offsets]


class HeldCount:
    """Wraps rls.update and counts the updates that held the forgetting
    growth (Estimator, Recursion)."""

    def __init__(self):
        self.original = rls.update
        self.updates = 0
        self.held = 0

    def update(self, state, y, ri, rq, di, dq, forget_shift, residual=0):
        self.updates += 1
        if rls.growth_held(state.cov, forget_shift):
            self.held += 1
        return self.original(state, y, ri, rq, di, dq, forget_shift, residual)

    def __enter__(self):
        rls.update = self.update
        return self

    def __exit__(self, *exc):
        rls.update = self.original


class Shifted:
    def __init__(self, waveform, offset):
        self.waveform = waveform
        self.offset = offset

    def value(self, sample_time):
        return self.waveform.value(sample_time + self.offset)


def field_beats(waveform, chans, table, seed):
    """One superframe of port data. Only the captured beats are computed,
    because capture never reads the others, and they are left at zero."""
    data = [0] * SF_BEATS
    for entry in table:
        if not entry.enable:
            continue
        length = entry.words * entry.stride_odd
        for k in range(entry.repeat):
            start = (entry.start + k * entry.spacing) % SF_BEATS
            window = system.superframe_beats(Shifted(waveform, 2 * start), chans, length, NOISE,
                                             seed + start, first_beat=start)
            data[start:start + length] = window
    return data


def case_run(args):
    """One set of symbols and noise at one SYM_STEP: the timing-phase and
    worst lane-delay errors (sample) after each estimate."""
    seed, step, estimates = args
    started = time.time()
    delays = spread_delays(seed)
    chans = [system.Channel(amplitude=AMPLITUDE, delay=d) for d in delays]
    table = field_table(step)
    waveform = system.Waveform.random(SF_BEATS * 2 * step // 65536 + 64, step, seed)
    data = field_beats(waveform, chans, table, seed + 1) * (estimates + 1)
    stores = system.store_for_fields(waveform, table, SF_BEATS)
    pulse_rows, deriv_rows = system.pulse_tables(step)
    strobe = [1 if t == 0 else 0 for t in range(len(data))]
    config = system.SystemConfig(capture.CaptureConfig(True, SF_BEATS - 1, 0, table), step,
                                 FORGET_SHIFT, EST_MACS)
    with HeldCount() as count:
        result = system.run_system(config, [1] * len(data), data, strobe, stores, pulse_rows,
                                   deriv_rows)
    if len(result.sets) != estimates:
        raise RuntimeError("seed %d SYM_STEP 0x%04X: %d estimates, expected %d"
                           % (seed, step, len(result.sets), estimates))
    mean = sum(delays) / 16
    phase = [abs(st.timing_phase / 65536.0 - mean) for st in result.sets]
    lane = [max(abs(st.coefs.delay[s] / 65536.0 - delays[s]) for s in range(16))
            for st in result.sets]
    return (dict(seed=seed, step=step, phase=phase, lane=lane, held=count.held, updates=count.updates),
            time.time() - started)


def number_list(text):
    values = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            values += list(range(int(low, 0), int(high, 0) + 1))
        else:
            values.append(int(part, 0))
    return values


def rst_table(header, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def table(results, phase_limit, lane_limit):
    """Worst errors at the ninth estimate and from the ninth to the last, and
    how many sets exceed the limits anywhere in that span."""
    header = ["SYM_STEP", "Sets", "T at 9th", "T 9th on", "T at last", "Lane at 9th", "Lane 9th on",
              "Lane at last", "Held max", "Sets off"]
    rows = []
    first = FIRST_SETTLED - 1
    for step in sorted({r["step"] for r in results}):
        group = [r for r in results if r["step"] == step]
        off = sum(1 for r in group
                  if max(r["phase"][first:]) > phase_limit or max(r["lane"][first:]) > lane_limit)
        rows.append(["0x%04X" % step, len(group),
                     "%.4f" % max(r["phase"][first] for r in group),
                     "%.4f" % max(max(r["phase"][first:]) for r in group),
                     "%.4f" % max(r["phase"][-1] for r in group),
                     "%.4f" % max(r["lane"][first] for r in group),
                     "%.4f" % max(max(r["lane"][first:]) for r in group),
                     "%.4f" % max(r["lane"][-1] for r in group),
                     max(r["held"] for r in group), off])
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Settled timing phase and lane delays")
    parser.add_argument("--steps", default="0x1000,0x2A00,0x3300,0x4000,0x5500,0x8000,0xFF00")
    parser.add_argument("--seeds", default="0-15", help="seeds, e.g. 0-15")
    parser.add_argument("--estimates", type=int, default=12)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--phase-limit", type=float, default=0.0005)
    parser.add_argument("--lane-limit", type=float, default=0.0015)
    parser.add_argument("--rows", default="/dev/null", help="file for every run, one JSON line each")
    parser.add_argument("--replay", help="rows file to print the table from, without running")
    options = parser.parse_args()
    if options.estimates < FIRST_SETTLED:
        parser.error("--estimates must be at least %d" % FIRST_SETTLED)

    started = time.time()
    if options.replay:
        with open(options.replay) as source:
            results = [json.loads(line) for line in source]
    else:
        jobs = [(seed, step, options.estimates) for step in number_list(options.steps)
                for seed in number_list(options.seeds)]
        results = []
        with open(options.rows, "w") as log, multiprocessing.Pool(options.processes) as pool:
            for done, (row, seconds) in enumerate(pool.imap_unordered(case_run, jobs), 1):
                results.append(row)
                print(json.dumps(row), file=log, flush=True)
                print("case %d of %d  seed %d  SYM_STEP 0x%04X  %.0f s"
                      % (done, len(jobs), row["seed"], row["step"], seconds),
                      file=sys.stderr, flush=True)
    print(table(results, options.phase_limit, options.lane_limit))
    if not options.replay:
        print()
        print("%d processes, %.0f s" % (options.processes, time.time() - started))


if __name__ == "__main__":
    main()
