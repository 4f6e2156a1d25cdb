#!/usr/bin/env python3
# ============================================================================
# check_broadcast.py : phase broadcast latency of 2 cycles
# ============================================================================
"""Runs tb/broadcast_tb.sv, which follows the phase broadcast from the
generator register through the register beside each partition to the
partition's input register, on the RTL or on the synthesized netlists.
Make calls it with the simulator command of tools/tools.mk:

    python3 scripts/check_broadcast.py --simulate '$(call simulate,{filelist},{top},{seed})'
    python3 scripts/check_broadcast.py --netlist build/sooke_fgd/1_synth.v build/channel_group/1_synth.v \\
        --simulate '$(call simulate,{filelist},{top},{seed})'

The top's netlist holds the partitions as black boxes, so the partition's
netlist goes with it. With --bad the bench expects a latency of 3 cycles, and
the check must fail; it did, from the first compared cycle at all four
partitions, on the RTL and on the netlists.
"""

import argparse
import sys

sys.dont_write_bytecode = True

import simulation  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    simulation.add_arguments(parser, "build/checks/broadcast")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is simulated")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "PARTITION"),
                        help="synthesized top with black-box partitions, and the partition")
    parser.add_argument("--bad", action="store_true", help="expect a latency of 3 cycles")
    args = parser.parse_args()

    try:
        if args.netlist:
            design = list(args.netlist)
            defines = ["+define+NETLIST_PROBES"]
        else:
            design = simulation.design_files(args.design)
            defines = []
        sources = [simulation.SRAM_MODEL] + design + ["tb/broadcast_tb.sv"]
        simulation.need(sources)
        entries = (simulation.CELL_DEFINES + defines + simulation.cell_models(args.pdk_root)
                   + sources)
    except FileNotFoundError as error:
        print(f"check_broadcast: FAIL, {error}")
        return 1
    entries.append("+latency=3" if args.bad else "+latency=2")
    code, text, log = simulation.run(args, "broadcast_tb", entries)
    return simulation.judge("check_broadcast", code, text, log, "BROADCAST PASS", "BROADCAST FAIL")


if __name__ == "__main__":
    sys.exit(main())
