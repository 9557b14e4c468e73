import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import inversion, panel, tile  # noqa: E402

LINES = 2


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tiles, pixels and expected codes for the pixel path testbench.")
    parser.add_argument("--panel", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--outdir", required=True)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    table = panel.by_line_color(panel.read(args.panel))
    tiles, decoded, pixels, codes = [], [], [], []
    for line in range(LINES):
        params = []
        for color in range(panel.NUM_COLORS):
            vth, gain = table[(line, color)]
            words = tile.encode_line(vth, gain)
            tiles.extend(words)
            params.append(tile.decode_line(words))
        for column in range(panel.NUM_COLS):
            drives = [rng.randrange(4096) for _ in range(panel.NUM_COLORS)]
            if column % 97 == 0:
                drives = [0, 4095, 1024, 1]
            pixel = code_word = param_word = 0
            for color in range(panel.NUM_COLORS):
                vth, gain = params[color][0][column], params[color][1][column]
                pixel |= drives[color] << (12 * color)
                code_word |= inversion.code(drives[color], vth, gain) << (10 * color)
                param_word |= ((gain << 12) | vth) << (24 * color)
            pixels.append(pixel)
            codes.append(code_word)
            decoded.append(param_word)

    os.makedirs(args.outdir, exist_ok=True)
    for name, values, digits in (("tiles.hex", tiles, 16), ("decoded.hex", decoded, 24),
                                 ("pixels.hex", pixels, 12), ("codes.hex", codes, 10)):
        with open(os.path.join(args.outdir, name), "w") as out:
            for value in values:
                out.write("%0*x\n" % (digits, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
