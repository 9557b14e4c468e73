"""Picture of the routed layout for the README and runs/, drawn by KLayout from the final GDS."""
import sys

import klayout.db as db
import klayout.lay as lay

# The cells' outlines and the top cell's wiring on Metal2 and Metal3. Metal4 and Metal5 are so
# full of wiring and straps that they hide the floorplan, so they are left out with the cells' layers.
SHOWN = {(10, 0): (0x30a030, 1), (30, 0): (0xd08020, 1)}


def main(gds_file, png_file, width=720):
    view = lay.LayoutView()
    view.load_layout(gds_file, True)
    view.max_hier_levels = 1
    view.clear_layers()
    layout = view.cellview(0).layout()
    for (layer, datatype), (colour, pattern) in SHOWN.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_file, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
