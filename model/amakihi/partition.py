# ============================================================================
# partition.py
# Engine start scheduling and decision return timing
# ============================================================================

from . import timing

WORDS = 5


class EngineSlot:
    """One engine's start pipeline: a block every BLOCK_TIME cycles, one pending."""

    def __init__(self):
        self.last_start = None
        self.pending = None
        self.overruns = 0

    def free_at(self):
        if self.last_start is None:
            return None
        return self.last_start + timing.BLOCK_TIME

    def release(self, cycle):
        """Start the pending block if the engine came free before this cycle."""
        started = []
        if self.pending is not None and self.free_at() < cycle:
            block = self.pending
            self.pending = None
            self.last_start = self.free_at()
            started.append((self.last_start, block))
        return started

    def command(self, cycle, block):
        # A command replaces a pending one, even in the cycle the engine
        # comes free, so the pending block is never started.
        started = self.release(cycle)
        free = self.free_at()
        if self.pending is not None or (free is not None and free - cycle > timing.WAIT_LIMIT):
            self.overruns += 1
        self.pending = None
        if free is None or free <= cycle:
            self.last_start = cycle
            started.append((cycle, block))
        else:
            self.pending = block
        return started


def schedule_starts(blocks, engines):
    """Cycle S at which each block starts, or None when it was replaced.

    Returns the start list sorted by cycle and the overrun count.
    """
    slots = {}
    commands = []
    for block in blocks:
        seen = block.issue + timing.ISSUE_TO_START + timing.SOUTH[block.partition]
        commands.append((seen, block.number, block))
    commands.sort()
    starts = []
    for seen, _, block in commands:
        slot = slots.setdefault((block.partition, block.engine), EngineSlot())
        starts.extend(slot.command(seen, block))
    for slot in slots.values():
        if slot.pending is not None:
            starts.append((slot.free_at(), slot.pending))
            slot.last_start = slot.free_at()
            slot.pending = None
    starts.sort(key=lambda item: (item[0], item[1].number))
    return starts, sum(slot.overruns for slot in slots.values())


def half_ready(start, engines, word, upper):
    last = 16 + 32 * word + (31 if upper else 15)
    return start + timing.start_to_symbol(engines) + last + timing.HALF_READY


def send_cycle(ready, partition, engine, engines):
    phase = timing.slot_phase(partition, engines)
    wait = (engine - (ready + phase)) % engines
    return ready + wait


def arrivals(block, start, engines):
    """Top arrival cycle of each half: [(word, upper, cycle)] in send order."""
    out = []
    for word in range(WORDS):
        for upper in (False, True):
            ready = half_ready(start, engines, word, upper)
            sent = send_cycle(ready, block.partition, block.engine, engines)
            out.append((word, upper, sent + timing.RETURN_TO_TOP + timing.NORTH[block.partition]))
    return out
