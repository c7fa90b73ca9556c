#!/usr/bin/env python3
import argparse

import netlist_sim as sim

NAME = "FOUR_STATE"


def check():
    parser = argparse.ArgumentParser(description="four-state simulation of the top after both resets")
    parser.add_argument("--netlist", action="store_true", help="simulate the gate netlists instead of the RTL")
    parser.add_argument("--stage", choices=sorted(sim.STAGES), default="final")
    parser.add_argument("--top-netlist", help="netlist of scrubwren, with the partition as an instance")
    parser.add_argument("--channel-netlist", help="netlist of the channel partition")
    parser.add_argument("--q-delay", type=float, default=0.1, help="flop output delay in ns for the kit models")
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--fault", choices=["ring_reset"], help="leave ring_rst_n out, which must fail")
    sim.add_run_options(parser)
    args = parser.parse_args()
    sim.use_run_options(args)

    if args.netlist:
        top = sim.netlist("scrubwren", args.stage, args.top_netlist)
        channel = sim.netlist("channel", args.stage, args.channel_netlist)
        work = sim.folder(sim.run_name("four_state", args.stage, args.top_netlist or args.channel_netlist))
        design = [top, channel]
        print(f"netlists: {top} and {channel}")
    else:
        work = sim.folder("four_state_rtl")
        design = sim.rtl_sources(work)
        print("design: RTL of design.json")

    sources = sim.cell_models(work, args.q_delay) + sim.sram_models() + design
    sources.append(sim.require(sim.BENCHES / "four_state_tb.sv", "bench"))
    sim.compile_bench(work, sources, "four_state_tb", include_dirs=[sim.BENCHES])

    plusargs = [f"+cycles={args.cycles}"]
    if args.fault:
        plusargs.append(f"+fault={args.fault}")
    sim.run_bench(work, NAME, plusargs)


if __name__ == "__main__":
    sim.main(NAME, check)
