#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Checks of the reference model's own parts
# ============================================================================

import itertools
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from amakihi import channel, engine, partition, prbs, timing, top  # noqa: E402
from amakihi.checker import Checker  # noqa: E402
from amakihi.ingress import Ingress, contract_break  # noqa: E402
from amakihi.partition import EngineSlot  # noqa: E402
from amakihi.stats import EventStream, Statistics  # noqa: E402


# ============================================================================
# Reference Viterbi by traceback
# ============================================================================

def traceback_decode(samples, targets, head_fill, real):
    """Exact integer metrics, lowest state index on ties, 15-symbol fixed lag."""
    filled = engine.filled_symbols(head_fill, real)
    metric = [0, 0, 0, 0]
    pointers = []
    decisions = []
    for i, sample in enumerate(samples):
        if i == 0:
            metric = [0, 0, 0, 0]
        branch = [0] * 16 if filled[i] else [abs(sample - t) for t in targets]
        step_metric = []
        step_pointer = []
        for c in range(4):
            candidates = [metric[p] + branch[4 * p + c] for p in range(4)]
            best = min(candidates)
            step_pointer.append(candidates.index(best))
            step_metric.append(best)
        metric = step_metric
        pointers.append(step_pointer)
        decided = i - (engine.DEPTH - 1)
        if engine.HEAD <= decided < engine.HEAD + engine.PAYLOAD:
            state = metric.index(min(metric))
            for back in range(i, decided, -1):
                state = pointers[back][state]
            decisions.append(state)
    return decisions


def random_block(random, noisy=True):
    samples = [random.below(64) for _ in range(engine.BLOCK)]
    if not noisy:
        levels = [random.below(4) for _ in range(engine.BLOCK)]
        table = channel.default_targets()
        samples = [table[4 * (levels[i - 1] if i else 0) + levels[i]] for i in range(engine.BLOCK)]
    targets = [random.below(64) for _ in range(16)]
    return samples, targets, bool(random.below(2)), random.below(7)


class EngineTest(unittest.TestCase):
    def test_against_traceback(self):
        random = channel.Xorshift32(99)
        for _ in range(60):
            samples, targets, head_fill, real = random_block(random)
            self.assertEqual(engine.decode(samples, targets, head_fill, real),
                             traceback_decode(samples, targets, head_fill, real))

    def test_ties(self):
        # Equal targets make every compare a tie
        samples = [10] * engine.BLOCK
        decided = engine.decode(samples, [10] * 16, False, 6)
        self.assertEqual(decided, traceback_decode(samples, [10] * 16, False, 6))
        self.assertEqual(set(decided), {0})

    def test_clean_channel(self):
        link = channel.Channel()
        levels = prbs.symbol_stream(prbs.PRBS13, engine.BLOCK, 5)
        samples = link.samples(levels)
        decided = engine.decode(samples, channel.default_targets(), False, 6)
        self.assertEqual(decided, levels[16:176])

    def test_metric_is_minimum(self):
        # Short blocks by exhaustive search: the survivor metric is the least path metric
        random = channel.Xorshift32(7)
        targets = [random.below(64) for _ in range(16)]
        samples = [random.below(64) for _ in range(6)]
        best = min(sum(abs(samples[i] - targets[4 * (path[i - 1] if i else 0) + path[i]])
                       for i in range(6))
                   for path in itertools.product(range(4), repeat=6))
        metric = [0, 0, 0, 0]
        for i, sample in enumerate(samples):
            if i == 0:
                metric = [abs(sample - targets[c]) for c in range(4)]
                continue
            metric = [min(metric[p] + abs(sample - targets[4 * p + c]) for p in range(4))
                      for c in range(4)]
        self.assertEqual(min(metric), best)

    def test_modulo_compare(self):
        self.assertTrue(engine.less(250, 5))
        self.assertFalse(engine.less(5, 250))
        self.assertFalse(engine.less(7, 7))


# ============================================================================
# Patterns and checker
# ============================================================================

