#!/usr/bin/env python3
# Metal fill between routes

import argparse
import time

import klayout.db as db

from tiles import cell_outlines, free_by_tiles, microns, read_layout, seal_interior

# Routing layers with their preferred direction
LAYERS = [("Met2", 10, "vertical"), ("Met3", 30, "horizontal"), ("Met4", 50, "vertical"), ("Met5", 67, "horizontal")]
FILLER = 22
NO_FILL = 23
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Fill in um at the rules' limits: MnFil.a1 width 1.0, MnFil.b and MnFil.c spacing 0.42, MnFil.a2 no side over 5
# The kit's fill keeps 1.5 to 2 um between its squares, which leaves routed areas under MnFil.h's 25%.
WIDTH = 1.0
LENGTH = 4.58
SPACE = 0.42
TRANS_SPACE = 1.0

# Keep 0.6 um from the kit's fill, so that no bar fits in the kit's own 1.5 and 2 um gaps
KIT_FILL_SPACE = 0.6

# Leave macros and pads, every cell taller than two rows, to the kit's fill alone
MACRO_HEIGHT = 2 * 3.78

TILE = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Read the layout
    names = [f"{name}_GAP_{size}_FILL_CELL" for name, _, _ in LAYERS for size in ("L", "T", "S")]
    layout, top = read_layout(args.input, names)
    dbu = layout.dbu
    print(f"[fill] read {args.input} ({top.name}) in {time.time() - start:.1f} s")

    # Keep inside the seal ring and out of macros and pads
    inner = seal_interior(layout, top)
    macros = cell_outlines(layout, top, MACRO_HEIGHT).merged()
    print(f"[fill] {macros.count()} macro and pad areas left out")
    space = microns(layout, SPACE)
    half = space // 2
    width = microns(layout, WIDTH)
    length = microns(layout, LENGTH)
    tile = microns(layout, TILE)

    for name, number, direction in LAYERS:
        # Find the area for fill cells whose boxes carry half the spacing on each side
        # Every box then lies inside one free polygon, so fill from two polygons, each on its own grid, stays SPACE apart.
        inputs = {"inner": inner, "macros": macros}
        metal = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype not in (NO_FILL, FILLER):
                inputs[f"layer{info.datatype}"] = (top.cell_index(), index)
                metal.append(f"layer{info.datatype}")
        blocked = ["macros", f"({' + '.join(metal)}).sized({space - half})"]
        index = layout.find_layer(number, FILLER)
        if index is not None:
            inputs["filler"] = (top.cell_index(), index)
            blocked.append(f"filler.sized({microns(layout, KIT_FILL_SPACE) - half})")
        for key, pair, margin in [("nofill", (number, NO_FILL), 0),
                                  ("trans", TRANS, microns(layout, TRANS_SPACE) - half),
                                  ("nomet", NO_METAL_FILLER, 0)]:
            index = layout.find_layer(*pair)
            if index is not None:
                inputs[key] = (top.cell_index(), index)
                blocked.append(f"{key}.sized({margin})")
        script = f"_output(free, (inner & _tile) - {' - '.join(blocked)})"
        parts = free_by_tiles(layout, inner.bbox(), (tile, tile), 2.0, inputs, script, args.threads)

        # Join the tiles and drop slivers too narrow for a fill cell
        free = db.Region()
        for region in parts:
            free += region
        free.merge()
        opening = (width + space) // 2
        free = free.sized(-opening).sized(opening) & free

        # Fill bars along the routing direction, then bars across it, then squares, each pass on shifting grids
        added = 0.0
        remaining = free
        along = (width, length) if direction == "vertical" else (length, width)
        across = (along[1], along[0])
        for size, shape in [("L", along), ("T", across), ("S", (width, width))]:
            cell = layout.create_cell(f"{name}_GAP_{size}_FILL_CELL")
            cell.shapes(layout.layer(number, FILLER)).insert(db.Box(half, half, half + shape[0], half + shape[1]))
            box = db.Box(0, 0, shape[0] + 2 * half, shape[1] + 2 * half)
            left = db.Region()
            top.fill_region_multi(remaining, cell.cell_index(), box, db.Vector(box.width(), 0),
                                  db.Vector(0, box.height()), db.Vector(0, 0), left, db.Box())
            remaining = left
            count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            if count == 0:
                layout.delete_cell(cell.cell_index())
            added += count * shape[0] * shape[1] * dbu * dbu
        print(f"[fill] {name} gaps {free.area() * dbu * dbu / 1e6:.4f} mm2, fill {added / 1e6:.4f} mm2 "
              f"at {time.time() - start:.1f} s")

    layout.write(args.output)
    print(f"[fill] wrote {args.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
