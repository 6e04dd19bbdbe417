# ============================================================================
# adaptation.py
# Sign-sign LMS on the 16 target levels
# ============================================================================

from . import channel
from . import timing

FRACTION_BITS = 4
ACCUMULATOR_MAX = 1023


class Adaptation:
    def __init__(self):
        self.accumulator = [target << FRACTION_BITS for target in channel.default_targets()]
        self.updates_taken = 0
        self.updates_dropped = 0

    def targets(self):
        return [value >> FRACTION_BITS for value in self.accumulator]

    def host_write(self, index, value):
        self.accumulator[index] = (value & 0x3F) << FRACTION_BITS

    def update(self, index, sample, mu):
        step = 16 >> min(mu, 4)
        target = self.accumulator[index] >> FRACTION_BITS
        if sample > target:
            self.accumulator[index] = min(self.accumulator[index] + step, ACCUMULATOR_MAX)
        elif sample < target:
            self.accumulator[index] = max(self.accumulator[index] - step, 0)
        return self.accumulator[index] >> FRACTION_BITS


class TargetFiles:
    """Each partition's target register file as a history of writes."""

    def __init__(self, targets):
        self.files = [list(targets) for _ in range(4)]
        self.writes = [[] for _ in range(4)]

    def broadcast(self, cycle, index, value):
        for partition in range(4):
            write = cycle + timing.UPDATE_TO_PIN + timing.TARGET[partition]
            self.writes[partition].append((write, index, value))

    def snapshot(self, partition, start):
        """Targets a start in this cycle copies: every write made before it."""
        pending = self.writes[partition]
        pending.sort(key=lambda item: item[0])
        applied = 0
        for write, index, value in pending:
            if write >= start:
                break
            self.files[partition][index] = value
            applied += 1
        del pending[:applied]
        return list(self.files[partition])
