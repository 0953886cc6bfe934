# Shared parts of the fill scripts

import sys
import threading

import klayout.db as db

EDGE_SEAL = [(39, 0), (39, 4)]

# Metal and cut layers, which vias and metal fill cells are made of
ROUTING_LAYERS = {8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

# Fill keeps Seal.b's 4.9 um from the seal ring
SEAL_MARGIN = 4.9


def fail(message):
    print(f"[fill] FAIL {message}")
    sys.exit(1)


def microns(layout, value):
    return int(round(value / layout.dbu))


def read_layout(path, new_cells):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    for name in new_cells:
        if layout.cell(name) is not None:
            fail(f"{path} already holds {name}")
    return layout, tops[0]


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


def seal_interior(layout, top):
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL[0]))).merged()
    inner = seal.holes().sized(-microns(layout, SEAL_MARGIN))
    if inner.is_empty():
        fail("no closed seal ring (EdgeSeal 39/0) to fill inside")
    return inner


def cell_outlines(layout, top, minimum_height=0.0):
    """Boxes of the top cell's instances that hold more than metal, without the seal ring."""
    checked = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in ROUTING_LAYERS]
    seal = [index for index in (layout.find_layer(*pair) for pair in EDGE_SEAL) if index is not None]
    kinds = {}
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        index = cell.cell_index()
        if index not in kinds:
            is_seal = any(not cell.bbox_per_layer(layer).empty() for layer in seal)
            has_devices = any(not cell.bbox_per_layer(layer).empty() for layer in checked)
            kinds[index] = has_devices and not is_seal and cell.dbbox().height() > minimum_height
        if kinds[index]:
            outlines.insert(instance.bbox())
    return outlines


class TileCollector(db.TileOutputReceiver):
    def __init__(self):
        self.parts = []
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, obj, dbu, clip):
        with self.lock:
            self.parts.append((iy, ix, obj.dup()))


def free_by_tiles(layout, frame, tile, border, inputs, script, threads):
    """Run script on tiles of tile = (width, height) in dbu from frame's lower left; it must _output(free, ...)."""
    dbu = layout.dbu
    collector = TileCollector()
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = frame.to_dtype(dbu)
    # Set the tile count too, since from a given origin the processor counts tiles as if it started at the frame
    left = (frame.left // tile[0]) * tile[0]
    bottom = (frame.bottom // tile[1]) * tile[1]
    processor.tile_size(tile[0] * dbu, tile[1] * dbu)
    processor.tile_origin(left * dbu, bottom * dbu)
    processor.tiles(-(-(frame.right - left) // tile[0]), -(-(frame.top - bottom) // tile[1]))
    processor.tile_border(border, border)
    for name, source in inputs.items():
        if isinstance(source, db.Region):
            processor.input(name, source)
        else:
            processor.input(name, layout, source[0], source[1])
    processor.output("free", collector)
    processor.queue(script)
    processor.execute("fill area")
    return [region for _, _, region in sorted(collector.parts, key=lambda part: (part[0], part[1]))]
