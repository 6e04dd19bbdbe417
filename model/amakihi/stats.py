# ============================================================================
# stats.py
# Statistics: beat events, beat queue and bank counters
# ============================================================================

from collections import deque

BURST_BINS = 64
GAP_BINS = 128
CODEWORD_BINS = 192
CODEWORD_BEATS = 85
QUEUE_DEPTH = 4
EVENT_DEPTH = 8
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
    """Turns the checker's beats into their histogram events.

    Each beat gives every event it holds, in the order of the queue's walk:
    a burst closed by a resync first, then symbol by symbol the burst end at
    a fall, the gap and then the error at a rise, and the error at any other
    errored symbol. The codeword event is returned apart.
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
        """Returns (events, codeword event or None, symbol errors, bit errors)."""
        events = []
        if resync:
            if self.last_error:
                events.append(burst_bin(self.run))
            self.restart()
        if not valid:
            return events, None, 0, 0

        # bit_errors in stream order: first bit of symbol s at 2s
        e = [bit_errors[2 * s] | bit_errors[2 * s + 1] for s in range(32)]
        before = [self.last_error] + e[:31]
        errors = [s for s in range(32) if e[s]]

        def error_bin(s):
            previous = self.previous if s == 0 else sent[s - 1]
            return 16 * previous + 4 * sent[s] + decided[s]

        # A burst carried in from earlier beats started at -run
        start = -self.run
        last_fall = None
        rise_seen = False
        for s in range(32):
            if before[s] and not e[s]:
                events.append(burst_bin(s - start))
                last_fall = s
            if e[s] and not before[s]:
                if rise_seen or self.gap_valid:
                    if rise_seen or self.last_error:
                        g = s - last_fall
                    else:
                        g = self.gap + s
                    events.append(GAP_BINS + min(g.bit_length(), 64) - 1)
                rise_seen = True
                start = s
            if e[s]:
                events.append(error_bin(s))

        # Codeword of 85 beats in ten-bit groups of five symbols
        codeword = None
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
            codeword = CODEWORD_BINS + min(self.codeword_count + completed, 63)
            self.codeword_beat = 0
            self.codeword_phase = 0
            self.codeword_count = 0
            self.codeword_carry = False
        else:
            self.codeword_count = min(self.codeword_count + completed, 63)
            self.codeword_beat += 1
            self.codeword_phase = (self.codeword_phase + 2) % 5
            self.codeword_carry = carry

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
        return events, codeword, len(errors), sum(bit_errors)


class Statistics:
    """STAT region for one interval in one bank, cycle by cycle.

    A beat with events takes a queue slot in its own cycle, or loses them all
    when the four slots are full. The oldest slot is walked one event a cycle
    through a step register into the event queue, while the two have room,
    and leaves in the cycle after its last step. A held codeword event goes
    ahead of the walk.
    """

    def __init__(self, bank=None):
        self.bank = bank or Bank()
        self.stream = EventStream()
        self.queue = deque()
        self.codeword = None
        self.staged = None
        self.events = deque()
        self.reads = {}

    def step(self, cycle, valid=False, resync=False, sent=None, decided=None, bit_errors=None):
        """Advance one STAT cycle; call for every cycle in order."""
        # A beat that finished its walk leaves at the end of this cycle
        finishing = bool(self.queue) and self.queue[0]["finished"]
        full = len(self.queue) - finishing >= QUEUE_DEPTH
        codeword_full = self.codeword is not None
        room = len(self.events) + (self.staged is not None) < EVENT_DEPTH

        # Read of the oldest queued event, paired with the one before it
        # unless both hit one word
        take = False
        if self.events:
            address = self.events[0]
            if (cycle - 1) not in self.reads and self.reads.get(cycle) != address:
                take = True
                self.reads[cycle + 1] = address
                self.bank.histogram[address] += 1
        self.reads.pop(cycle - 2, None)
        if take:
            self.events.popleft()
        if self.staged is not None:
            self.events.append(self.staged)
            self.staged = None

        # Walk of the oldest beat
        if room:
            if self.codeword is not None:
                self.staged = self.codeword
                self.codeword = None
            elif self.queue and not finishing:
                head = self.queue[0]
                self.staged = head["events"].popleft()
                head["finished"] = not head["events"]
        if finishing:
            self.queue.popleft()

        # This cycle's beat
        events, codeword, symbol_errors, bit_errors_total = self.stream.cycle(
            valid, resync, sent, decided, bit_errors)
        if valid:
            self.bank.symbols += 32
            self.bank.symbol_errors += symbol_errors
            self.bank.bit_errors += bit_errors_total
        if events:
            if full:
                self.bank.dropped += len(events)
            else:
                self.queue.append({"events": deque(events), "finished": False})
        if codeword is not None:
            if codeword_full:
                self.bank.dropped += 1
            else:
                self.codeword = codeword

    def idle(self):
        return not self.queue and self.codeword is None and self.staged is None and not self.events
