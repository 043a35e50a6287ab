#!/usr/bin/env python3
"""Loop convergence on a long synthetic stream: MER at the slicer, timing and carrier lock."""

import argparse
import sys

import numpy as np

import demod_model as dm
import signal_gen as sg


def measure(signal, config, settle, n_mult=12):
    samples, sent = sg.generate(signal)
    records = dm.run(samples, config, n_mult=n_mult)
    g = 8 if config.qam256 else 9
    s = np.array([r.s[0] + 1j * r.s[1] for r in records])
    a = np.array([r.a[0] + 1j * r.a[1] for r in records])
    w = np.array([r.w_eff for r in records])
    f = np.array([r.f_eff for r in records])

    def mer(part):
        return 10 * np.log10(np.mean(np.abs(a[part] * 2**g) ** 2) / np.mean(np.abs(s[part] - a[part] * 2**g) ** 2))

    count = len(records)
    quarters = [mer(slice(k * count // 4, (k + 1) * count // 4)) for k in range(4)]

    # decisions against the sent symbols, over delay and quarter turns
    errors = 1.0
    for delay in range(12):
        for turn in range(4):
            got = a[delay:]
            ref = sent[: len(got)] * 1j**turn
            got = got[: len(ref)]
            errors = min(errors, float(np.mean(got[settle:] != ref[settle:])))

    w_expected = signal.ppm * 1e-6 * 65536
    f_expected = signal.carrier_hz / sg.SAMPLE_RATE * 2**20
    w_tail = w[settle:]
    f_tail = f[settle:]
    return {
        "symbols": count,
        "mer": mer(slice(settle, None)),
        "quarters": quarters,
        "ser": errors,
        "w": (float(np.mean(w_tail)), float(np.std(w_tail)), w_expected),
        "f": (float(np.mean(f_tail)), float(np.std(f_tail)), f_expected),
        "timing_lock": abs(np.mean(w_tail) - w_expected) <= 2 and errors < 1e-2,
        "carrier_lock": errors < 1e-2 and np.std(f_tail) <= 20,
    }


def report(name, result):
    w_mean, w_std, w_want = result["w"]
    f_mean, f_std, f_want = result["f"]
    quarters = " ".join(f"{q:5.1f}" for q in result["quarters"])
    print(f"{name}: {result['symbols']} symbols, MER by quarter {quarters} dB, after settling "
          f"{result['mer']:.1f} dB, SER {result['ser']:.1e}")
    print(f"  W {w_mean:.1f} +- {w_std:.1f} (expected {w_want:.1f}), timing "
          f"{'locked' if result['timing_lock'] else 'not locked'}")
    print(f"  F {f_mean:.1f} +- {f_std:.1f} (expected {f_want:.1f}), carrier "
          f"{'locked' if result['carrier_lock'] else 'not locked'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=20000)
    parser.add_argument("--settle", type=int, default=10000)
    parser.add_argument("--qam", choices=["64", "256", "both"], default="both")
    parser.add_argument("--dc-shift", type=int, default=8)
    parser.add_argument("--loop", type=lambda v: int(v, 0), default=dm.Config().loop_word())
    parser.add_argument("--ppm", type=float, default=250.0)
    parser.add_argument("--carrier", type=float, default=3000.0, help="carrier offset in Hz")
    parser.add_argument("--timing-phase", type=float, default=0.37, help="in symbols")
    parser.add_argument("--carrier-phase", type=float, default=0.6, help="in radians")
    parser.add_argument("--echo", type=float, default=0.1, help="echo amplitude at 1.5 symbols")
    parser.add_argument("--mer", type=float, default=35.0, help="channel MER in dB")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--n-mult", type=int, default=12, help="multiplier count, 12 or 16, which sets the loop latencies")
    args = parser.parse_args()
    try:
        dm.check_n_mult(args.n_mult)
    except ValueError as error:
        parser.error(str(error))

    failures = 0
    for qam256 in {"64": [False], "256": [True], "both": [False, True]}[args.qam]:
        gain = 320 if qam256 else 288
        config = dm.Config.from_registers(args.dc_shift, args.loop, gain << 16 | int(qam256) << 1 | 1)
        signal = sg.Signal(
            qam256=qam256, symbols=args.symbols, seed=args.seed, ppm=args.ppm,
            timing_phase=args.timing_phase, carrier_hz=args.carrier, carrier_phase=args.carrier_phase,
            echo_delay=1.5, echo_gain=args.echo * np.exp(0.9j), mer_db=args.mer,
            dc=(37, -22), gain=gain, level=0.96,
        )
        result = measure(signal, config, args.settle, args.n_mult)
        report(f"{'256' if qam256 else '64'}-QAM", result)
        failures += not (result["timing_lock"] and result["carrier_lock"])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
