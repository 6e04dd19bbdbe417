# ============================================================================
# engine.py
# Four-state Viterbi engine, bit-exact to the RTL
# ============================================================================

BLOCK = 192
HEAD = 16
PAYLOAD = 160
DEPTH = 16
MODULUS = 256


def less(a, b):
    """Modulo-256 compare of 8-bit path metrics."""
    return (a - b) % MODULUS >= 128


def tournament(values):
    w01 = 1 if less(values[1], values[0]) else 0
    w23 = 3 if less(values[3], values[2]) else 2
    return w23 if less(values[w23], values[w01]) else w01


def filled_symbols(head_fill, real):
    return [(i < HEAD and head_fill) or (i >= HEAD and (i - HEAD) // 32 >= real) for i in range(BLOCK)]


def branch_metrics(sample, targets, filled):
    if filled:
        return [0] * 16
    return [abs(sample - t) for t in targets]


def decode(samples, targets, head_fill, real):
    """Decisions (level codes) for block symbols 16..175.

    targets[4p + c] is the level expected for previous level p and current
    level c. Survivors are register exchange, element 0 newest.
    """
    filled = filled_symbols(head_fill, real)
    metric = [0, 0, 0, 0]
    survivor = [[0] * DEPTH for _ in range(4)]
    decisions = []
    for i in range(BLOCK):
        bm = branch_metrics(samples[i], targets, filled[i])
        base = [0, 0, 0, 0] if i == 0 else metric
        next_metric = [0] * 4
        next_survivor = [None] * 4
        for c in range(4):
            cand = [(base[p] + bm[4 * p + c]) % MODULUS for p in range(4)]
            win = tournament(cand)
            next_metric[c] = cand[win]
            next_survivor[c] = [c] + survivor[win][:DEPTH - 1]
        metric = next_metric
        survivor = next_survivor
        decided = i - (DEPTH - 1)
        if HEAD <= decided < HEAD + PAYLOAD:
            best = tournament(metric)
            decisions.append(survivor[best][DEPTH - 1])
    return decisions
