#!/usr/bin/env python3
# Faulty netlist copies for the netlist simulation tests

import argparse

from chains import trace_chain
from netlist import Failure, Netlist, write_with_edits, fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-cut", "scan-swap", "reset-tie"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=2, help="chain to cut")
    parser.add_argument("--chains", type=int, nargs=2, default=[0, 1], help="chains to swap between")
    parser.add_argument("--output", default="spi_miso", help="output whose flop loses its reset")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)

        if options.fault == "scan-cut":
            # Open the scan input of the flop in the middle of one chain
            members = trace_chain(netlist, options.chain)[0]
            flop = members[len(members) // 2]
            edits = [(flop, "SCD", "")]
            print(f"[fault] chain {options.chain}: SCD of {flop.short_name()} "
                  f"(flop {len(members) // 2} of {len(members)}) left open")

        elif options.fault == "scan-swap":
            # Exchange the scan inputs of two flops at different places in two chains
            first, second = options.chains
            first_members = trace_chain(netlist, first)[0]
            second_members = trace_chain(netlist, second)[0]
            first_flop = first_members[len(first_members) // 3]
            second_flop = second_members[len(second_members) // 2]
            edits = [(first_flop, "SCD", second_flop.pins["SCD"]), (second_flop, "SCD", first_flop.pins["SCD"])]
            print(f"[fault] SCD of {first_flop.short_name()} (chain {first}, flop {len(first_members) // 3}) "
                  f"swapped with {second_flop.short_name()} (chain {second}, flop {len(second_members) // 2})")

        else:
            # Tie off the reset of the flop that drives an output pad
            pad = netlist.find(f"u_pad_{options.output}")
            flop, pin, inversions = netlist.trace_through_buffers(pad.pins.get("c2p", ""))
            if flop is None or "RESET_B" not in flop.pins:
                raise Failure(f"{options.output} is not driven through buffers by a flop with a reset")
            edits = [(flop, "RESET_B", "1'b1")]
            print(f"[fault] RESET_B of {flop.short_name()}, which drives {options.output}, tied high")

        write_with_edits(netlist, edits, options.out)
    except Failure as error:
        fail("fault", str(error))
    print(f"[fault] wrote {options.out}")


if __name__ == "__main__":
    main()
