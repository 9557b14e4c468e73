import argparse
import os
import random
import sys

# Run as "python3 model/vectors.py" from the repository root, so the package is found from here.
sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import inversion, panel, rls, tile  # noqa: E402

NUM_COLS = 480
NUM_TILES = 120
LINES = 4
COLORS = 4
V1 = rls.V1_DEFAULT
V2 = rls.V2_DEFAULT
SEED = 7

# DRAM WINDOW OF THE TESTBENCH, in 16-byte beats
WINDOW_BEATS = 4096
TILE_INDEX = 0x100       # TILE_BASE 0x3A5C1000 in a window at 0x3A5C0000
STATE_INDEX = 0x580      # STATE_BASE 0x3A5C5800
TILE_BEATS = 60
STATE_BEATS = 121

# BATCHES, in the order that the testbench names them
# (name, line, color, prior batch, kind of samples)
BATCHES = (
    ("work_0", 1, 0, None, "normal"),
    ("work_1", 2, 1, None, "normal"),
    ("work_2", 0, 3, None, "normal"),
    ("late_0", 2, 3, None, "normal"),
    ("late_1", 2, 3, "late_0", "normal"),
    ("late_2", 2, 3, "late_1", "normal"),
    ("copy", 1, 2, None, "normal"),
    ("color_0", 0, 2, None, "normal"),
    ("color_1", 2, 2, None, "normal"),
    ("chain_0", 0, 1, None, "normal"),
    ("chain_1", 0, 1, "chain_0", "normal"),
    ("skip", 1, 1, None, "skips"),
    ("gaps", 1, 3, None, "normal"),
    ("bist", 0, 0, None, "normal"),
    ("drop", 2, 2, None, "normal"),
    ("lost", 1, 1, None, "normal"),
    ("axi_0", 2, 0, None, "normal"),
    ("axi_1", 3, 3, None, "normal"),
    ("range", 3, 0, None, "extreme"),
)

EXTREME_LINE = 3


