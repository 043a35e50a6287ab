#!/usr/bin/env python3
"""Loop convergence on a long synthetic stream: MER at the slicer, timing and carrier lock."""

import argparse
import dataclasses
import sys

import numpy as np

import demod_model as dm
import signal_gen as sg


def measure(signal, config, settle):
    samples, sent = sg.generate(signal)
    records = dm.run(samples, config)
    g = 8 if config.qam256 else 9
    s = np.array([r.s[0] + 1j * r.s[1] for r in records])
    a = np.array([r.a[0] + 1j * r.a[1] for r in records])
    w = np.array([r.w_eff for r in records])
    f = np.array([r.f_eff for r in records])
    tail = slice(settle, None)
    error = np.mean(np.abs(s[tail] - a[tail] * 2**g) ** 2)
    mer = 10 * np.log10(np.mean(np.abs(a[tail] * 2**g) ** 2) / error)

    # decisions against the sent symbols, over delay and quarter turns
    best = (1.0, 0, 0)
    for delay in range(0, 12):
        for turn in range(4):
            got = a[delay:]
            ref = sent[: len(got)] * 1j**turn
            got = got[: len(ref)]
            rate = np.mean(got[settle:] != ref[settle:])
            best = min(best, (rate, delay, turn))

    # expected loop values for this signal
    w_expected = signal.ppm * 1e-6 * 65536
    f_expected = signal.carrier_hz / sg.SAMPLE_RATE * 2**20
    f_expected = (f_expected + 2**19) % 2**20 - 2**19
    timing_lock = np.max(np.abs(w[tail] - w_expected)) <= 40
    carrier_lock = np.max(np.abs(f[tail] - f_expected)) <= max(20, 0.1 * abs(f_expected))
    return {
        "symbols": len(records),
        "mer_db": mer,
        "ser": best[0],
        "delay": best[1],
        "turn": best[2],
        "w_mean": float(np.mean(w[tail])),
        "w_std": float(np.std(w[tail])),
        "w_expected": w_expected,
        "f_mean": float(np.mean(f[tail])),
        "f_std": float(np.std(f[tail])),
        "f_expected": f_expected,
        "timing_lock": bool(timing_lock),
        "carrier_lock": bool(carrier_lock),
        "records": records,
    }


def report(name, result):
    print(
        f"{name:28s} symbols {result['symbols']:6d}  MER {result['mer_db']:5.1f} dB  "
        f"SER {result['ser']:.2e}  W {result['w_mean']:7.1f}+-{result['w_std']:4.1f} "
        f"(want {result['w_expected']:6.1f})  F {result['f_mean']:7.1f}+-{result['f_std']:4.1f} "
        f"(want {result['f_expected']:6.1f})  timing {'lock' if result['timing_lock'] else 'NO'}  "
        f"carrier {'lock' if result['carrier_lock'] else 'NO'}"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=20000)
    parser.add_argument("--settle", type=int, default=10000)
    parser.add_argument("--qam", choices=["64", "256", "both"], default="both")
    parser.add_argument("--dc-shift", type=int, default=8)
    parser.add_argument("--loop", type=lambda v: int(v, 0), default=0x000AA2C6)
    parser.add_argument("--ppm", type=float, default=250.0)
    parser.add_argument("--carrier", type=float, default=3000.0)
    parser.add_argument("--mer", type=float, default=35.0)
    parser.add_argument("--echo", type=float, default=0.1)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    failures = 0
    for qam256 in {"64": [False], "256": [True], "both": [False, True]}[args.qam]:
        gain = 320 if qam256 else 288
        config = dm.Config.from_registers(args.dc_shift, args.loop, gain << 16 | int(qam256) << 1 | 1)
        signal = sg.Signal(
            qam256=qam256, symbols=args.symbols, seed=args.seed, ppm=args.ppm,
            timing_phase=0.37, carrier_hz=args.carrier, carrier_phase=0.6,
            echo_delay=1.5, echo_gain=args.echo * np.exp(0.9j), mer_db=args.mer,
            dc=(37, -22), gain=gain, level=0.96,
        )
        result = measure(signal, config, args.settle)
        report(f"{'256' if qam256 else '64'}-QAM", result)
        failures += not (result["timing_lock"] and result["carrier_lock"])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
