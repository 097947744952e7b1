#!/usr/bin/env python3
# =============================================================================
# fixed_point.py   Fixed-point study of the estimator covariance
# =============================================================================
import argparse
import json
import math
import multiprocessing
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from tical_model import capture, rls, system  # noqa: E402

COV_HIGH = (1 << 31) - 1
COV_LOW = -(1 << 31)
COV_ONE = float(1 << rls.COV_F)

SF_BEATS = 60000
SPACING = 12672
LAST_START = 50816
EST_MACS = 2
NOISE = 0.5
PHASE = 0.3
COMMON_DELAY = 0.34
SKEW = 0.03


# -----------------------------------------------------------------------------
# Covariance watch
# -----------------------------------------------------------------------------
class Watch:
    """Wraps rls.update and counts what the covariance write-back did. A term
    written at the limit of Q10.22 is counted as saturated."""

    def __init__(self):
        self.original = rls.update
        self.held_test = getattr(rls, "growth_held", None)
        self.updates = 0
        self.held = 0
        self.saturated = 0
        self.largest = 0

    def update(self, state, *args, **kwargs):
        new = self.original(state, *args, **kwargs)
        self.updates += 1
        if self.held_test is not None and self.held_test(state.cov, args[5]):
            self.held += 1
        for term in new.cov:
            if term >= COV_HIGH or term <= COV_LOW:
                self.saturated += 1
            self.largest = max(self.largest, abs(term))
        return new

    def __enter__(self):
        rls.update = self.update
        return self

    def __exit__(self, *exc):
        rls.update = self.original


def held_count(watch):
    return None if watch.held_test is None else watch.held


# -----------------------------------------------------------------------------
# Double-precision recursion without the hold, for the whole chain
# -----------------------------------------------------------------------------
class ExactState(rls.SubState):
    """Sub-stream state whose integer fields are rounded from a float state.
    The phase adjustment changes the integer d only, so the difference from
    the value written is carried into the float d at the next update."""
    exact = None
    written_delay = 0


class Exact:
    def __init__(self):
        self.original = rls.update
        self.hold_level = getattr(rls, "hold_level", None)
        self.largest = 0

    def update(self, state, y, ri, rq, di, dq, forget_shift, residual=0):
        exact = getattr(state, "exact", None)
        if exact is None:
            theta = [t / float(1 << rls.THETA_F) for t in state.theta]
            cov = [[state.cov[rls.cov_index(i, j)] / COV_ONE for j in range(4)] for i in range(4)]
            exact = rls.FloatState(theta, cov)
        else:
            exact.theta[3] += (state.theta[3] - state.written_delay) / float(1 << rls.THETA_F)
        exact = rls.float_update(exact, y / 2048, ri / 4096, rq / 4096, di / 4096, dq / 4096,
                                 forget_shift, residual / 65536)
        theta = [int(round(v * (1 << rls.THETA_F))) for v in exact.theta]
        cov = [int(round(exact.cov[i][j] * COV_ONE)) for i, j in rls.COV_INDEX]
        self.largest = max(self.largest, max(abs(term) for term in cov))
        new = ExactState(theta, cov, (state.count + 1) & 0xFFFFFFFF, 0)
        new.exact = exact
        new.written_delay = theta[3]
        return new

    def __enter__(self):
        rls.update = self.update
        if self.hold_level is not None:
            rls.hold_level = lambda forget_shift: float("inf")
        return self

    def __exit__(self, *exc):
        rls.update = self.original
        if self.hold_level is not None:
            rls.hold_level = self.hold_level


# -----------------------------------------------------------------------------
# Estimator alone: fixed point against float and truth
# -----------------------------------------------------------------------------
def rls_samples(shift):
    return 4000 if shift <= 6 else 12000


def rls_channels(seed, level):
    rng = random.Random(seed)
    return [rls.Channel(level * (1 + 0.03 * rng.uniform(-1, 1)),
                        PHASE + 0.02 * rng.uniform(-1, 1),
                        0.004 * rng.uniform(-1, 1),
                        0.1 * rng.uniform(-1, 1)) for _ in range(16)]


