"""Checks that the block's GDS carries the kit's own cell and memory layouts, and copies it to the hand-off."""
import os
import shutil
import sys

import klayout.db as db

VIEWS = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT_LAYOUTS = ["gds/sg13g2_stdcell.gds", "gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"]
MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MEMORIES = 12


def shape_count(layout, cell):
    return sum(layout.cell(index).shapes(layer).size()
               for index in [cell.cell_index(), *cell.called_cells()] for layer in layout.layer_indexes())


def main(final_gds, target):
    layout = db.Layout()
    layout.read(final_gds)
    top = layout.top_cells()
    faults = []
    if [cell.name for cell in top] != ["ocmp"]:
        faults.append(f"top cells are {[cell.name for cell in top]}, not ocmp alone")
    top = layout.cell("ocmp")

    # KIT CELLS AS DRAWN
    # Every cell the block places must hold exactly the shapes of the kit's own layout, so that no
    # abstract of a cell or of the memory stands in for it.
    kit = {}
    for path in KIT_LAYOUTS:
        library = db.Layout()
        library.read(os.path.join(VIEWS, path))
        for cell in library.each_cell():
            kit[cell.name] = shape_count(library, cell)
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    for name in sorted(placed):
        if name.startswith("VIA") or name.startswith("via"):
            continue
        if name not in kit:
            faults.append(f"{name} is placed but is no kit cell")
        elif shape_count(layout, layout.cell(name)) != kit[name]:
            faults.append(f"{name} has {shape_count(layout, layout.cell(name))} shapes, the kit's layout {kit[name]}")
    if placed.get(MEMORY, 0) != MEMORIES:
        faults.append(f"{placed.get(MEMORY, 0)} instances of {MEMORY}, {MEMORIES} expected")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    shutil.copyfile(final_gds, target)
    cells = sum(count for name, count in placed.items() if not name.lower().startswith("via"))
    print(f"wrote {target}: top cell ocmp, {cells} instances of {len(placed)} masters, "
          f"{placed[MEMORY]} {MEMORY} with {kit[MEMORY]} shapes each, as the kit draws them")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
