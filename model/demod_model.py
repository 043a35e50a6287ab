#!/usr/bin/env python3
"""Reference model of one demod channel, bit for bit from raw samples to soft symbols."""

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass

VISIT = 64
FFE_TAPS = 12
DFE_TAPS = 8
MAIN_TAP = 5
TAP_BITS = 20
GUARD_BITS = 4
ONE = 1 << 17

# loop latencies in symbols (timing, carrier, taps) by multiplier count
LATENCIES = {12: (3, 3, 2), 16: (4, 4, 3)}

# fraction bits of the timing integrator, which holds the timing frequency
FREQUENCY_BITS = 15

# readiness and the most a visit can take from the ring
READY_SAMPLES = 133
VISIT_SAMPLES_MAX = 129


def check_n_mult(n_mult):
    if n_mult not in LATENCIES:
        raise ValueError(f"N_MULT {n_mult} is not supported, only {' and '.join(map(str, LATENCIES))}")
    return n_mult


def channel_count(n_mult):
    return check_n_mult(n_mult) // 2


def slot_cycles(n_mult):
    """Core cycles of a symbol slot, 48 real products over N_MULT multipliers."""
    return 48 // check_n_mult(n_mult)


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sign(x):
    return 1 if x >= 0 else -1


QUARTER_SINE = tuple(
    math.floor(2047 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5) for i in range(256)
)


def sine(index):
    quadrant, r = divmod(index & 1023, 256)
    if quadrant == 0:
        return QUARTER_SINE[r]
    if quadrant == 1:
        return QUARTER_SINE[255 - r]
    if quadrant == 2:
        return -QUARTER_SINE[r]
    return -QUARTER_SINE[255 - r]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Config:
    gain: int = 256
    qam256: bool = False
    dc_shift: int = 8
    kp_t: int = 6
    ki_t: int = 12
    kp_c: int = 2
    ki_c: int = 10
    mu_f: int = 10
    mu_d: int = 0

    @classmethod
    def from_registers(cls, fe_ctrl, loop, ch_cfg):
        return cls(
            gain=(ch_cfg >> 16) & 0x3FF,
            qam256=bool((ch_cfg >> 1) & 1),
            dc_shift=fe_ctrl & 0xF,
            kp_t=loop & 0xF,
            ki_t=(loop >> 4) & 0xF,
            kp_c=(loop >> 8) & 0xF,
            ki_c=(loop >> 12) & 0xF,
            mu_f=(loop >> 16) & 0xF,
            mu_d=(loop >> 20) & 0x3,
        )

    def fe_ctrl_word(self):
        return self.dc_shift & 0xF

    def loop_word(self):
        return (
            (self.kp_t & 0xF)
            | (self.ki_t & 0xF) << 4
            | (self.kp_c & 0xF) << 8
            | (self.ki_c & 0xF) << 12
            | (self.mu_f & 0xF) << 16
            | (self.mu_d & 0x3) << 20
        )

    def ch_cfg_word(self, enable=True):
        return (self.gain & 0x3FF) << 16 | int(self.qam256) << 1 | int(enable)


class InputConditioner:
    def __init__(self):
        self.accumulator = [0, 0]

    def rail(self, index, x, gain, shift):
        acc = self.accumulator[index]
        d = x - (acc >> 12)
        acc = acc + (((x << 12) - acc) >> shift)
        assert -(1 << 23) <= acc < (1 << 23)
        self.accumulator[index] = acc
        return sat(rnd(d * gain, 8), 12)

    def step(self, i, q, gain, shift):
        return self.rail(0, i, gain, shift), self.rail(1, q, gain, shift)


def condition(samples, config):
    conditioner = InputConditioner()
    return [conditioner.step(i, q, config.gain, config.dc_shift) for i, q in samples]


