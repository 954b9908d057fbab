#!/usr/bin/env python3
"""Bit-exact reference model of the Rainy-AVG datapath, input gate and sweep."""

from dataclasses import dataclass, field

from seed_table import seed as recip_seed

DIV_BITS = 16
DIV_BITS_ALLOWED = range(16, 21)

RATIO_MIN = -(1 << 15)
RATIO_MAX = (1 << 15) - 1
COUNTER_MAX = 0xFFFF
SUM_BITS = 26
COUNT_BITS = 10
WORD_COUNT = 2048
PULSE_COUNT_MAX = 1023

TUSER_START = 0x1
TUSER_GATE = 0x2

# Search window in slots, and the depth of each stream FIFO
SEARCH_WINDOW_SLOTS = 8
FIFO_DEPTH = 8


# Sample fields

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_iq(tdata):
    return signed(tdata, 16), signed(tdata >> 16, 16)


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# Ratio arithmetic

@dataclass(frozen=True)
class Reciprocal:
    m: int
    e: int
    x: int
    index: int
    seed: int
    X: int
    P: int
    E: int
    F: int
    Y: int
    h: int


def check_div_bits(div_bits):
    if div_bits not in DIV_BITS_ALLOWED:
        raise ValueError(f"DIV_BITS {div_bits} outside 16..20")


def reciprocal(m, div_bits=DIV_BITS):
    check_div_bits(div_bits)
    if not 0 < m < (1 << 32):
        raise ValueError(f"m = {m} has no reciprocal")
    d = div_bits

    e = m.bit_length() - 1
    x = m << (31 - e)
    index = (x >> 23) & 0xFF
    s = recip_seed(index)
    X = x >> (30 - d)

    P = X * s
    E = (1 << (d + 15)) - P
    F = E >> 12
    Y = (s * F) >> 14

    h = d + e - 11
    return Reciprocal(m, e, x, index, s, X, P, E, F, Y, h)


def round_shift(value, h):
    # Python's >> floors, which is the arithmetic shift of the hardware.
    return (value + (1 << (h - 1))) >> h


def saturate(value):
    return max(RATIO_MIN, min(RATIO_MAX, value))


def complex_product(a, b):
    a_i, a_q = a
    b_i, b_q = b
    return b_i * a_i + b_q * a_q, b_q * a_i - b_i * a_q


def ratio_from(a, b, recip):
    n_i, n_q = complex_product(a, b)
    r_i = saturate(round_shift(n_i * recip.Y, recip.h))
    r_q = saturate(round_shift(n_q * recip.Y, recip.h))
    return r_i, r_q


@dataclass(frozen=True)
class BinRatio:
    low_ref: bool
    m: int
    b1: tuple = None
    b2: tuple = None


def bin_ratio(a_tdata, b1_tdata, b2_tdata, floor, div_bits=DIV_BITS):
    """Ratios of one bin. The ratios are None when m = 0."""
    a = split_iq(a_tdata)
    m = a[0] * a[0] + a[1] * a[1]
    low_ref = m == 0 or m < floor
    if m == 0:
        return BinRatio(low_ref, m)

    recip = reciprocal(m, div_bits)
    b1 = ratio_from(a, split_iq(b1_tdata), recip)
    b2 = ratio_from(a, split_iq(b2_tdata), recip)
    return BinRatio(low_ref, m, b1, b2)


# Accumulator word

@dataclass(frozen=True)
class Word:
    sum_i: int = 0
    sum_q: int = 0
    count: int = 0
    low_ref: bool = False
    outlier: bool = False

    def pack(self):
        mask = (1 << SUM_BITS) - 1
        return ((self.sum_i & mask)
                | (self.sum_q & mask) << 26
                | self.count << 52
                | int(self.low_ref) << 62
                | int(self.outlier) << 63)

    @classmethod
    def unpack(cls, value):
        return cls(signed(value, SUM_BITS),
                   signed(value >> 26, SUM_BITS),
                   (value >> 52) & ((1 << COUNT_BITS) - 1),
                   bool(value >> 62 & 1),
                   bool(value >> 63 & 1))


def outlier_accepts(word, ratio, k):
    n = word.count
    if n == 0:
        return True
    distance = abs(n * ratio[0] - word.sum_i) + abs(n * ratio[1] - word.sum_q)
    return distance <= k * n


