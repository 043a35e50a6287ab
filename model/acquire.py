#!/usr/bin/env python3
"""Cold start at an unknown timing offset: procedure A, and procedure B after a restart of the channel."""

import argparse
import multiprocessing
import sys

import numpy as np

import demod_model as dm
import gear_shift as gs
import signal_gen as sg

# procedure B's hold
HOLD_B = 0x000FA182
HOLD_VISITS_B = 160

# Software gives up on A when no lock has shown once visit 271 has been read.
# A's latest lock in the earlier studies was seen after visit 263 (16,896 symbols),
# so a late A lock keeps eight visits of margin.
FALLBACK_VISITS = 272

# lock thresholds on the soft symbols, 25 dB on the 64-QAM grid at both levels
LOCK_DB = 27.0
LOCK_DB_64 = 25.0

# A run that saw lock ends as a false lock when Track shrank its constellation below this
FALSE_LOCK_GAIN = 0.95

# B after a fallback gets at least the 48,000 samples of a 24,000-symbol run
SYMBOLS = 41600


class Engine(gs.Engine):
    """The channel under procedure A, which stops where the disable lands."""

    def __init__(self, *args, fallback_visits=0, track=gs.TRACK, **kwargs):
        super().__init__(*args, **kwargs)
        self.fallback_visits = fallback_visits
        self.track = track
        self.lock_seen = None
        self.disabled = False

    def write(self, register, value):
        if register == "LOOP" and value == self.track and self.lock_seen is None:
            self.lock_seen = self.visits()
        super().write(register, value)

    def run_visit(self):
        # The disable is written with the visit count as any write, so it lands like one.
        given_up = self.lock_seen is None or self.lock_seen > self.fallback_visits
        if self.fallback_visits and given_up and self.visits() == self.fallback_visits + self.write_delay - 1:
            self.disabled = True
            return None
        return super().run_visit()


def run_case(args, seed, phase):
    """One cold start. Returns the printed lines and the figures."""
    signal = gs.test_signal(args, seed, phase)
    qam256 = signal.qam256
    samples, sent = sg.generate(signal)
    lock_db, locked_mer_db = (LOCK_DB, gs.LOCKED_MER_DB) if qam256 else (LOCK_DB_64, gs.LOCKED_MER_DB_64)
    start_a = args.start == "a" or (args.start == "auto" and qam256)
    lines = [f"seed {seed}, timing phase {phase}:"]
    lock_symbol = None
    fell_back = False
    delivered = 0
    offset = 0

    # procedure A
    if start_a:
        engine = Engine(samples, gs.HOLD, signal.gain, qam256, args.write_delay, qam256, args.n_mult,
                        fallback_visits=args.fallback_visits)
        locked_at = gs.acquire(engine, True, gs.HOLD_VISITS, gs.CONVERGE, gs.TRACK, 0, lock_db)
        lines.append(f"  procedure A, GAIN {engine.gain}")
        if engine.disabled:
            fell_back = True
            delivered = engine.visits() * dm.VISIT
            offset = engine.channel.consumed + dm.READY_SAMPLES
            lines.append(f"  no lock seen once visit {args.fallback_visits - 1} was read, "
                         f"disabled after visit {engine.visits() - 1} ({delivered} symbols)")
        elif locked_at is not None:
            lock_symbol = locked_at * dm.VISIT
            lines.append(f"  lock seen after visit {locked_at - 1} (symbol {lock_symbol})")

    # procedure B from the enable, or from the restart with the signal going on
    # The new enable starts from the initial context with cleared DC accumulators and an empty ring,
    # as the RTL does. The ring held at least READY_SAMPLES when the disable landed, and those are lost.
    if not start_a or fell_back:
        engine = gs.Engine(samples[offset:], HOLD_B, signal.gain, qam256, args.write_delay, qam256, args.n_mult)
        locked_at = gs.acquire(engine, True, HOLD_VISITS_B, gs.CONVERGE, gs.TRACK, 0, lock_db)
        lines.append(f"  procedure B from sample {offset} ({len(samples) - offset} samples), GAIN {engine.gain}")
        if locked_at is not None:
            lock_symbol = delivered + locked_at * dm.VISIT
            lines.append(f"  lock seen after visit {locked_at - 1} of B (symbol {lock_symbol} from the first enable)")
        sent = sent[int(offset / (2 * (1 + signal.ppm * 1e-6))):]

    records = engine.records
    ser, mer, gain = gs.against_sent(records, sent, len(records) - args.last, len(records), qam256)
    locked = ser <= gs.LOCKED_SER and mer >= locked_mer_db
    if lock_symbol is None:
        lines.append("  no lock seen in the soft symbols")
    lines.append(f"  last {args.last} symbols: MER {mer:.1f} dB, SER {ser:.1e}, gain {gain:.3f}")
    lines.append(f"  {'locked' if locked else 'not locked'}")
    figures = dict(locked=locked, fell_back=fell_back, lock_symbol=lock_symbol, mer=mer, ser=ser, gain=gain,
                   b_samples=len(samples) - offset if fell_back else None)
    return lines, figures


