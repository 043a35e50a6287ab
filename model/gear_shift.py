#!/usr/bin/env python3
"""256-QAM cold start with a software gear shift of LOOP, judged from the soft symbols."""

import argparse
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

# lock as software sees it
LOCK_VISITS = 4
LOCK_DB = 27.0
DIP_DB = 25.0

# Software has a visit's symbols once they have left, and the engine may have begun
# the next visit by then, so a write lands at the start of the visit after that.
WRITE_DELAY = 2

# lock against the transmitted symbols
LOCKED_SER = 1e-2
LOCKED_MER_DB = 28.0


def soft_points(records):
    return np.array([r.soft[0] + 1j * r.soft[1] for r in records]) / 32.0


def soft_mer(records):
    """Decision-directed MER of the soft symbols on the 256-QAM grid."""
    x = soft_points(records)

    def level(v):
        return np.clip(2 * np.floor(v / 2) + 1, -15, 15)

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

    def __init__(self, samples, loop, gain, qam256=True, write_delay=WRITE_DELAY):
        self.samples = samples
        self.write_delay = write_delay
        self.qam256 = qam256
        self.gains = [(0, gain)]
        self.ring = condition(samples, self.gains)
        self.loop = loop
        self.gain = gain
        self.channel = dm.Channel(self.config())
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


def acquire(engine, level=True, hold_visits=HOLD_VISITS, converge=CONVERGE, track=TRACK, qam64_visits=0):
    """The software sequence. Returns the number of visits seen when TRACK was written, or None."""
    locked_at = None
    converging = False
    while True:
        visit = engine.visits()
        if engine.run_visit() is None:
            return locked_at
        seen = visit + 1

        # GAIN to the nominal soft power
        if level and seen == LEVEL_VISITS[1]:
            power = soft_power(engine.records[LEVEL_VISITS[0] * dm.VISIT : seen * dm.VISIT])
            # 64-QAM soft symbols show a 256-QAM point at half its 256-QAM scale
            if not engine.qam256:
                power *= 4
            gain = round(engine.gain * np.sqrt(NOMINAL_POWER / power))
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
            if soft_mer(engine.records[(seen - LOCK_VISITS) * dm.VISIT :]) >= LOCK_DB:
                engine.write("LOOP", track)
                locked_at = seen


def against_sent(records, sent, first, last):
    """SER, MER and constellation gain of records[first:last] against the sent symbols, best delay and quarter turn."""
    a = np.array([r.a[0] + 1j * r.a[1] for r in records])
    s = np.array([r.s[0] + 1j * r.s[1] for r in records]) / 256.0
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
    return sg.Signal(
        qam256=True, symbols=args.symbols, seed=seed, ppm=args.ppm, timing_phase=phase,
        carrier_hz=args.carrier, carrier_phase=0.6, echo_delay=1.5, echo_gain=0.1 * np.exp(0.9j),
        mer_db=35.0, dc=(37, -22), gain=320, level=0.96,
    )


def run_case(args, seed, phase):
    signal = test_signal(args, seed, phase)
    samples, sent = sg.generate(signal)

    # no gear shift, as in the loop convergence check
    plain = dm.run(samples, dm.Config.from_registers(DC_SHIFT, RESET_LOOP, 320 << 16 | 1 << 1 | 1))
    tail = (len(plain) - args.last, len(plain))
    plain_ser, plain_mer, plain_gain = against_sent(plain, sent, *tail)

    engine = Engine(samples, args.hold, args.gain, not args.qam64_visits, args.write_delay)
    locked_at = acquire(engine, not args.fixed_gain, args.hold_visits, args.converge, args.track, args.qam64_visits)
    records = engine.records
    tail = (len(records) - args.last, len(records))
    ser, mer, gain = against_sent(records, sent, *tail)
    wander = timing_wander(records[-(-tail[0] // dm.VISIT) * dm.VISIT :], signal)
    first_visit = -(-tail[0] // dm.VISIT)
    dips = sum(
        soft_mer(records[v * dm.VISIT : (v + 1) * dm.VISIT]) < DIP_DB
        for v in range(first_visit, tail[1] // dm.VISIT)
    )

    before = None
    if locked_at is not None:
        end = locked_at * dm.VISIT
        before = against_sent(records, sent, end - LOCK_VISITS * dm.VISIT, end)[1]

    locked = ser <= LOCKED_SER and mer >= LOCKED_MER_DB
    print(f"seed {seed}, timing phase {phase}: GAIN {engine.gain}, LOOP "
          + ", ".join(f"{word:08X} from visit {visit}" for visit, word in engine.loop_log))
    if locked_at is None:
        print("  no lock seen in the soft symbols")
    else:
        print(f"  lock seen after visit {locked_at - 1} (symbol {locked_at * dm.VISIT}), "
              f"MER {before:.1f} dB over the {LOCK_VISITS} visits before")
    print(f"  last {args.last} symbols: MER {mer:.1f} dB, SER {ser:.1e}, gain {gain:.3f}, {dips} visits below "
          f"{DIP_DB:.0f} dB in the soft symbols, timing wander {wander:.3f} symbol RMS")
    print(f"  with LOOP {RESET_LOOP:08X} and GAIN 320 throughout: MER {plain_mer:.1f} dB, SER {plain_ser:.1e}, "
          f"gain {plain_gain:.3f}")
    print(f"  {'locked' if locked else 'not locked'}")
    return locked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=16000)
    parser.add_argument("--last", type=int, default=4096, help="symbols at the end that are judged")
    parser.add_argument("--ppm", type=float, default=250.0)
    parser.add_argument("--carrier", type=float, default=3000.0, help="carrier offset in Hz")
    parser.add_argument("--timing-phases", default="0.37", help="comma-separated, in symbols")
    parser.add_argument("--seeds", default="7", help="comma-separated")
    parser.add_argument("--gain", type=int, default=320, help="GAIN at the enable")
    parser.add_argument("--fixed-gain", action="store_true", help="keep GAIN, no level step")
    parser.add_argument("--hold", type=lambda v: int(v, 0), default=HOLD)
    parser.add_argument("--converge", type=lambda v: int(v, 0), default=CONVERGE)
    parser.add_argument("--track", type=lambda v: int(v, 0), default=TRACK)
    parser.add_argument("--hold-visits", type=int, default=HOLD_VISITS)
    parser.add_argument("--qam64-visits", type=int, default=0, help="visits sliced as 64-QAM at the start")
    parser.add_argument("--write-delay", type=int, default=WRITE_DELAY, help="visits from the symbols read to the write")
    args = parser.parse_args()

    failures = 0
    for phase in [float(v) for v in args.timing_phases.split(",")]:
        for seed in [int(v) for v in args.seeds.split(",")]:
            failures += not run_case(args, seed, phase)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
