import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

BANDS = [0x2c7bb6, 0x4a9bc4, 0x74b9cf, 0xabd9e9, 0xd5eeb3, 0xffffbf, 0xfee090, 0xfdae61, 0xf46d43, 0xd7191c]
DBU = 0.001
BINS_ACROSS = 240


def read_map(file_name, net):
    points = []
    with open(file_name, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["net"] == net:
                points.append((float(row["x_um"]), float(row["y_um"]), float(row["scaled_drop_mv"]), row["instance"]))
    return points


def to_dbu(value):
    return int(round(value / DBU))


def box(x0, y0, x1, y1):
    return db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))


def text(cell, layer, string, x, y, height):
    label = db.Text(string, db.Trans(db.Point(to_dbu(x), to_dbu(y))))
    label.size = to_dbu(height)
    label.valign = db.Text.VAlignBottom
    cell.shapes(layer).insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--macro", nargs=4, type=float, action="append", default=[])
    parser.add_argument("--feed", nargs=2, type=float, action="append", default=[])
    parser.add_argument("--title", required=True)
    parser.add_argument("--limit-mv", type=float)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # POINTS
    x0, y0, x1, y1 = options.die
    points = read_map(options.map, options.net)
    if not points:
        print(f"no {options.net} rows in {options.map}")
        return 1
    outside = [point for point in points if not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1)]
    if outside:
        print(f"{len(outside)} {options.net} points lie outside the die, the first at ({outside[0][0]}, {outside[0][1]}) um")
        return 1
    worst = max(points, key=lambda point: point[2])

    # BINS
    # Each bin shows the worst drop of the pins inside it.
    step = max(x1 - x0, y1 - y0) / BINS_ACROSS
    bins = {}
    for x, y, drop, _ in points:
        key = (int((x - x0) / step), int((y - y0) / step))
        bins[key] = max(bins.get(key, drop), drop)
    low = min(bins.values())
    high = max(bins.values())
    span = (high - low) or 1.0

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("ir")
    band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    outline_layer = layout.layer(20, 0)
    macro_layer = layout.layer(21, 0)
    mark_layer = layout.layer(22, 0)
    regions = [db.Region() for _ in BANDS]
    for (column, row), drop in bins.items():
        band = min(int((drop - low) / span * len(BANDS)), len(BANDS) - 1)
        left = x0 + column * step
        bottom = y0 + row * step
        regions[band].insert(box(left, bottom, min(left + step, x1), min(bottom + step, y1)))
    for layer, region in zip(band_layers, regions):
        top.shapes(layer).insert(region.merged())

    # OUTLINES AND FEEDS
    top.shapes(outline_layer).insert(db.Region(box(x0, y0, x1, y1)) - db.Region(box(x0, y0, x1, y1)).sized(-to_dbu(step / 4)))
    for macro in options.macro:
        frame = db.Region(box(*macro))
        top.shapes(macro_layer).insert(frame - frame.sized(-to_dbu(step / 4)))
    feed_size = step * 1.5
    for x, y in options.feed:
        top.shapes(mark_layer).insert(box(x - feed_size, y - feed_size, x + feed_size, y + feed_size))

    # WORST DROP
    radius = step * 4
    line = step / 3
    center = db.Point(to_dbu(worst[0]), to_dbu(worst[1]))
    ring = db.Region(db.Polygon.ellipse(db.Box(center, center).enlarged(to_dbu(radius)), 64))
    ring -= db.Region(db.Polygon.ellipse(db.Box(center, center).enlarged(to_dbu(radius - line)), 64))
    top.shapes(mark_layer).insert(ring)
    top.shapes(mark_layer).insert(box(worst[0] - 2 * radius, worst[1] - line / 2, worst[0] - radius, worst[1] + line / 2))
    top.shapes(mark_layer).insert(box(worst[0] + radius, worst[1] - line / 2, worst[0] + 2 * radius, worst[1] + line / 2))
    top.shapes(mark_layer).insert(box(worst[0] - line / 2, worst[1] - 2 * radius, worst[0] + line / 2, worst[1] - radius))
    top.shapes(mark_layer).insert(box(worst[0] - line / 2, worst[1] + radius, worst[0] + line / 2, worst[1] + 2 * radius))
    text_height = (y1 - y0) / 45
    label = f"worst {worst[2]:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um"
    label_width = len(label) * text_height * 0.85
    label_x = min(max(worst[0] - label_width / 2, x0 + text_height / 2), x1 - label_width)
    label_y = worst[1] + 2.2 * radius + text_height / 3
    if label_y + 1.3 * text_height > y1:
        label_y = worst[1] - 2.2 * radius - 1.3 * text_height
    label_back = box(label_x - text_height / 3, label_y - text_height / 3, label_x + label_width, label_y + 1.3 * text_height)
    back_layer = layout.layer(23, 0)
    top.shapes(back_layer).insert(label_back)
    text(top, mark_layer, label, label_x, label_y, text_height)

    # TITLE AND LEGEND
    text(top, mark_layer, options.title, x0, y1 + 1.6 * text_height, 1.3 * text_height)
    limit = f" (limit {options.limit_mv:.1f} mV)" if options.limit_mv is not None else ""
    text(top, mark_layer, f"worst drop {worst[2]:.2f} mV{limit}, worst pin in each {step:.1f} um square, feeds in black",
         x0, y0 - 2.2 * text_height, text_height)
    legend_x = x1 + 2 * text_height
    swatch = (y1 - y0) / (len(BANDS) + 2)
    for index in range(len(BANDS)):
        bottom = y0 + index * swatch
        top.shapes(band_layers[index]).insert(box(legend_x, bottom, legend_x + 2 * text_height, bottom + 0.9 * swatch))
        lower = low + span * index / len(BANDS)
        text(top, mark_layer, f"{lower:.2f}", legend_x + 2.6 * text_height, bottom, text_height)
    text(top, mark_layer, f"{high:.2f} mV", legend_x + 2.6 * text_height, y0 + len(BANDS) * swatch - 0.5 * text_height, text_height)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-point-mode", "false")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.active_cellview_index = index
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    view.clear_layers()
    colours = [(layer_index + 1, colour) for layer_index, colour in enumerate(BANDS)]
    colours += [(20, 0x000000), (21, 0x505050), (23, 0xffffff), (22, 0x000000)]
    for layer, colour in colours:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    margin = 3 * text_height
    frame = db.DBox(x0 - margin, y0 - 4 * text_height, x1 + 14 * text_height, y1 + 4 * text_height)
    view.zoom_box(frame)
    height = int(options.width * frame.height() / frame.width())
    view.save_image(options.out, options.width, height)
    print(f"picture of {options.net}: worst {worst[2]:.3f} mV at ({worst[0]:.2f}, {worst[1]:.2f}) um, "
          f"instance {worst[3]}, wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
