#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan shift through every chain of a finished netlist
# ============================================================================
"""Traces the chains of a scan-stitched netlist (scripts/scan_chains.py) and
runs tb/scan_shift_tb.sv on it, which shifts a pattern through each chain in
shift mode and expects it at scan_out after exactly the chain's length.
Make calls it with the simulator command of tools/tools.mk:

    python3 scripts/check_scan.py --netlist build/channel_group/6_final.v \\
        --simulate '$(call simulate,{filelist},{top},{seed})'
    python3 scripts/check_scan.py --netlist build/sooke_fgd/6_final.v \\
        --partition build/channel_group/6_final.v \\
        --simulate '$(call simulate,{filelist},{top},{seed})'

The partition's netlist has its two chains on pin bits 0 and 1. The top's has
its own chains on bits 8 to 11, and with the partition's netlist beside it
bits 0 to 7 pass through partition g chain k at bit 2g + k, so they are as
long as the partition's chains. With --bad scan_en stays low, and the check
must fail; it did, with no bit of any chain arriving.
"""

import argparse
import sys

sys.dont_write_bytecode = True

import scan_chains  # noqa: E402
import simulation  # noqa: E402

TOP_CHAINS = [8, 9, 10, 11]
PARTITION_CHAINS = [0, 1]


# Every scan flop of the netlist must sit in exactly one of its chains, since
# a flop dropped from the order or linked twice still gives a chain that
# shifts at its traced length
def lengths(path, chains):
    netlist = scan_chains.Netlist(path)
    found = {}
    members = []
    for bit in chains:
        found[bit] = netlist.trace(bit, members=members)
    flops = netlist.scan_flops()
    missing = sorted(flops - set(members))
    repeated = sorted({name for name in members if members.count(name) > 1}) if len(members) != len(set(members)) else []
    if missing or repeated:
        raise ValueError(f"{path}: {len(missing)} scan flops in no chain ({', '.join(missing[:3])}) "
                         f"and {len(repeated)} in more than one ({', '.join(repeated[:3])})")
    print(f"check_scan: {path}, each of its {len(flops)} scan flops in exactly one chain")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    simulation.add_arguments(parser, "build/checks/scan")
    parser.add_argument("--netlist", required=True, help="finished netlist with the chains stitched")
    parser.add_argument("--partition", help="the partition's finished netlist, for a top netlist")
    parser.add_argument("--bad", action="store_true", help="leave scan_en low")
    args = parser.parse_args()

    try:
        simulation.need([args.netlist] + ([args.partition] if args.partition else []))
        if args.partition:
            chains = lengths(args.netlist, TOP_CHAINS)
            inner = lengths(args.partition, PARTITION_CHAINS)
            for bit in range(8):
                chains[bit] = inner[bit % 2]
            design = [simulation.SRAM_MODEL, args.partition, args.netlist]
            defines = []
        else:
            chains = lengths(args.netlist, PARTITION_CHAINS)
            design = [args.netlist]
            defines = ["+define+SCAN_PARTITION"]
        simulation.need(design + ["tb/scan_shift_tb.sv"])
        entries = (simulation.CELL_DEFINES + defines + simulation.cell_models(args.pdk_root)
                   + design + ["tb/scan_shift_tb.sv"])
    except (FileNotFoundError, ValueError) as error:
        print(f"check_scan: FAIL, {error}")
        return 1

    for bit, (flops, inverted) in sorted(chains.items()):
        print(f"check_scan: chain {bit} traced, {flops} flops{', inverted' if inverted else ''}")
        entries += [f"+length_{bit}={flops}", f"+invert_{bit}={int(inverted)}"]
    if args.bad:
        entries.append("+scan_en_low")
    code, text, log = simulation.run(args, "scan_shift_tb", entries)
    status = simulation.judge("check_scan", code, text, log, "SCAN PASS", "SCAN FAIL")
    if status == 0 and f"SCAN PASS {len(chains)} chains" not in text:
        print(f"check_scan: FAIL, not every one of the {len(chains)} chains was shifted")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
