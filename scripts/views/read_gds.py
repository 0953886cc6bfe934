# Chip GDS read-back

import sys

import klayout.db as db


def fail(text):
    print(f"[views] FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: read_gds.py GDS TOP LEF")
    path, top_name, lef_path = sys.argv[1:]

    # Read the die size from the abstract
    size = None
    try:
        with open(lef_path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                    break
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    if size is None:
        fail(f"no SIZE in {lef_path}")

    # Load the layout
    print(f"[views] reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"[views] top cells: {' '.join(tops)}")
    if tops != [top_name]:
        fail(f"expected the single top cell {top_name}")
    top = layout.top_cell()

    # List the layers that hold shapes
    used = []
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.append((info.layer, info.datatype))
    used.sort()
    print(f"[views] {len(used)} layers with shapes: {' '.join(f'{layer}/{datatype}' for layer, datatype in used)}")
    if not used:
        fail("the top cell holds no shapes")

    # Check for the seal ring and the fill that make signoff signs
    for pair, name in (((39, 0), "EdgeSeal (seal ring)"), ((1, 22), "Activ fill"), ((5, 22), "GatPoly fill"),
                       ((8, 22), "Metal1 fill"), ((134, 22), "TopMetal2 fill")):
        if pair not in used:
            fail(f"no shapes on {pair[0]}/{pair[1]}, {name}")
        print(f"[views] shapes on {pair[0]}/{pair[1]}, {name}")

    # Check that the layout covers the die
    box = top.dbbox()
    print(f"[views] bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells")
    if box.left > 0.0 or box.bottom > 0.0 or box.right < size[0] or box.top < size[1]:
        fail(f"the bounding box does not cover the die of {size[0]} by {size[1]} um")
    print("[views] PASS GDS read back")


main()
