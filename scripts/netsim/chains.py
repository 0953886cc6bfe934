#!/usr/bin/env python3
# Scan chain tracer

import argparse
import sys

from netlist import (Failure, LOCKUP_MASTERS, Netlist, PLAIN_FLOP_MASTERS, SCAN_FLOP_MASTERS,
                     BUFFER_MASTERS, INVERTER_MASTERS, fail)

CHAINS = 6


def trace_chain(netlist, chain):
    """Walk from scan_out[chain] back to its scan input; return the flops in shift order."""
    members = []
    lockups = 0
    buffers = 0
    inversions = 0
    seen = set()
    net = netlist.find(f"u_pad_scan_out_{chain}").pins.get("c2p")
    while True:
        if not net:
            raise Failure(f"chain {chain}: open scan connection after {len(members)} flops from scan_out")
        if net in seen:
            raise Failure(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net not in netlist.driver:
            raise Failure(f"chain {chain}: net {net} has no driver, {len(members)} flops from scan_out")
        instance, pin = netlist.driver[net]
        name = instance.short_name()

        if instance.master.startswith("sg13g2_IOPadIn"):
            if name != f"u_pad_scan_in_{chain}":
                raise Failure(f"chain {chain}: starts at pad {name}, not u_pad_scan_in_{chain}")
            break
        if SCAN_FLOP_MASTERS.match(instance.master):
            members.append(instance)
            if pin == "Q_N":
                inversions += 1
            net = instance.pins.get("SCD")
        elif LOCKUP_MASTERS.match(instance.master):
            lockups += 1
            net = instance.pins.get("D")
        elif BUFFER_MASTERS.match(instance.master):
            buffers += 1
            net = instance.pins.get("A")
        elif INVERTER_MASTERS.match(instance.master):
            inversions += 1
            net = instance.pins.get("A")
        else:
            raise Failure(f"chain {chain}: scan path driven by {instance.master} {name}")

    members.reverse()
    return members, lockups, buffers, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args-out", required=True, help="simulator plusargs with the chain lengths")
    parser.add_argument("--list-out", help="chain members in shift order")
    options = parser.parse_args()

    print(f"[scan] reading {options.netlist}")
    try:
        netlist = Netlist(options.netlist)
        scan_flops = {name for name, inst in netlist.instances.items() if SCAN_FLOP_MASTERS.match(inst.master)}
        plain_flops = sorted(name for name, inst in netlist.instances.items() if PLAIN_FLOP_MASTERS.match(inst.master))
        print(f"[scan] {len(netlist.instances)} instances, {len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
        if plain_flops:
            raise Failure(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")

        # Check the scan enable pad
        if not netlist.find("u_pad_scan_en").pins.get("p2c"):
            raise Failure("scan_en pad drives nothing")

        chains = []
        owner = {}
        for chain in range(CHAINS):
            members, lockups, buffers, inversions = trace_chain(netlist, chain)
            if not members:
                raise Failure(f"chain {chain}: scan_in[{chain}] drives scan_out[{chain}] with no flop between")

            # Check that each member shifts on scan_en
            for flop in members:
                source, _, flips = netlist.trace_through_buffers(flop.pins.get("SCE", ""))
                if source is None or source.short_name() != "u_pad_scan_en" or flips % 2:
                    raise Failure(f"chain {chain}: SCE of {flop.short_name()} is not scan_en")
                if flop.short_name() in owner:
                    raise Failure(f"{flop.short_name()} is in chains {owner[flop.short_name()]} and {chain}")
                owner[flop.short_name()] = chain

            if inversions % 2:
                print(f"[scan] chain {chain}: {inversions} inversions on the scan path")
            print(f"[scan] chain {chain}: {len(members)} flops, {lockups} lockup latches, {buffers} buffers, "
                  f"first {members[0].short_name()}, last {members[-1].short_name()}")
            chains.append(members)

        missing = sorted(scan_flops - set(owner))
        if missing:
            raise Failure(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    except Failure as error:
        fail("scan_trace", str(error))

    lengths = [len(members) for members in chains]
    with open(options.args_out, "w") as handle:
        handle.write(" ".join(f"+length{index}={length}" for index, length in enumerate(lengths)) + "\n")
    if options.list_out:
        with open(options.list_out, "w") as handle:
            for index, members in enumerate(chains):
                for position, flop in enumerate(members):
                    handle.write(f"{index} {position} {flop.short_name()}\n")
    print(f"[scan] traced {len(chains)} chains, lengths {' '.join(map(str, lengths))}, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
