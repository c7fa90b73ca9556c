#!/usr/bin/env python3
import argparse

import netlist_sim as sim

NAME = "BIST_NETLIST"


def check():
    parser = argparse.ArgumentParser(description="memory BIST through the ring on the netlists")
    sim.add_design_options(parser)
    parser.add_argument("--fault-macro", type=int, choices=range(15), metavar="0-14",
                        help="hold read data bit 5 of this macro at 0, which must fail")
    args = parser.parse_args()
    sim.use_run_options(args)

    work, sources = sim.switched_design(args, "bist", "bist_tb")
    sim.compile_bench(work, sources, "bist_tb", include_dirs=[sim.BENCHES, work])
    plusargs = [] if args.fault_macro is None else [f"+fault_macro={args.fault_macro}"]
    sim.run_bench(work, NAME, plusargs)


if __name__ == "__main__":
    sim.main(NAME, check)
