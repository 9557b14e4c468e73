"""Streams the final DEF to GDS with KLayout and puts the kit's cell and macro layouts into it."""
import os
import sys

import klayout.db as db

VIEWS = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
LEFS = ["lef/sg13g2_tech.lef", "lef/sg13g2_stdcell.lef", "lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
CELL_LAYOUTS = ["gds/sg13g2_stdcell.gds", "gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"]
PIN_DATATYPE = 16
COPIED_PIN_DATATYPE = 20


def main(def_file, gds_file):
    technology = db.Technology()
    technology.load(os.path.join(VIEWS, "sg13g2.lyt"))
    options = technology.load_layout_options
    # LEF paths are given in full, because the technology's own count from the DEF's folder and a
    # DEF streamed from elsewhere then loses its vias with only a warning.
    options.lefdef_config.lef_files = [os.path.join(VIEWS, path) for path in LEFS]
    options.lefdef_config.map_file = os.path.join(VIEWS, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell that the DEF names takes its layout from the kit, in place of its LEF abstract.
    missing = {layout.cell(index).name for index in top.called_cells()}
    for path in CELL_LAYOUTS:
        library = db.Layout()
        library.read(os.path.join(VIEWS, path))
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(cell)
            missing.discard(cell.name)
    missing = {name for name in missing if not name.startswith("VIA")}
    if missing:
        print(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
        return 1

    # PIN SHAPES
    # Pin shapes streamed to datatype 16 are copied to datatype 20 as well. The kit's map file puts
    # them on datatype 2, its own pin purpose, so nothing is copied for this kit.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, COPIED_PIN_DATATYPE)
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            copied += shapes.size()
            cell.shapes(target).insert(shapes)
    print(f"pin shapes copied from datatype {PIN_DATATYPE} to {COPIED_PIN_DATATYPE}: {copied}")

    layout.write(gds_file)
    print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
