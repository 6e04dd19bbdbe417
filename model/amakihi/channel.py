# ============================================================================
# channel.py
# PAM4 stimulus through a 1+aD channel with noise
# ============================================================================

from fractions import Fraction

from . import prbs

SYMBOLS = 32
SAMPLE_MAX = 63

# Default level scale, also the reset targets
CENTRE = 32
LEVELS = (-21, -7, 7, 21)
HISTORY_LEVELS = (-10, -4, 4, 10)


# Lengths of the decision-error bursts of the default channel at noise 2, as
# counted by model/drop_rates.py over 6.72 million decided symbols
BURST_LENGTHS = {1: 33827, 2: 8771, 3: 2522, 4: 598, 5: 166, 6: 44, 7: 11, 8: 2}


def default_targets():
    return [CENTRE + LEVELS[c] + HISTORY_LEVELS[p] for p in range(4) for c in range(4)]


class Xorshift32:
    """Small seeded generator, so the cases regenerate identically anywhere."""

    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 0x9E3779B9

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator


def round_half_up(value):
    return int((Fraction(value) * 2 + 1) // 2)


class Channel:
    """y[n] = 32 + L[x[n]] + a * L[x[n-1]] + noise, clipped to 0..63.

    With no level or history arguments the channel is exactly the default
    target table, whose history term is not a constant a times the level.
    """

    def __init__(self, levels=LEVELS, history=HISTORY_LEVELS, noise=0, seed=1):
        self.table = [[CENTRE + levels[c] + history[p] for c in range(4)] for p in range(4)]
        self.noise = noise
        self.random = Xorshift32(seed)

    @classmethod
    def partial_response(cls, a, gain=1, noise=0, seed=1):
        a = Fraction(a)
        gain = Fraction(gain)
        levels = tuple(round_half_up(gain * level) for level in LEVELS)
        history = tuple(round_half_up(a * gain * level) for level in LEVELS)
        return cls(levels, history, noise, seed)

    def true_targets(self):
        return [self.table[p][c] for p in range(4) for c in range(4)]

    def sample_noise(self):
        # Sum of four uniform draws: bounded, roughly bell shaped
        if self.noise == 0:
            return 0
        width = 2 * self.noise + 1
        return sum(self.random.below(width) - self.noise for _ in range(4))

    def samples(self, levels, previous=0):
        out = []
        for level in levels:
            value = self.table[previous][level] + self.sample_noise()
            out.append(min(max(value, 0), SAMPLE_MAX))
            previous = level
        return out


def pack_beat(samples):
    word = 0
    for s, value in enumerate(samples):
        word |= value << (6 * s)
    return word


def unpack_beat(word):
    return [(word >> (6 * s)) & 0x3F for s in range(SYMBOLS)]


# ============================================================================
# Transmitted stream
# ============================================================================

class Stimulus:
    """PRBS symbols with injected symbol errors, sent through a channel."""

    def __init__(self, pattern, channel, seed=0x5EED):
        self.pattern = pattern
        self.channel = channel
        self.seed = seed
        self.random = Xorshift32(seed ^ 0xA5A5A5A5)

    def beats(self, count, error_rate=(0, 1), bursts=(), positions=(), runs=(), quiet_tail=4):
        """Return (sent levels per beat, sample words).

        error_rate is the fraction of symbols replaced by another level.
        bursts is a list of (first beat, beat count, errors per beat) that
        corrupt whole beats, to lose lock or overload the statistics.
        positions lists (beat, symbol) pairs moved to the next level up,
        which is always exactly one bit error. runs lists (symbol, length)
        error events of a 1+aD target, one level off with alternating sign.
        Random errors stay out of the last quiet_tail beats, so no burst is
        still open when the stream ends.
        """
        reference = prbs.symbol_stream(self.pattern, count * SYMBOLS, self.seed)
        sent = list(reference)
        numerator, denominator = error_rate
        if numerator:
            for n in range((count - quiet_tail) * SYMBOLS):
                if self.random.chance(numerator, denominator):
                    sent[n] = (sent[n] + 1 + self.random.below(3)) % 4
        for first, length, errors in bursts:
            for beat in range(first, first + length):
                chosen = set()
                while len(chosen) < errors:
                    chosen.add(self.random.below(SYMBOLS))
                for s in chosen:
                    n = beat * SYMBOLS + s
                    sent[n] = (reference[n] + 1 + self.random.below(3)) % 4
        for beat, s in positions:
            n = beat * SYMBOLS + s
            sent[n] = (reference[n] + 1) % 4
        for first, length in runs:
            sign = 1 if self.random.below(2) else -1
            for n in range(first, first + length):
                offset = sign if (n - first) % 2 == 0 else -sign
                if not 0 <= reference[n] + offset <= 3:
                    offset = -offset
                sent[n] = reference[n] + offset
        samples = self.channel.samples(sent)
        levels = [sent[b * SYMBOLS:(b + 1) * SYMBOLS] for b in range(count)]
        words = [pack_beat(samples[b * SYMBOLS:(b + 1) * SYMBOLS]) for b in range(count)]
        return levels, words


# ============================================================================
# Beat timing patterns (idle cycles before each beat)
# ============================================================================

def gaps_five_in_six(count):
    return [1 if j and j % 5 == 0 else 0 for j in range(count)]


def gaps_nominal(count):
    """425 beats in 512 cycles: 85 groups of five beats and one idle, then two more idles."""
    gaps = []
    for j in range(count):
        group, place = divmod(j % 425, 5)
        if j == 0 or place != 0:
            gaps.append(0)
        elif group == 0:
            gaps.append(3)
        else:
            gaps.append(1)
    return gaps


def gaps_limit(count, engines=8):
    """Period of 192 cycles with 20E beats in bursts and idle runs of at most 15."""
    beats = 20 * engines
    idle = 192 - beats
    runs = []
    while idle > 0:
        runs.append(min(idle, 15))
        idle -= runs[-1]
    bursts = len(runs)
    lengths = [beats // bursts + (1 if i < beats % bursts else 0) for i in range(bursts)]
    gaps = []
    j = 0
    while j < count:
        for length, run in zip(lengths, runs):
            for place in range(length):
                if j >= count:
                    break
                gaps.append(run if place == 0 and j else 0)
                j += 1
    return gaps
