import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order is bottom to top, so the large lane units go first and the small ones stay visible.
UNITS = [
    ("u_upd_lane", 0x4e79a7),
    ("u_inv_lane", 0xf28e2b),
    ("u_tile_dec", 0x59a14f),
    ("u_writeback", 0xe15759),
    ("u_prefetch", 0x9c6ade),
    ("u_axi_mst", 0x8c564b),
    ("u_rls_gain", 0xe377c2),
    ("u_batch_ctl", 0xb5b800),
    ("u_slot_mgr", 0x17becf),
    ("u_apb_regs", 0x1f3a93),
    ("u_pix_in", 0xd4a017),
    ("u_tap_ctl", 0x2e7d32),
    ("u_mbist", 0xad1457),
    ("u_clk_rst", 0x000000),
    ("SRAM wrappers", 0x00897b),
]
OTHER = ("buffers and top level", 0xb0b0b0)
SRAM_WRAPPER = re.compile(r"u_(tile|state)_\w+$")

WIDTH = 900
TEXT_HEIGHT = 11     # pixels
SCALE_BAR = 500      # microns


def read_lef_sizes(lef_files):
    sizes = {}
    classes = {}
    for lef_file in lef_files:
        macro = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def read_def(def_file):
    """Returns the design name, the die, the rows, the placed components in microns and the unplaced count."""
    design = None
    die = None
    rows = []
    components = []
    units_per_micron = None
    statement = []
    in_components = False
    complete = False
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units_per_micron = float(words[3])
                elif words[0] == "DIEAREA":
                    die = db.DBox(float(words[2]), float(words[3]), float(words[6]), float(words[7]))
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x, y, x + count * step))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                complete = True
                break
            statement += words
            if statement[-1] == ";":
                components.append(statement)
                statement = []
    if not complete:
        raise ValueError("no complete COMPONENTS section")
    if die is None or units_per_micron is None or len(rows) < 2:
        raise ValueError("no UNITS, DIEAREA or ROW statements")

    # Rows only give their origins, so their height is the smallest step between two of them.
    scale = 1.0 / units_per_micron
    die = die * scale
    origins = sorted({y for _, y, _ in rows})
    height = min(upper - lower for lower, upper in zip(origins, origins[1:]))
    row_boxes = [db.DBox(left, y, right, y + height) * scale for left, y, right in rows]
    placed = []
    unplaced = 0
    for words in components:
        name, master = words[1].replace("\\", ""), words[2]
        status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not status:
            unplaced += 1
            continue
        at = status[0]
        x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
        placed.append((name, master, x * scale, y * scale, orient))
    return design, die, row_boxes, placed, unplaced


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        key = parts[1]
    elif SRAM_WRAPPER.match(parts[0]) and len(parts) > 1:
        key = "SRAM wrappers"
    else:
        key = parts[0]
    return key if key in dict(UNITS) else OTHER[0]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, pattern, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height, align="left"):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), height, -1)
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[align]
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

    def save(self, png_file, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("text-color", "#000000")
        view.set_config("text-lazy-rendering", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
        view.clear_layers()
        for number, fill, frame, pattern, line_width in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        height = int(round(width * area.height() / area.width()))
        view.max_hier_levels = 1
        view.save_image_with_options(png_file, width, height, 0, 2, 0, area, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--title", default=None)
    options = parser.parse_args()

    try:
        sizes, classes = read_lef_sizes(options.lef_files)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        sys.exit(f"unit_picture: LEF: {error}")
    try:
        design, die, rows, placed, unplaced = read_def(options.def_file)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        sys.exit(f"unit_picture: {options.def_file}: {error}")
    unknown = sorted({master for _, master, _, _, _ in placed if master not in sizes})
    if unknown:
        sys.exit(f"unit_picture: no LEF size for {', '.join(unknown[:5])}")

    # PAGE
    micron_per_pixel = die.width() / (WIDTH - 40)
    text_height = TEXT_HEIGHT * micron_per_pixel
    line = 1.8 * text_height
    columns = 4
    legend_rows = -(-(len(UNITS) + 1) // columns)
    legend_top = die.bottom - 1.6 * line
    area = db.DBox(die.left - 20 * micron_per_pixel, legend_top - legend_rows * line - line,
                   die.right + 20 * micron_per_pixel, die.top + 2.2 * line)

    picture = Picture()
    row_shapes = picture.layer("rows", 0xeeeeee)
    cells = {unit: picture.layer(unit, colour) for unit, colour in [OTHER] + UNITS}
    macro_shapes = picture.layer("macros", 0xdcdcdc, 0x404040, 0, 1)
    outline_shapes = picture.layer("outline", 0x000000, 0x000000, 1, 1)
    core_shapes = picture.layer("core", 0x808080, 0x808080, 1, 1)
    # The text layer's frame draws a dot at every text origin, so it is given the background colour.
    text_shapes = picture.layer("text", 0x000000, 0xffffff)
    bar_shapes = picture.layer("scale", 0x000000)

    # CELLS
    counts = {unit: 0 for unit, _ in [OTHER] + UNITS}
    macros = []
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, box))
        elif classes.get(master, "").startswith("CORE SPACER"):
            continue
        else:
            unit = unit_of(name)
            counts[unit] += 1
            cells[unit].insert(box)

    # MACROS
    for name, box in macros:
        macro_shapes.insert(box)
        label = name.split(".")[0]
        picture.text(text_shapes, label, box.center().x, box.center().y, text_height, "centre")

    # OUTLINES
    outline_shapes.insert(die)
    core = db.DBox()
    for row in rows:
        row_shapes.insert(row)
        core += row
    core_shapes.insert(core)
    title = options.title or f"{design}: {sum(counts.values())} cells by unit, {len(macros)} SRAM macros"
    picture.text(text_shapes, title, die.left + 0.3 * text_height, die.top + 0.7 * line, text_height * 1.2)

    # LEGEND
    # Text width is estimated at 0.8 of its height per character, which suits the sans font.
    size = 0.9 * text_height
    entries = [(unit, f"{unit} ({counts[unit]})") for unit, _ in UNITS + [OTHER]]
    widths = [max(len(label) for _, label in entries[column::columns]) * 0.8 * size + 2.2 * size
              for column in range(columns)]
    gap = max(0.0, (die.width() - sum(widths)) / (columns - 1))
    starts = [die.left + sum(widths[:column]) + column * gap for column in range(columns)]
    for number, (unit, label) in enumerate(entries):
        x = starts[number % columns]
        y = legend_top - (number // columns) * line
        cells[unit].insert(db.DBox(x, y, x + 1.6 * size, y + size))
        picture.text(text_shapes, label, x + 2.2 * size, y + size / 2, size)

    # SCALE
    bar_y = die.top + 0.5 * line
    bar_shapes.insert(db.DBox(die.right - SCALE_BAR, bar_y, die.right, bar_y + 0.3 * text_height))
    picture.text(text_shapes, f"{SCALE_BAR} um", die.right - SCALE_BAR - 0.5 * text_height,
                 bar_y + 0.15 * text_height, text_height, "right")

    picture.save(options.png_file, area, WIDTH)
    for unit, _ in UNITS + [OTHER]:
        print(f"{unit:24} {counts[unit]:7}")
    print(f"{'macros':24} {len(macros):7}")
    print(f"{'unplaced':24} {unplaced:7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