def words_to_beats(words):
    return [words[2 * k] | words[2 * k + 1] << 64 for k in range(len(words) // 2)]


def beats_to_words(beats):
    words = []
    for beat in beats:
        words.append(beat & tile.WORD_MASK)
        words.append(beat >> 64)
    return words


def state_of(vth, gain):
    """Slope and intercept words of a line whose parameters are known."""
    pairs = []
    for column in range(NUM_COLS):
        slope = 256.0 / max(gain[column], 1)
        a = min(max(int(round(slope * (1 << rls.A_FRAC))), 0), (1 << rls.A_BITS) - 1)
        b = int(round(-slope * vth[column] / 4.0 * (1 << rls.B_FRAC)))
        b = max(min(b, (1 << 15) - 1), -(1 << 15))
        pairs.append((a, b))
    return [rls.pack_state(pairs[2 * i], pairs[2 * i + 1]) for i in range(NUM_COLS // 2)]


def sensed_header(batches):
    """Header of a line and color after some complete batches."""
    header = rls.start_header()
    p, count = rls.unpack_header(header)
    for _ in range(batches):
        m, p = rls.batch_gain(p, V1, V2)
        header = rls.header_update(header, p, False)
    return header


# Clamped and saturated tiles: bases at 0 and 4095, deltas at -16 and 15.
def extreme_tiles(vth, gain):
    words = []
    for index in range(NUM_TILES):
        kind = index % 4
        if kind == 0:
            words.append(tile.pack(0, [-16] * 4, 0, [-16] * 4))
        elif kind == 1:
            words.append(tile.pack(4095, [15] * 4, 4095, [15] * 4))
        elif kind == 2:
            words.append(tile.pack(2048, [-16, 15, -16, 15], 2048, [15, -16, 15, -16]))
        else:
            columns = slice(4 * index, 4 * index + 4)
            words.append(tile.encode(vth[columns], gain[columns]))
    return words


def initial_image(truth):
    """Tiles, state words and header of every line and color before any batch."""
    image = {}
    for line in range(LINES):
        for color in range(COLORS):
            vth, gain = truth[(line, color)]
            if line == EXTREME_LINE:
                tiles = extreme_tiles(vth, gain)
                state = [rls.start_state()] * (NUM_COLS // 2)
                header = rls.start_header()
            else:
                tiles = tile.encode_line(vth, gain)
                state = state_of(vth, gain)
                header = sensed_header(2)
            image[(line, color)] = (tiles, state, header)
    return image


def drives(rng):
    """Drive codes per line, column and color."""
    table = []
    for line in range(LINES):
        for column in range(NUM_COLS):
            pixel = []
            for color in range(COLORS):
                if line == EXTREME_LINE and column % 3 == 0:
                    pixel.append((0, 4095)[(column // 3 + color) % 2])
                elif column % 61 == 7:
                    pixel.append(rng.choice((0, 1, 4095)))
                else:
                    pixel.append(rng.randrange(4096))
            table.append(pixel)
    return table


def sense_samples(rng, kind, vth, gain, age):
    """Samples (current1, current2, skip) of one batch from the panel's parameters."""
    samples = []
    for column in range(NUM_COLS):
        threshold = vth[column] / 4.0 + age * 0.2
        slope = 256.0 / max(gain[column], 1) / (1.0 + age * 5e-4)
        if kind == "extreme":
            # whole tiles at one extreme reach the clamps, mixed tiles the delta limits
            pairs = ((0, 0), (4095, 4095), (0, 4095), (4095, 0), (1, 4094))
            group = column // 4
            if group % 3 == 0:
                pair = pairs[(group // 3) % len(pairs)]
            elif group % 3 == 1:
                pair = pairs[column % len(pairs)]
            else:
                pair = (rls.sense(rng, threshold, slope, V1), rls.sense(rng, threshold, slope, V2))
            samples.append((pair[0], pair[1], False))
            continue
        skip = False
        if kind == "skips":
            skip = rng.randrange(12) == 0 or 8 <= column < 12 or column == NUM_COLS - 1
        samples.append((rls.sense(rng, threshold, slope, V1), rls.sense(rng, threshold, slope, V2), skip))
    return samples


def run_batch(before, samples):
    """Return the tiles, state and header after one batch."""
    tiles, state, header = before
    p, count = rls.unpack_header(header)
    m, p_new = rls.batch_gain(p, V1, V2)
    new_state, new_tiles, skipped = rls.lane_batch(state, tiles, samples, V1, V2, m)
    return new_tiles, new_state, rls.header_update(header, p_new, skipped)


def line_codes(tiles, pixel_table, line, color):
    vth, gain = tile.decode_line(tiles)
    return [inversion.code(pixel_table[line * NUM_COLS + column][color], vth[column], gain[column])
            for column in range(NUM_COLS)]


def write_lines(path, lines):
    with open(path, "w") as out:
        for text in lines:
            out.write(text + "\n")


def build(seed):
    rng = random.Random(seed)
    truth = panel.by_line_color(panel.generate(seed, LINES))
    image = initial_image(truth)
    pixel_table = drives(rng)

    # batches in catalogue order, each from its prior result
    names = [entry[0] for entry in BATCHES]
    after = {}
    batch_rows, sample_rows, result_rows, sets = [], [], [], []
    for number, (name, line, color, prior, kind) in enumerate(BATCHES):
        before = image[(line, color)] if prior is None else after[prior]
        age = 1 if prior is None else 1 + names.index(prior)
        vth, gain = truth[(line, color)]
        samples = sense_samples(random.Random(seed * 1000 + number), kind, vth, gain, age)
        after[name] = run_batch(before, samples)
        tiles, state, header = after[name]

        prior_number = 0xFF if prior is None else names.index(prior)
        batch_rows.append("%08x" % (prior_number << 24 | line << 8 | color))
        sample_rows.extend("%07x" % (int(skip) << 24 | current2 << 12 | current1) for current1, current2, skip in samples)
        beats = words_to_beats(state) + [header] + words_to_beats(tiles)
        result_rows.extend("%032x" % beat for beat in beats)
        sets.append((line, color, tiles))

    # expected codes: the 16 initial tile sets, then one per batch
    code_rows = []
    for line in range(LINES):
        for color in range(COLORS):
            code_rows.extend("%03x" % value for value in line_codes(image[(line, color)][0], pixel_table, line, color))
    for line, color, tiles in sets:
        code_rows.extend("%03x" % value for value in line_codes(tiles, pixel_table, line, color))

    # initial DRAM window
    dram_rows = []
    for line in range(LINES):
        for color in range(COLORS):
            tiles, state, header = image[(line, color)]
            dram_rows.append("@%x" % (TILE_INDEX + line * 256 + color * 64))
            dram_rows.extend("%032x" % beat for beat in words_to_beats(tiles))
            dram_rows.append("@%x" % (STATE_INDEX + (line * COLORS + color) * 128))
            dram_rows.extend("%032x" % beat for beat in words_to_beats(state) + [header])

    pixel_rows = ["%012x" % sum(value << (12 * color) for color, value in enumerate(pixel))
                  for pixel in pixel_table]
    count_rows = ["%08x" % len(BATCHES), "%08x" % (LINES * COLORS + len(BATCHES)), "%08x" % LINES]

    check_ranges(image, pixel_table, code_rows)
    return {
        "dram.hex": dram_rows,
        "pixels.hex": pixel_rows,
        "codes.hex": code_rows,
        "batches.hex": batch_rows,
        "samples.hex": sample_rows,
        "results.hex": result_rows,
        "counts.hex": count_rows,
    }


def check_ranges(image, pixel_table, code_rows):
    """The extreme line must reach every clamp that the ranges run relies on."""
    deltas = set()
    for color in range(COLORS):
        for word in image[(EXTREME_LINE, color)][0]:
            vth_base, vth_deltas, gain_base, gain_deltas = tile.unpack(word)
            deltas.update(vth_deltas + gain_deltas)
        first = (EXTREME_LINE * COLORS + color) * NUM_COLS
        values = {int(text, 16) for text in code_rows[first:first + NUM_COLS]}
        if 0 not in values or inversion.CODE_MAX not in values:
            raise SystemExit("line %d color %d reaches no code 0 or 1023" % (EXTREME_LINE, color))
    if -16 not in deltas or 15 not in deltas:
        raise SystemExit("no tile delta at -16 or 15")
    drive_values = {value for pixel in pixel_table for value in pixel}
    if 0 not in drive_values or 4095 not in drive_values:
        raise SystemExit("no drive code 0 or 4095")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors of ocmp from the reference model.")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("-o", "--output", default="tb/vectors")
    parser.add_argument("--check", action="store_true", help="compare with the files in the output folder, write nothing")
    args = parser.parse_args(argv)

    files = build(args.seed)
    if args.check:
        stale = [name for name, lines in files.items()
                 if not os.path.exists(os.path.join(args.output, name))
                 or open(os.path.join(args.output, name)).read() != "\n".join(lines) + "\n"]
        for name in stale:
            print("%s is not what the model gives now" % os.path.join(args.output, name))
        return 1 if stale else 0
    os.makedirs(args.output, exist_ok=True)
    for name, lines in files.items():
        write_lines(os.path.join(args.output, name), lines)
    print("wrote %d batches and %d tile sets to %s" % (len(BATCHES), LINES * COLORS + len(BATCHES), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
