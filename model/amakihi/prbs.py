# ============================================================================
# prbs.py
# PRBS13Q and PRBS31Q patterns and the Gray map
# ============================================================================

PRBS13 = 0
PRBS31 = 1

# Bit taps b[n] = XOR of b[n - tap]
TAPS = {
    PRBS13: (1, 2, 12, 13),
    PRBS31: (28, 31),
}

HISTORY = 31

# Gray map, level code to (first bit, second bit)
LEVEL_BITS = ((0, 0), (0, 1), (1, 1), (1, 0))
BITS_LEVEL = {bits: level for level, bits in enumerate(LEVEL_BITS)}


def order(pattern):
    return max(TAPS[pattern])


def next_bit(bits, pattern):
    value = 0
    for tap in TAPS[pattern]:
        value ^= bits[-tap]
    return value


def bit_stream(pattern, count, seed):
    """Bits of the pattern from a nonzero seed register."""
    length = order(pattern)
    bits = [(seed >> i) & 1 for i in range(length)]
    if not any(bits):
        raise ValueError("PRBS seed must be nonzero")
    out = []
    for _ in range(count):
        bit = next_bit(bits, pattern)
        bits.append(bit)
        del bits[0]
        out.append(bit)
    return out


def symbol_stream(pattern, count, seed):
    bits = bit_stream(pattern, 2 * count, seed)
    return [BITS_LEVEL[(bits[2 * n], bits[2 * n + 1])] for n in range(count)]


def levels_to_bits(levels):
    bits = []
    for level in levels:
        bits.extend(LEVEL_BITS[level])
    return bits


def levels_to_word(levels):
    """dec_data word: bit 2s+1 is the first bit of symbol s."""
    word = 0
    for s, level in enumerate(levels):
        first, second = LEVEL_BITS[level]
        word |= (first << (2 * s + 1)) | (second << (2 * s))
    return word


def period(pattern, seed=1, limit=1 << 20):
    """Cycle length of the bit recurrence, by stepping the register."""
    length = order(pattern)
    start = [(seed >> i) & 1 for i in range(length)]
    bits = list(start)
    for n in range(1, limit + 1):
        bits.append(next_bit(bits, pattern))
        del bits[0]
        if bits == start:
            return n
    return None


def polynomial(pattern):
    """Characteristic polynomial of the recurrence as a GF(2) bit mask."""
    length = order(pattern)
    mask = 1 << length
    for tap in TAPS[pattern]:
        mask |= 1 << (length - tap)
    return mask


def _poly_mulmod(a, b, modulus):
    degree = modulus.bit_length() - 1
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= modulus
    return result


def is_maximal(pattern):
    """x^(2^L) = x modulo the polynomial, with no root in GF(2).

    Both pattern lengths give a Mersenne prime period, so this shows the
    full period 2^L - 1 without stepping through it.
    """
    modulus = polynomial(pattern)
    length = order(pattern)
    value = 2
    for _ in range(length):
        value = _poly_mulmod(value, value, modulus)
    has_root = (modulus & 1) == 0 or bin(modulus).count("1") % 2 == 0
    return value == 2 and not has_root
