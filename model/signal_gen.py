"""Synthetic QAM channel signal at two samples a symbol, quantized to 12 bits."""

from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 10.72e6
PULSE_SPAN = 12


@dataclass
class Signal:
    qam256: bool = True
    symbols: int = 1000
    seed: int = 1
    ppm: float = 0.0
    timing_phase: float = 0.0
    carrier_hz: float = 0.0
    carrier_phase: float = 0.0
    echo_delay: float = 1.5
    echo_gain: complex = 0.0
    mer_db: float = 35.0
    dc: tuple = (0, 0)
    gain: int = 256
    level: float = 1.0

    @property
    def rolloff(self):
        return 0.12 if self.qam256 else 0.18

    @property
    def unit(self):
        """Derotated sample per grid unit that puts tap 5 at 1.0 on the grid."""
        return 64.0 if self.qam256 else 128.0


def raised_cosine(t, rolloff):
    """Composite pulse of the transmit filter and the matched filter."""
    t = np.asarray(t, dtype=float)
    edge = 1.0 / (2.0 * rolloff)
    near_edge = np.abs(np.abs(t) - edge) < 1e-9
    denominator = np.where(near_edge, 1.0, 1.0 - (2.0 * rolloff * t) ** 2)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t) / denominator
    return np.where(near_edge, np.pi / 4 * np.sinc(edge), pulse)


def root_raised_cosine(taps_per_symbol, span, rolloff):
    t = np.arange(-span * taps_per_symbol, span * taps_per_symbol + 1) / taps_per_symbol
    b = rolloff
    pulse = np.empty_like(t)
    for k, x in enumerate(t):
        if abs(x) < 1e-12:
            pulse[k] = 1 - b + 4 * b / np.pi
        elif abs(abs(x) - 1 / (4 * b)) < 1e-9:
            pulse[k] = b / np.sqrt(2) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * b)) + (1 - 2 / np.pi) * np.cos(np.pi / (4 * b))
            )
        else:
            pulse[k] = (
                np.sin(np.pi * x * (1 - b)) + 4 * b * x * np.cos(np.pi * x * (1 + b))
            ) / (np.pi * x * (1 - (4 * b * x) ** 2))
    return pulse / np.sqrt(np.sum(pulse**2))


def constellation(qam256, count, rng):
    side = 16 if qam256 else 8
    levels = 2 * np.arange(side) - (side - 1)
    return levels[rng.integers(0, side, count)] + 1j * levels[rng.integers(0, side, count)]


def generate(signal):
    """Return the 12-bit samples as a list of (I, Q) and the sent symbols."""
    rng = np.random.default_rng(signal.seed)
    symbols = constellation(signal.qam256, signal.symbols + 2 * PULSE_SPAN, rng)

    # sample instants in symbols, off the nominal rate by ppm
    count = 2 * signal.symbols
    t = np.arange(count) / (2.0 * (1.0 + signal.ppm * 1e-6)) + signal.timing_phase + PULSE_SPAN
    nearest = np.floor(t).astype(int)
    offsets = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    index = np.clip(nearest[:, None] + offsets[None, :], 0, len(symbols) - 1)
    distance = t[:, None] - index
    pulse = raised_cosine(distance, signal.rolloff)
    if signal.echo_gain:
        pulse = pulse + signal.echo_gain * raised_cosine(distance - signal.echo_delay, signal.rolloff)
    x = np.sum(symbols[index] * pulse, axis=1)

    # channel noise through the matched filter
    energy = np.mean(np.abs(symbols) ** 2)
    sigma = np.sqrt(energy * 10 ** (-signal.mer_db / 10) / 2)
    matched = root_raised_cosine(2, PULSE_SPAN // 2, signal.rolloff)
    noise = rng.normal(0, sigma, count + len(matched)) + 1j * rng.normal(0, sigma, count + len(matched))
    x = x + np.convolve(noise, matched, mode="full")[len(matched) : len(matched) + count]

    seconds = np.arange(count) / SAMPLE_RATE
    x = x * np.exp(1j * (2 * np.pi * signal.carrier_hz * seconds + signal.carrier_phase))

    scale = signal.level * signal.unit * 256.0 / signal.gain
    i = np.clip(np.round(x.real * scale + signal.dc[0]), -2048, 2047).astype(int)
    q = np.clip(np.round(x.imag * scale + signal.dc[1]), -2048, 2047).astype(int)
    sent = symbols[PULSE_SPAN : PULSE_SPAN + signal.symbols]
    return list(zip(i.tolist(), q.tolist())), sent
