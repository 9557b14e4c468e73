import argparse
import random
import sys
from collections import namedtuple

from model import panel, tile

DRIVE_BITS = 12
CODE_BITS = 10
CODE_MAX = (1 << CODE_BITS) - 1
VTH_FRAC_BITS = 2
GAIN_FRAC_BITS = 8
NORM_BITS = 12          # normalized drive m, 1024 <= m < 4096
MAX_SHIFT = 5           # drive = m / 4^shift

# segment_bits  segment index taken from the top of m
# sqrt_frac     fraction bits of sqrt(m)
# slope_frac    fraction bits of the slope c1
# guard         extra fraction bits of c0 below sqrt_frac
# product_frac  fraction bits of gain * sqrt(drive) kept before the Vth add
Widths = namedtuple("Widths", "segment_bits sqrt_frac slope_frac guard product_frac")

# WORD LENGTHS (set by model/wordlength.py)
WIDTHS = Widths(segment_bits=6, sqrt_frac=9, slope_frac=15, guard=2, product_frac=10)

# SQRT SEGMENT TABLE (c0, c1), segment s covers m from (s + first) << offset_bits
SQRT_TABLE = (
    (65543, 504),
    (67558, 490),
    (69517, 476),
    (71420, 464),
    (73277, 452),
    (75086, 442),
    (76851, 432),
    (78580, 422),
    (80269, 414),
    (81923, 406),
    (83546, 398),
    (85136, 391),
    (86696, 384),
    (88235, 377),
    (89742, 371),
    (91226, 365),
    (92686, 359),
    (94122, 354),
    (95537, 349),
    (96932, 344),
    (98307, 339),
    (99663, 334),
    (101001, 330),
    (102321, 326),
    (103624, 322),
    (104912, 318),
    (106183, 314),
    (107439, 311),
    (108682, 307),
    (109909, 304),
    (111125, 300),
    (112326, 297),
    (113515, 294),
    (114691, 291),
    (115854, 288),
    (117008, 285),
    (118149, 283),
    (119280, 280),
    (120401, 277),
    (121509, 275),
    (122609, 272),
    (123699, 270),
    (124779, 268),
    (125849, 266),
    (126913, 263),
    (127966, 261),
    (129010, 259),
    (130047, 257),
)


def first_segment(widths):
    return 1 << (widths.segment_bits - 2)


def offset_bits(widths):
    return NORM_BITS - widths.segment_bits


def normalize(drive):
    """Return (shift, m) with drive = m / 4^shift and m in [1024, 4096), or (0, 0) for drive 0."""
    if drive == 0:
        return 0, 0
    shift = MAX_SHIFT - (drive.bit_length() - 1) // 2
    return shift, drive << (2 * shift)


def sqrt_norm(m, widths=WIDTHS, table=None):
    """Return sqrt(m) in units of 2^-sqrt_frac from the segment table."""
    if m == 0:
        return 0
    table = SQRT_TABLE if table is None else table
    segment = (m >> offset_bits(widths)) - first_segment(widths)
    offset = m & ((1 << offset_bits(widths)) - 1)
    c0, c1 = table[segment]
    slope_shift = widths.slope_frac - widths.sqrt_frac - widths.guard
    return (c0 + ((c1 * offset) >> slope_shift)) >> widths.guard


def product(drive, gain, widths=WIDTHS, table=None):
    """Return gain * sqrt(drive) in units of 2^-product_frac, truncated."""
    shift, m = normalize(drive)
    root = sqrt_norm(m, widths, table)
    drop = GAIN_FRAC_BITS + widths.sqrt_frac - widths.product_frac + shift
    return (gain * root) >> drop


def code(drive, vth, gain, widths=WIDTHS, table=None):
    """Return the 10-bit source-driver code of one subpixel, bit-exact with inv_lane."""
    if not (0 <= drive < 4096 and 0 <= vth < 4096 and 0 <= gain < 4096):
        raise ValueError("inputs are 12-bit codes")
    total = product(drive, gain, widths, table) + ((vth + 2) << (widths.product_frac - VTH_FRAC_BITS))
    result = total >> widths.product_frac
    return CODE_MAX if result > CODE_MAX else result


# VECTORS FOR THE LANE TESTBENCH

CORNER_DRIVES = (0, 1, 2, 3, 4, 15, 16, 63, 64, 255, 256, 1023, 1024, 1087, 1088, 4032, 4094, 4095)
CORNER_PARAMS = ((0, 0), (0, 4095), (4095, 0), (4095, 4095), (2, 256), (1, 3327), (3, 4000))


def vectors(panel_rows, count, seed):
    """Return (drive, vth, gain, sqrt, code) tuples over corners and decoded panel tiles."""
    rng = random.Random(seed)
    params = []
    for (line, color), (vth, gain) in sorted(panel.by_line_color(panel_rows).items()):
        decoded = tile.decode_line(tile.encode_line(vth, gain))
        params.extend(zip(*decoded))

    cases = [(drive, vth, gain) for drive in CORNER_DRIVES for vth, gain in CORNER_PARAMS]
    cases += [(drive, 2000, 4095) for drive in range(4096)]
    for _ in range(count):
        vth, gain = params[rng.randrange(len(params))]
        cases.append((rng.randrange(4096), vth, gain))

    result = []
    for drive, vth, gain in cases:
        shift, m = normalize(drive)
        result.append((drive, vth, gain, sqrt_norm(m), code(drive, vth, gain)))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write inversion vectors: drive vth gain sqrt code, in hex.")
    parser.add_argument("--panel", default="tests/cases/panel_seed1.txt")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)

    rows = vectors(panel.read(args.panel), args.count, args.seed)
    with open(args.output, "w") as out:
        for row in rows:
            out.write("%03x %03x %03x %04x %03x\n" % row)
    print("wrote %d vectors to %s" % (len(rows), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