def run_listed(job):
    args, seed, phase = job
    return run_case(args, seed, phase)


def lock_times(figures):
    seen = sorted(f["lock_symbol"] for f in figures if f["locked"] and f["lock_symbol"] is not None)
    if not seen:
        return ""
    return f", seen after {seen[0]} to {seen[-1]} symbols (median {int(np.median(seen))})"


def summary(args, results):
    figures = [f for _, f in results]
    fell_back = [f for f in figures if f["fell_back"]]
    stayed = [f for f in figures if not f["fell_back"]]
    missed = [f for f in figures if f["lock_symbol"] is not None and not f["locked"]]
    mers = [f["mer"] for f in figures]
    text = (f"summary: N_MULT {args.n_mult}, {args.qam}-QAM, {args.ppm:g} ppm, {args.carrier:g} Hz, "
            f"{args.symbols} symbols: {sum(f['locked'] for f in figures)} of {len(figures)} locked{lock_times(figures)}")
    if fell_back:
        text += (f"; {len(stayed)} stayed with the first procedure, {sum(f['locked'] for f in stayed)} locked"
                 f"{lock_times(stayed)}; {len(fell_back)} fell back to B, {sum(f['locked'] for f in fell_back)} "
                 f"locked{lock_times(fell_back)}")
    text += (f"; {len(missed)} saw lock and missed the criterion, {sum(f['gain'] < FALSE_LOCK_GAIN for f in missed)} "
             f"of them false locks; {sum(f['lock_symbol'] is None for f in figures)} saw no lock; "
             f"MER {min(mers):.1f} to {max(mers):.1f} dB (median {np.median(mers):.1f})")
    if fell_back:
        text += f"; B after a fallback had at least {min(f['b_samples'] for f in fell_back)} samples"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--qam", type=int, choices=[64, 256], default=256)
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    parser.add_argument("--last", type=int, default=4096, help="symbols at the end that are judged")
    parser.add_argument("--ppm", type=float, default=250.0)
    parser.add_argument("--carrier", type=float, default=3000.0, help="carrier offset in Hz")
    parser.add_argument("--timing-phases", default="0,0.2,0.37,0.5", help="comma-separated, in symbols")
    parser.add_argument("--seeds", default="7,8,9,10,11,12,13,14", help="comma-separated")
    parser.add_argument("--start", choices=["auto", "a", "b"], default="auto",
                        help="first procedure (auto: A for 256-QAM, B for 64-QAM)")
    parser.add_argument("--fallback-visits", type=int, default=FALLBACK_VISITS,
                        help="visits read without lock before the restart with B, 0 for none")
    parser.add_argument("--write-delay", type=int, default=gs.WRITE_DELAY, help="visits from the symbols read to the write")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--n-mult", type=int, default=12, help="multiplier count, 12 or 16, which sets the loop latencies")
    args = parser.parse_args()
    try:
        dm.check_n_mult(args.n_mult)
    except ValueError as error:
        parser.error(str(error))
    if args.fallback_visits and args.fallback_visits <= gs.HOLD_VISITS:
        parser.error(f"--fallback-visits must be above procedure A's hold of {gs.HOLD_VISITS} visits")

    jobs = [(args, int(seed), float(phase)) for phase in args.timing_phases.split(",") for seed in args.seeds.split(",")]
    if args.jobs > 1:
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(run_listed, jobs)
    else:
        results = [run_listed(job) for job in jobs]
    for lines, _ in results:
        print("\n".join(lines))
    print(summary(args, results))
    return 0 if all(f["locked"] for _, f in results) else 1


if __name__ == "__main__":
    sys.exit(main())
