#!/usr/bin/env python3
# ============================================================================
# derive_latency.py
# Minimum fixed latency N for each engine count
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from amakihi import timing  # noqa: E402

WORDS = 5
LAST_SYMBOL = (47, 79, 111, 143, 175)


def word_delay(engines, word, partition):
    """Worst cycles from a payload beat's pin register to its upper half at the top.

    Under the input contract every beat follows the one before within
    LINK_GAP cycles, and a missing tail closes the block at the same cycle,
    so the tail's start command can come LINK_GAP cycles after each later
    beat. The engine can then be busy for up to WAIT_LIMIT cycles more, and
    the return slot can be up to E - 1 cycles away.
    """
    return (timing.LINK_GAP * (WORDS - word)
            + timing.ACCEPT
            + timing.ISSUE_TO_START + timing.SOUTH[partition]
            + timing.WAIT_LIMIT
            + timing.start_to_symbol(engines)
            + LAST_SYMBOL[word] + timing.HALF_READY
            + engines - 1
            + timing.RETURN_TO_TOP + timing.NORTH[partition])


def minimum_latency(engines):
    worst = max(word_delay(engines, word, partition)
                for word in range(WORDS) for partition in range(4))
    return worst + timing.REORDER_LEAD


def main():
    print("%7s %9s %10s" % ("engines", "minimum N", "margin"))
    for engines in range(6, 11):
        latency = minimum_latency(engines)
        margin = timing.LATENCY - latency if engines == 8 else None
        print("%7d %9d %10s" % (engines, latency, "" if margin is None else margin))


if __name__ == "__main__":
    main()