def update_word(word, low_ref, ratio, k, outlier_enable):
    """One read-modify-write. Returns the new word and whether the ratio was rejected."""
    if low_ref:
        return Word(word.sum_i, word.sum_q, word.count, True, word.outlier), False

    if not outlier_enable or outlier_accepts(word, ratio, k):
        if word.count >= (1 << COUNT_BITS) - 1:
            raise OverflowError("accumulator count passed 1023")
        new_word = Word(word.sum_i + ratio[0], word.sum_q + ratio[1],
                        word.count + 1, word.low_ref, word.outlier)
        return new_word, False

    return Word(word.sum_i, word.sum_q, word.count, word.low_ref, True), True


# Configuration

@dataclass(frozen=True)
class Config:
    pl: int = 1
    point_count: int = 1
    pulse_count: int = 1
    floor: int = 0
    outlier_k: int = 0
    outlier_enable: bool = False

    def __post_init__(self):
        if not (self.pl and self.point_count and self.pulse_count):
            raise ValueError("PL, POINT_COUNT and PULSE_COUNT must not be 0")
        if self.pl * self.point_count > WORD_COUNT:
            raise ValueError("PL times POINT_COUNT exceeds 2048")
        if self.pulse_count > PULSE_COUNT_MAX:
            raise ValueError("PULSE_COUNT exceeds 1023")
        if not 0 <= self.floor < (1 << 32) or not 0 <= self.outlier_k < (1 << 16):
            raise ValueError("FLOOR or OUTLIER_K out of range")


# Input gate

@dataclass
class GateResult:
    bins: list = field(default_factory=list)
    align_errors: int = 0
    consumed: list = field(default_factory=lambda: [0, 0, 0])
    done: bool = False


class InputGate:
    """Join, alignment check, search, catch-up and bin, pulse and point counting.

    We step in join slots and look only at the order of the beats. The streams
    transfer together and a slot needs a beat at every head, so gaps change
    nothing and every source is taken to start level. Heads whose start flags
    disagree are not taken, and the search then drops or holds them. A FIFO holds
    eight beats, so a hold that would leave a held stream eight beats more in its
    FIFO than a stream that drops closes the window.
    """

    def __init__(self, config, search_window_slots=SEARCH_WINDOW_SLOTS):
        self.config = config
        self.search_window_slots = search_window_slots

    def run(self, streams):
        self.streams = streams
        self.result = GateResult()
        self.searching = True
        self._restart_search()
        self.pulse_open = False
        self.bin = 0
        self.pulse = 0
        self.point = 0

        while not self.result.done:
            heads = self._heads()
            if heads is None:
                break
            if self.searching:
                self._search_slot(heads)
            else:
                self._join_slot(heads)
        return self.result

    def _heads(self):
        heads = []
        for stream, position in zip(self.streams, self.result.consumed):
            if position >= len(stream):
                return None
            heads.append(stream[position])
        return heads

    def _drop(self, lane):
        self.result.consumed[lane] += 1

    def _take_all(self, heads):
        for lane in range(3):
            self._drop(lane)
        # Only the start flags are compared, so the gate flag comes from stream a.
        tuser_a = heads[0][1]
        self._beat(bool(tuser_a & TUSER_START), bool(tuser_a & TUSER_GATE), heads)

    # Search
    def _restart_search(self):
        self.window_slot = 0
        self.held_slots = [0, 0, 0]
        self.behind = [0, 0, 0]

    def _search_slot(self, heads):
        if any(self.behind):
            self._catch_up_slot()
            return

        starts = [bool(tuser & TUSER_START) for _, tuser in heads]
        if all(starts):
            self.searching = False
            self._restart_search()
            self._take_all(heads)
            return

        # The window opens in the first slot in which a head holds a start, and in
        # its last slot every held start is dropped along with the other heads.
        if any(starts):
            self.window_slot += 1
        consumed = self.result.consumed
        span_limit = any(starts[held] and not starts[dropping]
                         and consumed[dropping] - consumed[held] >= FIFO_DEPTH - 1
                         for held in range(3) for dropping in range(3))
        expired = self.window_slot == self.search_window_slots or span_limit
        for lane in range(3):
            if starts[lane] and not expired:
                self.held_slots[lane] += 1
            else:
                self._drop(lane)

        # A stream without a start in the last slot never held one, so it is level
        # and every other stream is behind it by the slots that it held.
        if expired:
            self.behind = self.held_slots
            self.held_slots = [0, 0, 0]
            self.window_slot = 0

    def _catch_up_slot(self):
        for lane in range(3):
            if self.behind[lane]:
                self._drop(lane)
                self.behind[lane] -= 1

    # Join
    def _join_slot(self, heads):
        starts = [bool(tuser & TUSER_START) for _, tuser in heads]
        if any(starts) and not all(starts):
            self.result.align_errors += 1
            self._end_pulse_if_binned()
            self.pulse_open = False
            self.searching = True
            self._restart_search()
            return
        self._take_all(heads)

    # Bins and pulses
    def _beat(self, start, gate, heads):
        if start:
            self._end_pulse_if_binned()
            if self.result.done:
                return
            self.pulse_open = True
            self.bin = 0
            if gate:
                self._add_bin(heads)
        elif self.pulse_open:
            if gate:
                self._add_bin(heads)
            else:
                self._end_pulse_if_binned()

    def _add_bin(self, heads):
        index = self.point * self.config.pl + self.bin
        self.result.bins.append((index, heads[0][0], heads[1][0], heads[2][0]))
        self.bin += 1
        if self.bin == self.config.pl:
            self._end_pulse()

    def _end_pulse_if_binned(self):
        if self.pulse_open and self.bin > 0:
            self._end_pulse()

    def _end_pulse(self):
        self.pulse_open = False
        self.bin = 0
        self.pulse += 1
        if self.pulse == self.config.pulse_count:
            self.pulse = 0
            self.point += 1
            if self.point == self.config.point_count:
                self.result.done = True


