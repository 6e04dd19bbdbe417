# ============================================================================
# top.py
# One measurement through the whole block, cycle by cycle
# ============================================================================

from collections import defaultdict
from dataclasses import dataclass, field

from . import channel
from . import engine
from . import partition
from . import timing
from .adaptation import Adaptation, TargetFiles
from .checker import Checker
from .ingress import Ingress
from .stats import Bank, Statistics


@dataclass
class Measurement:
    cycles: list
    words: list
    pattern: int = 0
    adapt: bool = False
    mu: int = 2
    engines: int = 8
    latency: int = timing.LATENCY
    stop: int = None
    host_writes: list = field(default_factory=list)


@dataclass
class Output:
    cycle: int
    data: int
    errors: int
    lock: bool
    missing: bool
    first: bool


class Hazard(Exception):
    pass


def block_samples(block, words):
    """The 192 samples an engine reads for a block; filled places read 0."""
    samples = [0] * engine.BLOCK
    if block.head_beat is not None and not block.head_fill:
        samples[0:16] = channel.unpack_beat(words[block.head_beat])[16:32]
    for row, beat in enumerate(block.rows):
        samples[16 + 32 * row:48 + 32 * row] = channel.unpack_beat(words[beat])
    if block.tail_beat is not None and block.real == 6:
        samples[176:192] = channel.unpack_beat(words[block.tail_beat])[0:16]
    return samples


class Top:
    def __init__(self, adaptation=None):
        self.adaptation = adaptation or Adaptation()

    def run(self, m):
        engines = m.engines
        ingress = Ingress(engines).run(m.cycles, m.stop)
        blocks = ingress.blocks
        starts, overruns = partition.schedule_starts(blocks, engines)
        self._check_buffers(blocks, starts, ingress, engines)

        host = defaultdict(list)
        for cycle, index, value in m.host_writes:
            host[cycle].append((index, value))

        files = TargetFiles(self.adaptation.targets())
        start_at = defaultdict(list)
        for start, block in starts:
            start_at[start].append(block)
        updates = defaultdict(list)
        decisions = {}
        upper_arrival = {}
        last = max([s for s, _ in starts] + [0]) + engine.BLOCK + 100

        for cycle in range(0, last):
            # Adaptation input, lowest partition first
            if cycle in host:
                for index, value in host[cycle]:
                    self.adaptation.host_write(index, value)
                    files.broadcast(cycle, index, value & 0x3F)
            elif m.adapt and updates.get(cycle):
                _, index, sample = min(updates[cycle])
                self.adaptation.updates_taken += 1
                self.adaptation.updates_dropped += len(updates[cycle]) - 1
                files.broadcast(cycle, index, self.adaptation.update(index, sample, m.mu))
            updates.pop(cycle, None)

            # Block starts
            for block in start_at.get(cycle, ()):
                targets = files.snapshot(block.partition, cycle)
                samples = block_samples(block, m.words)
                decided = engine.decode(samples, targets, block.head_fill, block.real)
                decisions[block.number] = decided
                for word, upper, arrival in partition.arrivals(block, cycle, engines):
                    if not upper:
                        continue
                    upper_arrival[(block.number, word)] = arrival
                    if word < block.real:
                        levels = decided[32 * word:32 * word + 32]
                        index = 4 * levels[30] + levels[31]
                        sample = samples[47 + 32 * word]
                        updates[arrival].append((block.partition, index, sample))

        return self._outputs(m, ingress, decisions, upper_arrival, overruns)

    def _check_buffers(self, blocks, starts, ingress, engines):
        """A block's sample buffer must not be rewritten before its engine has read it."""
        start_of = {block.number: s for s, block in starts}
        reuse = 8 * engines
        feed = max(timing.START_TO_SYMBOL.values())
        for block in blocks:
            later = block.number + reuse
            if block.number not in start_of or later >= len(blocks):
                continue
            writer = blocks[later]
            first_writes = [ingress.beats[writer.rows[0]].cycle + timing.ACCEPT]
            if writer.head_beat is not None:
                first_writes.append(ingress.beats[writer.head_beat].cycle + timing.ACCEPT)
            if min(first_writes) <= start_of[block.number] + feed + engine.BLOCK:
                raise Hazard("block %d buffer rewritten while read" % block.number)

    def _outputs(self, m, ingress, decisions, upper_arrival, overruns):
        checker = Checker(m.pattern)
        statistics = Statistics()
        outputs = []
        margins = []
        stat_beats = {}
        missing_words = 0
        for beat in ingress.beats:
            word = beat.row - 1
            read_by = beat.cycle + m.latency - timing.REORDER_LEAD
            arrival = upper_arrival.get((beat.block, word))
            if arrival is not None:
                margins.append(read_by - arrival)
            present = arrival is not None and arrival <= read_by

            if present:
                levels = decisions[beat.block][32 * word:32 * word + 32]
                checked = checker.beat(levels, beat.resync)
            else:
                missing_words += 1
                checked = checker.beat(None, beat.resync)
            output_cycle = beat.cycle + m.latency
            stat_beats[output_cycle + timing.OUTPUT_TO_STAT] = checked
            outputs.append(Output(output_cycle, checked.data, checked.errors,
                                  checked.lock, checked.missing, beat.first))

        if stat_beats:
            cycle = min(stat_beats)
            last = max(stat_beats)
            while cycle <= last or not statistics.idle():
                checked = stat_beats.get(cycle)
                if checked is None:
                    statistics.step(cycle)
                else:
                    statistics.step(cycle, checked.lock, checked.lock_lost, checked.sent,
                                    checked.decided, checked.bit_errors)
                cycle += 1

        events = 0
        events |= 1 if overruns else 0
        events |= 2 if missing_words else 0
        events |= 4 if ingress.link_losses else 0
        events |= 8 if checker.lock_losses else 0
        registers = {
            "BEATS": len(ingress.beats),
            "MISSING_BEATS": ingress.missing_beats,
            "LINK_LOSSES": ingress.link_losses,
            "MISSING_WORDS": missing_words,
            "OVERRUNS": overruns,
            "EVENTS": events,
        }
        registers.update(statistics.bank.registers())
        return Result(outputs, registers, statistics.bank, self.adaptation, margins, ingress, checker,
                      statistics)


@dataclass
class Result:
    outputs: list
    registers: dict
    bank: Bank
    adaptation: Adaptation
    margins: list
    ingress: Ingress
    checker: Checker
    statistics: Statistics

    def worst_margin(self):
        return min(self.margins) if self.margins else None