def rls_point(args):
    shift, step, level, seed = args
    samples = rls_samples(shift)
    chans = rls_channels(seed, level)
    reference = rls.Reference(int(samples * step / 65536) + 40, seed, step / 65536)
    records = rls.synthetic_records(chans, reference, samples, 0.0, 1.0, seed + 1)

    # Both recursions on the same records
    fixed = rls.initial_states()
    floating = [rls.float_initial(s, rls.P0_DEFAULT / COV_ONE) for s in range(16)]
    with Watch() as watch:
        for sub, y, ri, rq, di, dq, _, residual in records:
            fixed[sub] = rls.update(fixed[sub], y, ri, rq, di, dq, shift, residual)
            floating[sub] = rls.float_update(floating[sub], y / 2048, ri / 4096, rq / 4096,
                                             di / 4096, dq / 4096, shift, residual / 65536)

    # Worst over the sub-streams
    to_float = [0.0] * 4
    to_truth = [0.0] * 4
    for s in range(16):
        value = rls.params_real(fixed[s])
        truth = chans[s].theta(s, 0.0)
        for i in range(4):
            to_float[i] = max(to_float[i], abs(value[i] - floating[s].theta[i]))
            to_truth[i] = max(to_truth[i], abs(value[i] - truth[i]))
    return dict(shift=shift, step=step, level=level, seed=seed, samples=samples,
                to_float=to_float, to_truth=to_truth, largest=watch.largest / COV_ONE,
                saturated=watch.saturated, held=held_count(watch), updates=watch.updates)


# -----------------------------------------------------------------------------
# Calibration case through the whole chain
# -----------------------------------------------------------------------------
def field_table(step):
    def symbol(beat):
        if (2 * beat * step) % 65536:
            raise ValueError("SYM_STEP {:#06x} puts a field off a symbol".format(step))
        return 2 * beat * step // 65536

    entries = [capture.FieldEntry(enable=True, start=0, words=64, stride=1, repeat=4, spacing=SPACING,
                                  sym_base=0, store=0, sym_incr=symbol(SPACING) % 4096),
               capture.FieldEntry(enable=True, start=LAST_START, words=32, stride=1, last=True,
                                  sym_base=symbol(LAST_START) % 4096, store=1)]
    return entries + [capture.FieldEntry() for _ in range(6)]


def case_channels(seed, level):
    rng = random.Random(seed)
    skews = [rng.uniform(-SKEW, SKEW) for _ in range(16)]
    mean = sum(skews) / 16
    return [system.Channel(amplitude=level * (1 + rng.uniform(-0.03, 0.03)), phase=PHASE,
                           offset=rng.uniform(-0.004, 0.004), delay=COMMON_DELAY + v - mean)
            for v in skews]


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


