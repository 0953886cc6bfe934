#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, optionally with their estimates.

Usage: spef_drop.py IN.spef NETS.txt OUT.spef [ESTIMATE.spef]

NETS.txt holds one database net name a line. A net whose wires an ECO round
removed must not keep its extracted wires, so its *D_NET section is left out.
A listed net that the name map lacks is a new net and is counted, not dropped.

The timer drops every parasitic of a corner when it reads that corner's SPEF,
placement estimates too, so a listed net left out of the file would be timed
with no wire at all. With ESTIMATE.spef (written by estimate_parasitics
-spef_file, full names and no name map), the *D_NET section of every listed net
is copied from it into OUT.spef, its resistances and capacitances converted to
the units of IN.spef. A listed net of two or more pins that ESTIMATE.spef
lacks stops the script.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def unit(lines, key, path):
    for line in lines:
        if line.startswith(key):
            parts = line.split()
            if len(parts) != 3 or parts[2] not in UNITS:
                sys.exit(f"spef_drop: unexpected unit line in {path}: {line.strip()}")
            return float(parts[1]) * UNITS[parts[2]]
        if line.startswith("*D_NET"):
            break
    sys.exit(f"spef_drop: no {key} line in {path}")


def estimates(path, wanted, r_factor, c_factor):
    """The *D_NET sections of the wanted nets (unescaped names) in an estimate SPEF, in the target units."""
    with open(path) as fh:
        lines = fh.readlines()
    if any(line.startswith("*NAME_MAP") for line in lines):
        sys.exit(f"spef_drop: {path} has a name map; an estimate written by estimate_parasitics has none")
    r_factor = unit(lines, "*R_UNIT", path) / r_factor
    c_factor = unit(lines, "*C_UNIT", path) / c_factor
    found = {}
    section = None
    name = None
    part = None
    for line in lines:
        if line.startswith("*D_NET"):
            fields = line.split()
            name = unescape(fields[1])
            section = [] if name in wanted else None
            if section is not None:
                section.append(f"*D_NET {fields[1]} {float(fields[2]) * c_factor:g}\n")
            part = None
            continue
        if section is None:
            continue
        stripped = line.strip()
        if stripped.startswith("*"):
            part = stripped.split()[0]
            section.append(line)
            if part == "*END":
                found[name] = section
                section = None
            continue
        fields = stripped.split()
        if part == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * c_factor:g}"
            line = " ".join(fields) + "\n"
        elif part == "*RES" and len(fields) == 4:
            fields[-1] = f"{float(fields[-1]) * r_factor:g}"
            line = " ".join(fields) + "\n"
        elif stripped and part not in ("*CONN",):
            sys.exit(f"spef_drop: unparsed line in {path} under {part}: {stripped}")
        section.append(line)
    if section is not None:
        sys.exit(f"spef_drop: {path} ends inside a *D_NET section")
    return found


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef [ESTIMATE.spef]")
    src, listing, dst = argv[1:4]
    estimate = argv[4] if len(argv) == 5 else None
    with open(listing) as fh:
        wanted = {line.strip() for line in fh if line.strip()}

    with open(src) as fh:
        lines = fh.readlines()

    # Name map: *index name
    index_of = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*PORTS") or line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith("*"):
                index_of[unescape(parts[1].strip())] = parts[0]
    if not index_of:
        sys.exit(f"spef_drop: no name map in {src}")

    # Nets removed by a round and never extracted (new nets) have no entry
    # The SPEF escapes some characters and the database's names escape others, so both sides are compared unescaped.
    drop = {index_of[unescape(name)] for name in wanted if unescape(name) in index_of}
    missing = len(wanted) - len(drop)
    if len({unescape(name) for name in wanted}) != len(wanted):
        sys.exit("spef_drop: two listed names differ only in their escapes")

    out = []
    skipping = False
    dropped = 0
    seen = 0
    for line in lines:
        if line.startswith("*D_NET"):
            seen += 1
            ref = line.split()[1]
            skipping = ref in drop
            if skipping:
                dropped += 1
                continue
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        out.append(line)
    if skipping:
        sys.exit(f"spef_drop: {src} ends inside a *D_NET section")
    if dropped != len(drop):
        sys.exit(f"spef_drop: {len(drop)} listed nets in the name map, but {dropped} *D_NET sections found")
    added = 0
    if estimate is not None:
        names = {unescape(name) for name in wanted}
        found = estimates(estimate, names, unit(lines, "*R_UNIT", src), unit(lines, "*C_UNIT", src))
        # A net of one pin has no wire to estimate; every other listed net must have its section
        lacking = sorted(names - set(found))
        if lacking:
            sys.exit(f"spef_drop: {len(lacking)} listed nets have no estimate in {estimate}, such as {lacking[:3]}")
        for name in sorted(found):
            out.append("\n")
            out.extend(found[name])
            added += 1
    with open(dst, "w") as fh:
        fh.writelines(out)
    print(f"[spef_drop] {seen} nets in {src}; {dropped} left out; {missing} listed nets not in it (new nets); "
          f"{added} estimates added")


if __name__ == "__main__":
    main(sys.argv)
