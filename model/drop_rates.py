#!/usr/bin/env python3
# ============================================================================
# drop_rates.py
# Dropped statistics events against the symbol error rate
# ============================================================================

import argparse
import math
import os
import random
import sys
from collections import Counter
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from amakihi import channel, engine, prbs  # noqa: E402
from amakihi import stats  # noqa: E402
from amakihi.stats import Statistics  # noqa: E402

RATES = (1e-5, 1e-4, 1e-3, 1e-2)
CODEWORD_BEATS = 85
BURST_STREAMS = 14
SYMBOLS = channel.SYMBOLS

# ============================================================================
# Burst lengths of the model's channel
# ============================================================================

# The default channel at noise 2 is the model's setting closest to a symbol
# error rate of 1e-2, and its error events give the burst lengths.
BURST_NOISE = 2


def decision_errors(job):
    seed, blocks = job
    link = channel.Channel(noise=BURST_NOISE, seed=seed)
    sent = prbs.symbol_stream(prbs.PRBS31, engine.PAYLOAD * blocks + 64, 7919 * seed + 1)
    samples = link.samples(sent)
    targets = channel.default_targets()
    errors = []
    for block in range(blocks):
        first = engine.HEAD + engine.PAYLOAD * block
        decided = engine.decode(samples[first - engine.HEAD:first - engine.HEAD + engine.BLOCK],
                                targets, False, 6)
        errors += [d != s for d, s in zip(decided, sent[first:first + engine.PAYLOAD])]
    return errors


def burst_lengths(pool, blocks):
    """Histogram of burst lengths and the symbol error rate seen."""
    lengths = Counter()
    symbols = 0
    errored = 0
    for errors in pool.map(decision_errors, [(seed, blocks) for seed in range(1, BURST_STREAMS + 1)]):
        symbols += len(errors)
        errored += sum(errors)
        run = 0
        for error in errors + [False]:
            if error:
                run += 1
            elif run:
                lengths[run] += 1
                run = 0
    return lengths, errored / symbols


# ============================================================================
# Error patterns
# ============================================================================

def isolated_errors(draw, rate):
    """Independent symbol errors: positions of a Bernoulli stream."""
    scale = 1.0 / math.log1p(-rate)
    position = -1
    while True:
        position += 1 + int(math.log(1.0 - draw.random()) * scale)
        yield position, 1


def burst_errors(draw, rate, lengths):
    """Bursts with the channel's lengths, parted by geometric clean runs of at least one."""
    values = sorted(lengths)
    weights = [lengths[v] for v in values]
    mean = sum(v * w for v, w in zip(values, weights)) / sum(weights)
    start = rate / (mean * (1.0 - rate))
    scale = 1.0 / math.log1p(-start)
    position = 0
    while True:
        position += 1 + int(math.log(1.0 - draw.random()) * scale)
        length = draw.choices(values, weights)[0]
        yield position, length
        position += length - 1


def gray_bits(level):
    return prbs.LEVEL_BITS[level]


# ============================================================================
# One run through the statistics model
# ============================================================================

def run(job):
    """Counts offered and dropped events for one stream of beats."""
    rate, kind, beats, seed, lengths = job
    draw = random.Random(seed)
    errors = isolated_errors(draw, rate) if kind == "isolated" else burst_errors(draw, rate, lengths)
    statistics = Statistics()
    gaps = channel.gaps_nominal(beats)
    first, length = next(errors)
    sign = 1 if draw.random() < 0.5 else -1
    bank = statistics.bank
    cycle = 0
    symbol_errors = 0
    worst_beat = 0
    carrying = 0
    occasions = 0

    def step(*values):
        nonlocal cycle, occasions
        before = bank.dropped
        statistics.step(cycle, *values)
        cycle += 1
        occasions += bank.dropped != before

    for beat in range(beats):
        for _ in range(gaps[beat]):
            step()
        sent = [draw.getrandbits(2) for _ in range(SYMBOLS)]
        decided = list(sent)
        base = beat * SYMBOLS
        in_beat = 0
        while first < base + SYMBOLS:
            for n in range(max(first, base), min(first + length, base + SYMBOLS)):
                s = n - base
                if kind == "isolated":
                    decided[s] = (sent[s] + 1 + draw.randrange(3)) % 4
                else:
                    # Error events of a 1+aD target alternate in sign
                    offset = sign if (n - first) % 2 == 0 else -sign
                    if not 0 <= sent[s] + offset <= 3:
                        offset = -offset
                    decided[s] = sent[s] + offset
                in_beat += 1
            if first + length > base + SYMBOLS:
                break
            first, length = next(errors)
            sign = 1 if draw.random() < 0.5 else -1
        bit_errors = []
        for s in range(SYMBOLS):
            high, low = gray_bits(sent[s])
            high_d, low_d = gray_bits(decided[s])
            bit_errors += [high ^ high_d, low ^ low_d]
        symbol_errors += in_beat
        worst_beat = max(worst_beat, in_beat)
        step(True, False, sent, decided, bit_errors)
        carrying += bool(in_beat) or beat % CODEWORD_BEATS == CODEWORD_BEATS - 1
    while not statistics.idle():
        step()
    for _ in range(8):
        step()

    if bank.symbol_errors != symbol_errors:
        raise ValueError("model counted %d symbol errors, %d were made" % (bank.symbol_errors, symbol_errors))
    stored = sum(bank.histogram)
    return {
        "beats": beats,
        "symbols": bank.symbols,
        "errors": bank.symbol_errors,
        "offered": stored + bank.dropped,
        "dropped": bank.dropped,
        "worst_beat": worst_beat,
        "carrying": carrying,
        "occasions": occasions,
    }


