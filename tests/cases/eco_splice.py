# Cases for the timing ECO's freeze and splice scripts (openroad -python)
#
#   CASE=make    DB=routed.odb OUT=dir : removes the wires of 300 nets chosen with a fixed seed, plus a clock trunk net
#                                        with its non-default rule and a pad net; writes dir/placed.odb, dir/touched.txt,
#                                        and the faulty inputs dir/routed_bad.odb (one listed net left without wires) and
#                                        dir/touched_bad.txt (one listed net that still has wires in placed.odb)
#   CASE=compare DB=routed.odb OUT=dir : every listed net of dir/spliced.odb must decode, operation for operation, to the
#                                        same wire as in the routed database
import os
import random
import sys

import odb

D = odb.dbWireDecoder


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def decode(wire):
    dec = D()
    dec.begin(wire)
    out = []
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return out
        item = [op]
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            item += [dec.getLayer().getName(), dec.getWireType()]
        elif op == D.POINT:
            item.append(tuple(dec.getPoint()))
        elif op == D.POINT_EXT:
            item.append(tuple(dec.getPoint_ext()))
        elif op == D.TECH_VIA:
            item.append(dec.getTechVia().getName())
        elif op == D.VIA:
            item.append(dec.getVia().getName())
        elif op == D.RULE:
            rule = dec.getRule()
            item.append((rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        elif op == D.ITERM:
            iterm = dec.getITerm()
            item.append(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
        elif op == D.BTERM:
            item.append(dec.getBTerm().getName())
        elif op == D.RECT:
            idx = dec.getJunctionId()
            item.append(tuple(wire.getData(idx + k) for k in range(4)))
        out.append(tuple(item))


def make(db_path, out):
    os.makedirs(out, exist_ok=True)
    db = load(db_path)
    block = db.getChip().getBlock()
    routed = [n for n in block.getNets() if n.getWire() is not None and not n.isSpecial()]
    random.seed(20261220)
    chosen = random.sample(routed, 300)
    # A clock trunk with its rule and patches, and a pad net
    trunk = [n for n in routed if n.getName().startswith("clknet_") and n.getNonDefaultRule() is not None]
    pads = [n for n in routed if n.getName() == "rst_n_pad"]
    if not trunk or not pads:
        sys.exit("eco_splice case: no clock trunk with a rule, or no rst_n_pad, in the routed database")
    chosen += [trunk[0], pads[0]]
    names = sorted({n.getName() for n in chosen})
    for name in names:
        odb.dbWire_destroy(block.findNet(name).getWire())
    with open(os.path.join(out, "touched.txt"), "w") as fh:
        fh.write("\n".join(names) + "\n")
    # One routed net that was not removed, listed as touched
    spare = next(n for n in routed if n.getName() not in names)
    with open(os.path.join(out, "touched_bad.txt"), "w") as fh:
        fh.write("\n".join(names + [spare.getName()]) + "\n")
    odb.write_db(db, os.path.join(out, "placed.odb"))

    bad = load(db_path)
    bad_block = bad.getChip().getBlock()
    odb.dbWire_destroy(bad_block.findNet(trunk[0].getName()).getWire())
    odb.write_db(bad, os.path.join(out, "routed_bad.odb"))
    print(f"[case] {len(names)} nets without wires, among them {trunk[0].getName()} and rst_n_pad")


def compare(db_path, out):
    a = load(os.path.join(out, "spliced.odb")).getChip().getBlock()
    b = load(db_path).getChip().getBlock()
    with open(os.path.join(out, "touched.txt")) as fh:
        names = [line.strip() for line in fh if line.strip()]
    differ = 0
    for name in names:
        wa = a.findNet(name).getWire()
        wb = b.findNet(name).getWire()
        if wa is None or decode(wa) != decode(wb):
            differ += 1
            print(f"[case] FAIL {name}: the spliced wire differs from the routed one")
    if differ:
        sys.exit(1)
    print(f"[case] PASS: {len(names)} spliced wires equal the routed ones, operation for operation")


case = os.environ["CASE"]
if case == "make":
    make(os.environ["DB"], os.environ["OUT"])
elif case == "compare":
    compare(os.environ["DB"], os.environ["OUT"])
else:
    sys.exit(f"unknown CASE {case}")