class CaseChain:
    """The calibration case at one seed, SYM_STEP and level. Capture does not
    depend on FORGET_SHIFT, so it runs once and every shift reuses its fills."""

    def __init__(self, seed, step, level, estimates):
        self.step = step
        self.table = field_table(step)
        chans = case_channels(seed, level)
        waveform = system.Waveform.random(SF_BEATS * 2 * step // 65536 + 64, step, seed)
        self.data = field_beats(waveform, chans, self.table, seed + 1) * (estimates + 1)
        self.stores = system.store_for_fields(waveform, self.table, SF_BEATS)
        self.pulse_rows, self.deriv_rows = system.pulse_tables(step)
        self.strobe = [1 if t == 0 else 0 for t in range(len(self.data))]
        self.timing, self.expected = system.ideal_coefficients(chans)
        self.captured = None

    def run(self, shift):
        original = system.run_capture_paced

        def capture_once(beats, config, per_update_ns, tail=64):
            if self.captured is None:
                self.captured = original(beats, config, per_update_ns, tail)
            return self.captured

        config = system.SystemConfig(capture.CaptureConfig(True, SF_BEATS - 1, 0, self.table),
                                     self.step, shift, EST_MACS)
        system.run_capture_paced = capture_once
        try:
            result = system.run_system(config, [1] * len(self.data), self.data, self.strobe,
                                       self.stores, self.pulse_rows, self.deriv_rows)
        finally:
            system.run_capture_paced = original
        return [st.timing_phase / 65536.0 for st in result.sets], result.sets[-1].coefs


def case_run(args):
    seed, step, level, shifts, estimates = args
    started = time.time()
    chain = CaseChain(seed, step, level, estimates)
    timing = chain.timing
    expected = chain.expected
    rows = []
    for shift in shifts:
        with Watch() as watch:
            phases, coefs = chain.run(shift)
        errors = [abs(t - timing) for t in phases]
        settled = len(errors) // 2

        # The exact chain runs only where the hold acted or a term saturated,
        # because elsewhere the fixed chain follows the rule to within the format.
        exact_phases = []
        exact = None
        exact_largest = None
        if watch.held or watch.saturated:
            with Exact() as reference:
                exact_phases, _ = chain.run(shift)
            exact = max(abs(t - timing) for t in exact_phases[settled:])
            exact_largest = reference.largest / COV_ONE

        skew = max(abs(coefs.delay[s] / 65536.0 - phases[-1] - (expected[s][2] - timing))
                   for s in range(16))
        gain = max(abs(coefs.gain[s] / 16384.0 - expected[s][0]) for s in range(16))
        rows.append(dict(seed=seed, step=step, level=level, shift=shift, truth=timing,
                         phases=phases, exact_phases=exact_phases, worst=max(errors),
                         settled=max(errors[settled:]), exact=exact, exact_largest=exact_largest,
                         skew=skew, gain=gain, largest=watch.largest / COV_ONE,
                         saturated=watch.saturated, held=held_count(watch),
                         updates=watch.updates))
    return rows, time.time() - started


# -----------------------------------------------------------------------------
# Loss of positive definiteness
# -----------------------------------------------------------------------------
def positive_definite(cov):
    matrix = [[cov[rls.cov_index(i, j)] / COV_ONE for j in range(4)] for i in range(4)]
    lower = [[0.0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(i + 1):
            rest = matrix[i][j] - sum(lower[i][m] * lower[j][m] for m in range(j))
            if i == j:
                if rest <= 0.0:
                    return False
                lower[i][i] = math.sqrt(rest)
            else:
                lower[i][j] = rest / lower[j][j]
    return True


class Tracer:
    """Finds the first update after which Pn is no longer positive definite,
    and the q, v and pi operands that the update clipped to 24 bits."""

    def __init__(self):
        self.original = rls.update
        self.updates = 0
        self.clipped_updates = 0
        self.first = None

    def operands(self, state, ri, rq, di, dq):
        cov_op = [p >> 8 for p in state.cov]
        theta_op = [t >> 8 for t in state.theta]
        r_d = rls.operand(rls.acc48(theta_op[0] * di + theta_op[1] * dq), 20)
        q = [rls.acc48((state.cov[rls.cov_index(i, 2)] << 4) + cov_op[rls.cov_index(i, 0)] * ri
                       + cov_op[rls.cov_index(i, 1)] * rq) >> 13 for i in range(4)]
        q_op = [rls.sat(v, 24) for v in q]
        v = rls.acc48((q_op[3] << 14) + cov_op[rls.cov_index(3, 3)] * r_d) >> 13
        pi = [rls.acc48((q_op[i] << 13) + cov_op[rls.cov_index(i, 3)] * r_d) >> 13 for i in range(4)]
        values = [("q%d" % i, q[i]) for i in range(4)] + [("v", v)] \
            + [("pi%d" % i, pi[i]) for i in range(4)]
        return [(name, value) for name, value in values if rls.sat(value, 24) != value]

    def update(self, state, y, ri, rq, di, dq, forget_shift, residual=0):
        new = self.original(state, y, ri, rq, di, dq, forget_shift, residual)
        self.updates += 1
        clipped = self.operands(state, ri, rq, di, dq)
        if clipped:
            self.clipped_updates += 1
        if self.first is None and positive_definite(state.cov) and not positive_definite(new.cov):
            diagonal = [state.cov[n] / COV_ONE for n in (0, 4, 7, 9)]
            self.first = (self.updates, diagonal, clipped)
        return new

    def __enter__(self):
        rls.update = self.update
        return self

    def __exit__(self, *exc):
        rls.update = self.original


def trace_point(args):
    source, shift, step, level, seed, estimates = args
    with Tracer() as tracer:
        if source == "rls":
            outcome = "saturated %d" % rls_point((shift, step, level, seed))["saturated"]
        else:
            phases, _ = CaseChain(seed, step, level, estimates).run(shift)
            outcome = "T " + " ".join("%.4f" % t for t in phases)
    text = "%s  k %d  SYM_STEP 0x%04X  level %.2f  seed %d  %s  clipped in %d of %d updates" % (
        source, shift, step, level, seed, outcome, tracer.clipped_updates, tracer.updates)
    if tracer.first is None:
        return text + "  Pn stayed positive definite"
    number, diagonal, clipped = tracer.first
    return text + "  Pn not positive definite after update %d (diagonal %s, clipped %s)" % (
        number, " ".join("%.1f" % d for d in diagonal),
        " ".join("%s %.1f" % (name, value / 8192.0) for name, value in clipped) or "none")


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def held_share(rows):
    if any(r["held"] is None for r in rows):
        return "-"
    return "%.1f" % (100.0 * sum(r["held"] for r in rows) / sum(r["updates"] for r in rows))


def rls_table(results):
    header = ["k", "Float a, b", "Float c", "Float d", "Truth a, b", "Truth c", "Truth d", "Pn max",
              "Saturated", "Held %"]
    rows = []
    for k in sorted({r["shift"] for r in results}):
        group = [r for r in results if r["shift"] == k]
        rows.append([k, "%.1e" % max(max(r["to_float"][:2]) for r in group),
                     "%.1e" % max(r["to_float"][2] for r in group),
                     "%.1e" % max(r["to_float"][3] for r in group),
                     "%.1e" % max(max(r["to_truth"][:2]) for r in group),
                     "%.1e" % max(r["to_truth"][2] for r in group),
                     "%.1e" % max(r["to_truth"][3] for r in group),
                     "%.1f" % max(r["largest"] for r in group),
                     sum(r["saturated"] for r in group), held_share(group)])
    return rst_table(header, rows)


def worst_text(values, form="%.4f"):
    values = [v for v in values if v is not None]
    return form % max(values) if values else "-"


def case_table(results, margin):
    header = ["k", "Runs", "Worst T", "Settled T", "Exact T", "Skew", "Gain", "Pn max", "Saturated",
              "Runs sat.", "Runs off", "Held %"]
    rows = []
    for k in sorted({r["shift"] for r in results}):
        group = [r for r in results if r["shift"] == k]
        rows.append([k, len(group), "%.4f" % max(r["worst"] for r in group),
                     "%.4f" % max(r["settled"] for r in group),
                     worst_text([r["exact"] for r in group]),
                     "%.4f" % max(r["skew"] for r in group), "%.4f" % max(r["gain"] for r in group),
                     "%.1f" % max(r["largest"] for r in group),
                     sum(r["saturated"] for r in group),
                     sum(1 for r in group if r["saturated"]),
                     sum(1 for r in group if r["settled"] > margin), held_share(group)])
    return rst_table(header, rows)


def faulty(r, margin):
    """A run that saturated, or that the hold or the format leave further
    from the mean delay than the exact chain by more than margin."""
    return r["saturated"] > 0 or (r["exact"] is not None and r["settled"] > r["exact"] + margin)


def fault_table(results, margin):
    listed = [r for r in results if faulty(r, margin)]
    with_size = any(r.get("exact_largest") is not None for r in listed)
    header = ["k", "SYM_STEP", "Level", "Runs", "Settled T", "Exact T", "Pn max"]
    header += ["Exact Pn max"] if with_size else []
    header += ["Saturated"]
    rows = []
    for key in sorted({(r["shift"], r["step"], r["level"]) for r in listed}):
        group = [r for r in results if (r["shift"], r["step"], r["level"]) == key]
        shown = [r for r in group if faulty(r, margin)]
        row = [key[0], "0x%04X" % key[1], "%.2f" % key[2], "%d of %d" % (len(shown), len(group)),
               "%.4f" % max(r["settled"] for r in shown), worst_text([r["exact"] for r in shown]),
               "%.1f" % max(r["largest"] for r in shown)]
        row += [worst_text([r.get("exact_largest") for r in shown], "%.1f")] if with_size else []
        rows.append(row + [sum(r["saturated"] for r in shown)])
    return rst_table(header, rows) if rows else "No run saturated or fell behind the exact chain."


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def number_list(text, kind=int):
    values = []
    for part in text.split(","):
        if "-" in part and kind is int:
            low, high = part.split("-")
            values += list(range(int(low, 0), int(high, 0) + 1))
        else:
            values.append(kind(part) if kind is float else int(part, 0))
    return values


def run_grid(options, log):
    shifts = number_list(options.shifts)
    steps = number_list(options.steps)
    levels = number_list(options.levels, float)
    seeds = number_list(options.seeds)
    results = []
    with multiprocessing.Pool(options.processes) as pool:
        if options.part == "rls":
            jobs = [(k, st, lv, sd) for sd in seeds for lv in levels for st in steps for k in shifts]
            results = pool.map(rls_point, jobs)
            for r in results:
                print(json.dumps(r), file=log)
            return results

        jobs = [(sd, st, lv, shifts, options.estimates) for lv in levels for st in steps for sd in seeds]
        for done, (rows, seconds) in enumerate(pool.imap_unordered(case_run, jobs), 1):
            results += rows
            for r in rows:
                print(json.dumps(r), file=log, flush=True)
            print("case %d of %d  seed %d  SYM_STEP 0x%04X  level %.2f  %.0f s"
                  % (done, len(jobs), rows[0]["seed"], rows[0]["step"], rows[0]["level"], seconds),
                  file=sys.stderr, flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description="Fixed-point study of the estimator")
    parser.add_argument("part", choices=("rls", "case", "trace-rls", "trace-case"))
    parser.add_argument("--shifts", default="0-15", help="FORGET_SHIFT values, e.g. 0-15 or 0,2,6")
    parser.add_argument("--steps", default="0x1000,0x2A00,0x4000,0x8000,0xFF00")
    parser.add_argument("--levels", default="0.13,0.2,0.3,0.45")
    parser.add_argument("--seeds", default="0-7", help="seeds, e.g. 0-7")
    parser.add_argument("--estimates", type=int, default=10)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--margin", type=float, default=0.005,
                        help="settled timing-phase error (sample) counted as off")
    parser.add_argument("--rows", default="/dev/null", help="file for every run, one JSON line each")
    parser.add_argument("--replay", help="rows file to print the tables from, without running")
    options = parser.parse_args()

    # Traces
    started = time.time()
    if options.part.startswith("trace"):
        source = options.part.split("-")[1]
        jobs = [(source, k, st, lv, sd, options.estimates) for sd in number_list(options.seeds)
                for lv in number_list(options.levels, float) for st in number_list(options.steps)
                for k in number_list(options.shifts)]
        with multiprocessing.Pool(options.processes) as pool:
            for text in pool.map(trace_point, jobs):
                print(text)
        return

    # Grid or replay
    if options.replay:
        with open(options.replay) as source:
            results = [json.loads(line) for line in source]
    else:
        with open(options.rows, "w") as log:
            results = run_grid(options, log)

    if options.part == "rls":
        print(rls_table(results))
    else:
        print(case_table(results, options.margin))
        print()
        print(fault_table(results, options.margin))
    if not options.replay:
        print()
        print("%d processes, %.0f s" % (options.processes, time.time() - started))


if __name__ == "__main__":
    main()
