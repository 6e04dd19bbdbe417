# ============================================================================
# checker.py
# Self-synchronizing PRBS checker with lock and loss
# ============================================================================

from dataclasses import dataclass

from . import prbs

CLEAN_TO_LOCK = 4
BAD_TO_LOSS = 4
BAD_BITS = 16


@dataclass
class Checked:
    data: int
    errors: int
    lock: bool
    missing: bool
    lock_lost: bool
    sent: list = None
    decided: list = None
    bit_errors: list = None


class Checker:
    """One output beat per call, in beat order.

    A beat is checked in lock only if the checker was locked before it and
    it is neither a resync nor missing. Leaving lock for any reason raises
    lock_lost on the first beat that is not checked in lock.
    """

    def __init__(self, pattern):
        self.pattern = pattern
        self.locked = False
        self.clean_count = 0
        self.bad_count = 0
        self.was_locked = False
        self.history = None
        self.reference = None
        self.lock_losses = 0

    def _recurrence_holds(self, bits):
        window = list(self.history)
        for bit in bits:
            if prbs.next_bit(window, self.pattern) != bit:
                return False
            window.append(bit)
        return True

    def _expected(self):
        bits = []
        for _ in range(64):
            bit = prbs.next_bit(self.reference, self.pattern)
            self.reference.append(bit)
            bits.append(bit)
        del self.reference[:-prbs.HISTORY]
        return bits

    def beat(self, levels, resync=False):
        """levels is None when the beat's word is missing."""
        missing = levels is None
        bits = None if missing else prbs.levels_to_bits(levels)
        clean = (not missing and not resync and self.history is not None
                 and self._recurrence_holds(bits))
        in_lock = self.locked and not resync and not missing
        lock_lost = not in_lock and self.was_locked
        self.history = None if missing else bits[-prbs.HISTORY:]

        if lock_lost:
            self.lock_losses += 1
        self.was_locked = in_lock

        if not in_lock:
            seed = clean and self.clean_count == CLEAN_TO_LOCK - 1
            self.locked = seed
            self.bad_count = 0
            self.clean_count = self.clean_count + 1 if clean and not seed else 0
            if seed:
                self.reference = list(self.history)
            data = 0 if missing else prbs.levels_to_word(levels)
            return Checked(data, 0, False, missing, lock_lost)

        expected = self._expected()
        bit_errors = [a ^ b for a, b in zip(bits, expected)]
        errors = 0
        for s in range(32):
            if bit_errors[2 * s] or bit_errors[2 * s + 1]:
                errors |= 1 << s
        if sum(bit_errors) <= BAD_BITS:
            self.bad_count = 0
        elif self.bad_count == BAD_TO_LOSS - 1:
            self.locked = False
            self.bad_count = 0
        else:
            self.bad_count += 1
        sent = [prbs.BITS_LEVEL[(expected[2 * s], expected[2 * s + 1])] for s in range(32)]
        return Checked(prbs.levels_to_word(levels), errors, True, False, False,
                       sent, list(levels), bit_errors)
