#!/usr/bin/env python3
"""256-QAM cold start with a software gear shift of LOOP, judged from the soft symbols."""

import argparse
import multiprocessing
import sys

import numpy as np

import demod_model as dm
import signal_gen as sg

RESET_LOOP = 0x000AA1B1
DC_SHIFT = 12

# LOOP by stage: FFE held while the timing loop pulls in, then converge, then track
HOLD = 0x000FA1B1
CONVERGE = 0x0017A1C2
TRACK = 0x0005A1C2
HOLD_VISITS = 100

# GAIN from the soft power of these visits while the FFE is held
LEVEL_VISITS = (8, 40)
NOMINAL_POWER = 32 * 32 * 170
NOMINAL_POWER_64 = 32 * 32 * 42

# lock as software sees it
LOCK_VISITS = 4
LOCK_DB = 27.0
DIP_DB = 25.0

# The same on the 64-QAM grid, where an unlocked channel reads about 18 dB
# (10 log10(42 / (2/3))) and a locked one 27 to 30 dB.
LOCK_DB_64 = 24.0
DIP_DB_64 = 21.0

# Software has a visit's symbols once they have left, and the engine may have begun
# the next visit by then, so a write lands at the start of the visit after that.
WRITE_DELAY = 2

# lock against the transmitted symbols
LOCKED_SER = 1e-2
LOCKED_MER_DB = 28.0
LOCKED_MER_DB_64 = 24.0


def soft_points(records):
    return np.array([r.soft[0] + 1j * r.soft[1] for r in records]) / 32.0


def soft_mer(records, top=15):
    """Decision-directed MER of the soft symbols on the 256-QAM grid (top 15) or the 64-QAM grid (top 7)."""
    x = soft_points(records)

    def level(v):
        return np.clip(2 * np.floor(v / 2) + 1, -top, top)

    a = level(x.real) + 1j * level(x.imag)
    return 10 * np.log10(np.mean(np.abs(a) ** 2) / np.mean(np.abs(x - a) ** 2))


def soft_power(records):
    return float(np.mean(np.abs(soft_points(records) * 32.0) ** 2))


def condition(samples, gains):
    """Input conditioner with GAIN changed at the given samples."""
    conditioner = dm.InputConditioner()
    changes = dict(gains)
    gain = gains[0][1]
    ring = []
    for index, (i, q) in enumerate(samples):
        gain = changes.get(index, gain)
        ring.append(conditioner.step(i, q, gain, DC_SHIFT))
    return ring


class Engine:
    """One channel of the engine as software sees it: writes land at a visit start."""

    def __init__(self, samples, loop, gain, qam256=True, write_delay=WRITE_DELAY, signal_qam256=True, n_mult=12):
        self.samples = samples
        self.write_delay = write_delay
        self.qam256 = qam256
        self.signal_qam256 = signal_qam256
        self.gains = [(0, gain)]
        self.ring = condition(samples, self.gains)
        self.loop = loop
        self.gain = gain
        self.channel = dm.Channel(self.config(), n_mult)
        self.pending = []
        self.loop_log = [(0, loop)]
        self.records = []

    def config(self):
        return dm.Config.from_registers(DC_SHIFT, self.loop, self.gain << 16 | int(self.qam256) << 1 | 1)

    def visits(self):
        return len(self.records) // dm.VISIT

    def write(self, register, value):
        self.pending.append((self.visits() + self.write_delay - 1, register, value))

    def run_visit(self):
        visit = self.visits()
        for landing, register, value in [p for p in self.pending if p[0] <= visit]:
            self.pending.remove((landing, register, value))
            if register == "LOOP":
                self.loop = value
                self.loop_log.append((visit, value))

            # The ring still holds at least READY_SAMPLES conditioned with the old GAIN.
            if register == "GAIN":
                self.gain = value
                self.gains.append((self.channel.consumed + dm.READY_SAMPLES, value))
                self.ring = condition(self.samples, self.gains)

            # the slicer grid follows QAM256 from this visit on, decisions held in the DFE stay
            if register == "QAM256":
                self.qam256 = value
                self.channel.g = 8 if value else 9
                self.channel.m = 15 if value else 7
        self.channel.config = self.config()

        start = len(self.records)
        for _ in range(dm.VISIT):
            record = self.channel.step(self.ring)
            if record is None:
                return None
            self.records.append(record)
        return self.records[start:]