class PatternTest(unittest.TestCase):
    def test_periods(self):
        self.assertEqual(prbs.period(prbs.PRBS13), 8191)
        self.assertTrue(prbs.is_maximal(prbs.PRBS13))
        self.assertTrue(prbs.is_maximal(prbs.PRBS31))

    def test_gray(self):
        self.assertEqual([prbs.LEVEL_BITS[level] for level in range(4)],
                         [(0, 0), (0, 1), (1, 1), (1, 0)])
        self.assertEqual(prbs.levels_to_word([3] + [0] * 31), 0b10)

    def beats(self, pattern, count):
        levels = prbs.symbol_stream(pattern, 32 * count, 3)
        return [levels[32 * b:32 * b + 32] for b in range(count)]

    def test_lock_on_clean_data(self):
        for pattern in (prbs.PRBS13, prbs.PRBS31):
            checker = Checker(pattern)
            results = [checker.beat(beat, resync=(b == 0))
                       for b, beat in enumerate(self.beats(pattern, 20))]
            self.assertEqual([r.lock for r in results[:5]], [False] * 5)
            self.assertTrue(all(r.lock and r.errors == 0 for r in results[5:]))

    def test_loss_after_four_bad_beats(self):
        beats = self.beats(prbs.PRBS13, 40)
        for bad in (3, 4):
            checker = Checker(prbs.PRBS13)
            results = []
            for b, beat in enumerate(beats):
                if 10 <= b < 10 + bad:
                    beat = [(level + 1) % 4 for level in beat]
                results.append(checker.beat(beat, resync=(b == 0)))
            lost = [b for b, r in enumerate(results) if r.lock_lost]
            self.assertEqual(lost, [] if bad == 3 else [14])
            self.assertTrue(results[13].lock)


# ============================================================================
# Ingress and engine starts
# ============================================================================

class IngressTest(unittest.TestCase):
    def test_link_loss(self):
        cycles = list(range(5)) + [4 + timing.LINK_GAP + 5, 4 + timing.LINK_GAP + 6]
        ingress = Ingress(8).run(cycles)
        first, second = ingress.blocks
        self.assertEqual((first.closed_by, first.real), ("link", 5))
        self.assertEqual(first.issue, 4 + timing.ACCEPT + timing.LINK_GAP)
        self.assertTrue(ingress.beats[5].resync and second.head_fill)
        self.assertEqual((second.closed_by, second.real), ("link", 2))
        self.assertEqual((ingress.link_losses, ingress.missing_beats), (2, 3))

    def test_tail_and_head(self):
        ingress = Ingress(8).run(list(range(12)))
        first, second, _ = ingress.blocks
        self.assertEqual((first.real, first.tail_beat, second.head_beat), (6, 5, 4))
        self.assertFalse(second.head_fill)

    def test_overrun(self):
        slot = EngineSlot()
        self.assertEqual(slot.command(0, "a"), [(0, "a")])
        self.assertEqual(slot.command(192 - timing.WAIT_LIMIT, "b"), [])
        self.assertEqual(slot.overruns, 0)
        self.assertEqual(slot.command(200, "c"), [(192, "b")])
        self.assertEqual(slot.overruns, 1)
        self.assertEqual(slot.command(384 - timing.WAIT_LIMIT - 1, "d"), [])
        self.assertEqual(slot.overruns, 2)

    def test_contract(self):
        # A one-row block closes at cycle 171 after 156 beats back to back,
        # and its missing rows count at 171 and 187 within the first 192
        # cycles. A one-row block at 172 adds a beat and a row at 188, which
        # fills the window, and a second beat at 173 breaks the rate limit.
        cycles = list(range(156)) + [172]
        self.assertIsNone(contract_break(cycles, Ingress(8).run(cycles), 8))
        cycles = list(range(156)) + [172, 173]
        self.assertEqual(contract_break(cycles, Ingress(8).run(cycles), 8), 0)
        cycles = list(range(161))
        self.assertEqual(contract_break(cycles, Ingress(8).run(cycles), 8), 0)

    def test_line_rate_losses(self):
        # The nominal pattern with a link loss every 300 beats breaks the
        # missing-row rule in some window, yet no engine waits
        gaps = channel.gaps_nominal(3000)
        for beat in range(7, 3000, 300):
            gaps[beat] = timing.LINK_GAP
        cycles = list(itertools.accumulate(gap + 1 for gap in gaps))
        ingress = Ingress(8).run(cycles)
        self.assertIsNotNone(contract_break(cycles, ingress, 8))
        starts, overruns = partition.schedule_starts(ingress.blocks, 8)
        self.assertEqual(overruns, 0)
        for start, block in starts:
            seen = block.issue + timing.ISSUE_TO_START + timing.SOUTH[block.partition]
            self.assertEqual(start, seen)


