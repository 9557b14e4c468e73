import argparse
import math
import random
import sys
from collections import namedtuple

from model import panel, tile

NUM_COLS = 480
NUM_TILES = 120
STATE_WORDS = 240
CODE_MAX = 1023
PARAM_MAX = 4095

# FIXED FORMATS
# Slope a is unsigned with 18 fraction bits (0 to 1/4 per code), intercept b
# signed with 8 (-128 to 128 sqrt units). The covariance is kept for the
# normalized regressor (V/1024, 1), so it is the covariance of (1024 a, b), and
# then 1024 a and b both have 8 fraction bits.
A_BITS = 16
A_FRAC = 18
B_BITS = 16
B_FRAC = 8
STATE_FRAC = 8                   # fraction bits of 1024 a and of b
V_FRAC = 10                      # v = V / 1024
P_BITS = 32
P_FRAC = 24
COUNT_BITS = 32
GAIN_INT = 3                     # |K| below 8 in rls_gain
FOLD_INT = 2                     # |M| below 4 on the lane
SLOPE_MIN = 1 << 14              # a = 1/16, gain 16
SEGMENT_LOW = 1 << 15            # normalized slope x in [2^15, 2^16)

# sqrt_frac     fraction bits of sqrt(I), truncated
# error_frac    fraction bits of the innovations e1, e2 (6 integer bits and sign)
# gain_frac     fraction bits of the folded gains M on the lane
# work_frac     fraction bits of g, s and K in rls_gain
# recip_frac    fraction bits of the reciprocal r = 1/x, x = normalized slope
# segment_bits  reciprocal segments are indexed by this many bits of x
Widths = namedtuple("Widths", "sqrt_frac error_frac gain_frac work_frac recip_frac segment_bits")

# WORD LENGTHS (chosen by "python3 -m model.rls widths")
WIDTHS = Widths(sqrt_frac=11, error_frac=9, gain_frac=12, work_frac=24, recip_frac=16, segment_bits=6)


def error_bits(widths):
    return widths.error_frac + 7


def k_bits(widths):
    return widths.work_frac + GAIN_INT + 1


def gain_bits(widths):
    return widths.gain_frac + FOLD_INT + 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return -high - 1 if value < -high - 1 else high if value > high else value


def _clamp(value, low, high):
    return low if value < low else high if value > high else value


# SQUARE ROOT

def root(current, widths=WIDTHS):
    """Return sqrt(current) truncated to sqrt_frac fraction bits."""
    return math.isqrt(current << (2 * widths.sqrt_frac))


# GAINS OF A BATCH (rls_gain)

def _shift_toward_zero(value, shift):
    return -((-value) >> shift) if value < 0 else value >> shift


