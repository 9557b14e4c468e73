import argparse
import re
import sys

import klayout.db as db

from unit_picture import Picture, read_lef_sizes

WIDTH = 900
TEXT_HEIGHT = 11     # pixels

# Tracks over the adjusted capacity of a gcell, lowest first.
BANDS = [
    (1, 1, "1 track", 0xf2c14e),
    (2, 3, "2 to 3 tracks", 0xf08a24),
    (4, 7, "4 to 7 tracks", 0xd8432b),
    (8, None, "8 tracks or more", 0x7b0d1e),
]

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r".*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def read_congestion(report_file):
    """Returns (direction, capacity, usage, overflow, box) for each gcell of the router's report."""
    with open(report_file) as report:
        text = report.read()
    entries = []
    for match in ENTRY.finditer(text):
        direction, capacity, usage, overflow = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        box = db.DBox(*(float(value) for value in match.group(5, 6, 7, 8)))
        entries.append((direction, capacity, usage, overflow, box))
    if text.count("violation type") != len(entries):
        raise ValueError(f"{text.count('violation type')} entries, {len(entries)} of them readable")
    return entries


def read_die_and_macros(def_file, sizes, classes):
    """Returns the die and the boxes of the placed block macros, in microns."""
    die = None
    units_per_micron = None
    macros = []
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "-" and len(words) > 2 and classes.get(words[2], "").startswith("BLOCK"):
                at = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if not at:
                    continue
                x, y, orient = float(words[at[0] + 2]), float(words[at[0] + 3]), words[at[0] + 5]
                width, height = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, width, height))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    if die is None or units_per_micron is None:
        raise ValueError("no UNITS or DIEAREA statement")
    scale = 1.0 / units_per_micron
    boxes = [db.DBox(x * scale, y * scale, x * scale + width, y * scale + height) for x, y, width, height in macros]
    return db.DBox(*(value * scale for value in die)), boxes


def band_of(overflow):
    for index, (low, high, _, _) in enumerate(BANDS):
        if overflow >= low and (high is None or overflow <= high):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_file")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--title", default="global route overflow")
    options = parser.parse_args()

    try:
        sizes, classes = read_lef_sizes(options.lef_files)
        die, macros = read_die_and_macros(options.def_file, sizes, classes)
        entries = read_congestion(options.report_file)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"congestion_picture: {error}")

    # PAGE
    micron_per_pixel = die.width() / (WIDTH - 40)
    text_height = TEXT_HEIGHT * micron_per_pixel
    line = 1.8 * text_height
    legend_top = die.bottom - 1.6 * line
    area = db.DBox(die.left - 20 * micron_per_pixel, legend_top - 3 * line,
                   die.right + 20 * micron_per_pixel, die.top + 2.2 * line)

    picture = Picture()
    frame = picture.layer("die", 0xffffff, 0x000000, pattern=1)
    macro_shapes = picture.layer("macros", 0xc8c8c8, 0x808080)
    band_shapes = [picture.layer(label, colour) for _, _, label, colour in BANDS]
    text = picture.layer("text", 0x000000, pattern=1)

    frame.insert(die)
    for box in macros:
        macro_shapes.insert(box)

    # A gcell is drawn at least two pixels wide, so a single one stays visible.
    least = 2 * micron_per_pixel
    gcells = [0] * len(BANDS)
    for direction, capacity, usage, overflow, box in entries:
        band = band_of(overflow)
        if band is None:
            continue
        gcells[band] += 1
        centre = box.center()
        width = max(box.width(), least)
        height = max(box.height(), least)
        band_shapes[band].insert(db.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2))

    horizontal = sum(entry[3] for entry in entries if entry[0] == "Horizontal")
    vertical = sum(entry[3] for entry in entries if entry[0] == "Vertical")
    picture.text(text, f"{options.title}: {len(entries)} gcells, {horizontal + vertical} tracks over "
                       f"({horizontal} horizontal, {vertical} vertical)",
                 die.left, die.top + 1.1 * line, text_height)
    swatch = text_height
    column = die.width() / 2
    for index, (_, _, label, _) in enumerate(BANDS):
        x = die.left + (index % 2) * column
        y = legend_top - line / 2 - (index // 2) * line
        band_shapes[index].insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(text, f"{label}: {gcells[index]} gcells", x + 1.6 * swatch, y, text_height)

    picture.save(options.png_file, area, WIDTH)
    print(f"wrote {options.png_file}: {len(entries)} gcells, {horizontal + vertical} tracks over")


if __name__ == "__main__":
    main()
