# ============================================================================
# stats.py
# Statistics: sampled events, pre-count queue and bank counters
# ============================================================================

from collections import deque

BURST_BINS = 64
GAP_BINS = 128
CODEWORD_BINS = 192
CODEWORD_BEATS = 85
QUEUE_DEPTH = 4
COUNTER_MASK = (1 << 48) - 1
GAP_MAX = (1 << 48) - 1


def burst_bin(length):
    return BURST_BINS + min(length, 64) - 1


class Bank:
    def __init__(self):
        self.symbols = 0
        self.symbol_errors = 0
        self.bit_errors = 0
        self.dropped = 0
        self.histogram = [0] * 256

    def registers(self):
        return {
            "SYMBOLS": self.symbols & COUNTER_MASK,
            "SYMBOL_ERRORS": self.symbol_errors & COUNTER_MASK,
            "BIT_ERRORS": self.bit_errors & COUNTER_MASK,
            "DROPPED": self.dropped & COUNTER_MASK,
        }


class EventStream:
    """Turns the checker's beats into at most five taken events per cycle.

    An errored beat keeps its first and last error bins, the first burst end
    and the first gap, plus the codeword event. Every other event of the beat
    is counted as dropped.
    """

    def __init__(self):
        self.restart()

    def restart(self):
        self.previous = 0
        self.last_error = 0
        self.run = 0
        self.gap = 0
        self.gap_valid = False
        self.codeword_beat = 0
        self.codeword_phase = 0
        self.codeword_count = 0
        self.codeword_carry = False

    def cycle(self, valid, resync, sent=None, decided=None, bit_errors=None):
        """Returns (bundle of (bin, count), structural drops, symbol errors, bit errors)."""
        resync_burst = None
        if resync:
            if self.last_error:
                resync_burst = burst_bin(self.run)
            self.restart()
        if not valid:
            return ([(resync_burst, 1)] if resync_burst is not None else []), 0, 0, 0

        # bit_errors in stream order: first bit of symbol s at 2s
        e = [bit_errors[2 * s] | bit_errors[2 * s + 1] for s in range(32)]
        before = [self.last_error] + e[:31]
        rises = [s for s in range(32) if e[s] and not before[s]]
        falls = [s for s in range(32) if before[s] and not e[s]]
        errors = [s for s in range(32) if e[s]]
        bundle = []

        # Error bins: first and last
        def error_bin(s):
            previous = self.previous if s == 0 else sent[s - 1]
            return 16 * previous + 4 * sent[s] + decided[s]

        taken_errors = 0
        if errors:
            first, last = errors[0], errors[-1]
            if last != first and error_bin(first) == error_bin(last):
                bundle.append((error_bin(first), 2))
                taken_errors = 2
            else:
                bundle.append((error_bin(first), 1))
                taken_errors = 1
                if last != first:
                    bundle.append((error_bin(last), 1))
                    taken_errors = 2

        # Burst: the resync burst, else the first one to end
        burst = resync_burst
        if burst is None and falls:
            f = falls[0]
            length = self.run + f if self.last_error else f - rises[0]
            burst = burst_bin(length)
        if burst is not None:
            bundle.append((burst, 1))

        # Gap before the first rise
        gap = None
        if rises and self.gap_valid:
            r = rises[0]
            g = self.gap + r if not self.last_error else r - falls[0]
            gap = GAP_BINS + min(g.bit_length(), 64) - 1
            bundle.append((gap, 1))

        # Codeword of 85 beats in ten-bit groups of five symbols
        completed = 0
        s = 0
        if self.codeword_phase:
            head = 5 - self.codeword_phase
            completed += 1 if (self.codeword_carry or any(e[0:head])) else 0
            s = head
        while s + 5 <= 32:
            completed += 1 if any(e[s:s + 5]) else 0
            s += 5
        carry = any(e[s:32])
        if self.codeword_beat == CODEWORD_BEATS - 1:
            bundle.append((CODEWORD_BINS + min(self.codeword_count + completed, 63), 1))
            self.codeword_beat = 0
            self.codeword_phase = 0
            self.codeword_count = 0
            self.codeword_carry = False
        else:
            self.codeword_count = min(self.codeword_count + completed, 63)
            self.codeword_beat += 1
            self.codeword_phase = (self.codeword_phase + 2) % 5
            self.codeword_carry = carry

        drops = (len(errors) - taken_errors)
        drops += len(falls) + (1 if resync_burst is not None else 0) - (1 if burst is not None else 0)
        drops += len(rises) - (1 if rises and not self.gap_valid else 0) - (1 if gap is not None else 0)

        # Stream state after the beat
        self.previous = sent[31]
        if all(e):
            self.run = min((self.run if self.last_error else 0) + 32, 64)
        else:
            trailing = 0
            while trailing < 32 and e[31 - trailing]:
                trailing += 1
            self.run = trailing
        self.last_error = e[31]
        if errors:
            self.gap = 31 - errors[-1]
        else:
            self.gap = min(self.gap + 32, GAP_MAX)
        self.gap_valid = self.gap_valid or bool(errors)
        return bundle, drops, len(errors), sum(bit_errors)


class Statistics:
    """STAT region for one interval in one bank, cycle by cycle."""

    def __init__(self, bank=None):
        self.bank = bank or Bank()
        self.stream = EventStream()
        self.queue = deque()
        self.reads = {}
        self.incoming = None
        self.pushed = 0

    def step(self, cycle, valid=False, resync=False, sent=None, decided=None, bit_errors=None):
        """Advance one STAT cycle; call for every cycle in order."""
        occupancy = len(self.queue)

        # Flush read decision for the read presented next cycle
        if self.queue:
            bundle = self.queue[0]
            address, count = bundle["events"][bundle["next"]]
            if (cycle - 1) not in self.reads and self.reads.get(cycle) != address:
                self.reads[cycle + 1] = address
                self.bank.histogram[address] += count
                bundle["next"] += 1
                if bundle["next"] == len(bundle["events"]):
                    self.queue.popleft()
        self.reads.pop(cycle - 2, None)

        # Push the previous cycle's bundle
        if self.incoming:
            if occupancy < QUEUE_DEPTH:
                self.queue.append({"events": self.incoming, "next": 0})
                self.pushed += 1
            else:
                self.bank.dropped += sum(count for _, count in self.incoming)
        self.incoming = None

        # This cycle's beat
        bundle, drops, symbol_errors, bit_errors_total = self.stream.cycle(
            valid, resync, sent, decided, bit_errors)
        if valid:
            self.bank.symbols += 32
            self.bank.symbol_errors += symbol_errors
            self.bank.bit_errors += bit_errors_total
        self.bank.dropped += drops
        self.incoming = bundle or None

    def idle(self):
        return not self.queue and not self.incoming