def _divide(numerator, divisor, widths):
    """Return numerator / divisor in work_frac bits, truncated toward zero and saturated."""
    limit = (1 << (GAIN_INT + widths.work_frac)) - 1
    quotient = min((abs(numerator) << widths.work_frac) // divisor, limit)
    return -quotient if numerator < 0 else quotient


def rls_step(p, v, widths=WIDTHS):
    """One RLS step of the covariance for regressor (v/1024, 1): return (K, P')."""
    p11, p12, p22 = p
    work = widths.work_frac
    drop = P_FRAC + V_FRAC - work
    keep = 2 * work - P_FRAC
    g1 = (p11 * v + (p12 << V_FRAC)) >> drop
    g2 = (p12 * v + (p22 << V_FRAC)) >> drop
    s = max((1 << work) + ((v * g1) >> V_FRAC) + g2, 1 << work)
    ka = _divide(g1, s, widths)
    kb = _divide(g2, s, widths)
    # The decrements are truncated toward zero, so one too small to see leaves
    # P as it is instead of wearing it down by an LSB a step.
    p_next = (_saturate(p11 - _shift_toward_zero(ka * g1, keep), P_BITS),
              _saturate(p12 - _shift_toward_zero(ka * g2, keep), P_BITS),
              _saturate(p22 - _shift_toward_zero(kb * g2, keep), P_BITS))
    return (ka, kb), p_next


def fold(k1, k2, v2, widths=WIDTHS):
    """Return the gains (M1a, M1b, M2a, M2b) of the one-shot update from K1 and K2."""
    work = widths.work_frac
    c = ((v2 * k1[0]) >> V_FRAC) + k1[1]
    bits = k_bits(widths)
    full = (_saturate(k1[0] - _shift_toward_zero(c * k2[0], work), bits),
            _saturate(k1[1] - _shift_toward_zero(c * k2[1], work), bits), k2[0], k2[1])
    shift = work - widths.gain_frac
    return tuple(_saturate((m + (1 << (shift - 1))) >> shift, gain_bits(widths)) for m in full)


def batch_gain(p, v1, v2, widths=WIDTHS):
    """Return (M, P after the batch), the outputs of rls_gain."""
    k1, p1 = rls_step(p, v1, widths)
    k2, p2 = rls_step(p1, v2, widths)
    return fold(k1, k2, v2, widths), p2


def pack_gain(m, widths=WIDTHS):
    """Return gain_k: M1a, M1b, M2a, M2b from bit 0 up."""
    bits = gain_bits(widths)
    word = 0
    for i, value in enumerate(m):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def pack_p(p):
    return (p[0] & 0xFFFFFFFF) | (p[1] & 0xFFFFFFFF) << 32 | (p[2] & 0xFFFFFFFF) << 64


def unpack_p(word):
    return tuple(_signed(word >> (32 * i), 32) for i in range(3))


# HEADER BEAT

def pack_header(p, count):
    return pack_p(p) | (count & 0xFFFFFFFF) << 96


def unpack_header(beat):
    return unpack_p(beat), (beat >> 96) & 0xFFFFFFFF


def header_update(beat, p_new, skipped):
    """Return the header written back: new P and count + 1, or the old beat if skipped."""
    if skipped:
        return beat
    p_old, count = unpack_header(beat)
    return pack_header(p_new, (count + 1) & 0xFFFFFFFF)


# ONE SUBPIXEL (upd_lane)

def innovation(y, a, b, v, widths=WIDTHS):
    """Return y - (a v + b) rounded to error_frac bits and saturated."""
    predicted = a * v + (b << (A_FRAC - B_FRAC))
    shift = A_FRAC - widths.error_frac
    full = (y << (A_FRAC - widths.sqrt_frac)) + (1 << (shift - 1)) - predicted
    return _saturate(full >> shift, error_bits(widths))


def update(a, b, current1, current2, v1, v2, m, widths=WIDTHS):
    """Return the slope and intercept after the two observations of one sample."""
    e1 = innovation(root(current1, widths), a, b, v1, widths)
    e2 = innovation(root(current2, widths), a, b, v2, widths)
    shift = widths.gain_frac + widths.error_frac - STATE_FRAC
    half = 1 << (shift - 1)
    delta_a = m[0] * e1 + m[2] * e2
    delta_b = m[1] * e1 + m[3] * e2
    a_new = _clamp(a + ((delta_a + half) >> shift), 0, (1 << A_BITS) - 1)
    b_new = _saturate(b + ((delta_b + half) >> shift), B_BITS)
    return a_new, b_new


def reciprocal_table(widths=WIDTHS):
    """Return (c0, c1) per segment: r = c0 - (c1 t >> offset) approximates 2^(16+recip_frac) / x."""
    offset = 15 - widths.segment_bits
    scale = 1 << (17 + widths.recip_frac)

    def nearest(x):
        return (scale // x + 1) >> 1

    table = []
    for index in range(1 << widths.segment_bits):
        start = SEGMENT_LOW + (index << offset)
        f0 = nearest(start)
        f1 = nearest(start + (1 << offset))
        middle = nearest(start + (1 << (offset - 1)))
        table.append((f0 - ((f0 + f1 - 2 * middle) >> 2), f0 - f1))
    return table


_TABLES = {}


def reciprocal(a, widths=WIDTHS):
    """Return (r, shift): 1/a = r * 2^(shift + 2 - recip_frac) for a clamped to [1/16, 1/4)."""
    if widths not in _TABLES:
        _TABLES[widths] = reciprocal_table(widths)
    slope = _clamp(a, SLOPE_MIN, (1 << A_BITS) - 1)
    shift = 1 if slope < SEGMENT_LOW else 0
    x = slope << shift
    offset = 15 - widths.segment_bits
    c0, c1 = _TABLES[widths][(x >> offset) & ((1 << widths.segment_bits) - 1)]
    return c0 - ((c1 * (x & ((1 << offset) - 1))) >> offset), shift


def convert(a, b, widths=WIDTHS):
    """Return (vth, gain) tile codes of a slope and intercept."""
    r, shift = reciprocal(a, widths)
    frac = widths.recip_frac
    gain = min(((r << (10 + shift)) + (1 << (frac - 1))) >> frac, PARAM_MAX)
    vth = _clamp((((-b * r) << shift) + (1 << (frac + 3))) >> (frac + 4), 0, PARAM_MAX)
    return vth, gain


def convert_real(a, b, widths=WIDTHS):
    """Return (vth, gain) in tile units before their final rounding and clamp."""
    r, shift = reciprocal(a, widths)
    scale = 2.0 ** (shift - widths.recip_frac)
    return -b * r * scale / 16.0, r * scale * 1024.0


# STATE WORDS

def unpack_state(word):
    """Return ((a, b) of the even column, (a, b) of the odd column)."""
    halves = []
    for half in (word & 0xFFFFFFFF, word >> 32):
        halves.append((half & 0xFFFF, _signed(half >> 16, 16)))
    return tuple(halves)


def pack_state(even, odd):
    word = 0
    for i, (a, b) in enumerate((even, odd)):
        word |= ((a & 0xFFFF) | (b & 0xFFFF) << 16) << (32 * i)
    return word


# WHOLE BATCH

def lane_batch(state, tiles, samples, v1, v2, m, widths=WIDTHS):
    """Run upd_lane over a batch.

    state holds the 240 state words, tiles the 120 tile words of the updating
    slot, samples the 480 (current1, current2, skip). Return the new state
    words, the new tile words and bat_skipped.
    """
    params = []
    new_state = []
    for word_index in range(STATE_WORDS):
        halves = []
        for column, (a, b) in zip((2 * word_index, 2 * word_index + 1), unpack_state(state[word_index])):
            current1, current2, skip = samples[column]
            if not skip:
                a, b = update(a, b, current1, current2, v1, v2, m, widths)
            halves.append((a, b))
            params.append(convert(a, b, widths))
        new_state.append(pack_state(*halves))

    new_tiles = []
    for index in range(NUM_TILES):
        columns = range(4 * index, 4 * index + 4)
        skips = [samples[column][2] for column in columns]
        if all(skips):
            new_tiles.append(tiles[index])
            continue
        old_vth, old_gain = tile.decode(tiles[index])
        vth = [old_vth[i] if skips[i] else params[column][0] for i, column in enumerate(columns)]
        gain = [old_gain[i] if skips[i] else params[column][1] for i, column in enumerate(columns)]
        new_tiles.append(tile.encode(vth, gain))
    skipped = any(sample[2] for sample in samples)
    return new_state, new_tiles, skipped


# DOUBLE-PRECISION REFERENCE

def exact_gain(p, v1, v2):
    """Return (K1, K2, P2) in double precision for normalized P and v = V/1024."""
    def step(p, v):
        p11, p12, p22 = p
        g1, g2 = p11 * v + p12, p12 * v + p22
        s = 1.0 + v * g1 + g2
        ka, kb = g1 / s, g2 / s
        return (ka, kb), (p11 - ka * g1, p12 - ka * g2, p22 - kb * g2)

    k1, p1 = step(p, v1 / 1024.0)
    k2, p2 = step(p1, v2 / 1024.0)
    return k1, k2, p2


def exact_update(alpha, b, current1, current2, v1, v2, k1, k2):
    """Two sequential RLS steps on (1024 a, b) in double precision."""
    x1, x2 = v1 / 1024.0, v2 / 1024.0
    e1 = math.sqrt(current1) - (alpha * x1 + b)
    alpha1, b1 = alpha + k1[0] * e1, b + k1[1] * e1
    e2 = math.sqrt(current2) - (alpha1 * x2 + b1)
    return alpha1 + k2[0] * e2, b1 + k2[1] * e2


def exact_fold(k1, k2, v2):
    c = v2 / 1024.0 * k1[0] + k1[1]
    return (k1[0] - c * k2[0], k1[1] - c * k2[1], k2[0], k2[1])


def p_value(p):
    return tuple(x / float(1 << P_FRAC) for x in p)


def p_code(p):
    return tuple(_saturate(int(round(x * (1 << P_FRAC))), P_BITS) for x in p)


# GENERATED SENSE DATA

SENSE_NOISE = 1.5            # current codes, one sigma
SKIP_ONE_IN = 64
NOMINAL_SLOPE = 1.0 / 12.5
NOMINAL_VTH = 200.0
P_START = 64.0               # header P of a line that was never sensed, normalized units
V1_DEFAULT = 400
V2_DEFAULT = 700


def start_state(zero=False):
    """State word of a subpixel pair that was never sensed."""
    if zero:
        return 0
    a = int(round(NOMINAL_SLOPE * (1 << A_FRAC)))
    b = int(round(-NOMINAL_SLOPE * NOMINAL_VTH * (1 << B_FRAC)))
    return pack_state((a, b), (a, b))


def start_header():
    return pack_header(p_code((P_START, 0.0, P_START)), 0)


def sense(rng, vth_code, slope, drive):
    """Return a generated 12-bit current for one drive code."""
    level = max(drive - vth_code, 0.0) * slope
    return _clamp(int(round(level * level + rng.gauss(0.0, SENSE_NOISE))), 0, PARAM_MAX)


def panel_batches(seed=1, lines=4, batches=6):
    """Yield (truth, samples) per batch, aging the panel slowly between batches."""
    rng = random.Random(seed)
    truth = panel.by_line_color(panel.generate(seed, lines))
    for key in sorted(truth):
        vth = [x / 4.0 for x in truth[key][0]]
        gain = [max(x, 1) / 256.0 for x in truth[key][1]]
        for batch in range(batches):
            samples = []
            for column in range(NUM_COLS):
                slope = 1.0 / gain[column]
                skip = rng.randrange(SKIP_ONE_IN) == 0
                samples.append((sense(rng, vth[column], slope, V1_DEFAULT),
                                sense(rng, vth[column], slope, V2_DEFAULT), skip))
            yield key, batch, list(zip(vth, gain)), samples
            vth = [x + rng.uniform(0.0, 0.25) for x in vth]
            gain = [x * (1.0 + rng.uniform(0.0, 1e-3)) for x in gain]


# WORD-LENGTH ANALYSIS

TOLERANCE = 0.5              # tile LSBs of Vth and gain before their rounding, 2^-13 of full scale


def bound(widths, data):
    """Analytic bounds on the Vth and gain errors before rounding, in tile LSBs.

    data holds the magnitudes seen on the panel: the largest |M|, |e|, |b|,
    Vth and gain, and the smallest 1024 a. Every truncation and rounding is
    taken at its worst and in the same direction.
    """
    e_error = 2.0 ** -widths.sqrt_frac + 2.0 ** -(widths.error_frac + 1)
    m_error = 2.0 ** -(widths.gain_frac + 1) + 16 * 2.0 ** -widths.work_frac
    state_error = 2 * (data["m_max"] * e_error + data["e_max"] * m_error) + 2.0 ** -(STATE_FRAC + 1)
    segment = 2.0 ** -(widths.segment_bits + 1)
    recip_error = segment * segment / 2 + 3 * 2.0 ** -(widths.recip_frac + 1)
    alpha = data["alpha_min"]
    vth = 4096.0 * (state_error / alpha + data["b_max"] * state_error / (alpha * alpha)) \
        + data["vth_max"] * recip_error
    gain = data["gain_max"] * (state_error / alpha + recip_error)
    return {"vth": vth, "gain": gain}


def _relative(estimate, exact):
    return abs(estimate - exact) / abs(exact) if exact else abs(estimate)


def measure(widths, seed=1, lines=4, batches=6, zero_start=False):
    """Largest errors of one batch against double precision from the same state and header.

    Returns the worst relative errors of a, b, Vth, gain, M and P, the worst
    Vth and gain errors in tile LSBs before rounding, and the largest |M| and
    |e| seen.
    """
    keys = ("a", "b", "vth", "gain", "m", "p", "vth_lsb", "gain_lsb", "m_max", "e_max", "b_max", "vth_max",
            "gain_max")
    worst = dict.fromkeys(keys, 0.0)
    worst["alpha_min"] = 1024.0
    state, header = {}, {}
    for key, batch, truth, samples in panel_batches(seed, lines, batches):
        if batch == 0:
            state[key] = [start_state(zero_start)] * STATE_WORDS
            header[key] = start_header()
        p, count = unpack_header(header[key])
        m, p_new = batch_gain(p, V1_DEFAULT, V2_DEFAULT, widths)
        k1, k2, p_exact = exact_gain(p_value(p), V1_DEFAULT, V2_DEFAULT)
        m_exact = exact_fold(k1, k2, V2_DEFAULT)
        m_scale = max(abs(x) for x in m_exact)
        worst["m_max"] = max(worst["m_max"], m_scale)
        worst["m"] = max(worst["m"], max(abs(x / 2.0 ** widths.gain_frac - y) for x, y in zip(m, m_exact)) / m_scale)
        p_scale = max(abs(x) for x in p_exact)
        worst["p"] = max(worst["p"], max(abs(x - y) for x, y in zip(p_value(p_new), p_exact)) / p_scale)

        words = []
        for word_index in range(STATE_WORDS):
            halves = []
            for column, (a, b) in zip((2 * word_index, 2 * word_index + 1), unpack_state(state[key][word_index])):
                current1, current2, skip = samples[column]
                if not skip:
                    for current, v in ((current1, V1_DEFAULT), (current2, V2_DEFAULT)):
                        e = innovation(root(current, widths), a, b, v, widths) / 2.0 ** widths.error_frac
                        worst["e_max"] = max(worst["e_max"], abs(e))
                    alpha_x, b_x = exact_update(a / 256.0, b / 256.0, current1, current2,
                                                V1_DEFAULT, V2_DEFAULT, k1, k2)
                    a, b = update(a, b, current1, current2, V1_DEFAULT, V2_DEFAULT, m, widths)
                    a_x = alpha_x / 1024.0
                    worst["alpha_min"] = min(worst["alpha_min"], alpha_x)
                    worst["b_max"] = max(worst["b_max"], abs(b_x))
                    worst["a"] = max(worst["a"], _relative(a / 2.0 ** A_FRAC, a_x))
                    worst["b"] = max(worst["b"], _relative(b / 2.0 ** B_FRAC, b_x))
                    vth, gain = convert_real(a, b, widths)
                    vth_x, gain_x = -b_x / a_x * 4.0, 256.0 / a_x
                    if 0 < vth_x < PARAM_MAX and 0 < gain_x < PARAM_MAX:
                        worst["vth_max"] = max(worst["vth_max"], vth_x)
                        worst["gain_max"] = max(worst["gain_max"], gain_x)
                        worst["vth"] = max(worst["vth"], _relative(vth, vth_x))
                        worst["gain"] = max(worst["gain"], _relative(gain, gain_x))
                        worst["vth_lsb"] = max(worst["vth_lsb"], abs(vth - vth_x))
                        worst["gain_lsb"] = max(worst["gain_lsb"], abs(gain - gain_x))
                halves.append((a, b))
            words.append(pack_state(*halves))
        state[key] = words
        header[key] = header_update(header[key], p_new, any(s[2] for s in samples))
    return worst


def drift(widths, seed=1, lines=4, batches=6):
    """Largest Vth and gain differences in tile LSBs after a run of batches, fixed point against double."""
    fixed, exact = {}, {}
    worst = {"vth": 0.0, "gain": 0.0}
    a0, b0 = unpack_state(start_state())[0]
    for key, batch, truth, samples in panel_batches(seed, lines, batches):
        if batch == 0:
            fixed[key] = ([(a0, b0)] * NUM_COLS, start_header())
            exact[key] = ([(a0 / 256.0, b0 / 256.0)] * NUM_COLS, (P_START, 0.0, P_START))
        states, beat = fixed[key]
        p, count = unpack_header(beat)
        m, p_new = batch_gain(p, V1_DEFAULT, V2_DEFAULT, widths)
        x_states, x_p = exact[key]
        k1, k2, x_p_new = exact_gain(x_p, V1_DEFAULT, V2_DEFAULT)
        skipped = any(s[2] for s in samples)
        next_fixed, next_exact = [], []
        for column, (current1, current2, skip) in enumerate(samples):
            a, b = states[column]
            alpha_x, b_x = x_states[column]
            if not skip:
                a, b = update(a, b, current1, current2, V1_DEFAULT, V2_DEFAULT, m, widths)
                alpha_x, b_x = exact_update(alpha_x, b_x, current1, current2, V1_DEFAULT, V2_DEFAULT, k1, k2)
            next_fixed.append((a, b))
            next_exact.append((alpha_x, b_x))
            if batch == batches - 1:
                vth, gain = convert(a, b, widths)
                worst["vth"] = max(worst["vth"], abs(vth + b_x / alpha_x * 4096.0))
                worst["gain"] = max(worst["gain"], abs(gain - 256.0 * 1024.0 / alpha_x))
        fixed[key] = (next_fixed, header_update(beat, p_new, skipped))
        exact[key] = (next_exact, x_p if skipped else x_p_new)
    return worst


def long_run(widths, batches=100000):
    """Run the header of one line through many batches: return (first batch with a zero gain, M, P)."""
    p, count = unpack_header(start_header())
    first = None
    for batch in range(batches):
        m, p = batch_gain(p, V1_DEFAULT, V2_DEFAULT, widths)
        if first is None and 0 in m:
            first = batch
    return first, m, p_value(p)


def reciprocal_error(widths):
    """Largest relative error of r over every normalized slope."""
    worst = 0.0
    for x in range(SEGMENT_LOW, 1 << 16):
        r, shift = reciprocal(x, widths)
        worst = max(worst, _relative(r / 2.0 ** widths.recip_frac, 65536.0 / x))
    return worst


def widths_report(args):
    chosen = WIDTHS
    print("tolerance %.2f tile LSB on Vth and gain before rounding; errors of one batch against double precision"
          % TOLERANCE)
    print("panel: python3 -m model.panel --seed %d --lines %d; %d batches per line and color; P starts at %g"
          % (args.seed, args.lines, args.batches, P_START))
    print("start: nominal state (a = %g, Vth = %g codes), or zero state; recip is over every normalized slope"
          % (NOMINAL_SLOPE, NOMINAL_VTH))
    header = "%-13s %4s | %7s %7s | %9s %9s %9s %9s %9s %9s | %7s %7s | %7s %7s | %9s %s" % (
        "width", "bits", "bnd vth", "bnd gn", "a", "b", "vth", "gain", "M", "P",
        "vth", "gain", "0: vth", "0: gain", "recip", "")
    print(header)
    print("%-18s | %-15s | %-59s | %-15s | %-15s |" % ("", "bound, LSB", "measured, max relative error",
                                                      "measured, LSB", "zero start, LSB"))
    print("-" * len(header))
    failed = False
    for field in chosen._fields:
        for step in (-1, 0, 1):
            widths = chosen._replace(**{field: getattr(chosen, field) + step})
            worst = measure(widths, args.seed, args.lines, args.batches)
            zero = measure(widths, args.seed, args.lines, 2, zero_start=True)
            data = {key: max(worst[key], zero[key]) for key in ("m_max", "e_max", "b_max", "vth_max", "gain_max")}
            data["alpha_min"] = min(worst["alpha_min"], zero["alpha_min"])
            limits = bound(widths, data)
            meets = max(worst["vth_lsb"], worst["gain_lsb"], zero["vth_lsb"], zero["gain_lsb"]) <= TOLERANCE
            if step == 0:
                failed |= not meets
                magnitudes = (worst["m_max"], zero["m_max"], worst["e_max"], zero["e_max"], data["b_max"],
                              data["alpha_min"], data["vth_max"], data["gain_max"])
            print("%-13s %4d | %7.3f %7.3f | %9.2e %9.2e %9.2e %9.2e %9.2e %9.2e | %7.3f %7.3f | %7.3f %7.3f | %9.2e %s" % (
                field, getattr(widths, field), limits["vth"], limits["gain"],
                worst["a"], worst["b"], worst["vth"], worst["gain"], worst["m"], worst["p"],
                worst["vth_lsb"], worst["gain_lsb"], zero["vth_lsb"], zero["gain_lsb"], reciprocal_error(widths),
                ("chosen" if step == 0 else "") + ("" if meets else " fails")))
    print("largest |M| %.3f (zero start %.3f), |e| %.3f (zero start %.3f), |b| %.2f; smallest 1024 a %.2f; "
          "largest Vth %.0f, gain %.0f LSB" % magnitudes)
    worst = drift(chosen, args.seed, args.lines, args.batches)
    print("after %d batches, independent runs of the fixed point and double precision: vth %.2f LSB, gain %.2f LSB"
          % (args.batches, worst["vth"], worst["gain"]))
    first, m, p = long_run(chosen)
    determinant = p[0] * p[2] - p[1] * p[1]
    print("100000 batches of one header: first zero gain at batch %s, then M = %s LSB, P = (%.3g, %.3g, %.3g), det %.3g"
          % (first, m, p[0], p[1], p[2], determinant))
    failed |= not (p[0] > 0 and p[2] > 0 and determinant > 0)
    return 1 if failed else 0


# TESTBENCH VECTORS

def _random_p(rng):
    """Return a random covariance, positive semidefinite and inside the header range."""
    scale = 2.0 ** rng.uniform(-14, 6.9)
    u11 = rng.uniform(0.0, 1.0)
    u21 = rng.uniform(-1.0, 1.0)
    u22 = rng.uniform(0.0, 1.0)
    return p_code((scale * u11 * u11, scale * u11 * u21, scale * (u21 * u21 + u22 * u22) / 2))


def gain_vectors(seed):
    """Return (v1, v2, p, gain_k, p_new) cases for rls_gain."""
    rng = random.Random(seed)
    cases = []
    p, count = unpack_header(start_header())
    for batch in range(20001):
        if batch < 24 or batch in (1000, 5000, 20000):
            cases.append((V1_DEFAULT, V2_DEFAULT, p))
        p = batch_gain(p, V1_DEFAULT, V2_DEFAULT)[1]
    for _ in range(40):
        cases.append((rng.randrange(1024), rng.randrange(1024), _random_p(rng)))
    for _ in range(20):
        cases.append((rng.randrange(1024), rng.randrange(1024),
                      tuple(_signed(rng.getrandbits(32), 32) for _ in range(3))))
    extreme = (1 << 31) - 1
    for p in ((0, 0, 0), (extreme, 0, extreme), (extreme, extreme, extreme), (-extreme - 1, 0, -extreme - 1),
              (extreme, -extreme - 1, extreme), p_code((127.0, 0.0, 127.0))):
        for v1, v2 in ((0, 0), (1023, 1023), (0, 1023), (400, 401)):
            cases.append((v1, v2, p))
    return [(v1, v2, p) + tuple(_pack(batch_gain(p, v1, v2))) for v1, v2, p in cases]


def _pack(result):
    m, p_new = result
    return pack_gain(m), pack_p(p_new)


def _tiles_of(state):
    """Tile words that hold the converted parameters of a list of state words."""
    params = []
    for word in state:
        for a, b in unpack_state(word):
            params.append(convert(a, b))
    return tile.encode_line([v for v, g in params], [g for v, g in params])


def lane_vectors(seed):
    """Return batches (v1, v2, gain_k, state, tiles, samples, state_out, tiles_out, skipped)."""
    rng = random.Random(seed)
    batches = []
    source = panel_batches(seed, 1, 2)

    # Two batches of one line from generated panel data, one skip in 64 and a tile skipped whole.
    state = [start_state()] * STATE_WORDS
    tiles = _tiles_of(state)
    beat = start_header()
    for _ in range(2):
        key, batch, truth, samples = next(source)
        samples = [(i1, i2, skip or 8 <= column < 12 or column in (101, 102)) for column, (i1, i2, skip)
                   in enumerate(samples)]
        p, count = unpack_header(beat)
        m, p_new = batch_gain(p, V1_DEFAULT, V2_DEFAULT)
        state_out, tiles_out, skipped = lane_batch(state, tiles, samples, V1_DEFAULT, V2_DEFAULT, m)
        batches.append((V1_DEFAULT, V2_DEFAULT, pack_gain(m), state, tiles, samples, state_out, tiles_out, skipped))
        state, tiles, beat = state_out, tiles_out, header_update(beat, p_new, skipped)

    # Random words everywhere: saturation, clamps and decode of any tile.
    bits = gain_bits(WIDTHS)
    m = tuple(_signed(rng.getrandbits(bits), bits) for _ in range(4))
    state = [rng.getrandbits(64) for _ in range(STATE_WORDS)]
    tiles = [rng.getrandbits(64) for _ in range(NUM_TILES)]
    samples = [(rng.randrange(4096), rng.randrange(4096), rng.randrange(8) == 0) for _ in range(NUM_COLS)]
    v1, v2 = rng.randrange(1024), rng.randrange(1024)
    state_out, tiles_out, skipped = lane_batch(state, tiles, samples, v1, v2, m)
    batches.append((v1, v2, pack_gain(m), state, tiles, samples, state_out, tiles_out, skipped))

    # A zero state and no skips.
    state = [start_state(zero=True)] * STATE_WORDS
    tiles = [0] * NUM_TILES
    key, batch, truth, samples = next(panel_batches(seed + 1, 1, 1))
    samples = [(i1, i2, False) for i1, i2, skip in samples]
    p, count = unpack_header(start_header())
    m, p_new = batch_gain(p, V1_DEFAULT, V2_DEFAULT)
    state_out, tiles_out, skipped = lane_batch(state, tiles, samples, V1_DEFAULT, V2_DEFAULT, m)
    batches.append((V1_DEFAULT, V2_DEFAULT, pack_gain(m), state, tiles, samples, state_out, tiles_out, skipped))
    return batches


def write_vectors(directory, seed):
    """Write gain.hex and lane.hex for the unit testbench."""
    with open("%s/gain.hex" % directory, "w") as out:
        cases = gain_vectors(seed)
        out.write("%x\n" % len(cases))
        for v1, v2, p, k, p_new in cases:
            out.write("%x\n%x\n%x\n%x\n%x\n" % (v1, v2, pack_p(p), k, p_new))
    with open("%s/lane.hex" % directory, "w") as out:
        batches = lane_vectors(seed)
        out.write("%x\n" % len(batches))
        for v1, v2, k, state, tiles, samples, state_out, tiles_out, skipped in batches:
            out.write("%x\n%x\n%x\n%x\n" % (v1, v2, k, int(skipped)))
            for word in state + tiles:
                out.write("%x\n" % word)
            for i1, i2, skip in samples:
                out.write("%x\n" % (i1 | i2 << 12 | int(skip) << 24))
            for word in state_out + tiles_out:
                out.write("%x\n" % word)
    return len(cases), len(batches)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Update arithmetic: word-length analysis and test vectors.")
    sub = parser.add_subparsers(dest="command", required=True)
    report = sub.add_parser("widths", help="error bounds and measured errors around the chosen widths")
    report.add_argument("--seed", type=int, default=1)
    report.add_argument("--lines", type=int, default=4)
    report.add_argument("--batches", type=int, default=6)
    vectors = sub.add_parser("vectors", help="write gain.hex and lane.hex for the unit testbench")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("-o", "--outdir", required=True)
    args = parser.parse_args(argv)
    if args.command == "widths":
        return widths_report(args)
    gains, batches = write_vectors(args.outdir, args.seed)
    print("wrote %d gain cases and %d batches to %s" % (gains, batches, args.outdir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
