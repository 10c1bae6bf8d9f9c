#!/usr/bin/env python3
# MMSE engine reference model

import argparse
import os
import sys
from math import isqrt

BEAMS = 16
LAYERS = 8
SUBBANDS = 12
RES_PER_SUBBAND = 144
MAX_PRBS = 144
COUNTER_TOP = (1 << 16) - 1
SAMPLES_TOP = (1 << 11) - 1

KIND_DATA = 0
KIND_DMRS = 1
KIND_SRS = 2
KIND_COLUMN = 3
KIND_CONFIG = 4
KIND_MARK = 5

EXPONENT_LOW = -48
EXPONENT_HIGH = 15

# Diagonal load of Am in LSB. It exceeds the largest rounding error that one row of Am can
# carry (0.5 + 15 / sqrt(2)), so a positive semidefinite R stays positive definite.
LOAD = 12
LOADED_TOP = 2047 - LOAD


# Rounding and formats

def saturate(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(x, low), high)


def rne_shift(x, shift):
    if shift <= 0:
        return x << (-shift)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def rs(x, shift, width):
    return saturate(rne_shift(x, shift), width)


def crs(value, shift, width):
    return (rs(value[0], shift, width), rs(value[1], shift, width))


def bitlen(m):
    return m.bit_length()


def clog2(m):
    c = 0
    while (1 << c) < m:
        c += 1
    return c


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def cmax(a):
    return max(abs(a[0]), abs(a[1]))


def popcount(x):
    return bin(x).count("1")


# Beat packing

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_beat(data):
    values = []
    for beam in range(BEAMS):
        word = (data >> (24 * beam)) & 0xFFFFFF
        values.append((signed(word, 12), signed(word >> 12, 12)))
    return values


def pack_beat(values):
    data = 0
    for beam, (re, im) in enumerate(values):
        data |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * beam)
    return data


def pack_output(values):
    data = 0
    for layer, (re, im) in enumerate(values):
        data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * layer)
    return data


def unpack_output(data):
    values = []
    for layer in range(LAYERS):
        word = (data >> (32 * layer)) & 0xFFFFFFFF
        values.append((signed(word, 16), signed(word >> 16, 16)))
    return values


# Configuration

class Config:
    def __init__(self):
        self.prb_start = 0
        self.prb_count = MAX_PRBS
        self.layer_mask = 0xFF
        self.out_gain = 0
        self.slot_marks = 0
        self.lambdas = [0] * SUBBANDS

    def copy(self):
        other = Config()
        other.prb_start = self.prb_start
        other.prb_count = self.prb_count
        other.layer_mask = self.layer_mask
        other.out_gain = self.out_gain
        other.slot_marks = self.slot_marks
        other.lambdas = list(self.lambdas)
        return other

    def subbands(self):
        return (self.prb_count + 11) // 12

    def layers(self):
        return [l for l in range(LAYERS) if (self.layer_mask >> l) & 1]

    def same_shape(self, other):
        return (self.prb_start == other.prb_start and self.prb_count == other.prb_count
                and self.layer_mask == other.layer_mask)


def config_beats(prb_start, prb_count, layer_mask, out_gain, lambdas, slot_marks=0):
    first = (prb_start & 0xFF) | ((prb_count & 0xFF) << 8) | ((layer_mask & 0xFF) << 16) \
        | ((out_gain & 0x1F) << 24) | ((slot_marks & 1) << 29)
    second = 0
    for s, value in enumerate(lambdas):
        second |= (value & 0xFFFFFFFF) << (32 * s)
    return first, second


# Matrix helpers

def triangle_entries():
    return [(i, j) for i in range(BEAMS) for j in range(i, BEAMS)]


TRIANGLE = triangle_entries()