# ============================================================================
# Statistics
# ============================================================================

class StatisticsTest(unittest.TestCase):
    def beat(self, errors):
        bits = [0] * 64
        for s in errors:
            bits[2 * s] = 1
        return [0] * 32, [1] * 32, bits

    def test_burst_across_beats(self):
        stream = EventStream()
        sent, decided, bits = self.beat([30, 31])
        events, codeword, count, _ = stream.cycle(True, False, sent, decided, bits)
        # No gap before the first error after a restart
        self.assertEqual((events, codeword, count), ([1, 1], None, 2))
        sent, decided, bits = self.beat([0, 1, 2, 20])
        events, _, _, _ = stream.cycle(True, False, sent, decided, bits)
        # Burst of five ending at symbol 3, gap of 17 clean symbols, burst of one
        self.assertEqual(events, [1, 1, 1, 64 + 4, 128 + 4, 1, 64 + 0])

    def test_resync_burst_first(self):
        stream = EventStream()
        sent, decided, bits = self.beat([29, 30, 31])
        stream.cycle(True, False, sent, decided, bits)
        sent, decided, bits = self.beat([5])
        events, _, _, _ = stream.cycle(True, True, sent, decided, bits)
        # The resync closes the burst of three, and the stream starts afresh
        self.assertEqual(events, [64 + 2, 1, 64 + 0])

    def test_codeword(self):
        stream = EventStream()
        codewords = []
        for b in range(85):
            sent, decided, bits = self.beat([0] if b == 0 else [])
            codewords.append(stream.cycle(True, False, sent, decided, bits)[1])
        self.assertEqual(codewords[:84], [None] * 84)
        self.assertEqual(codewords[84], 192 + 1)

    def test_walk_timing(self):
        # Five events of one beat: the walk starts a cycle after the push,
        # each step waits a cycle in the step register, and reads pair two
        # at a time in every four cycles
        statistics = Statistics()
        sent, decided, bits = self.beat([0, 10])
        taken = []
        for cycle in range(16):
            before = sum(statistics.bank.histogram)
            statistics.step(cycle, cycle == 0, False, sent, decided, bits)
            if sum(statistics.bank.histogram) != before:
                taken.append(cycle)
        self.assertEqual(taken, [3, 4, 7, 8, 11])
        self.assertTrue(statistics.idle())

    def test_queue_drops(self):
        # Each beat has two errors, two burst ends and two gaps, except that
        # the first error after the restart has no gap: 5 + 39 * 6 events
        statistics = Statistics()
        sent, decided, bits = self.beat([0, 10])
        for cycle in range(40):
            statistics.step(cycle, True, False, sent, decided, bits)
        cycle = 40
        while not statistics.idle():
            statistics.step(cycle)
            cycle += 1
        bank = statistics.bank
        self.assertGreater(bank.dropped, 0)
        self.assertEqual(sum(bank.histogram) + bank.dropped, 5 + 39 * 6)


# ============================================================================
# Whole block
# ============================================================================

class TopTest(unittest.TestCase):
    def test_clean_run(self):
        link = channel.Channel(noise=1, seed=3)
        stimulus = channel.Stimulus(prbs.PRBS13, link)
        _, words = stimulus.beats(400)
        gaps = channel.gaps_nominal(400)
        cycles = list(itertools.accumulate(gap + 1 for gap in gaps))
        result = top.Top().run(top.Measurement([c - 1 for c in cycles], words))
        self.assertEqual(result.registers["SYMBOL_ERRORS"], 0)
        self.assertEqual(result.registers["MISSING_WORDS"], 0)
        self.assertEqual(sum(1 for output in result.outputs if output.lock), 395)
        self.assertGreaterEqual(result.worst_margin(), 0)


if __name__ == "__main__":
    unittest.main(verbosity=1)
