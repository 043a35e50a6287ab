#!/usr/bin/env python3
"""Scheduler choice and a cycle-level model of visits, ring fill and dead cycles."""

import argparse
import math
import sys
from dataclasses import dataclass

import demod_model as dm

CORE_PERIOD = 7.272e-9
FE_PERIOD = 9.765e-9
RING = 256
READY = 133
VISIT_SAMPLES_MAX = 129
VISIT_SYMBOLS = 64
HALF_WAY = 32
PIPELINE_DEAD = 8
PREFETCH = 12
RECHOICE_WAIT = 64
REQUIRED_RATE = 5.361e6
NOMINAL_SAMPLE_RATE = 2 * REQUIRED_RATE

# pointer crossings, counted in cycles of the receiving clock
SYNC_CORE = 3
SYNC_FE = 3


def effective_fill(fill, in_service, consumed_in_visit):
    """Unread samples that count for readiness and for the half-way choice."""
    if in_service:
        return fill - (VISIT_SAMPLES_MAX - consumed_in_visit)
    return fill


def choose(fills, enabled, current, candidates=None):
    """Fullest enabled channel, ties to the first after the one in service."""
    channels = len(fills)
    start = 0 if current is None else current + 1
    best = None
    for step in range(channels):
        channel = (start + step) % channels
        if not enabled[channel] or (candidates is not None and channel not in candidates):
            continue
        if best is None or fills[channel] > fills[best]:
            best = channel
    return best


@dataclass
class Feed:
    """Samples of one channel, arriving at a steady rate from a start time."""

    rate: float = NOMINAL_SAMPLE_RATE
    start: float = 0.0
    stop: float = math.inf
    samples_per_symbol: float = 2.0


@dataclass
class Visit:
    channel: int
    first: int
    last: int = None
    dead: int = None
    fill_at_start: int = 0
    stalls: int = 0
    rechosen: bool = False
    from_idle: bool = False

    @property
    def exempt(self):
        """No prefetch in time: started from an idle engine, or chosen again."""
        return self.from_idle or self.rechosen


@dataclass
class Result:
    cycles: int
    visits: list
    symbols: list
    stalls: int
    overflows: list
    max_fill: list
    rechoices: int = 0
    fe_edges: int = 0
    fe_samples: int = 0

    def rate(self, channel, since=0):
        """Symbols per second between the first and the last visit start after a warm-up."""
        starts = [v.first for v in self.visits if v.channel == channel and v.first >= since]
        if len(starts) < 2:
            return 0.0
        return (len(starts) - 1) * VISIT_SYMBOLS / ((starts[-1] - starts[0]) * CORE_PERIOD)

    def fe_load(self):
        """Share of clk_fe edges that carried a sample."""
        return self.fe_samples / self.fe_edges if self.fe_edges else 0.0

    def max_dead(self):
        return max((v.dead for v in self.visits if v.dead is not None and not v.exempt), default=0)


