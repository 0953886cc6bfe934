#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

Usage: spef_drop.py IN.spef NETS.txt OUT.spef

NETS.txt holds one database net name a line. A net whose wires an ECO round
removed must keep its placement estimate, so its *D_NET section is left out.
A listed net that the name map lacks is a new net and is counted, not dropped.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef")
    src, listing, dst = argv[1:]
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
    with open(dst, "w") as fh:
        fh.writelines(out)
    print(f"[spef_drop] {seen} nets in {src}; {dropped} left out; {missing} listed nets not in it (new nets)")


if __name__ == "__main__":
    main(sys.argv)
