#!/usr/bin/env python3
# Activ and GatPoly fill

import argparse
import time

import klayout.db as db

from tiles import cell_outlines, fail, free_by_tiles, microns, read_layout, read_outline, seal_interior

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NO_FILL = [(1, 23), (5, 23)]

# Layers that the fill rules space from, when drawn in the top cell itself
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Fill pattern in um: an Activ box with a GatPoly bar across it, on a 5.8 x 5.4 pitch
# The bar is wide because GatPoly is the scarce layer here (GFil.g, 15%), and the pads carry almost none.
PITCH_X = 5.8
PITCH_Y = 5.4
ACTIV_BOX = (0.9, 0.5, 4.9, 4.9)
GATPOLY_BOX = (0.45, 1.0, 5.35, 4.4)

# The margin to cell outlines is the largest fill spacing rule (AFil.i, 1.5 um)
OUTLINE_MARGIN = 1.5

TILE_PITCHES = 40
FILL_CELL = "ActGatP_FILL_CELL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Read the layout and the keep-outs
    layout, top = read_layout(args.input, [FILL_CELL])
    dbu = layout.dbu
    _, keepouts = read_outline(args.outline)
    print(f"[fill] read {args.input} ({top.name}) in {time.time() - start:.1f} s")

    # Keep out cell outlines, top-level device shapes, no-fill marks and the keep-outs
    inner = seal_interior(layout, top)
    outlines = cell_outlines(layout, top)
    print(f"[fill] {outlines.count()} cell outlines kept out with {OUTLINE_MARGIN} um")
    blocked = outlines.merged().sized(microns(layout, OUTLINE_MARGIN))
    for pair in DEVICE_LAYERS:
        index = layout.find_layer(*pair)
        if index is not None:
            blocked += db.Region(top.shapes(index)).sized(microns(layout, OUTLINE_MARGIN))
    for pair in NO_FILL:
        index = layout.find_layer(*pair)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    for box in keepouts:
        blocked.insert(box.to_itype(dbu))
    blocked.merge()

    # Find the free area on tiles of whole pitches, so that no fill cell straddles two
    pitch_x = microns(layout, PITCH_X)
    pitch_y = microns(layout, PITCH_Y)
    parts = free_by_tiles(layout, inner.bbox(), (TILE_PITCHES * pitch_x, TILE_PITCHES * pitch_y), 0.0,
                          {"inner": inner, "blocked": blocked}, "_output(free, (inner & _tile) - blocked)",
                          args.threads)
    print(f"[fill] {len(parts)} tiles in {time.time() - start:.1f} s")

    # Build the fill cell on the kit's filler datatypes
    fill = layout.create_cell(FILL_CELL)
    fill.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*ACTIV_BOX))
    fill.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*GATPOLY_BOX))

    # Place the pattern on one grid from the layout origin
    pitch_box = db.Box(0, 0, pitch_x, pitch_y)
    free_area = 0.0
    for region in parts:
        free_area += region.area() * dbu * dbu
        top.fill_region(region, fill.cell_index(), pitch_box, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                        db.Point(0, 0))

    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill.cell_index())
    if placed == 0:
        fail("no Activ and GatPoly fill placed")
    activ_area = placed * db.DBox(*ACTIV_BOX).area()
    gatpoly_area = placed * db.DBox(*GATPOLY_BOX).area()
    print(f"[fill] free area {free_area / 1e6:.3f} mm2, {placed} fill cells")
    print(f"[fill] Activ fill {activ_area / 1e6:.3f} mm2, GatPoly fill {gatpoly_area / 1e6:.3f} mm2")

    layout.write(args.output)
    print(f"[fill] wrote {args.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