def interpolate(w0, w1, w2, w3, mu):
    c3 = w3 - w0 + 3 * (w1 - w2)
    c2 = 2 * w0 - 5 * w1 + 4 * w2 - w3
    c1 = w2 - w0
    h = ((c3 * mu) >> 10) + c2
    h = ((h * mu) >> 10) + c1
    h = ((h * mu) >> 10) + 2 * w1
    return sat(rnd(h, 1), 12)


@dataclass
class Symbol:
    n: int
    consumed: int
    frac: int
    w_eff: int
    y_on: tuple
    y_mid: tuple
    theta: int
    f_eff: int
    z_on: tuple
    z_mid: tuple
    ffe: tuple
    s: tuple
    a: tuple
    e: tuple
    soft: tuple
    pe: int
    e_t: int
    acc: int
    w: int
    f: int
    taps: tuple = None


class Channel:
    """One channel's context, started from the initial context."""

    def __init__(self, config, n_mult=12):
        self.config = config
        self.latency_timing, self.latency_carrier, self.latency_taps = LATENCIES[check_n_mult(n_mult)]
        self.g = 8 if config.qam256 else 9
        self.m = 15 if config.qam256 else 7

        self.window = [(0, 0)] * 4
        self.frac = 0
        self.consumed = 0
        self.gardner_on = (0, 0)
        self.gardner_mid = (0, 0)
        self.acc = 0
        self.w = 0
        self.w_eff = 0

        self.theta = 0
        self.f = 0
        self.f_eff = 0

        self.line = [(0, 0)] * FFE_TAPS
        self.decisions = [(0, 0)] * DFE_TAPS
        self.ci = [0] * FFE_TAPS
        self.cq = [0] * FFE_TAPS
        self.ci[MAIN_TAP] = ONE
        self.bi = [0] * DFE_TAPS
        self.bq = [0] * DFE_TAPS

        self.pending_timing = deque()
        self.pending_carrier = deque()
        self.pending_taps = deque()
        self.n = 0

    def advance(self, w_eff, frac):
        total = frac + 65536 + w_eff
        return total >> 16, total & 0xFFFF

    def samples_needed(self):
        """Samples the next symbol shifts in, given the updates due at its start."""
        w_eff = self.w_eff
        if self.n % VISIT == 0:
            if self.pending_timing:
                w_eff = self.pending_timing[-1][1]
        else:
            for effect, w in self.pending_timing:
                if effect <= self.n:
                    w_eff = w
        first, frac = self.advance(w_eff, self.frac)
        second, _ = self.advance(w_eff, frac)
        return first + second

    def apply_updates(self):
        n = self.n
        visit_start = n % VISIT == 0

        while self.pending_timing and (visit_start or self.pending_timing[0][0] <= n):
            _, self.w_eff = self.pending_timing.popleft()

        while self.pending_carrier and (visit_start or self.pending_carrier[0][0] <= n):
            _, self.f_eff, kick = self.pending_carrier.popleft()
            self.theta = (self.theta + kick) & 0xFFFFF

        while self.pending_taps and (visit_start or self.pending_taps[0][0] <= n):
            _, dci, dcq, dbi, dbq = self.pending_taps.popleft()
            for i in range(FFE_TAPS):
                self.ci[i] = sat(self.ci[i] - dci[i], TAP_BITS)
                self.cq[i] = sat(self.cq[i] - dcq[i], TAP_BITS)
            for j in range(DFE_TAPS):
                self.bi[j] = sat(self.bi[j] + dbi[j], TAP_BITS)
                self.bq[j] = sat(self.bq[j] + dbq[j], TAP_BITS)

    def output(self, ring):
        adv, self.frac = self.advance(self.w_eff, self.frac)
        for _ in range(adv):
            self.window = self.window[1:] + [ring[self.consumed]]
            self.consumed += 1
        mu = self.frac >> 6
        w0, w1, w2, w3 = self.window
        return (
            interpolate(w0[0], w1[0], w2[0], w3[0], mu),
            interpolate(w0[1], w1[1], w2[1], w3[1], mu),
        )

    def derotate(self, y):
        j = self.theta >> 10
        sin = sine(j)
        cos = sine(j + 256)
        zi = sat(rnd(y[0] * cos + y[1] * sin, 11), 12)
        zq = sat(rnd(y[1] * cos - y[0] * sin, 11), 12)
        self.theta = (self.theta + self.f_eff) & 0xFFFFF
        return zi, zq

    def step(self, ring, keep_taps=False):
        """Run one symbol, or return None when the ring lacks its samples."""
        if self.consumed + self.samples_needed() > len(ring):
            return None
        cfg = self.config
        n = self.n
        self.apply_updates()
        w_eff = self.w_eff
        frac_start = self.frac

        # interpolator and Gardner detector
        y_on = self.output(ring)
        e_t = sum(self.gardner_mid[k] * (self.gardner_on[k] - y_on[k]) for k in range(2))
        e_s = e_t >> 10
        self.acc = sat(self.acc + (e_s << (FREQUENCY_BITS - cfg.ki_t)), 24)
        self.w = clamp((self.acc >> FREQUENCY_BITS) + (e_s >> cfg.kp_t), -160, 160)
        y_mid = self.output(ring)
        self.gardner_on = y_on
        self.gardner_mid = y_mid

        # derotator
        theta = self.theta
        f_eff = self.f_eff
        z_on = self.derotate(y_on)
        z_mid = self.derotate(y_mid)
        self.line = [z_mid, z_on] + self.line[: FFE_TAPS - 2]

        # feedforward equalizer
        acc_i = 0
        acc_q = 0
        for i, (zi, zq) in enumerate(self.line):
            c_i = self.ci[i] >> GUARD_BITS
            c_q = self.cq[i] >> GUARD_BITS
            acc_i += c_i * zi - c_q * zq
            acc_q += c_i * zq + c_q * zi
        ffe = (sat(rnd(acc_i, 11), 16), sat(rnd(acc_q, 11), 16))

        # feedback taps and slicer
        g = self.g
        t_i = 0
        t_q = 0
        for j, (ai, aq) in enumerate(self.decisions):
            b_i = self.bi[j] >> GUARD_BITS
            b_q = self.bq[j] >> GUARD_BITS
            t_i += b_i * ai - b_q * aq
            t_q += b_i * aq + b_q * ai
        s_i = sat(((ffe[0] << (13 - g)) - t_i) >> (13 - g), 16)
        s_q = sat(((ffe[1] << (13 - g)) - t_q) >> (13 - g), 16)
        a_i = clamp(2 * (s_i >> (g + 1)) + 1, -self.m, self.m)
        a_q = clamp(2 * (s_q >> (g + 1)) + 1, -self.m, self.m)
        e_i = s_i - (a_i << g)
        e_q = s_q - (a_q << g)
        soft = (sat(s_i >> (g - 5), 10), sat(s_q >> (g - 5), 10))

        # sign-error LMS
        g_i = sign(e_i)
        g_q = sign(e_q)
        dci = [rnd(g_i * zi + g_q * zq, cfg.mu_f) for zi, zq in self.line]
        dcq = [rnd(g_q * zi - g_i * zq, cfg.mu_f) for zi, zq in self.line]
        dbi = [(g_i * ai + g_q * aq) << cfg.mu_d for ai, aq in self.decisions]
        dbq = [(g_q * ai - g_i * aq) << cfg.mu_d for ai, aq in self.decisions]
        self.pending_taps.append((n + self.latency_taps, dci, dcq, dbi, dbq))

        # carrier phase detector and loop filter
        pe = s_q * a_i - s_i * a_q
        self.f = sat(self.f + rnd(pe, cfg.ki_c), 20)
        kick = rnd(pe, cfg.kp_c)
        self.pending_carrier.append((n + self.latency_carrier, self.f, kick))
        self.pending_timing.append((n + self.latency_timing, self.w))

        taps = None
        if keep_taps:
            taps = (tuple(self.ci), tuple(self.cq), tuple(self.bi), tuple(self.bq))
        self.decisions = [(a_i, a_q)] + self.decisions[: DFE_TAPS - 1]
        self.n += 1
        return Symbol(
            n=n, consumed=self.consumed, frac=frac_start, w_eff=w_eff,
            y_on=y_on, y_mid=y_mid, theta=theta, f_eff=f_eff,
            z_on=z_on, z_mid=z_mid, ffe=ffe, s=(s_i, s_q), a=(a_i, a_q),
            e=(e_i, e_q), soft=soft, pe=pe, e_t=e_t, acc=self.acc,
            w=self.w, f=self.f, taps=taps,
        )


