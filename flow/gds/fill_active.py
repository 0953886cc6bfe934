#!/usr/bin/env python3
# Activ and GatPoly fill

import argparse
import sys
import threading
import time

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = [(39, 0), (39, 4)]
NO_FILL = [(1, 23), (5, 23)]

# Metal and cut layers, which vias and metal fill cells are made of
ROUTING_LAYERS = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

# Layers that the fill rules space from, when drawn in the top cell itself
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Fill pattern in um: an Activ box with a GatPoly bar across it, on a 5.8 x 5.4 pitch
# The bar is wide because GatPoly is the scarce layer here (GFil.g, 15%), and the pads carry almost none.
PITCH_X = 5.8
PITCH_Y = 5.4
ACTIV_BOX = (0.9, 0.5, 4.9, 4.9)
GATPOLY_BOX = (0.45, 1.0, 5.35, 4.4)

# The margin to cell outlines is the largest fill spacing rule (AFil.i, 1.5 um), and the seal ring gets Seal.b's 4.9 um
OUTLINE_MARGIN = 1.5
SEAL_MARGIN = 4.9

TILE_PITCHES = 40
FILL_CELL = "ActGatP_FILL_CELL"


def fail(message):
    print(f"[fill] FAIL {message}")
    sys.exit(1)


def read_outline(path):
    die = None
    keepouts = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or fields[0] not in ("die", "keepout"):
                fail(f"cannot read '{line.strip()}' in {path}")
            box = db.DBox(*[float(value) for value in fields[1:]])
            if fields[0] == "die":
                die = box
            else:
                keepouts.append(box)
    if die is None:
        fail(f"no die in {path}")
    return die, keepouts


class TileCollector(db.TileOutputReceiver):
    def __init__(self):
        self.parts = []
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, obj, dbu, clip):
        with self.lock:
            self.parts.append((ix, iy, obj.dup()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Read the layout and the keep-outs
    layout = db.Layout()
    layout.read(args.input)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.input} has {len(tops)} top cells")
    top = tops[0]
    if layout.cell(FILL_CELL) is not None:
        fail(f"{args.input} already holds {FILL_CELL}")
    _, keepouts = read_outline(args.outline)
    print(f"[fill] read {args.input} ({top.name}) in {time.time() - start:.1f} s")

    def microns(value):
        return int(round(value / dbu))

    # Find the inside of the seal ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL[0]))).merged()
    inner = seal.holes().sized(-microns(SEAL_MARGIN))
    if inner.is_empty():
        fail("no closed seal ring (EdgeSeal 39/0) to fill inside")

    # Collect cell outlines, leaving out vias, metal fill and the seal ring
    checked_layers = [index for index in layout.layer_indexes()
                      if layout.get_info(index).layer not in ROUTING_LAYERS]
    seal_layers = [layout.find_layer(*pair) for pair in EDGE_SEAL]
    seal_layers = [index for index in seal_layers if index is not None]
    kinds = {}
    outlines = db.Region()
    counted = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in kinds:
            if any(not cell.bbox_per_layer(index).empty() for index in seal_layers):
                kinds[cell.cell_index()] = False
            else:
                kinds[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in checked_layers)
        if kinds[cell.cell_index()]:
            outlines.insert(instance.bbox())
            counted += 1
    blocked = outlines.merged().sized(microns(OUTLINE_MARGIN))
    print(f"[fill] {counted} cell outlines kept out with {OUTLINE_MARGIN} um")

    # Add top-level device shapes, no-fill marks and the keep-outs
    for pair in DEVICE_LAYERS:
        index = layout.find_layer(*pair)
        if index is not None:
            blocked += db.Region(top.shapes(index)).sized(microns(OUTLINE_MARGIN))
    for pair in NO_FILL:
        index = layout.find_layer(*pair)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    for box in keepouts:
        blocked.insert(box.to_itype(dbu))
    blocked.merge()

    # Find the free area tile by tile, with tiles on the fill pitch so that no fill cell straddles two
    frame = inner.bbox()
    pitch_x = microns(PITCH_X)
    pitch_y = microns(PITCH_Y)
    collector = TileCollector()
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.frame = frame.to_dtype(dbu)
    processor.tile_size(TILE_PITCHES * pitch_x * dbu, TILE_PITCHES * pitch_y * dbu)
    processor.tile_origin((frame.left // pitch_x) * pitch_x * dbu, (frame.bottom // pitch_y) * pitch_y * dbu)
    processor.input("inner", inner)
    processor.input("blocked", blocked)
    processor.output("free", collector)
    processor.queue("_output(free, (inner & _tile) - blocked)")
    processor.execute("Activ and GatPoly fill area")
    print(f"[fill] {len(collector.parts)} tiles in {time.time() - start:.1f} s")

    # Build the fill cell on the kit's filler datatypes
    fill = layout.create_cell(FILL_CELL)
    fill.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*ACTIV_BOX))
    fill.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*GATPOLY_BOX))

    # Place the pattern on one grid from the layout origin
    pitch_box = db.Box(0, 0, pitch_x, pitch_y)
    row_step = db.Vector(pitch_x, 0)
    column_step = db.Vector(0, pitch_y)
    free_area = 0.0
    for _, _, region in sorted(collector.parts, key=lambda part: (part[1], part[0])):
        free_area += region.area() * dbu * dbu
        top.fill_region(region, fill.cell_index(), pitch_box, row_step, column_step, db.Point(0, 0))

    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == fill.cell_index())
    if placed == 0:
        fail("no fill cell placed")
    activ_area = placed * db.DBox(*ACTIV_BOX).area()
    gatpoly_area = placed * db.DBox(*GATPOLY_BOX).area()
    print(f"[fill] free area {free_area / 1e6:.3f} mm2, {placed} fill cells")
    print(f"[fill] Activ fill {activ_area / 1e6:.3f} mm2, GatPoly fill {gatpoly_area / 1e6:.3f} mm2")

    layout.write(args.output)
    print(f"[fill] wrote {args.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