def simulate(feeds, cycles, effective=True, pipeline_dead=PIPELINE_DEAD, slot=4):
    """Run the engine for a number of clk_core cycles on the given feeds (None for a disabled channel).

    There is one feed for each channel of the engine. A channel found ready at the
    half-way choice starts as soon as the visit has drained, without a second look
    at its fill.
    """
    channels = len(feeds)
    enabled = [feed is not None for feed in feeds]
    next_arrival = [feed.start if feed else math.inf for feed in feeds]
    written = [0] * channels
    pending_visible = [[] for _ in range(channels)]
    visible = [0] * channels
    visible_history = [[0] for _ in range(channels)]
    consumed = [0] * channels
    consumed_history = [[0] for _ in range(channels)]
    sample_phase = [0.0] * channels
    overflows = [0] * channels
    max_fill = [0] * channels
    fe_edge = 1
    result = Result(cycles, [], [0] * channels, 0, overflows, max_fill)

    visit = None
    symbol = 0
    slot_time = 0
    consumed_in_visit = 0
    chosen = None
    last_product = None
    not_ready = 0
    start_at = None
    rechoice_done = False
    chosen_ready = False
    from_idle = False

    def fill(channel):
        return visible[channel] - consumed[channel]

    def readiness(channel):
        in_service = visit is not None and visit.channel == channel
        return effective_fill(fill(channel), in_service and effective, consumed_in_visit)

    for cycle in range(1, cycles + 1):
        now = cycle * CORE_PERIOD

        # front end: one sample per fe edge, the one due first
        while fe_edge * FE_PERIOD <= now:
            edge_time = fe_edge * FE_PERIOD
            due = min(range(channels), key=lambda k: next_arrival[k])
            result.fe_edges += 1
            if next_arrival[due] <= edge_time:
                result.fe_samples += 1
                read_cycle = max(0, int((edge_time - SYNC_FE * FE_PERIOD) / CORE_PERIOD))
                read_seen = consumed_history[due][min(read_cycle, len(consumed_history[due]) - 1)]
                if written[due] - read_seen >= RING:
                    overflows[due] += 1
                else:
                    written[due] += 1
                    pending_visible[due].append((math.ceil(edge_time / CORE_PERIOD) + SYNC_CORE, written[due]))
                next_arrival[due] += 1.0 / feeds[due].rate
                if next_arrival[due] >= feeds[due].stop:
                    next_arrival[due] = math.inf
            fe_edge += 1

        for k in range(channels):
            while pending_visible[k] and pending_visible[k][0][0] <= cycle:
                visible[k] = pending_visible[k].pop(0)[1]
            visible_history[k].append(visible[k])
            max_fill[k] = max(max_fill[k], written[k] - consumed[k])

        # symbol slots of the visit in progress
        if visit is not None and cycle == slot_time:
            channel = visit.channel
            sample_phase[channel] += feeds[channel].samples_per_symbol
            need = int(sample_phase[channel]) - int(sample_phase[channel] - feeds[channel].samples_per_symbol)
            if consumed[channel] + need > visible_history[channel][max(0, cycle - pipeline_dead)]:
                sample_phase[channel] -= feeds[channel].samples_per_symbol
                slot_time += 1
                visit.stalls += 1
                result.stalls += 1
            else:
                consumed[channel] += need
                consumed_in_visit += need
                if symbol == HALF_WAY:
                    fills = [readiness(k) for k in range(channels)]
                    chosen = choose(fills, enabled, channel)
                    chosen_ready = fills[chosen] >= READY
                    rechoice_done = False
                symbol += 1
                slot_time += slot
                if symbol == VISIT_SYMBOLS:
                    visit.last = slot_time - 1
                    last_product = visit.last
                    result.symbols[channel] += VISIT_SYMBOLS
                    visit = None
                    not_ready = 0
                    start_at = None

        for k in range(channels):
            consumed_history[k].append(consumed[k])

        # next visit: drained, chosen and ready
        if visit is None:
            if chosen is None:
                ready = [k for k in range(channels) if enabled[k] and readiness(k) >= READY]
                if ready:
                    chosen = choose([readiness(k) for k in range(channels)], enabled, None, ready)
                    start_at = cycle + PREFETCH + pipeline_dead
                    from_idle = True
            elif start_at is None:
                if cycle <= last_product:
                    continue
                if chosen_ready or readiness(chosen) >= READY:
                    start_at = max(last_product + pipeline_dead + 1, cycle + pipeline_dead)
                else:
                    not_ready += 1
                    others = [k for k in range(channels) if enabled[k] and readiness(k) >= READY]
                    if cycle - last_product > RECHOICE_WAIT and others and not rechoice_done:
                        fills = [readiness(k) for k in range(channels)]
                        chosen = choose(fills, enabled, None, others)
                        rechoice_done = True
                        result.rechoices += 1
                        start_at = cycle + PREFETCH + pipeline_dead
            if start_at is not None and cycle + 1 == start_at:
                visit = Visit(chosen, start_at, fill_at_start=fill(chosen), rechosen=rechoice_done,
                              from_idle=from_idle)
                if last_product is not None:
                    visit.dead = start_at - last_product - 1 - not_ready
                result.visits.append(visit)
                symbol = 0
                slot_time = start_at
                consumed_in_visit = 0
                chosen = None
                chosen_ready = False
                rechoice_done = False
                from_idle = False
    return result


def nominal_feeds(count, rate_ppm=0.0, symbol_ppm=0.0, stagger=True, channels=6):
    """Feeds of the first channels, the sample clock and the symbol rate each off by some ppm."""
    feeds = []
    for k in range(channels):
        if k >= count:
            feeds.append(None)
            continue
        offset = k / (count * NOMINAL_SAMPLE_RATE) if stagger else 0.0
        rate = NOMINAL_SAMPLE_RATE * (1 + rate_ppm * 1e-6)
        feeds.append(Feed(rate=rate, start=offset, samples_per_symbol=rate / (REQUIRED_RATE * (1 + symbol_ppm * 1e-6))))
    return feeds