def run(samples, config, keep_taps=False, limit=None, n_mult=12):
    """Map raw samples {I, Q} of one channel to its symbol records."""
    ring = condition(samples, config)
    channel = Channel(config, n_mult)
    records = []
    while limit is None or len(records) < limit:
        record = channel.step(ring, keep_taps)
        if record is None:
            break
        records.append(record)
    return records


def full_visits(records, sample_count):
    """Visits whose start finds READY_SAMPLES unread samples in the ring."""
    visits = 0
    consumed = 0
    while len(records) >= (visits + 1) * VISIT:
        if sample_count - consumed < READY_SAMPLES:
            break
        consumed = records[(visits + 1) * VISIT - 1].consumed
        visits += 1
    return visits


def trace_line(r):
    def pair(p):
        return f"{p[0]},{p[1]}"

    line = (
        f"n={r.n} frac={r.frac} w_eff={r.w_eff} y0={pair(r.y_on)} y1={pair(r.y_mid)} "
        f"read={r.consumed} theta={r.theta} f_eff={r.f_eff} z0={pair(r.z_on)} "
        f"z1={pair(r.z_mid)} ffe={pair(r.ffe)} s={pair(r.s)} a={pair(r.a)} e={pair(r.e)} "
        f"soft={pair(r.soft)} pe={r.pe} e_t={r.e_t} acc={r.acc} w={r.w} f={r.f}"
    )
    if r.taps is not None:
        ci, cq, bi, bq = r.taps
        line += " c=" + " ".join(f"{i},{q}" for i, q in zip(ci, cq))
        line += " b=" + " ".join(f"{i},{q}" for i, q in zip(bi, bq))
    return line


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_samples(path):
    return [(to_signed(v, 12), to_signed(v >> 12, 12)) for v in read_hex(path)]


