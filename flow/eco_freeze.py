# Gouda-TRK timing ECO: the database that the ECO's router sees (openroad -python)
#
# Environment: ECO_IN (the ECO's database after global routing), ECO_TOUCHED (nets whose wires the placement rounds
# removed, one a line), ECO_RELEASE (optional: untouched nets to route afresh as well, one a line), ECO_OUT (database
# written for the detailed routing session), ECO_RELEASE_NEAR (optional: the previous round's report of the violations
# that the router could not clear; every held net with a wire within ECO_RELEASE_MARGIN_UM of one is released too, and
# appended to ECO_RELEASE), ECO_CHANGED_CELLS and ECO_RELEASE_PIN_MARGIN_UM (optional: the cells that the placement
# rounds added, resized or moved, one a line; every held net with a wire within the margin of one is released too, and
# appended to ECO_RELEASE).
#
# The detailed router writes every net it loads again, and that rewrite left clock nets open in run eco-1 (294; 89 with
# the trunk rule taken off) and, with only the clock nets held, broke signal nets (trial eco-clk: DRT's connectivity
# check found 8 signal nets apart in its third pass and the router then crashed). Here every net that the ECO neither
# touched nor released becomes a special net whose wires are copied as special wires: wire segments, the router's
# patches and vias, shape for shape. The router takes them as fixed obstacles and loads no wire of its own, so it routes
# the touched and released nets afresh and writes nothing else. A held net that stands in the way of a touched one is
# released in the next routing round (flow/eco_release.py): its wires are removed here, its guides kept, and it is
# routed afresh too. The placed database itself is not changed: flow/eco_splice.py copies the routed nets into it
# afterwards, so the held nets keep their original wires bit for bit.
import os
import sys

import odb

D = odb.dbWireDecoder


def fail(message):
    print(f"[eco_freeze] ERROR {message}")
    sys.exit(1)


def rect_patches(wire, tech_layers_of_via):
    """Patches (RECT) of a wire, as (layer, x1, y1, x2, y2).

    dbWirePathItr leaves them out, and the decoder's getRect has no Python binding, so the four operands are read from
    the wire's data at the RECT's index. They are offsets from the path's current point, on its current layer.
    """
    patches = []
    dec = D()
    dec.begin(wire)
    layer = None
    x = y = None
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = dec.getLayer()
        elif op == D.POINT:
            x, y = dec.getPoint()[:2]
        elif op == D.POINT_EXT:
            x, y = dec.getPoint_ext()[:2]
        elif op in (D.TECH_VIA, D.VIA):
            via = dec.getTechVia() if op == D.TECH_VIA else dec.getVia()
            bottom, top = tech_layers_of_via(via)
            if layer is None:
                fail(f"via {via.getName()} before any path layer")
            if layer.getName() == bottom.getName():
                layer = top
            elif layer.getName() == top.getName():
                layer = bottom
            else:
                fail(f"via {via.getName()} does not touch layer {layer.getName()}")
        elif op == D.RECT:
            idx = dec.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(idx + k) for k in range(4))
            if x is None or layer is None:
                fail("patch before any point")
            patches.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return patches


def violation_boxes(report, margin):
    """Boxes of the router's report ('bbox = (x1, y1) - (x2, y2) on Layer L'), in database units, grown by margin."""
    boxes = []
    with open(report) as fh:
        for line in fh:
            line = line.strip()
            if not line.startswith("bbox"):
                continue
            numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("=", " ").replace("-", " - ").split()
            values = []
            for item in numbers:
                try:
                    values.append(float(item))
                except ValueError:
                    pass
            if len(values) < 4:
                fail(f"unreadable line in {report}: {line}")
            x1, y1, x2, y2 = values[:4]
            boxes.append((int((min(x1, x2) - margin) * 1000), int((min(y1, y2) - margin) * 1000),
                          int((max(x1, x2) + margin) * 1000), int((max(y1, y2) + margin) * 1000)))
    return boxes


