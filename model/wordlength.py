import argparse
import math
import sys
from itertools import product as cartesian

import numpy

from model import inversion, panel, tile
from model.inversion import Widths

TOLERANCE = 1.0 / 16          # code LSBs added to the final rounding, worst case
GAIN_MAX = 4095 / 256.0
ROOT_SCALE = 40               # fraction bits of the exact square roots used for fitting

GRID = {
    "segment_bits": range(5, 8),
    "sqrt_frac": range(6, 13),
    "slope_frac": range(12, 23),
    "guard": range(0, 6),
    "product_frac": range(2, 11),
}


def _root(value):
    return math.isqrt(value << (2 * ROOT_SCALE))


def fit_table(widths):
    """Return the (c0, c1) of every segment, c0 chosen by exhaustive minimax over the segment."""
    first = inversion.first_segment(widths)
    span = 1 << inversion.offset_bits(widths)
    slope_shift = widths.slope_frac - widths.sqrt_frac - widths.guard
    if slope_shift < 0:
        raise ValueError("slope_frac must cover sqrt_frac + guard")
    table = []
    for index in range(first, 1 << widths.segment_bits):
        start = index * span
        c1 = ((_root(start + span) - _root(start)) * (1 << widths.slope_frac) + (span << ROOT_SCALE) // 2) \
            // (span << ROOT_SCALE)
        residue = [_root(start + dx) - ((c1 * dx) << ROOT_SCALE >> widths.slope_frac) for dx in range(span)]
        centre = (max(residue) + min(residue)) // 2
        unit = ROOT_SCALE - widths.sqrt_frac - widths.guard
        estimate = (centre + (1 << unit >> 1) + (1 << unit >> 1)) >> unit
        if widths.guard:
            estimate += 1 << (widths.guard - 1)
        best = None
        for c0 in range(estimate - 3, estimate + 4):
            worst = 0
            for dx in range(span):
                root = (c0 + ((c1 * dx) >> slope_shift)) >> widths.guard
                error = abs((root << (ROOT_SCALE - widths.sqrt_frac)) - _root(start + dx))
                worst = max(worst, error)
            if best is None or worst < best[0]:
                best = (worst, c0)
        table.append((best[1], c1))
    top = inversion.sqrt_norm(4095, widths, table)
    if top >= 1 << (6 + widths.sqrt_frac):
        raise ValueError("sqrt(4095) overflows the root word")
    return table


def approximation_error(widths):
    """Minimax error of a straight line on the worst segment, sqrt units."""
    span = 1 << inversion.offset_bits(widths)
    worst = 0.0
    for index in range(inversion.first_segment(widths), 1 << widths.segment_bits):
        low, high = math.sqrt(index * span), math.sqrt(index * span + span)
        worst = max(worst, (high - low) ** 2 / (8 * (low + high)))
    return worst


def bound(widths):
    """Analytic bound on |y - x| in code LSBs, y before the final rounding."""
    span = 1 << inversion.offset_bits(widths)
    root_error = (approximation_error(widths)
                  + 2.0 ** -(widths.slope_frac + 2) * (span - 1)
                  + 2.0 ** -(widths.sqrt_frac + widths.guard)
                  + 2.0 ** -(widths.sqrt_frac + 1))
    return GAIN_MAX * root_error + 2.0 ** -widths.product_frac


def slope_bits(widths):
    return (((1 << widths.slope_frac) >> 6) + 1).bit_length()


def cost(widths):
    """Rough cell estimate used only to rank candidates."""
    entries = 3 << (widths.segment_bits - 2)
    offset = inversion.offset_bits(widths)
    root = 6 + widths.sqrt_frac
    c0_bits = root + widths.guard
    rom = (c0_bits + slope_bits(widths)) * entries / 4.0
    multipliers = 2 * (slope_bits(widths) * offset + 12 * root)
    flops = c0_bits + slope_bits(widths) + offset + root + 2 * (12 + root) + 11 + widths.product_frac
    return rom + multipliers + 4 * flops


def lane_inputs(panel_rows):
    """Distinct (vth, gain) pairs that the lanes see after the tile codec."""
    pairs = set()
    for (line, color), (vth, gain) in panel.by_line_color(panel_rows).items():
        pairs.update(zip(*tile.decode_line(tile.encode_line(vth, gain))))
    pairs = sorted(pairs)
    return numpy.array([p[0] for p in pairs], dtype=numpy.int64), numpy.array([p[1] for p in pairs], dtype=numpy.int64)


def measure(widths, table, vth, gain):
    """Bit-exact run over every decoded panel subpixel and every drive code."""
    drives = numpy.arange(4096, dtype=numpy.int64)
    shifts = numpy.zeros(4096, dtype=numpy.int64)
    roots = numpy.zeros(4096, dtype=numpy.int64)
    for drive in range(4096):
        shift, m = inversion.normalize(drive)
        shifts[drive] = shift
        roots[drive] = inversion.sqrt_norm(m, widths, table)
    sqrt_exact = numpy.sqrt(drives.astype(numpy.float64))
    drop = inversion.GAIN_FRAC_BITS + widths.sqrt_frac - widths.product_frac + shifts

    worst_abs = worst_rel = worst_code = 0.0
    wrong = total = 0
    for start in range(0, len(vth), 256):
        v = vth[start:start + 256, None]
        g = gain[start:start + 256, None]
        scaled = ((g * roots[None, :]) >> drop[None, :]) + (v << (widths.product_frac - 2))
        y = scaled / float(1 << widths.product_frac)
        x = v / 4.0 + g / 256.0 * sqrt_exact[None, :]
        codes = numpy.minimum((scaled + (1 << (widths.product_frac - 1))) >> widths.product_frac, 1023)
        reach = x <= 1023.5
        error = numpy.abs(y - x)[reach]
        worst_abs = max(worst_abs, float(error.max()))
        positive = reach & (x > 0)
        worst_rel = max(worst_rel, float((numpy.abs(y - x)[positive] / x[positive]).max()))
        nearest = numpy.floor(x + 0.5)
        wrong += int(numpy.count_nonzero(codes[reach] != nearest[reach]))
        worst_code = max(worst_code, float(numpy.abs(codes - x)[reach].max()))
        total += int(numpy.count_nonzero(reach))
    return worst_abs, worst_rel, worst_code, wrong, total


def cross_check(widths, table, vth, gain, count=2000):
    """Return how many of a sample of codes differ between the vector form above and model/inversion.py."""
    step = max(1, len(vth) * 4096 // count)
    drop_base = inversion.GAIN_FRAC_BITS + widths.sqrt_frac - widths.product_frac
    differ = 0
    for index in range(0, len(vth) * 4096, step):
        v, g, drive = int(vth[index // 4096]), int(gain[index // 4096]), index % 4096
        shift, m = inversion.normalize(drive)
        scaled = ((g * inversion.sqrt_norm(m, widths, table)) >> (drop_base + shift)) + (v << (widths.product_frac - 2))
        vector_code = min((scaled + (1 << (widths.product_frac - 1))) >> widths.product_frac, 1023)
        if vector_code != inversion.code(drive, v, g, widths, table):
            differ += 1
    return differ


def sqrt_errors(widths, table):
    """Largest absolute and relative error of sqrt(drive) over every drive code."""
    worst_abs = worst_rel = 0.0
    for drive in range(1, 4096):
        shift, m = inversion.normalize(drive)
        root = inversion.sqrt_norm(m, widths, table) / float(1 << (widths.sqrt_frac + shift))
        error = abs(root - math.sqrt(drive))
        worst_abs = max(worst_abs, error)
        worst_rel = max(worst_rel, error / math.sqrt(drive))
    return worst_abs, worst_rel


def choose():
    """Cheapest widths on the grid whose analytic bound meets the tolerance."""
    best = None
    for values in cartesian(*GRID.values()):
        widths = Widths(*values)
        if widths.slope_frac < widths.sqrt_frac + widths.guard:
            continue
        if bound(widths) > TOLERANCE:
            continue
        key = (cost(widths), values)
        if best is None or key < best[0]:
            best = (key, widths)
    return best[1]


def emit(widths, table):
    print("WIDTHS = %r" % (widths,))
    print("SQRT_TABLE = (")
    for c0, c1 in table:
        print("    (%d, %d)," % (c0, c1))
    print(")")
    c0_bits = 6 + widths.sqrt_frac + widths.guard
    for segment, (c0, c1) in enumerate(table):
        print("      6'd%d: segment_coeff = {%d'd%d, %d'd%d};" % (
            segment + inversion.first_segment(widths), c0_bits, c0, slope_bits(widths), c1))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Word-length analysis of the inversion lane.")
    parser.add_argument("--panel", default="tests/cases/panel_seed1.txt")
    parser.add_argument("--emit", action="store_true", help="print the chosen table")
    args = parser.parse_args(argv)

    chosen = choose()
    table = fit_table(chosen)
    if args.emit:
        emit(chosen, table)
        return 0

    vth, gain = lane_inputs(panel.read(args.panel))
    print("tolerance %.4f LSB before rounding, gain up to %.3f, %d distinct (vth, gain) pairs x 4096 drives"
          % (TOLERANCE, GAIN_MAX, len(vth)))
    print("chosen %s, estimated %d cells" % (dict(chosen._asdict()), cost(chosen)))
    root_abs, root_rel = sqrt_errors(chosen, table)
    print("sqrt unit over all drives: max abs %.6f, max rel %.2e" % (root_abs, root_rel))
    print()
    header = "%-13s %5s %9s %11s %9s %10s %9s %7s" % (
        "width", "bits", "bound", "measured", "rel", "|code-x|", "wrong", "cells")
    print(header)
    print("-" * len(header))
    for field in chosen._fields:
        for step in (-1, 0, 1):
            widths = chosen._replace(**{field: getattr(chosen, field) + step})
            if widths.slope_frac < widths.sqrt_frac + widths.guard:
                continue
            measured, relative, code_error, wrong, total = measure(widths, fit_table(widths), vth, gain)
            print("%-13s %5d %9.4f %11.4f %9.2e %10.4f %9d %7d%s" % (
                field, getattr(widths, field), bound(widths), measured, relative, code_error, wrong,
                cost(widths), "  chosen" if step == 0 else ""))
    print("(%d reachable samples per row)" % total)

    differ = cross_check(chosen, table, vth, gain)
    if differ:
        print("%d sampled codes differ from model/inversion.py" % differ)
        return 1

    if inversion.WIDTHS != chosen or list(inversion.SQRT_TABLE or []) != table:
        print("model/inversion.py does not hold the chosen widths and table (run with --emit)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