# Sweep

@dataclass
class SweepResult:
    packet: list
    align_errors: int
    low_ref_bins: int
    rejected: int
    complete: bool
    consumed: list
    words_b1: list
    words_b2: list


def run_sweep(beats_a, beats_b1, beats_b2, config, div_bits=DIV_BITS,
              search_window_slots=SEARCH_WINDOW_SLOTS):
    """Sweep from the (tdata, tuser) beats that each stream delivers after START.

    The packet is None when the beats run out before the sweep ends, because
    the engine then never reads out.
    """
    check_div_bits(div_bits)
    gate = InputGate(config, search_window_slots)
    gated = gate.run((beats_a, beats_b1, beats_b2))

    used = config.pl * config.point_count
    words = [[Word() for _ in range(used)], [Word() for _ in range(used)]]
    low_ref_bins = 0
    rejected = 0

    for index, a_tdata, b1_tdata, b2_tdata in gated.bins:
        ratios = bin_ratio(a_tdata, b1_tdata, b2_tdata, config.floor, div_bits)
        low_ref_bins += ratios.low_ref
        for lane, ratio in enumerate((ratios.b1, ratios.b2)):
            word, was_rejected = update_word(words[lane][index], ratios.low_ref, ratio,
                                             config.outlier_k, config.outlier_enable)
            words[lane][index] = word
            rejected += was_rejected

    packet = None
    if gated.done:
        packet = []
        for index in range(used):
            packet.append(words[0][index].pack())
            packet.append(words[1][index].pack())

    return SweepResult(packet,
                       min(gated.align_errors, COUNTER_MAX),
                       min(low_ref_bins, COUNTER_MAX),
                       min(rejected, COUNTER_MAX),
                       gated.done,
                       list(gated.consumed),
                       words[0],
                       words[1])


# Reciprocal precision

def reciprocal_error(div_bits):
    """Worst error of Y over every X, at both ends of its interval of x.

    Returns the relative error, the error in Y LSBs and the range of Y.
    """
    check_div_bits(div_bits)
    d = div_bits
    shift = 30 - d
    scale = 1 << (d + 32)
    worst_relative = 0
    worst_lsb = 0.0
    y_min = None
    y_max = 0

    for X in range(1 << (d + 1), 1 << (d + 2)):
        x_low = X << shift
        Y = reciprocal(x_low, d).Y
        y_min = Y if y_min is None else min(y_min, Y)
        y_max = max(y_max, Y)
        for x in (x_low, x_low + (1 << shift) - 1):
            error = abs(Y * x - scale)
            worst_relative = max(worst_relative, error)
            worst_lsb = max(worst_lsb, error / x)

    return worst_relative / scale, worst_lsb, y_min, y_max


def main():
    print("DIV_BITS  relative error  Y LSBs  ratio LSBs at |r| = 8  Y range")
    for d in DIV_BITS_ALLOWED:
        relative, lsb, y_min, y_max = reciprocal_error(d)
        print(f"{d:8d}  {relative:14.3e}  {lsb:6.3f}  {relative * (1 << 15):21.3f}  "
              f"{y_min}..{y_max}")


if __name__ == "__main__":
    main()