# ============================================================================
# Confidence
# ============================================================================

T_975 = {9: 2.262, 19: 2.093, 29: 2.045, 39: 2.023}


def rate_text(rate):
    mantissa, exponent = ("%.2e" % rate).split("e")
    return "%se%d" % (mantissa.rstrip("0").rstrip("."), int(exponent))


def interval(parts):
    """95% interval on the dropped fraction from the spread of independent streams.

    With no drop at all, the bound is that of a Poisson count of zero (3.0
    occasions), each taken to lose the mean events of a beat that has any.
    """
    offered = sum(p["offered"] for p in parts)
    dropped = sum(p["dropped"] for p in parts)
    if dropped == 0:
        carrying = sum(p["carrying"] for p in parts)
        return 0.0, 3.0 * (offered / carrying) / offered
    fraction = dropped / offered
    count = len(parts)
    mean = offered / count
    spread = sum((p["dropped"] - fraction * p["offered"]) ** 2 for p in parts) / (count - 1)
    half = T_975.get(count - 1, 2.0) * math.sqrt(spread / count) / mean
    return max(fraction - half, 0.0), fraction + half


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Dropped statistics events of the model at set symbol error rates, "
                    "isolated and in 1+aD bursts")
    parser.add_argument("--beats", type=int, default=1000000, help="beats per rate and kind")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--chunks", type=int, default=20, help="independent streams per rate and kind")
    parser.add_argument("--blocks", type=int, default=3000,
                        help="engine blocks in each stream that gives burst lengths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rates", type=float, nargs="*", default=list(RATES))
    parser.add_argument("--slots", type=int, default=stats.QUEUE_DEPTH, help="beat slots of the queue")
    parser.add_argument("--events", type=int, default=stats.EVENT_DEPTH, help="places of the event queue")
    options = parser.parse_args()

    # The workers are forked after this, so they see the sizes asked for
    stats.QUEUE_DEPTH = options.slots
    stats.EVENT_DEPTH = options.events
    print("queue of %d beats and %d events" % (stats.QUEUE_DEPTH, stats.EVENT_DEPTH))

    with Pool(options.jobs) as pool:
        lengths, seen_rate = burst_lengths(pool, options.blocks)
        bursts = sum(lengths.values())
        mean = sum(k * v for k, v in lengths.items()) / bursts
        print("burst lengths at noise %d: %d bursts, symbol error rate %.3g, mean %.3f"
              % (BURST_NOISE, bursts, seen_rate, mean))
        print("  " + "  ".join("%d:%.4g" % (k, lengths[k] / bursts) for k in sorted(lengths)))
        same = dict(lengths) == channel.BURST_LENGTHS
        print("  %s channel.BURST_LENGTHS, which the test cases use" % ("equal to" if same else "differs from"))

        chunk = options.beats // options.chunks
        jobs = []
        for rate in options.rates:
            for kind in ("isolated", "burst"):
                for part in range(options.chunks):
                    seed = options.seed * 1000003 + part * 101 + int(-math.log10(rate) * 7) + (kind == "burst")
                    jobs.append((rate, kind, chunk, seed, dict(lengths)))
        results = pool.map(run, jobs)

    print()
    print("%-7s %-8s %9s %8s %9s %8s %7s %10s %21s %5s" % (
        "rate", "errors", "beats", "sym err", "offered", "dropped", "beats", "fraction",
        "95% interval", "worst"))
    for index in range(0, len(jobs), options.chunks):
        rate, kind = jobs[index][0], jobs[index][1]
        parts = results[index:index + options.chunks]
        total = {key: sum(p[key] for p in parts) for key in parts[0] if key != "worst_beat"}
        worst = max(p["worst_beat"] for p in parts)
        fraction = total["dropped"] / total["offered"]
        lower, upper = interval(parts)
        print("%-7s %-8s %9d %8d %9d %8d %7d %10.2e %21s %5d" % (
            rate_text(rate), kind, total["beats"], total["errors"], total["offered"], total["dropped"],
            total["occasions"], fraction, "%.2e .. %.2e" % (lower, upper), worst))


if __name__ == "__main__":
    main()