def main():
    src = os.environ["ECO_IN"]
    dst = os.environ["ECO_OUT"]
    with open(os.environ["ECO_TOUCHED"]) as fh:
        touched = {line.strip() for line in fh if line.strip()}
    released = set()
    if os.environ.get("ECO_RELEASE"):
        with open(os.environ["ECO_RELEASE"]) as fh:
            released = {line.strip() for line in fh if line.strip()}
    near_boxes = []
    if os.environ.get("ECO_RELEASE_NEAR"):
        near_boxes = violation_boxes(os.environ["ECO_RELEASE_NEAR"], float(os.environ.get("ECO_RELEASE_MARGIN_UM", "2")))
    grid = {}
    step = 20000
    def add_boxes(boxes):
        for box in boxes:
            for gx in range(box[0] // step, box[2] // step + 1):
                for gy in range(box[1] // step, box[3] // step + 1):
                    grid.setdefault((gx, gy), []).append(box)
    add_boxes(near_boxes)

    def near_violation(wire):
        itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        pshape = odb.dbWirePathShape()
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(pshape):
                shape = pshape.shape
                x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for gx in range(x1 // step, x2 // step + 1):
                    for gy in range(y1 // step, y2 // step + 1):
                        for bx1, by1, bx2, by2 in grid.get((gx, gy), ()):
                            if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                                return True
        return False

    if released & touched:
        fail(f"nets both touched and released, such as {sorted(released & touched)[:5]}")

    db = odb.dbDatabase.create()
    odb.read_db(db, src)
    block = db.getChip().getBlock()

    def tech_layers_of_via(via):
        return via.getBottomLayer(), via.getTopLayer()
    # A held net whose wire runs over or beside a pin that moved blocks it: in run full-7's ECO (39 touched nets), three
    # rounds that released only near the markers of the round before ended at 5, 6 and 17 Metal2 spacing and short
    # markers. Releasing beside every cell with a pin on a touched net (109 cells, 1,349 nets) was too much: the first
    # round ended at 217. So only the cells that the ECO changed count.
    pin_boxes = []
    pin_margin = float(os.environ.get("ECO_RELEASE_PIN_MARGIN_UM", "0"))
    if pin_margin > 0:
        if not os.environ.get("ECO_CHANGED_CELLS"):
            fail("ECO_RELEASE_PIN_MARGIN_UM is set without ECO_CHANGED_CELLS")
        grow = int(pin_margin * 1000)
        with open(os.environ["ECO_CHANGED_CELLS"]) as fh:
            names = [line.strip() for line in fh if line.strip()]
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                fail(f"changed cell {name} is not in the database")
            box = inst.getBBox()
            pin_boxes.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
        add_boxes(pin_boxes)

    held = segments = vias = patches_total = freed = 0
    unrouted = []
    unguided = []
    pins = []
    near = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        wire = net.getWire()
        if name in touched:
            if wire is not None:
                fail(f"touched net {name} still has wires")
            # Without guides the detailed router leaves a net unrouted without a message (runs eco-2 and eco-3)
            if len(net.getITerms()) + len(net.getBTerms()) > 1 and not list(net.getGuides()):
                unguided.append(name)
            continue
        if name in released:
            # Routed afresh within its guides
            if wire is not None:
                odb.dbWire_destroy(wire)
            freed += 1
            continue
        if wire is None:
            # A net of one pin, or of pins that abut, has no wire
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(name)
            continue
        if grid and near_violation(wire):
            # Released by place: near a violation of the previous round, or beside a pin of a touched net
            odb.dbWire_destroy(wire)
            near.append(name)
            freed += 1
            continue
        # The detailed router reads the guides of every net and stops on a held net's (DRT-0218)
        net.clearGuides()
        net.clearTracks()
        patches = rect_patches(wire, tech_layers_of_via)
        swire = odb.dbSWire_create(net, "ROUTED")
        itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        pshape = odb.dbWirePathShape()
        itr.begin(wire)
        while itr.getNextPath(path):
            while itr.getNextShape(pshape):
                shape = pshape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    point = pshape.point
                    odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
                    vias += 1
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
                    segments += 1
        for layer, x1, y1, x2, y2 in patches:
            odb.dbSBox_create(swire, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), "NONE")
        patches_total += len(patches)
        odb.dbWire_destroy(wire)
        net.setSpecial()
        # The held net keeps no cell pins here: with pins on special nets, the router crashed while writing its access
        # points back (signal 11 in io::Writer::updateDbAccessPoints, trial eco-2a). The pins become unconnected pins,
        # which the router keeps clear like any other; their nets are listed for flow/eco_release.py.
        for iterm in list(net.getITerms()):
            pins.append(f"{iterm.getInst().getName()} {iterm.getMTerm().getName()} {name}")
            iterm.disconnect()
        held += 1

    if unguided:
        fail(f"{len(unguided)} touched nets of several pins have no global routing guides, such as {unguided[:5]}")
    if unrouted:
        fail(f"{len(unrouted)} untouched nets of several pins have no wires, such as {unrouted[:5]}")
    missing = [name for name in touched | released if block.findNet(name) is None]
    if missing:
        fail(f"{len(missing)} touched nets are not in the database, such as {missing[:5]}")
    print(f"[eco_freeze] {held} nets held as special wires: {segments} segments, {vias} vias, {patches_total} patches; {len(touched)} touched and {freed} released nets to route")
    if near:
        with open(os.environ["ECO_RELEASE"], "a") as fh:
            fh.write("\n".join(near) + "\n")
        print(f"[eco_freeze] {len(near)} held nets released by place, near {len(near_boxes)} violations and {len(pin_boxes)} changed cells")
    with open(dst + ".pins", "w") as fh:
        fh.write("\n".join(pins) + "\n")
    odb.write_db(db, dst)


main()
