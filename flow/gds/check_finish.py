#!/usr/bin/env python3
# Finished GDS against its input

import argparse
import collections
import sys

import klayout.db as db

FILLER_LAYERS = [(1, 22), (5, 22), (8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
FRONT_FILL = [(1, 22), (5, 22)]
DIE_AREA = (189, 4)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)

# A cell with any of these is a device, pad or macro, and no Activ or GatPoly fill may come near it
OUTLINE_LAYERS = [(1, 0), (5, 0), (6, 0), (9, 0), (14, 0), (31, 0), (41, 0)]
OUTLINE_MARGIN = 1.5

failures = []


def report(ok, item, detail):
    print(f"[check] {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_outline(path):
    die = None
    keepouts = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] in ("die", "keepout"):
                box = db.DBox(*[float(value) for value in fields[1:]])
                if fields[0] == "die":
                    die = box
                else:
                    keepouts.append(box)
            elif fields:
                print(f"[check] FAIL cannot read '{line.strip()}' in {path}")
                sys.exit(1)
    if die is None:
        print(f"[check] FAIL no die in {path}")
        sys.exit(1)
    return die, keepouts


def only_filler(layout, cell):
    used = [index for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()]
    return bool(used) and all(layout.get_info(index).datatype == 22 for index in used)


def has_layer(layout, cell, pairs):
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None and not cell.bbox_per_layer(index).empty():
            return True
    return False


def region_of(layout, cell, pair, recursive=True):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def instance_keys(cell):
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        steps = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
        keys[(instance.cell.name, str(array.cplx_trans), steps)] += 1
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the outline and both layouts
    die, keepouts = read_outline(args.outline)
    before = db.Layout()
    before.read(args.input)
    after = db.Layout()
    after.read(args.output)
    dbu = after.dbu
    die_box = die.to_itype(dbu)

    # Check for one top cell, the design's own
    tops = after.top_cells()
    name = before.top_cell().name
    report(len(tops) == 1 and tops[0].name == name, "top cell",
           f"{[cell.name for cell in tops]}, expected only {name}")
    top = after.cell(name)
    if top is None:
        sys.exit(1)

    # Compare the streamed die outline with the database's
    outline = region_of(before, before.top_cell(), DIE_AREA, recursive=False).merged()
    report(outline.count() == 1 and outline.bbox() == die.to_itype(before.dbu), "die outline",
           f"{outline.bbox().to_dtype(before.dbu)} in the GDS, {die} in the database")

    # Hold the seal ring boundary to the die outline
    boundary = region_of(after, top, EDGE_SEAL_BOUNDARY).merged()
    report(boundary.count() == 1 and boundary.is_box() and boundary.bbox() == die_box, "seal ring",
           f"EdgeSeal boundary {boundary.bbox().to_dtype(dbu)} ({boundary.count()} polygons), die {die}")

    # Look for fill on every filler layer
    for pair in FILLER_LAYERS:
        count = region_of(after, top, pair).count()
        report(count > 0, f"fill {pair[0]}/{pair[1]}", f"{count} shapes")

    # Keep Activ and GatPoly fill inside the seal ring, clear of keep-outs and cells
    front = db.Region()
    for pair in FRONT_FILL:
        front += region_of(after, top, pair)
    inner = region_of(after, top, EDGE_SEAL).merged().holes()
    outside = front - inner
    report(outside.is_empty(), "fill inside seal ring", f"{outside.count()} shapes outside")
    for box in keepouts:
        inside = front & db.Region(box.to_itype(dbu))
        report(inside.is_empty(), "fill keep-out", f"{inside.count()} shapes in {box}")
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if has_layer(after, cell, OUTLINE_LAYERS) and not has_layer(after, cell, [EDGE_SEAL]):
            outlines.insert(instance.bbox())
    near = front.interacting(outlines.merged().sized(int(round(OUTLINE_MARGIN / dbu)) - 1))
    report(near.is_empty(), "fill clear of cells",
           f"{near.count()} shapes within {OUTLINE_MARGIN} um of {outlines.count()} outlines")

    # Compare instances and top-level shapes with the input, which only seal ring and fill may add to
    kept = instance_keys(before.top_cell())
    found = instance_keys(top)
    missing = kept - found
    added = found - kept
    foreign = [key for key in added
               if not only_filler(after, after.cell(key[0]))
               and not has_layer(after, after.cell(key[0]), [EDGE_SEAL_BOUNDARY])]
    report(not missing, "design instances", f"{sum(missing.values())} missing of {sum(kept.values())}")
    report(not foreign, "added instances", f"{len(foreign)} neither seal ring nor fill, first {foreign[:3]}")
    changed = []
    for index in before.layer_indexes():
        info = before.get_info(index)
        count = before.top_cell().shapes(index).size()
        index_after = after.find_layer(info)
        count_after = top.shapes(index_after).size() if index_after is not None else 0
        if count != count_after:
            changed.append(f"{info.layer}/{info.datatype} {count} to {count_after}")
    report(not changed, "top-level shapes", ", ".join(changed) if changed else "unchanged")

    if failures:
        print(f"[check] FAIL {len(failures)} items: {', '.join(failures)}")
        sys.exit(1)
    print("[check] PASS finished GDS")


if __name__ == "__main__":
    main()
