# ============================================================================
# ingress.py
# Beat acceptance, block cutting and dealing
# ============================================================================

from dataclasses import dataclass, field

from . import timing

ROWS = 5


@dataclass
class Block:
    number: int
    partition: int
    engine: int
    buffer: int
    slot: int
    tag: int
    head_fill: bool
    head_beat: int = None
    rows: list = field(default_factory=list)
    tail_beat: int = None
    real: int = 0
    issue: int = None
    closed_by: str = ""


@dataclass
class Beat:
    index: int
    cycle: int
    block: int
    row: int
    first: bool
    resync: bool


def deal(number, engines):
    partition = number % 4
    engine = (number // 4) % engines
    buffer = (number // (4 * engines)) % 2
    return partition, engine, buffer, 2 * engine + buffer, (number // 4) % 128


class Ingress:
    """Cuts accepted beats into blocks.

    cycles[j] is the cycle in which beat j is in the pin register. stop is the
    first cycle in which beats are refused, or None.
    """

    def __init__(self, engines):
        self.engines = engines
        self.blocks = []
        self.beats = []
        self.link_losses = 0
        self.missing_beats = 0

    def _new_block(self, head_fill):
        number = len(self.blocks)
        partition, engine, buffer, slot, tag = deal(number, self.engines)
        block = Block(number, partition, engine, buffer, slot, tag, head_fill)
        self.blocks.append(block)
        return block

    def _close(self, block, cycle, reason):
        block.issue = cycle
        block.closed_by = reason
        block.real = len(block.rows)
        if reason == "link":
            self.link_losses += 1
            self.missing_beats += ROWS - len(block.rows)

    def run(self, cycles, stop=None):
        open_block = None
        last_accept = None
        resync = True
        for j, cycle in enumerate(cycles):
            accept = cycle + timing.ACCEPT
            if stop is not None and accept >= stop:
                break

            # Link loss or stop before this beat
            if open_block is not None and accept > last_accept + timing.LINK_GAP:
                close_at = last_accept + timing.LINK_GAP
                reason = "link"
                if stop is not None and stop <= close_at:
                    close_at, reason = stop, "stop"
                self._close(open_block, close_at, reason)
                open_block = None
                resync = reason == "link" or resync

            first = False
            if open_block is None:
                open_block = self._new_block(head_fill=True)
                first = True
            elif len(open_block.rows) == ROWS:
                previous = open_block
                previous.tail_beat = j
                open_block = self._new_block(head_fill=False)
                open_block.head_beat = previous.rows[-1]
                previous.issue = accept
                previous.real = ROWS + 1
                previous.closed_by = "tail"
                first = True

            open_block.rows.append(j)
            self.beats.append(Beat(j, cycle, open_block.number, len(open_block.rows), first, resync))
            resync = False
            last_accept = accept

        # End of the stream
        if open_block is not None:
            close_at = last_accept + timing.LINK_GAP
            reason = "link"
            if stop is not None and stop <= close_at:
                close_at, reason = stop, "stop"
            self._close(open_block, close_at, reason)
        return self


# ============================================================================
# Input contract
# ============================================================================

def contract_break(cycles, ingress, engines):
    """First cycle at which the input contract is broken, or None.

    Every payload row that a link loss leaves missing counts as a beat at the
    latest cycle the contract allowed it, LINK_GAP cycles after the row before.
    """
    window = timing.BLOCK_TIME
    limit = 20 * engines
    real = sorted(cycles)
    counted = list(real)
    for block in ingress.blocks:
        if block.closed_by == "link":
            last = cycles[block.rows[-1]]
            missing = ROWS - len(block.rows)
            counted += [last + timing.LINK_GAP * row for row in range(1, missing + 1)]
    counted.sort()
    for points in (real, counted):
        end = 0
        for begin, cycle in enumerate(points):
            while end < len(points) and points[end] < cycle + window:
                end += 1
            if end - begin > limit:
                return cycle
    return None
