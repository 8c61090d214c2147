"""Sawatch-PNC reference model"""

from dataclasses import dataclass, field
from typing import NamedTuple

SUBCARRIERS = 792
USERS = 8
BEATS_PER_SYMBOL = 3168
WORDS_PER_SYMBOL = 159
MAX_INDEX = 13

SLOPE_SHIFT_RESET = 4
GAP_LIMIT_RESET = 42700
GAP_COUNTER_MAX = 65535

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_START = 19898
RECIPROCALS = (65536, 32768, 21846, 16384)

DROP_EARLY_TLAST = 1 << 0
DROP_NO_TLAST = 1 << 1
DROP_INDEX_CHANGE = 1 << 2
DROP_TAGS = 1 << 3


# Number formats

def rnd(v, n):
    if n == 0:
        return v
    return (v + (1 << (n - 1))) >> n


def sat(v, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return min(max(v, low), high)


def signed(v, n):
    v &= (1 << n) - 1
    return v - (1 << n) if v >> (n - 1) else v


def fits(v, n):
    return -(1 << (n - 1)) <= v < (1 << (n - 1))


def unpack_re(word):
    return signed(word, 12), signed(word >> 12, 12)


def pack_re(re_i, re_q):
    return (re_i & 0xFFF) | (re_q & 0xFFF) << 12


# PT-RS correlation

def ptrs_product(re_i, re_q, qpsk):
    sign_i = 1 - 2 * (qpsk & 1)
    sign_q = 1 - 2 * (qpsk >> 1 & 1)
    return sign_i * re_i + sign_q * re_q, sign_i * re_q - sign_q * re_i


# Estimation chain

def redundant_sign_bits(v):
    return 23 - (v.bit_length() if v >= 0 else (-v - 1).bit_length())


def normalize(x, y):
    assert fits(x, 24) and fits(y, 24)
    shift = min(redundant_sign_bits(x), redundant_sign_bits(y))
    return (x << shift) >> 8, (y << shift) >> 8


def cordic_angle(x16, y16):
    if x16 < 0:
        x, y, z = -x16, -y16, 32768
    else:
        x, y, z = x16, y16, 0

    for i, step in enumerate(ATAN_TABLE):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert fits(x, 18) and fits(y, 18)

    return z & 0xFFFF


def sincos(phase):
    phase &= 0xFFFF
    folded = (phase >> 15 & 1) != (phase >> 14 & 1)
    reduced = signed(phase - 32768 if folded else phase, 16)

    x, y, z = CORDIC_START, 0, reduced
    for i in range(14):
        step = ATAN_TABLE[i]
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        assert fits(x, 18) and fits(y, 18) and fits(z, 18)

    c = rnd(x, 3)
    s = rnd(y, 3)
    if folded:
        c, s = -c, -s
    assert fits(c, 14) and fits(s, 14)
    return c, s


def slope_from(delta, distance):
    return rnd(signed(delta, 16) * RECIPROCALS[distance - 1], 16)


def quantize(slope, shift):
    return sat(rnd(slope, shift), 8)


# Table and taps

def reach(num_taps):
    return {3: (1, 1), 4: (2, 1), 5: (2, 2)}[num_taps]


def pack_entry(coefficients):
    entry = 0
    for position, (coef_i, coef_q) in enumerate(coefficients):
        assert fits(coef_i, 12) and fits(coef_q, 12)
        entry |= pack_re(coef_i, coef_q) << (24 * position)
    return entry


def unpack_entry(entry):
    return [unpack_re(entry >> (24 * position)) for position in range(5)]


def taps(phase, entry128, num_taps):
    c, s = sincos(phase)
    left, right = reach(num_taps)
    coefficients = unpack_entry(entry128)
    result = []
    for m in range(-left, right + 1):
        coef_i, coef_q = coefficients[m + 2]
        tap_i = sat(rnd(c * coef_i + s * coef_q, 10), 14)
        tap_q = sat(rnd(c * coef_q - s * coef_i, 10), 14)
        result.append((tap_i, tap_q))
    return result


def filter_re(taps, window):
    sum_i = 0
    sum_q = 0
    for (tap_i, tap_q), (x_i, x_q) in zip(taps, window, strict=True):
        sum_i += tap_i * x_i - tap_q * x_q
        sum_q += tap_i * x_q + tap_q * x_i
    return sat(rnd(sum_i, 12), 12), sat(rnd(sum_q, 12), 12)


# Output order

def groups(num_taps):
    right = reach(num_taps)[1]
    return [(max(0, 5 * w - right), min(SUBCARRIERS - 1, 5 * w + 4 - right))
            for w in range(WORDS_PER_SYMBOL)]


def output_order(num_taps):
    order = []
    for first, last in groups(num_taps):
        for pair in range(4):
            for k in range(first, last + 1):
                order.append((k, pair))
    return order


# Phase history

class PhaseHistory:
    def __init__(self):
        self.valid = False
        self.phase = 0
        self.index = 0
        self.slope = 0
        self.cycle = 0

    def gap(self, cycle):
        return min(cycle - self.cycle, GAP_COUNTER_MAX)

    def is_current(self, index, cycle, gap_limit=GAP_LIMIT_RESET):
        return self.valid and index > self.index and self.gap(cycle) <= gap_limit

    def update(self, index, cycle, theta, gap_limit=GAP_LIMIT_RESET):
        """Return (phase, slope) used for the symbol; theta is None without PT-RS."""
        current = self.is_current(index, cycle, gap_limit)
        distance = index - self.index

        if theta is None:
            if current:
                return (self.phase + self.slope * distance) & 0xFFFF, self.slope
            self.valid = False
            return 0, 0

        slope = slope_from(theta - self.phase, distance) if current and distance <= 4 else 0
        self.valid = True
        self.phase = theta
        self.index = index
        self.slope = slope
        self.cycle = cycle
        return theta, slope


# Streams

class Beat(NamedTuple):
    idle: int
    tdata: int
    tuser: int
    tlast: int


class Output(NamedTuple):
    tdata: int
    tuser: int
    tlast: int


def make_tag(user, index, ptrs=False, qpsk=0):
    return user | index << 3 | int(ptrs) << 7 | qpsk << 8


def split_tag(tag):
    return tag & 7, tag >> 3 & 15, tag >> 7 & 1, tag >> 8 & 3


@dataclass
class UserEstimate:
    tones: int
    sum_i: int
    sum_q: int
    theta: int | None
    phase: int
    slope: int
    address: int
    taps: list


@dataclass
class SymbolRecord:
    index: int
    cycle: int
    slope_shift: int
    gap_limit: int
    users: list


@dataclass
class ModelResult:
    outputs: list = field(default_factory=list)
    drop_flags: int = 0
    drop_count: int = 0
    symbol_count: int = 0
    symbols: list = field(default_factory=list)


# Block

class Model:
    def __init__(self, table, slope_shift=SLOPE_SHIFT_RESET, gap_limit=GAP_LIMIT_RESET, num_taps=3):
        assert len(table) == 256
        self.table = list(table)
        self.pending = (slope_shift, gap_limit)
        self.num_taps = num_taps
        self.order = output_order(num_taps)

    def run(self, beats, config_changes=None):
        """Process beats from a core reset; config_changes maps a beat position to the
        (slope_shift, gap_limit) pending from that beat on."""
        config_changes = config_changes or {}
        result = ModelResult()
        histories = [PhaseHistory() for _ in range(USERS)]
        pending = self.pending
        active = pending

        discarding = True
        symbol = []
        first_index = 0
        causes = 0
        cycle = -1

        for position, beat in enumerate(beats):
            cycle += beat.idle + 1
            pending = config_changes.get(position, pending)

            # Discard through the next tlast after a reset, a missing tlast or an index change
            if discarding:
                discarding = not beat.tlast
                continue

            slot0_index = beat.tuser >> 3 & 15

            # Close on an index change and discard from this beat
            if symbol and slot0_index != first_index:
                self._drop(result, causes | DROP_INDEX_CHANGE)
                symbol = []
                causes = 0
                discarding = not beat.tlast
                continue

            if not symbol:
                first_index = slot0_index
                active = pending

            # Check the tags
            pair = len(symbol) % 4
            user0, index0, _, _ = split_tag(beat.tuser)
            user1, index1, _, _ = split_tag(beat.tuser >> 10)
            if (user0 != 2 * pair or user1 != 2 * pair + 1 or index0 != first_index
                    or index1 != first_index or first_index > MAX_INDEX):
                causes |= DROP_TAGS
            symbol.append(beat)

            # Close on tlast or at full length
            if beat.tlast:
                if len(symbol) < BEATS_PER_SYMBOL:
                    causes |= DROP_EARLY_TLAST
                if causes:
                    self._drop(result, causes)
                else:
                    self._accept(result, histories, symbol, first_index, cycle, active)
                symbol = []
                causes = 0
            elif len(symbol) == BEATS_PER_SYMBOL:
                self._drop(result, causes | DROP_NO_TLAST)
                symbol = []
                causes = 0
                discarding = True

        return result

    @staticmethod
    def _drop(result, causes):
        result.drop_flags |= causes
        result.drop_count = min(result.drop_count + 1, 0xFFFF)

    def _accept(self, result, histories, symbol, index, cycle, config):
        slope_shift, gap_limit = config
        result.symbol_count = (result.symbol_count + 1) & 0xFFFF

        # Unpack the REs and correlate PT-RS
        res = [[None] * SUBCARRIERS for _ in range(USERS)]
        tones = [0] * USERS
        sums = [[0, 0] for _ in range(USERS)]
        for position, beat in enumerate(symbol):
            k, pair = divmod(position, 4)
            for slot in range(2):
                user = 2 * pair + slot
                re_i, re_q = unpack_re(beat.tdata >> (24 * slot))
                res[user][k] = (re_i, re_q)
                _, _, ptrs, qpsk = split_tag(beat.tuser >> (10 * slot))
                if ptrs:
                    product_i, product_q = ptrs_product(re_i, re_q, qpsk)
                    sums[user][0] += product_i
                    sums[user][1] += product_q
                    tones[user] += 1

        # Estimate each user in order
        estimates = []
        for user in range(USERS):
            sum_i, sum_q = sums[user]
            assert fits(sum_i, 24) and fits(sum_q, 24)
            theta = None
            if tones[user] and (sum_i, sum_q) != (0, 0):
                theta = cordic_angle(*normalize(sum_i, sum_q))
            phase, slope = histories[user].update(index, cycle, theta, gap_limit)
            address = quantize(slope, slope_shift) & 0xFF
            user_taps = taps(phase, self.table[address], self.num_taps)
            estimates.append(UserEstimate(tones[user], sum_i, sum_q, theta, phase, slope,
                                          address, user_taps))
        result.symbols.append(SymbolRecord(index, cycle, slope_shift, gap_limit, estimates))

        # Correct every RE
        left, right = reach(self.num_taps)
        zero = (0, 0)
        corrected = []
        for user in range(USERS):
            padded = [zero] * left + res[user] + [zero] * right
            user_taps = estimates[user].taps
            width = left + right + 1
            corrected.append([filter_re(user_taps, padded[k:k + width]) for k in range(SUBCARRIERS)])

        # Emit in output order
        last = len(self.order) - 1
        for position, (k, pair) in enumerate(self.order):
            tdata = pack_re(*corrected[2 * pair][k]) | pack_re(*corrected[2 * pair + 1][k]) << 24
            tuser = k | pair << 10 | index << 12 | int(position == 0) << 16
            result.outputs.append(Output(tdata, tuser, int(position == last)))
