#!/usr/bin/env python3
# GDS finishing test case

import os
import sys

import klayout.db as db

DIE = (10.0, 20.0, 310.0, 280.0)
KEEPOUT = (220.0, 180.0, 270.0, 230.0)
TOP = "finish_case"
FILL_CELL = "ActGatP_FILL_CELL"


def write_case(folder):
    stdcells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(stdcells)
    top = layout.create_cell(TOP)

    # Draw the die outline as the flow streams it
    top.shapes(layout.layer(189, 4)).insert(db.DBox(*DIE))

    # Place a short row of cells and a wire over them
    x = 100.0
    for name in ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_fill_8", "sg13g2_buf_1"]:
        cell = layout.cell(name)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 150.0)))
        x += cell.dbbox().width()
    top.shapes(layout.layer(8, 0)).insert(db.DBox(100.0, 160.0, x, 160.5))

    # Draw a comb of wires on each routing layer, with gaps off the kit's fill grid
    for number, vertical in [(10, True), (30, False), (50, True), (67, False)]:
        for wire in range(16):
            offset = 60.0 + 2.13 * wire
            box = (offset, 200.0, offset + 0.2, 240.0) if vertical else (60.0, offset + 140.0, 100.0, offset + 140.2)
            top.shapes(layout.layer(number, 0)).insert(db.DBox(*box))

    # Keep only the cells in use
    case = db.Layout()
    case.dbu = layout.dbu
    case.create_cell(TOP).copy_tree(top)
    case.write(os.path.join(folder, "case.gds"))
    with open(os.path.join(folder, "outline.txt"), "w") as handle:
        handle.write("die %.3f %.3f %.3f %.3f\n" % DIE)
        handle.write("keepout %.3f %.3f %.3f %.3f\n" % KEEPOUT)
    print(f"[case] wrote {folder}/case.gds and outline.txt")


def load(folder):
    layout = db.Layout()
    layout.read(os.path.join(folder, "case_filled.gds"))
    return layout, layout.cell(TOP)


def first_instance(top, match):
    for instance in top.each_inst():
        if match(instance.cell.name):
            return instance
    raise SystemExit(f"[case] no instance matching the fault in {TOP}")


def write_faults(folder):
    faults = []

    def save(layout, name, item):
        layout.write(os.path.join(folder, f"fault_{name}.gds"))
        faults.append(f"{name}|{item}")

    # Move the seal ring off the die by 2 um
    layout, top = load(folder)
    seal = first_instance(top, lambda name: name.startswith("sealring"))
    seal.transform(db.DTrans(2.0, 0.0))
    save(layout, "seal_shift", "seal ring")

    # Put one fill cell inside the keep-out
    layout, top = load(folder)
    fill = layout.cell(FILL_CELL)
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(KEEPOUT[0] + 10.0, KEEPOUT[1] + 10.0)))
    save(layout, "keepout_fill", "fill keep-out")

    # Put one fill cell over a standard cell
    layout, top = load(folder)
    cell = first_instance(top, lambda name: name == "sg13g2_dfrbp_1")
    fill = layout.cell(FILL_CELL)
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(cell.dbbox().left, cell.dbbox().bottom)))
    save(layout, "cell_fill", "fill clear of cells")

    # Lose the Metal3 fill
    layout, top = load(folder)
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith("Met3_"):
            instance.delete()
    save(layout, "metal_fill", "fill 30/22")

    # Lose one design instance
    layout, top = load(folder)
    first_instance(top, lambda name: name == "sg13g2_nand2_1").delete()
    save(layout, "lost_cell", "design instances")

    # Wrap the design in another top cell
    layout, top = load(folder)
    wrapper = layout.create_cell("wrapper")
    wrapper.insert(db.CellInstArray(top.cell_index(), db.Trans()))
    save(layout, "wrapper", "top cell")

    with open(os.path.join(folder, "faults.txt"), "w") as handle:
        handle.write("\n".join(faults) + "\n")
    print(f"[case] wrote {len(faults)} faulty copies to {folder}")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("case", "faults"):
        raise SystemExit("usage: gds_finish.py case|faults FOLDER")
    if sys.argv[1] == "case":
        write_case(sys.argv[2])
    else:
        write_faults(sys.argv[2])