def soft_word(soft):
    return (soft[1] & 0x3FF) << 10 | (soft[0] & 0x3FF)


def main():
    parser = argparse.ArgumentParser(description="Run one channel through the reference model.")
    parser.add_argument("samples", help="hex file of {Q, I} samples")
    parser.add_argument("--config", help="config.hex of a case (FE_CTRL, LOOP, CH_CFG0 onwards)")
    parser.add_argument("--channel", type=int, default=0)
    parser.add_argument("--trace", action="store_true", help="print every symbol's values")
    parser.add_argument("--taps", action="store_true", help="add the taps in effect to the trace")
    parser.add_argument("--symbols", type=int, help="stop after this many symbols")
    parser.add_argument("--n-mult", type=int, default=12, help="multiplier count, 12 or 16")
    args = parser.parse_args()
    try:
        check_n_mult(args.n_mult)
    except ValueError as error:
        parser.error(str(error))
    if args.channel not in range(channel_count(args.n_mult)):
        parser.error(f"channel {args.channel} does not exist at N_MULT {args.n_mult}")

    config = Config()
    if args.config:
        words = read_hex(args.config)
        config = Config.from_registers(words[0], words[1], words[2 + args.channel])
    records = run(read_samples(args.samples), config, args.taps, args.symbols, args.n_mult)
    for r in records:
        print(trace_line(r) if args.trace else f"{soft_word(r.soft):05x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
