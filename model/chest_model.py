"""Bit-exact reference model of anglesite_chest.

Complex values are (I, Q) tuples of Python integers. Samples of one preamble
are a list of 256 rows, each a list of the four streams' (I, Q) pairs.
"""

from dataclasses import dataclass

STREAMS = 4
TRANSMITTERS = 4
LAGS = 8
PREAMBLE = 256
SNAPSHOTS = 128
SIZE = STREAMS * LAGS
FIRST_SNAPSHOT = PREAMBLE - SNAPSHOTS

LFSR_BITS = 23
ACC_LIMIT = 1 << 42
RSQRT_MAX = (1 << 17) - 1
RSQRT_ONE = 1 << 40


# fixed point

def round_half_up(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def saturate(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def saturate18(x):
    return saturate(x, 18)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def check_acc(acc):
    assert -ACC_LIMIT < acc[0] < ACC_LIMIT and -ACC_LIMIT < acc[1] < ACC_LIMIT, acc
    return acc


class Saturation:
    """Counts of values clipped by each rounding step of one update."""

    def __init__(self):
        self.counts = {}

    def clip18(self, step, value):
        clipped = saturate18(value)
        if clipped != value:
            self.counts[step] = self.counts.get(step, 0) + 1
        return clipped

    def round_acc(self, step, acc):
        return (self.clip18(step, round_half_up(acc[0], 16)),
                self.clip18(step, round_half_up(acc[1], 16)))

    def round_times_r(self, step, value, r):
        return (self.clip18(step, round_half_up(value[0] * r, 12)),
                self.clip18(step, round_half_up(value[1] * r, 12)))


# pilots

def lfsr_bits(seed, count):
    state = seed & ((1 << LFSR_BITS) - 1)
    bits = []
    for _ in range(count):
        out = (state >> 22) & 1
        feedback = out ^ ((state >> 17) & 1)
        state = ((state << 1) | feedback) & ((1 << LFSR_BITS) - 1)
        bits.append(out)
    return bits


def pilot_symbols(seed):
    bits = lfsr_bits(seed, 2 * PREAMBLE)
    return [(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(PREAMBLE)]


# channel taps

def correlate(samples, seeds, delay):
    """Tap l is the lag l + delay - 7 over the samples of the 128 snapshots."""
    assert 0 <= delay < LAGS
    pilots = [pilot_symbols(seed) for seed in seeds]
    first = FIRST_SNAPSHOT - (LAGS - 1)
    taps = [[[None] * LAGS for _ in range(STREAMS)] for _ in range(TRANSMITTERS)]
    for t in range(TRANSMITTERS):
        for s in range(STREAMS):
            for lag in range(LAGS):
                tap_i = 0
                tap_q = 0
                for n in range(first + lag, first + lag + SNAPSHOTS):
                    r_i, r_q = samples[n][s]
                    p_i, p_q = pilots[t][n - lag + LAGS - 1 - delay]
                    tap_i += r_i * p_i + r_q * p_q
                    tap_q += r_q * p_i - r_i * p_q
                assert abs(tap_i) <= 1 << 19 and abs(tap_q) <= 1 << 19
                taps[t][s][lag] = (tap_i, tap_q)
    return taps


def tap_exponent(taps):
    largest = max(max(abs(tap[0]), abs(tap[1]))
                  for per_stream in taps for per_lag in per_stream for tap in per_lag)
    return largest.bit_length()


def tap_address(t, s, lag):
    return 32 * t + 8 * s + lag


# covariance

def snapshots(samples):
    return [[samples[FIRST_SNAPSHOT + k - d][s] for s in range(STREAMS) for d in range(LAGS)]
            for k in range(SNAPSHOTS)]


def covariance(samples):
    """Lower triangle R[i][j], i >= j; the upper entries stay None."""
    x = snapshots(samples)
    cov = [[None] * SIZE for _ in range(SIZE)]
    for j in range(SIZE):
        for i in range(j, SIZE):
            sum_i = 0
            sum_q = 0
            for k in range(SNAPSHOTS):
                a_i, a_q = x[k][i]
                b_i, b_q = x[k][j]
                sum_i += a_i * b_i + a_q * b_q
                sum_q += a_q * b_i - a_i * b_q
            assert abs(sum_i) <= 1 << 30 and abs(sum_q) <= 1 << 30
            cov[i][j] = (sum_i, sum_q)
    return cov


def covariance_exponent(cov):
    largest = max(cov[i][i][0] for i in range(SIZE))
    assert all(cov[i][i][1] == 0 and cov[i][i][0] >= 0 for i in range(SIZE))
    return largest.bit_length()


def cov_bank_address(i, j):
    """(bank, word) of lower-triangle element (i, j)."""
    assert 0 <= j <= i < SIZE
    block_row = i // 4
    block_col = j // 4
    return (block_row - block_col) % 8, 16 * block_col + 4 * (i % 4) + (j % 4)


# reciprocal square root

def rsqrt_predicate(r, d):
    return r * r * d <= RSQRT_ONE


def rsqrt(d):
    """Largest r in [0, 2^17 - 1] with r*r*d <= 2^40, by bisection."""
    assert -(1 << 17) <= d < 1 << 17
    low = 0
    high = RSQRT_MAX
    if rsqrt_predicate(high, d):
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if rsqrt_predicate(middle, d):
            low = middle
        else:
            high = middle
    return low


def rsqrt_recurrence(d):
    """The unit's digit recurrence: bits 16 down to 0, holding r*r*d and r*d."""
    square = 0
    product = 0
    r = 0
    for bit in range(16, -1, -1):
        trial = square + (product << (bit + 1)) + (d << (2 * bit))
        if trial <= RSQRT_ONE:
            square = trial
            product += d << bit
            r |= 1 << bit
    return r


# factor

def load_matrix(cov, e_a, load):
    """A * 2^32 as accumulator preloads, lower triangle."""
    shift = 32 - e_a
    matrix = [[None] * SIZE for _ in range(SIZE)]
    for j in range(SIZE):
        for i in range(j, SIZE):
            re, im = cov[i][j]
            re <<= shift
            im <<= shift
            if i == j:
                re += load << 16
            matrix[i][j] = (re, im)
    return matrix


def factor(matrix, flags):
    """L with the reciprocal pivot r[j] in place of L[j][j]."""
    factor_l = [[None] * SIZE for _ in range(SIZE)]
    pivots = [0] * SIZE
    recip = [0] * SIZE
    for j in range(SIZE):
        rounded = [None] * SIZE
        for i in range(j, SIZE):
            acc_i, acc_q = matrix[i][j]
            for k in range(j):
                product = cmul(factor_l[i][k], conj(factor_l[j][k]))
                acc_i -= product[0]
                acc_q -= product[1]
                check_acc((acc_i, acc_q))
            check_acc((acc_i, acc_q))
            rounded[i] = flags.round_acc("factor_acc", (acc_i, acc_q))

        pivots[j] = rounded[j][0]
        recip[j] = rsqrt(pivots[j])
        factor_l[j][j] = (recip[j], 0)
        for i in range(j + 1, SIZE):
            factor_l[i][j] = flags.round_times_r("factor_mul", rounded[i], recip[j])
    return factor_l, pivots, recip


# right-hand sides and substitution

def rhs_column(taps, e_b, t):
    """b_t * 2^32 as accumulator preloads; the tap column is reversed."""
    shift = 31 - e_b
    column = []
    for s in range(STREAMS):
        for d in range(LAGS):
            tap = taps[t][s][LAGS - 1 - d]
            column.append((tap[0] << shift, tap[1] << shift))
    return column


def rhs_column_unreversed(taps, e_b, t):
    """Wrong on purpose: tap l at element d = l, for the negative test."""
    shift = 31 - e_b
    return [(taps[t][s][d][0] << shift, taps[t][s][d][1] << shift)
            for s in range(STREAMS) for d in range(LAGS)]


def forward_substitution(factor_l, recip, column, flags):
    y = [None] * SIZE
    for i in range(SIZE):
        acc_i, acc_q = column[i]
        for k in range(i):
            product = cmul(factor_l[i][k], y[k])
            acc_i -= product[0]
            acc_q -= product[1]
            check_acc((acc_i, acc_q))
        check_acc((acc_i, acc_q))
        rounded = flags.round_acc("forward_acc", (acc_i, acc_q))
        y[i] = flags.round_times_r("forward_mul", rounded, recip[i])
    return y


def back_substitution(factor_l, recip, y, flags):
    w = [None] * SIZE
    for i in range(SIZE - 1, -1, -1):
        acc_i = y[i][0] << 16
        acc_q = y[i][1] << 16
        for k in range(i + 1, SIZE):
            product = cmul(conj(factor_l[k][i]), w[k])
            acc_i -= product[0]
            acc_q -= product[1]
            check_acc((acc_i, acc_q))
        check_acc((acc_i, acc_q))
        rounded = flags.round_acc("back_acc", (acc_i, acc_q))
        w[i] = flags.round_times_r("back_mul", rounded, recip[i])
    return w


# output formats

def pack18(value):
    return (value[0] & 0x3FFFF) | ((value[1] & 0x3FFFF) << 18)


def pack_wide(value):
    return (value[0] & 0xFFFFFFFF) | ((value[1] & 0xFFFFFFFF) << 32)


def pack_sample_row(row):
    word = 0
    for s, (re, im) in enumerate(row):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * s)
    return word


def unpack_sample_row(word):
    def signed12(v):
        return v - 4096 if v & 0x800 else v
    return [(signed12((word >> (24 * s)) & 0xFFF), signed12((word >> (24 * s + 12)) & 0xFFF))
            for s in range(STREAMS)]


def weight_beats(weights):
    """32 beats; beat 8t + g holds elements 4g to 4g + 3 of transmitter t."""
    beats = []
    for t in range(TRANSMITTERS):
        for group in range(8):
            beat = 0
            for k in range(4):
                beat |= pack18(weights[t][4 * group + k]) << (36 * k)
            beats.append(beat)
    return beats


def scale_register(e_a, e_b):
    return (e_a & 0x3F) | ((e_b & 0x3F) << 8)


def sub_address(half, t, i):
    return 128 * half + 32 * t + i


# update

@dataclass
class Update:
    taps: list
    e_b: int
    cov: list
    e_a: int
    factor_l: list
    pivots: list
    recip: list
    y: list
    weights: list
    saturated: dict

    def tap_words(self):
        return [pack_wide(self.taps[t][s][lag])
                for t in range(TRANSMITTERS) for s in range(STREAMS) for lag in range(LAGS)]

    def beats(self):
        return weight_beats(self.weights)

    def scale(self):
        return scale_register(self.e_a, self.e_b)


def run_update(samples, seeds, load, delay, reverse_taps=True):
    assert len(samples) == PREAMBLE and all(len(row) == STREAMS for row in samples)
    assert all(-2048 <= v <= 2047 for row in samples for pair in row for v in pair)
    assert 0 <= load < 1 << 16 and all(0 <= seed < 1 << LFSR_BITS for seed in seeds)
    assert 0 <= delay < LAGS
    flags = Saturation()

    taps = correlate(samples, seeds, delay)
    e_b = tap_exponent(taps)

    cov = covariance(samples)
    e_a = covariance_exponent(cov)

    matrix = load_matrix(cov, e_a, load)
    factor_l, pivots, recip = factor(matrix, flags)

    rhs = rhs_column if reverse_taps else rhs_column_unreversed
    y = []
    weights = []
    for t in range(TRANSMITTERS):
        column = rhs(taps, e_b, t)
        y.append(forward_substitution(factor_l, recip, column, flags))
        weights.append(back_substitution(factor_l, recip, y[t], flags))

    return Update(taps, e_b, cov, e_a, factor_l, pivots, recip, y, weights, flags.counts)
