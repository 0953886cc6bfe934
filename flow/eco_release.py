#!/usr/bin/env python3
"""Held nets that stand in the way of the ECO's routed nets, for the next routing round.

Usage: eco_release.py DRC_REPORT TOUCHED RELEASE PINS

Reads the detailed router's report of the violations it could not clear (violation type, 'srcs: net:NAME ...',
bbox). Every net named there that is neither touched nor already released was held as a fixed obstacle; so was the
net of a cell pin named there that PINS (written by flow/eco_freeze.py: cell, pin, net) lists as a held net's. It is
appended to RELEASE, so that the next round routes it afresh (flow/eco_freeze.py). Exit status: 0 when the report
has no violation, 10 when nets were added, 20 when violations remain but involve no held net (another round would
not change anything). A report that cannot be read, or a violation without sources, is an error (1).
"""
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: eco_release.py DRC_REPORT TOUCHED RELEASE PINS")
    report, touched_path, release_path, pins_path = argv[1:]
    pin_net = {}
    inst_nets = {}
    with open(pins_path) as fh:
        for line in fh:
            parts = line.split()
            if len(parts) == 3:
                pin_net[f"{parts[0]}/{parts[1]}"] = parts[2]
                inst_nets.setdefault(parts[0], set()).add(parts[2])
    with open(touched_path) as fh:
        touched = {line.strip() for line in fh if line.strip()}
    try:
        with open(release_path) as fh:
            released = [line.strip() for line in fh if line.strip()]
    except FileNotFoundError:
        released = []
    violations = 0
    named = set()
    with open(report) as fh:
        lines = fh.read().splitlines()
    for i, line in enumerate(lines):
        if line.startswith("violation type:"):
            violations += 1
            srcs = lines[i + 1].strip() if i + 1 < len(lines) else ""
            if not srcs.startswith("srcs:"):
                print(f"[eco_release] ERROR violation without sources at line {i + 1} of {report}")
                sys.exit(1)
            for item in srcs[len("srcs:"):].split():
                kind, _, name = item.partition(":")
                # Names stand as the database spells them, escapes included
                if kind == "net" and name:
                    named.add(name)
                elif kind in ("iterm", "pin") and name in pin_net:
                    named.add(pin_net[name])
                elif kind == "inst" and name in inst_nets:
                    named.update(inst_nets[name])
    supplies = {"VDD", "VSS", "VDDARRAY", "VDD!", "VSS!", "VDDARRAY!"}
    new = sorted(named - touched - set(released) - supplies)
    if violations == 0:
        print(f"[eco_release] {report}: no violation")
        return 0
    if not new:
        print(f"[eco_release] {report}: {violations} violations, none with a held net")
        return 20
    with open(release_path, "a") as fh:
        fh.write("\n".join(new) + "\n")
    print(f"[eco_release] {report}: {violations} violations; {len(new)} held nets released for the next round "
          f"({len(released) + len(new)} in all)")
    return 10


if __name__ == "__main__":
    sys.exit(main(sys.argv))