# Entries of X U that the lanes form: the triangle and both diagonal blocks of 8 x 8
MEASURED = [(i, j) for i in range(BEAMS) for j in range(BEAMS) if i <= j or i // 8 == j // 8]


def hermitian_full(upper):
    full = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (i, j) in TRIANGLE:
        full[i][j] = upper[i][j]
        if i != j:
            full[j][i] = conj(upper[i][j])
    return full


def cold_start(diagonal_sum, fraction):
    xm = [[(1024, 0) if r == c else (0, 0) for c in range(BEAMS)] for r in range(BEAMS)]
    return xm, fraction - clog2(max(diagonal_sum, 0)) - 10


def reciprocal(count):
    """Mantissa q and bits f with q 2^-f close to 1 / max(count, 1)."""
    n = max(count, 1)
    c = clog2(n)
    quotient, remainder = divmod(1 << (c + 10), n)
    if 2 * remainder > n or (2 * remainder == n and quotient & 1):
        quotient += 1
    return quotient, c + 10


def normal_exponent(d_max):
    """Smallest e >= 0 at which the loaded diagonal cannot saturate."""
    e = max(0, bitlen(max(d_max, 0)) - 11)
    if (max(d_max, 0) >> e) >= LOADED_TOP:
        e += 1
    return e


def next_exponent(e_x, xm, largest):
    """Exponent of X U that puts its largest part between 1024 and 2047."""
    return min(max(e_x + bitlen(largest) - 21, EXPONENT_LOW), EXPONENT_HIGH)


# Width of Tm, 10 fractional bits
T_WIDTH = 16
T_TOP = (1 << (T_WIDTH - 1)) - 1


def product_t(am, xm, e_a, e_x):
    shift = -(e_a + e_x + 10)
    tm = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for r in range(BEAMS):
        row = am[r]
        for c in range(BEAMS):
            re = 0
            im = 0
            for m in range(BEAMS):
                a = row[m]
                x = xm[m][c]
                re += a[0] * x[0] - a[1] * x[1]
                im += a[0] * x[1] + a[1] * x[0]
            tm[r][c] = (rs(re, shift, T_WIDTH), rs(im, shift, T_WIDTH))
    return tm


def diagonal_range(tm):
    diagonal = [tm[r][r][0] for r in range(BEAMS)]
    return min(diagonal), max(diagonal)


def failing_rows(tm):
    """Rows of Tm with a saturated part, which drop a warm start."""
    return [r for r in range(BEAMS)
            if any(v in (-T_TOP - 1, T_TOP) for value in tm[r] for v in value)]


def trace_sums(tm):
    """tr T and tr T^2 of Tm, and the sum of |I| + |Q| over all its parts."""
    first = sum(tm[r][r][0] for r in range(BEAMS))
    second = 0
    total = 0
    for r in range(BEAMS):
        for c in range(BEAMS):
            a = tm[r][c]
            b = tm[c][r]
            second += a[0] * b[0] - a[1] * b[1]
            total += abs(a[0]) + abs(a[1])
    return first, second, total


# ceil(16 sqrt(15 m)) for m = 0 to 256
ROOT_TABLE = [0] + [isqrt(3840 * m - 1) + 1 for m in range(1, 257)]


def root_up(value):
    """(r, h) with sqrt(15 value) <= r 2^h / 16, from the eight leading bits of value."""
    value = max(value, 0)
    shift = max(0, bitlen(value) - 8)
    shift += shift & 1
    return ROOT_TABLE[(value >> shift) + (1 if shift else 0)], shift // 2


def trace_bound(tm):
    """256 times an upper bound on the largest eigenvalue of T, from tr T and tr T^2 of Tm.

    With t1 = tr Tm (units 2^-10), t2 = tr Tm^2 (units 2^-20) and S the sum of |I| + |Q| over
    Tm, W = 16 t2 - t1^2 + 24 S + 16 |t1| + 2048 covers the rounding of Tm, and the bound is
    16 (t1 + 8) + 16 sqrt(15 W)."""
    first, second, total = trace_sums(tm)
    spread = 16 * second - first * first + 24 * total + 16 * abs(first) + 2048
    root, half = root_up(spread)
    return 16 * (first + 8) + (root << half)


# Scales s / 8 of a kept warm start, from the largest down
SCALES = (8, 7, 6, 5)
SCALE_LEVELS = 22

# Largest eigenvalue of a scaled start, 1.5 in units of 2^-10
SCALE_TARGET = 1536


def scale_limit(level):
    """256 times 1.5 / sigma, rounded down, for sigma = (s / 8) 2^-j of the level."""
    drop, scale = divmod(level, 4)
    return (256 * SCALE_TARGET * 8 << drop) // SCALES[scale]


def warm_start_scale(tm):
    """Largest (s / 8) 2^-j that takes the trace bound of T to 1.5, as (j, s), or None where
    none does or where tr Tm is 0 or below, which no positive definite X gives."""
    if trace_sums(tm)[0] <= 0:
        return None
    bound = trace_bound(tm)
    for level in range(SCALE_LEVELS):
        if bound <= scale_limit(level):
            return level // 4, SCALES[level % 4]
    return None


def form_u(tm, scale):
    """U = 2 sigma I - sigma^2 T for sigma = s / 8, in units of 2^-10."""
    square = scale * scale
    return [[(rs((16384 * scale if r == c else 0) - square * tm[r][c][0], 6, 12),
              rs(-square * tm[r][c][1], 6, 12))
             for c in range(BEAMS)] for r in range(BEAMS)]


def round_triangle(sums, shift):
    """Step f of the update: each part of the triangle of X U rounded to nearest, 12 bits."""
    upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for (r, c) in TRIANGLE:
        upper[r][c] = crs(sums[(r, c)], shift, 12)
    return upper


def update_inverse(r_upper, lam, start, trace=None, count=1, rounding=round_triangle):
    """One slot update of a subband from count samples. start is None (cold) or (xm, e_x).

    Returns (xm_full, e_x) and fills trace with the internal values. rounding is step f, which
    experiments may replace."""
    q, fraction = reciprocal(count if r_upper else 0)
    lam_scaled = lam << (fraction - 8)
    a = [(r_upper[i][i][0] * q if r_upper else 0) + lam_scaled for i in range(BEAMS)]
    d_max = max(a)
    e_p = normal_exponent(d_max)
    e_a = e_p - fraction
    s_sum = sum(a) + BEAMS * (LOAD << e_p)

    # Normalize A and load its diagonal
    am_upper = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    vanished = 0
    for (i, j) in TRIANGLE:
        value = r_upper[i][j] if r_upper else (0, 0)
        value = (value[0] * q, value[1] * q)
        if i == j:
            value = (value[0] + lam_scaled, value[1])
        re, im = crs(value, e_p, 12)
        if i == j:
            vanished += re == 0
            re += LOAD
        am_upper[i][j] = (re, im)
    am = hermitian_full(am_upper)

    warm = start is not None
    if warm:
        xm, e_x = start
    else:
        xm, e_x = cold_start(s_sum, fraction)
    restart = False
    bound = None
    diagonal = None
    failing = []
    drop = 0
    scale = 8
    e_x_start = e_x
    scales = []
    peaks = []

    k = 0
    level = 0
    steps = 0
    while k < 2:
        tm = product_t(am, xm, e_a, e_x)
        if k == 0 and warm and not restart:
            diagonal = diagonal_range(tm)
            failing = failing_rows(tm)
            bound = None if failing else trace_bound(tm)
            chosen = None if failing else warm_start_scale(tm)
            drop, scale = chosen if chosen else (0, 8)
            if chosen is None or e_x - drop < EXPONENT_LOW:
                restart = True
                scale = 8
                xm, e_x = cold_start(s_sum, fraction)
                tm = product_t(am, xm, e_a, e_x)
            else:
                level = 4 * drop + SCALES.index(scale)
                if drop:
                    e_x -= drop
                    tm = product_t(am, xm, e_a, e_x)

        um = form_u(tm, SCALES[level % 4])

        # Scale an iteration of a warm start further, a level at a time, while a part of U
        # saturates; restart from the scaled identity where no level is left
        while warm and not restart and any(v in (-2048, 2047) for row in um for value in row
                                           for v in value):
            steps += 1
            level += 1
            if level == SCALE_LEVELS or (level % 4 == 0 and e_x - 1 < EXPONENT_LOW):
                restart = True
                break
            if level % 4 == 0:
                e_x -= 1
                tm = product_t(am, xm, e_a, e_x)
            um = form_u(tm, SCALES[level % 4])
        if restart and level:
            level = 0
            xm, e_x = cold_start(s_sum, fraction)
            scales = []
            peaks = []
            k = 0
            continue

        # Measure the exact product where the lanes form it, then round the triangle
        sums = {}
        largest = 0
        for (r, c) in MEASURED:
            re = 0
            im = 0
            for m in range(BEAMS):
                x = xm[r][m]
                u = um[m][c]
                re += x[0] * u[0] - x[1] * u[1]
                im += x[0] * u[1] + x[1] * u[0]
            sums[(r, c)] = (re, im)
            largest = max(largest, abs(re), abs(im))
        e_next = next_exponent(e_x, xm, largest)

        shift = 10 + e_next - e_x
        xm = hermitian_full(rounding(sums, shift))
        e_x = e_next
        scales.append(shift)
        peaks.append(max(abs(rne_shift(v, shift)) for (r, c) in TRIANGLE for v in sums[(r, c)]))
        k += 1
        level = 0

    if trace is not None:
        trace.update(e_a=e_a, e_p=e_p, q=q, vanished=vanished, warm=warm, restart=restart, steps=steps,
                     diagonal=diagonal, failing=failing, bound=bound, drop=drop, scale=scale, e_x_start=e_x_start, e_x=e_x,
                     scales=scales, peaks=peaks, am=am)
    return xm, e_x


def compute_weights(columns, xm, e_x, active):
    """columns[l] is H(:, l) for each active layer l."""
    v = {}
    largest = 0
    for l in active:
        h = columns[l]
        for b in range(BEAMS):
            re = 0
            im = 0
            for i in range(BEAMS):
                hv = h[i]
                x = xm[i][b]
                re += hv[0] * x[0] + hv[1] * x[1]
                im += hv[0] * x[1] - hv[1] * x[0]
            v[(l, b)] = (re, im)
            largest = max(largest, abs(re), abs(im))
    s_w = max(0, bitlen(largest) - 11)
    wm = [[(0, 0)] * BEAMS for _ in range(LAYERS)]
    for (l, b), value in v.items():
        wm[l][b] = crs(value, s_w, 12)
    return wm, e_x + s_w, s_w


# Engine

class Engine:
    def __init__(self, trace=False):
        self.trace = trace
        self.outputs = []
        self.updates = []
        self.weight_log = []
        self.slot = 0
        self.reset()

    def log(self, text):
        if self.trace:
            print(text)

    def reset(self):
        self.shadow = Config()
        self.slot_config = Config()
        self.counter = 0
        self.packet_beats = 0
        self.packet_first = 0
        self.pending = {}
        self.cov_current = [None] * SUBBANDS
        self.cov_previous = [None] * SUBBANDS
        self.samples_current = [0] * SUBBANDS
        self.samples_previous = [0] * SUBBANDS
        self.inverse = [None] * SUBBANDS
        self.weights = [None] * SUBBANDS
        self.block_index = 0
        self.block_ignore = False
        self.block_columns = {}
        self.log("reset")

    # Close the open DMRS or SRS runs: saturate each subband's sum once
    def close_runs(self):
        for s, sums in sorted(self.pending.items()):
            old = self.cov_current[s]
            new = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
            for (i, j) in TRIANGLE:
                base = old[i][j] if old else (0, 0)
                add = sums[i][j]
                new[i][j] = (saturate(base[0] + add[0], 32), saturate(base[1] + add[1], 32))
            self.cov_current[s] = new
        self.pending = {}

    def end_symbol(self):
        self.close_runs()
        self.counter = 0

    def forget_weights(self):
        self.weights = [None] * SUBBANDS

    # A strobe starts a slot in strobe mode only
    def strobe(self):
        if self.slot_config.slot_marks:
            self.log("strobe ignored in mark mode")
            return
        self.start_slot()

    def start_slot(self):
        self.end_symbol()
        previous = self.slot_config
        self.slot_config = self.shadow.copy()
        self.slot += 1
        self.cov_previous = self.cov_current
        self.cov_current = [None] * SUBBANDS
        self.samples_previous = self.samples_current
        self.samples_current = [0] * SUBBANDS
        if self.slot_config.prb_start != previous.prb_start:
            self.cov_previous = [None] * SUBBANDS
            self.log("prb_start moved from %d, covariance dropped" % previous.prb_start)
        self.forget_weights()
        self.block_index = 0
        self.block_ignore = False
        self.block_columns = {}
        config = self.slot_config
        same = config.same_shape(previous)
        self.log("slot %d prb_start %d prb_count %d mask 0x%02x gain %d"
                 % (self.slot, config.prb_start, config.prb_count, config.layer_mask,
                    config.out_gain))
        for s in range(config.subbands()):
            start = self.inverse[s] if (same and self.inverse[s] is not None) else None
            record = {"slot": self.slot, "subband": s,
                      "covariance": self.cov_previous[s] is not None}
            self.inverse[s] = update_inverse(self.cov_previous[s], config.lambdas[s], start, record,
                                             self.samples_previous[s])
            del record["am"]
            self.updates.append(record)
            self.log("update slot %d subband %d samples %d eA %d vanished %d start %s restart %d "
                     "eX %d shifts %d %d" % (self.slot, s, self.samples_previous[s], record["e_a"],
                                             record["vanished"],
                                             "warm" if record["warm"] else "cold",
                                             record["restart"], record["e_x"],
                                             record["scales"][0], record["scales"][1]))

    def beat(self, kind, tlast, data):
        if kind == KIND_MARK and self.slot_config.slot_marks:
            self.start_slot()
            return
        if kind in (KIND_DATA, KIND_COLUMN):
            self.close_runs()
        if kind in (KIND_DATA, KIND_DMRS, KIND_SRS):
            self.resource_element(kind, tlast, data)
        elif kind == KIND_COLUMN:
            self.column(tlast, data)
        elif kind == KIND_CONFIG:
            self.config_beat(tlast, data)
        else:
            return
        if tlast:
            self.end_symbol()

    def resource_element(self, kind, tlast, data):
        k = self.counter
        self.counter = min(self.counter + 1, COUNTER_TOP)
        config = self.slot_config
        in_range = k < 12 * config.prb_count
        subband = k // RES_PER_SUBBAND
        if kind == KIND_DATA:
            self.apply(subband if in_range else None, tlast, data)
            return
        if not in_range or (k & 1):
            return
        y = unpack_beat(data)
        self.samples_current[subband] = min(self.samples_current[subband] + 1, SAMPLES_TOP)
        sums = self.pending.get(subband)
        if sums is None:
            sums = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
            self.pending[subband] = sums
        for (i, j) in TRIANGLE:
            product = cmul_conj(y[i], y[j])
            old = sums[i][j]
            sums[i][j] = (old[0] + product[0], old[1] + product[1])

    def apply(self, subband, tlast, data):
        config = self.slot_config
        zero = [(0, 0)] * LAYERS
        if config.layer_mask == 0:
            self.emit(zero, 0, tlast)
            return
        if subband is None or self.weights[subband] is None:
            self.emit(zero, 1, tlast)
            return
        wm, e_w = self.weights[subband]
        y = unpack_beat(data)
        shift = -(e_w + config.out_gain)
        z = []
        for l in range(LAYERS):
            if not (config.layer_mask >> l) & 1:
                z.append((0, 0))
                continue
            re = 0
            im = 0
            for b in range(BEAMS):
                w = wm[l][b]
                v = y[b]
                re += w[0] * v[0] - w[1] * v[1]
                im += w[0] * v[1] + w[1] * v[0]
            z.append((rs(re, shift, 16), rs(im, shift, 16)))
        self.emit(z, 0, tlast)

    def emit(self, values, flag, tlast):
        self.outputs.append((pack_output(values), flag, 1 if tlast else 0))

    def column(self, tlast, data):
        config = self.slot_config
        active = config.layers()
        count = len(active)
        expected = config.subbands() * count
        if self.block_ignore:
            pass
        elif count == 0 or self.block_index >= expected:
            self.forget_weights()
            self.block_ignore = True
            self.log("column block malformed at column %d" % self.block_index)
        else:
            j = self.block_index
            subband = j // count
            layer = active[j % count]
            self.block_columns[layer] = unpack_beat(data)
            self.block_index += 1
            if j % count == count - 1:
                self.make_weights(subband, active)
            if tlast and self.block_index != expected:
                self.forget_weights()
                self.log("column block short at %d columns" % self.block_index)
        if tlast:
            self.block_index = 0
            self.block_ignore = False
            self.block_columns = {}

    def make_weights(self, subband, active):
        inverse = self.inverse[subband]
        if inverse is None:
            self.weights[subband] = None
            self.log("weights slot %d subband %d skipped, no inverse" % (self.slot, subband))
            return
        xm, e_x = inverse
        wm, e_w, s_w = compute_weights(self.block_columns, xm, e_x, active)
        self.weights[subband] = (wm, e_w)
        self.block_columns = {}
        self.weight_log.append({"slot": self.slot, "subband": subband, "e_w": e_w, "s_w": s_w,
                                "wm": wm})
        self.log("weights slot %d subband %d eW %d" % (self.slot, subband, e_w))

    def config_beat(self, tlast, data):
        self.packet_beats += 1
        if self.packet_beats == 1:
            self.packet_first = data
        if not tlast:
            return
        first = self.packet_first
        prb_count = (first >> 8) & 0xFF
        if self.packet_beats == 2 and 1 <= prb_count <= MAX_PRBS:
            self.shadow.prb_start = first & 0xFF
            self.shadow.prb_count = prb_count
            self.shadow.layer_mask = (first >> 16) & 0xFF
            self.shadow.out_gain = (first >> 24) & 0x1F
            self.shadow.slot_marks = (first >> 29) & 1
            self.shadow.lambdas = [(data >> (32 * s)) & 0xFFFFFFFF for s in range(SUBBANDS)]
            self.log("configuration taken prb_count %d mask 0x%02x" % (prb_count,
                                                                       self.shadow.layer_mask))
        else:
            self.log("configuration packet discarded")
        self.packet_beats = 0


def run(events, trace=False, engine=None):
    """Events: ("beat", kind, tlast, data), ("strobe",), ("reset",). A beat of kind 5 in mark
    mode starts a slot, and a strobe then does nothing. The events go to a fresh engine, or
    to the one given.

    Returns the engine, whose outputs list holds (tdata, tuser, tlast) in order; a reset
    appends the marker ("reset",) to it."""
    if engine is None:
        engine = Engine(trace)
    for event in events:
        if event[0] == "beat":
            engine.beat(event[1], event[2], event[3])
        elif event[0] == "strobe":
            engine.strobe()
        elif event[0] == "reset":
            engine.outputs.append(("reset",))
            engine.reset()
    return engine


# Case files

OP_BEAT = 0
OP_IDLE = 1
OP_DRAIN = 2
OP_RESET = 3
OP_END = 4
OP_STROBE = 5


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def events_from_stimulus(words):
    events = []
    for word in words:
        op = (word >> 392) & 0xF
        if op == OP_BEAT:
            if (word >> 388) & 1:
                events.append(("strobe",))
            events.append(("beat", (word >> 384) & 7, (word >> 387) & 1, word & ((1 << 384) - 1)))
        elif op == OP_STROBE:
            events.append(("strobe",))
        elif op == OP_RESET:
            events.append(("reset",))
    return events


def check_case(folder, trace):
    stimulus = read_hex(os.path.join(folder, "stimulus.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    engine = run(events_from_stimulus(stimulus), trace)
    produced = [o for o in engine.outputs if o[0] != "reset"]
    mismatches = 0
    if len(produced) != len(expected):
        print("%s: %d outputs from the model, %d in expected.hex"
              % (folder, len(produced), len(expected)))
        mismatches += 1
    for index, (output, word) in enumerate(zip(produced, expected)):
        if (output[0], output[1], output[2]) != (word & ((1 << 256) - 1), (word >> 256) & 1,
                                                 (word >> 257) & 1):
            print("%s: beat %d differs" % (folder, index))
            mismatches += 1
            break
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a bench case")
    parser.add_argument("cases", nargs="+", help="case folders under tests/cases")
    parser.add_argument("--trace", action="store_true", help="print updates and weights")
    args = parser.parse_args()
    failures = 0
    for folder in args.cases:
        if not os.path.isdir(folder):
            continue
        result = check_case(folder, args.trace)
        print("%s: %s" % (folder, "matches" if result == 0 else "MISMATCH"))
        failures += result
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