def summary(name, result, warmup):
    rates = [result.rate(k, warmup) / 1e6 for k in range(len(result.symbols)) if result.symbols[k]]
    deads = [v.dead for v in result.visits if v.dead is not None and not v.exempt]
    fills = [v.fill_at_start for v in result.visits]
    print(f"{name}")
    print(f"  visits {len(result.visits)}, symbols per channel {result.symbols}")
    print(f"  rate per channel after warm-up: min {min(rates):.4f} max {max(rates):.4f} Msym/s")
    exempt = sum(v.exempt for v in result.visits)
    print(f"  dead cycles per visit: min {min(deads, default=0)} max {max(deads, default=0)}, "
          f"{exempt} exempt visits; re-choices {result.rechoices}")
    print(f"  fill at visit start: min {min(fills)} max {max(fills)}; highest ring fill {max(result.max_fill)}")
    print(f"  interpolator stalls {result.stalls}; overflows {sum(result.overflows)}")
    print(f"  front end: {result.fe_samples / (result.cycles * CORE_PERIOD) / 1e6:.2f} Msample/s, "
          f"{100 * result.fe_load():.1f}% of clk_fe edges")
    return min(rates)


COUNT_NAMES = {4: "four", 6: "six", 8: "eight"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=400_000)
    parser.add_argument("--no-effective-fill", action="store_true",
                        help="count the whole fill of the channel in service, as a negative test")
    parser.add_argument("--n-mult", type=int, default=12, help="multiplier count, 12 or 16")
    args = parser.parse_args()
    try:
        channels = dm.channel_count(args.n_mult)
    except ValueError as error:
        parser.error(str(error))
    slot = dm.slot_cycles(args.n_mult)
    effective = not args.no_effective_fill
    warmup = 40_000
    failures = []
    print(f"N_MULT {args.n_mult}: {channels} channels, {slot}-cycle symbol slot")

    four = simulate(nominal_feeds(4, stagger=False, channels=channels), args.cycles, effective, slot=slot)
    summary("four channels enabled together on empty rings, nominal rate", four, warmup)
    if four.stalls or sum(four.overflows):
        failures.append("four channels: underflow or overflow")

    # The sample clock and symbol rate at 1,000 ppm give the ring's highest fill.
    word = COUNT_NAMES[channels]
    cases = ((0, 0, 8), (300, 300, 8), (300, -300, 8), (-300, 300, 8), (300, 300, 12), (1000, -1000, 10),
             (1000, 1000, 12), (1000, -1000, 12), (-1000, 1000, 12), (-1000, -1000, 12))
    for rate_ppm, symbol_ppm, dead in cases:
        name = f"{word} channels, sample clock {rate_ppm:+d} ppm, symbol rate {symbol_ppm:+d} ppm, {dead} dead cycles"
        loaded = simulate(nominal_feeds(channels, rate_ppm, symbol_ppm, channels=channels), args.cycles, effective,
                          dead, slot)
        rate = summary(name, loaded, warmup)
        if loaded.stalls or sum(loaded.overflows):
            failures.append(f"{name}: underflow or overflow")
        if rate * 1e6 < REQUIRED_RATE * (1 + symbol_ppm * 1e-6) * 0.9999 or loaded.max_dead() > 12:
            failures.append(f"{name}: rate {rate:.4f} or dead cycles {loaded.max_dead()}")

    # the engine's own rate, with 8 and 10 dead cycles and with the bound of 12
    full = [Feed(rate=20e6, samples_per_symbol=2.0 * 1.0024) for _ in range(channels)]
    for dead in (PIPELINE_DEAD, 10, 12):
        saturated = simulate(full, args.cycles, effective, dead, slot)
        rate = summary(f"{word} channels with rings never empty, {dead} dead cycles a visit", saturated, warmup)
        if rate * 1e6 < REQUIRED_RATE or saturated.max_dead() > 12:
            failures.append(f"rings never empty: rate {rate:.4f} or dead cycles {saturated.max_dead()}")

    for failure in failures:
        print("FAIL", failure)
    print("scheduler model: " + ("pass" if not failures else "fail"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