def acquire(engine, level=True, hold_visits=HOLD_VISITS, converge=CONVERGE, track=TRACK, qam64_visits=0, lock_db=None):
    """The software sequence. Returns the number of visits seen when TRACK was written, or None."""
    locked_at = None
    converging = False
    top, grid_lock_db, nominal = (15, LOCK_DB, NOMINAL_POWER) if engine.signal_qam256 else (7, LOCK_DB_64, NOMINAL_POWER_64)
    lock_db = grid_lock_db if lock_db is None else lock_db
    while True:
        visit = engine.visits()
        if engine.run_visit() is None:
            return locked_at
        seen = visit + 1

        # GAIN to the nominal soft power
        if level and seen == LEVEL_VISITS[1]:
            power = soft_power(engine.records[LEVEL_VISITS[0] * dm.VISIT : seen * dm.VISIT])
            # 64-QAM soft symbols show a 256-QAM point at half its 256-QAM scale
            if engine.signal_qam256 and not engine.qam256:
                power *= 4
            gain = round(engine.gain * np.sqrt(nominal / power))
            engine.write("GAIN", min(max(gain, 1), 1023))

        # 256-QAM decisions after a start with 64-QAM decisions
        if qam64_visits and seen == qam64_visits - engine.write_delay + 1:
            engine.write("QAM256", True)

        # release the FFE once the timing loop has pulled in
        if seen == hold_visits - engine.write_delay + 1:
            engine.write("LOOP", converge)
            converging = True

        # lock from the soft symbols of visits that ran with CONVERGE
        if converging and locked_at is None and seen - LOCK_VISITS >= hold_visits:
            if soft_mer(engine.records[(seen - LOCK_VISITS) * dm.VISIT :], top) >= lock_db:
                engine.write("LOOP", track)
                locked_at = seen


def against_sent(records, sent, first, last, qam256=True):
    """SER, MER and constellation gain of records[first:last] against the sent symbols, best delay and quarter turn."""
    a = np.array([r.a[0] + 1j * r.a[1] for r in records])
    s = np.array([r.s[0] + 1j * r.s[1] for r in records]) / (256.0 if qam256 else 512.0)
    best = None
    for delay in range(-24, 25):
        low = max(first, delay)
        high = min(last, len(sent) + delay)
        if high - low < (last - first) // 2:
            continue
        for turn in range(4):
            errors = float(np.mean(a[low:high] != sent[low - delay : high - delay] * 1j**turn))
            if best is None or errors < best[0]:
                best = (errors, delay, turn, low, high)
    errors, delay, turn, low, high = best
    reference = sent[low - delay : high - delay] * 1j**turn
    mer = 10 * np.log10(np.mean(np.abs(reference) ** 2) / np.mean(np.abs(s[low:high] - reference) ** 2))
    gain = abs(np.vdot(reference, s[low:high]) / np.vdot(reference, reference))
    return errors, mer, gain


def frequency(record, loop):
    """The timing frequency that the integrator holds, in units of W."""
    fraction_bits = getattr(dm, "FREQUENCY_BITS", None)
    if fraction_bits is None:
        fraction_bits = (loop >> 4) & 0xF
    return record.acc / 2**fraction_bits


