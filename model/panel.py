import argparse
import random
import sys

NUM_COLS = 480
NUM_COLORS = 4
COLOR_NAMES = ("W", "R", "G", "B")

# NOMINAL PARAMETERS PER COLOR
# Vth in quarter codes, gain with 8 fraction bits (Vth + 64 gain stays near full scale)
NOMINAL_VTH = (720, 800, 760, 880)
NOMINAL_GAIN = (3328, 3200, 3264, 3072)

VTH_WHITE = 6         # Irwin-Hall half width, quarter codes
GAIN_WHITE = 3        # Irwin-Hall half width, gain LSBs
VTH_WALK = 3          # random-walk step, quarter codes
GAIN_WALK = 4         # random-walk step, gain LSBs
SMOOTH = 32           # box filter length of the walk, columns
DEFECT_ONE_IN = 400   # subpixels per defect on average


def _clamp12(value):
    return 0 if value < 0 else 4095 if value > 4095 else value


def _irwin_hall(rng, half_width, terms=12):
    return sum(rng.randint(-half_width, half_width) for _ in range(terms)) // 4


def _smooth_walk(rng, step, length):
    walk, level = [], 0
    for _ in range(length + SMOOTH):
        level += rng.randint(-step, step)
        walk.append(level)
    return [sum(walk[i:i + SMOOTH]) // SMOOTH for i in range(length)]


def generate(seed, lines):
    """Return rows (line, color, column, vth, gain) of a generated panel."""
    rng = random.Random(seed)
    rows = []
    for color in range(NUM_COLORS):
        vth_tilt = rng.randint(-40, 40)          # quarter codes across the slice
        gain_tilt = rng.randint(-96, 96)         # gain LSBs across the slice
        for line in range(lines):
            vth_walk = _smooth_walk(rng, VTH_WALK, NUM_COLS)
            gain_walk = _smooth_walk(rng, GAIN_WALK, NUM_COLS)
            for column in range(NUM_COLS):
                vth = NOMINAL_VTH[color] + vth_tilt * column // NUM_COLS + vth_walk[column]
                gain = NOMINAL_GAIN[color] + gain_tilt * column // NUM_COLS + gain_walk[column]
                vth += _irwin_hall(rng, VTH_WHITE)
                gain += _irwin_hall(rng, GAIN_WHITE)

                # Rare shifted or aged subpixels, large enough to clamp a tile delta.
                if rng.randrange(DEFECT_ONE_IN) == 0:
                    vth += rng.randint(80, 240)
                if rng.randrange(DEFECT_ONE_IN) == 0:
                    gain += rng.randint(200, 640)
                rows.append((line, color, column, _clamp12(vth), _clamp12(gain)))
    rows.sort()
    return rows


def write(rows, out, command):
    out.write("# generated data, not measured, made by: %s\n" % command)
    out.write("# line color column vth gain (vth in quarter codes, gain with 8 fraction bits)\n")
    for row in rows:
        out.write("%d %d %d %d %d\n" % row)


def read(path):
    """Return the rows of a panel file."""
    rows = []
    with open(path) as handle:
        for text in handle:
            if text.startswith("#") or not text.strip():
                continue
            rows.append(tuple(int(field) for field in text.split()))
    return rows


def by_line_color(rows):
    """Return {(line, color): ([vth per column], [gain per column])}."""
    table = {}
    for line, color, column, vth, gain in rows:
        entry = table.setdefault((line, color), ([0] * NUM_COLS, [0] * NUM_COLS))
        entry[0][column] = vth
        entry[1][column] = gain
    return table


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write generated (not measured) panel parameters for one slice.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=4)
    parser.add_argument("-o", "--output", help="file to write (default stdout)")
    args = parser.parse_args(argv)

    command = "python3 -m model.panel --seed %d --lines %d" % (args.seed, args.lines)
    if args.output:
        command += " -o %s" % args.output
    rows = generate(args.seed, args.lines)
    if args.output:
        with open(args.output, "w") as out:
            write(rows, out, command)
    else:
        write(rows, sys.stdout, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
