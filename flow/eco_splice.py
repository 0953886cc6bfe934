# Gouda-TRK timing ECO: copy the routed nets into the placed database (openroad -python)
#
# Environment: ECO_PLACED (placed database, held nets with their original wires, touched nets without),
# ECO_ROUTED (flow/eco_route.tcl's result), ECO_TOUCHED (the nets that were routed), ECO_OUT.
#
# The routing session held the untouched clock nets as special nets and routed the signal nets, the touched ones anew and
# the others as the router left them. Every signal net's wire is therefore decoded from the routed database and encoded
# again in the placed one, in place of its old wire, operation for operation: paths, junctions, points, vias, patches,
# rules and pin references, with layers, vias, rules, cells and pins looked up by name. The held clock nets keep the
# placed database's wires. Antenna diodes that the routing session added are created in the placed database first, at
# the same place and on the same net. Anything that can't be mapped stops the script.
import os
import sys

import odb

D = odb.dbWireDecoder


def fail(message):
    print(f"[eco_splice] ERROR {message}")
    sys.exit(1)


def main():
    with open(os.environ["ECO_TOUCHED"]) as fh:
        touched = [line.strip() for line in fh if line.strip()]

    dba = odb.dbDatabase.create()
    odb.read_db(dba, os.environ["ECO_PLACED"])
    dbb = odb.dbDatabase.create()
    odb.read_db(dbb, os.environ["ECO_ROUTED"])
    a = dba.getChip().getBlock()
    b = dbb.getChip().getBlock()
    tech_a = dba.getTech()

    # Cells that the routing session added: antenna diodes only
    added = 0
    for inst in b.getInsts():
        if a.findInst(inst.getName()) is not None:
            continue
        master_name = inst.getMaster().getName()
        if "antenna" not in master_name:
            fail(f"routing session added {inst.getName()} of {master_name}, which is no antenna diode")
        master = dba.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        new = odb.dbInst_create(a, master, inst.getName())
        new.setOrient(inst.getOrient())
        x, y = inst.getLocation()
        new.setLocation(x, y)
        new.setPlacementStatus(inst.getPlacementStatus())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            net_a = a.findNet(net.getName())
            if net_a is None:
                fail(f"net {net.getName()} of {inst.getName()} is not in the placed database")
            new.findITerm(iterm.getMTerm().getName()).connect(net_a)
        added += 1
    for inst in a.getInsts():
        if b.findInst(inst.getName()) is None:
            fail(f"cell {inst.getName()} is missing from the routed database")

    def layer_of(layer):
        mapped = tech_a.findLayer(layer.getName())
        if mapped is None:
            fail(f"no layer {layer.getName()}")
        return mapped

    def tech_via_of(via):
        mapped = tech_a.findVia(via.getName())
        if mapped is None:
            fail(f"no technology via {via.getName()}")
        return mapped

    def block_via_of(via):
        mapped = a.findVia(via.getName())
        if mapped is None:
            fail(f"no block via {via.getName()} in the placed database")
        return mapped

    def rule_of(rule):
        # A path's rule is the per-layer part of a non-default rule
        if rule is None:
            return None
        ndr = rule.getNonDefaultRule()
        if ndr is None:
            fail("a layer rule without its non-default rule")
        mapped = a.findNonDefaultRule(ndr.getName()) or tech_a.findNonDefaultRule(ndr.getName())
        if mapped is None:
            fail(f"no non-default rule {ndr.getName()}")
        layer_rule = mapped.getLayerRule(layer_of(rule.getLayer()))
        if layer_rule is None:
            fail(f"non-default rule {ndr.getName()} has no rule on {rule.getLayer().getName()}")
        return layer_rule

    def iterm_of(iterm):
        inst = a.findInst(iterm.getInst().getName())
        if inst is None:
            fail(f"no cell {iterm.getInst().getName()}")
        return inst.findITerm(iterm.getMTerm().getName())

    touched_set = set(touched)
    for name in touched:
        net_b = b.findNet(name)
        if net_b is None or a.findNet(name) is None:
            fail(f"touched net {name} is missing from a database")
        if net_b.isSpecial():
            fail(f"touched net {name} was held in the routing session")
        if a.findNet(name).getWire() is not None:
            fail(f"touched net {name} already has wires in the placed database")

    copied = ops_total = held = 0
    for net_b in b.getNets():
        if net_b.getSigType() in ("POWER", "GROUND"):
            continue
        name = net_b.getName()
        net_a = a.findNet(name)
        if net_a is None:
            fail(f"net {name} is missing from the placed database")
        if net_a.isSpecial():
            # Special already in the placed database (the clock ports' pad nets): not the router's
            continue
        if net_b.isSpecial():
            # A held net: its wires in the placed database stay
            pins = len(net_a.getITerms()) + len(net_a.getBTerms())
            if net_a.getWire() is None and pins > 1:
                fail(f"held net {name} has no wires in the placed database")
            held += 1
            continue
        wire_b = net_b.getWire()
        if wire_b is None:
            pins = len(net_b.getITerms()) + len(net_b.getBTerms())
            if pins > 1:
                fail(f"{'touched' if name in touched_set else 'untouched'} net {name} of {pins} pins was not routed")
            if net_a.getWire() is not None:
                odb.dbWire_destroy(net_a.getWire())
            continue
        if net_a.getWire() is not None:
            odb.dbWire_destroy(net_a.getWire())
        wire_a = odb.dbWire_create(net_a)
        enc = odb.dbWireEncoder()
        enc.begin(wire_a)
        dec = D()
        dec.begin(wire_b)
        ids = {}
        pending = None  # a path waits for a RULE that may follow it

        def open_path(kind, args, rule):
            if kind == D.PATH:
                layer, wtype = args
                if rule is None:
                    enc.newPath(layer, wtype)
                else:
                    enc.newPath(layer, wtype, rule)
            elif kind == D.JUNCTION:
                jid, wtype = args
                if rule is None:
                    enc.newPath(jid, wtype)
                else:
                    enc.newPath(jid, wtype, rule)
            elif kind == D.SHORT:
                jid, layer, wtype = args
                if rule is None:
                    enc.newPathShort(jid, layer, wtype)
                else:
                    enc.newPathShort(jid, layer, wtype, rule)
            else:
                jid, layer, wtype = args
                if rule is None:
                    enc.newPathVirtualWire(jid, layer, wtype)
                else:
                    enc.newPathVirtualWire(jid, layer, wtype, rule)

        while True:
            op = dec.next()
            ops_total += 1
            if pending is not None:
                kind, args = pending
                pending = None
                if op == D.RULE:
                    open_path(kind, args, rule_of(dec.getRule()))
                    continue
                open_path(kind, args, None)
            if op == D.END_DECODE:
                break
            if op == D.PATH:
                pending = (op, (layer_of(dec.getLayer()), dec.getWireType()))
            elif op == D.JUNCTION:
                src = dec.getJunctionValue()
                if src not in ids:
                    fail(f"net {name}: junction at unknown shape {src}")
                pending = (op, (ids[src], dec.getWireType()))
            elif op in (D.SHORT, D.VWIRE):
                src = dec.getJunctionValue()
                if src not in ids:
                    fail(f"net {name}: short or virtual wire at unknown shape {src}")
                pending = (op, (ids[src], layer_of(dec.getLayer()), dec.getWireType()))
            elif op == D.POINT:
                x, y = dec.getPoint()[:2]
                ids[dec.getJunctionId()] = enc.addPoint(x, y)
            elif op == D.POINT_EXT:
                x, y, ext = dec.getPoint_ext()[:3]
                ids[dec.getJunctionId()] = enc.addPoint(x, y, ext)
            elif op == D.TECH_VIA:
                ids[dec.getJunctionId()] = enc.addTechVia(tech_via_of(dec.getTechVia()))
            elif op == D.VIA:
                ids[dec.getJunctionId()] = enc.addVia(block_via_of(dec.getVia()))
            elif op == D.RECT:
                idx = dec.getJunctionId()
                enc.addRect(*(wire_b.getData(idx + k) for k in range(4)))
            elif op == D.ITERM:
                enc.addITerm(iterm_of(dec.getITerm()))
            elif op == D.BTERM:
                bterm = a.findBTerm(dec.getBTerm().getName())
                if bterm is None:
                    fail(f"no port {dec.getBTerm().getName()}")
                enc.addBTerm(bterm)
            elif op == D.RULE:
                fail(f"net {name}: rule without a path")
            else:
                fail(f"net {name}: operation {op} not handled")
        enc.end()
        if wire_a.length() != wire_b.length():
            fail(f"net {name}: wire length {wire_a.length()} after the copy, {wire_b.length()} before")
        copied += 1

    print(f"[eco_splice] {copied} signal nets copied ({ops_total} wire operations), {len(touched)} of them touched; {held} held clock nets kept; {added} antenna diodes added")
    odb.write_db(dba, os.environ["ECO_OUT"])


main()