def frequency_steps(records, loop_log):
    """Change of the stored timing frequency across each LOOP write after the first."""
    steps = []
    for (_, old), (visit, new) in zip(loop_log, loop_log[1:]):
        start = visit * dm.VISIT
        if 0 < start < len(records):
            steps.append(frequency(records[start], new) - frequency(records[start - 1], old))
    return steps


def timing_wander(records, signal):
    """RMS of the visit means of the sampling instant's offset from the sent symbol grid, in symbols."""
    offsets = []
    for r in records:
        frac = (r.frac + 65536 + r.w_eff) & 0xFFFF
        second = (frac + 65536 + r.w_eff) >> 16
        position = r.consumed - second - 3 + frac / 65536
        offsets.append(position / (2 * (1 + signal.ppm * 1e-6)) + signal.timing_phase - r.n)
    means = np.reshape(offsets[: len(offsets) // dm.VISIT * dm.VISIT], (-1, dm.VISIT)).mean(axis=1)
    return float(np.std(means))


def test_signal(args, seed, phase):
    # same channel as the loop convergence check
    qam256 = getattr(args, "qam", 256) == 256
    return sg.Signal(
        qam256=qam256, symbols=args.symbols, seed=seed, ppm=args.ppm, timing_phase=phase,
        carrier_hz=args.carrier, carrier_phase=0.6, echo_delay=1.5, echo_gain=0.1 * np.exp(0.9j),
        mer_db=35.0, dc=(37, -22), gain=320 if qam256 else 288, level=0.96,
    )


def run_case(args, seed, phase):
    """One cold start. Returns the printed lines and the figures."""
    signal = test_signal(args, seed, phase)
    qam256 = signal.qam256
    samples, sent = sg.generate(signal)
    top, dip_db, locked_mer_db = (15, DIP_DB, LOCKED_MER_DB) if qam256 else (7, DIP_DB_64, LOCKED_MER_DB_64)

    # no gear shift, as in the loop convergence check
    plain_config = dm.Config.from_registers(DC_SHIFT, RESET_LOOP, signal.gain << 16 | int(qam256) << 1 | 1)
    plain = dm.run(samples, plain_config, n_mult=args.n_mult)
    tail = (len(plain) - args.last, len(plain))
    plain_ser, plain_mer, plain_gain = against_sent(plain, sent, *tail, qam256)

    gain = args.gain if args.gain else signal.gain
    engine = Engine(samples, args.hold, gain, qam256 and not args.qam64_visits, args.write_delay, qam256, args.n_mult)
    locked_at = acquire(engine, not args.fixed_gain, args.hold_visits, args.converge, args.track, args.qam64_visits,
                        args.lock_db)
    records = engine.records
    tail = (len(records) - args.last, len(records))
    ser, mer, gain = against_sent(records, sent, *tail, qam256)
    wander = timing_wander(records[-(-tail[0] // dm.VISIT) * dm.VISIT :], signal)
    first_visit = -(-tail[0] // dm.VISIT)
    dips = sum(
        soft_mer(records[v * dm.VISIT : (v + 1) * dm.VISIT], top) < dip_db
        for v in range(first_visit, tail[1] // dm.VISIT)
    )
    steps = frequency_steps(records, engine.loop_log)

    before = None
    if locked_at is not None:
        end = locked_at * dm.VISIT
        before = against_sent(records, sent, end - LOCK_VISITS * dm.VISIT, end, qam256)[1]

    locked = ser <= LOCKED_SER and mer >= locked_mer_db
    lines = [f"seed {seed}, timing phase {phase}: GAIN {engine.gain}, LOOP "
             + ", ".join(f"{word:08X} from visit {visit}" for visit, word in engine.loop_log)]
    if locked_at is None:
        lines.append("  no lock seen in the soft symbols")
    else:
        lines.append(f"  lock seen after visit {locked_at - 1} (symbol {locked_at * dm.VISIT}), "
                     f"MER {before:.1f} dB over the {LOCK_VISITS} visits before")
    lines.append(f"  last {args.last} symbols: MER {mer:.1f} dB, SER {ser:.1e}, gain {gain:.3f}, {dips} visits below "
                 f"{dip_db:.0f} dB in the soft symbols, timing wander {wander:.3f} symbol RMS")
    if steps:
        lines.append("  timing frequency step at the LOOP writes: " + ", ".join(f"{step:+.2f}" for step in steps) + " (W units)")
    lines.append(f"  with LOOP {RESET_LOOP:08X} and GAIN {signal.gain} throughout: MER {plain_mer:.1f} dB, "
                 f"SER {plain_ser:.1e}, gain {plain_gain:.3f}")
    lines.append(f"  {'locked' if locked else 'not locked'}")
    figures = dict(locked=locked, lock_symbol=None if locked_at is None else locked_at * dm.VISIT, mer=mer, ser=ser,
                   steps=steps, plain_locked=plain_ser <= LOCKED_SER and plain_mer >= locked_mer_db)
    return lines, figures


def run_listed(job):
    args, seed, phase = job
    return run_case(args, seed, phase)


def summary(args, results):
    figures = [f for _, f in results]
    locked = [f for f in figures if f["locked"]]
    seen = sorted(f["lock_symbol"] for f in locked if f["lock_symbol"] is not None)
    mers = [f["mer"] for f in figures]
    sers = [f["ser"] for f in figures]
    steps = [abs(step) for f in figures for step in f["steps"]]
    text = (f"summary: N_MULT {args.n_mult}, {args.qam}-QAM, {args.ppm:g} ppm, {args.carrier:g} Hz: "
            f"{len(locked)} of {len(figures)} locked")
    if seen:
        text += f", lock seen after {seen[0]} to {seen[-1]} symbols (median {int(np.median(seen))})"
    text += (f", MER {min(mers):.1f} to {max(mers):.1f} dB (median {np.median(mers):.1f}), "
             f"SER {min(sers):.1e} to {max(sers):.1e}")
    if steps:
        text += f", largest frequency step at a write {max(steps):.2f}"
    text += f", {sum(f['plain_locked'] for f in figures)} locked with the reset LOOP"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--qam", type=int, choices=[64, 256], default=256)
    parser.add_argument("--symbols", type=int, default=16000)
    parser.add_argument("--last", type=int, default=4096, help="symbols at the end that are judged")
    parser.add_argument("--ppm", type=float, default=250.0)
    parser.add_argument("--carrier", type=float, default=3000.0, help="carrier offset in Hz")
    parser.add_argument("--timing-phases", default="0.37", help="comma-separated, in symbols")
    parser.add_argument("--seeds", default="7", help="comma-separated")
    parser.add_argument("--gain", type=int, default=0, help="GAIN at the enable (default 320 for 256-QAM, 288 for 64-QAM)")
    parser.add_argument("--fixed-gain", action="store_true", help="keep GAIN, no level step")
    parser.add_argument("--hold", type=lambda v: int(v, 0), default=HOLD)
    parser.add_argument("--converge", type=lambda v: int(v, 0), default=CONVERGE)
    parser.add_argument("--track", type=lambda v: int(v, 0), default=TRACK)
    parser.add_argument("--hold-visits", type=int, default=HOLD_VISITS)
    parser.add_argument("--qam64-visits", type=int, default=0, help="visits sliced as 64-QAM at the start")
    parser.add_argument("--write-delay", type=int, default=WRITE_DELAY, help="visits from the symbols read to the write")
    parser.add_argument("--lock-db", type=float, help="soft MER at which software sees lock (default 27 dB for 256-QAM, "
                        "24 dB for 64-QAM)")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("--n-mult", type=int, default=12, help="multiplier count, 12 or 16, which sets the loop latencies")
    args = parser.parse_args()
    try:
        dm.check_n_mult(args.n_mult)
    except ValueError as error:
        parser.error(str(error))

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
