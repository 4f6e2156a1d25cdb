#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py : four-state check for unknown outputs after reset
# ============================================================================
"""Runs tb/reset_x_tb.sv on the RTL in a four-state simulator and passes when
no output other than hrdata and pkt_data is unknown once the resets have
acted. Make calls it with the simulator command of tools/tools.mk:

    python3 scripts/check_reset_x.py --simulate '$(call simulate,{filelist},{top},{seed})'

With --bad the bench never asserts core_rst_n, and the check must fail; it
did, with 2,010 unknown outputs from the first checked cycle on.
"""

import argparse
import sys

sys.dont_write_bytecode = True

import simulation  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    simulation.add_arguments(parser, "build/checks/reset_x")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is simulated")
    parser.add_argument("--bad", action="store_true", help="hold core_rst_n high throughout")
    args = parser.parse_args()

    try:
        sources = [simulation.SRAM_MODEL] + simulation.design_files(args.design) + ["tb/reset_x_tb.sv"]
        simulation.need(sources)
        entries = simulation.CELL_DEFINES + simulation.cell_models(args.pdk_root) + sources
    except FileNotFoundError as error:
        print(f"check_reset_x: FAIL, {error}")
        return 1
    if args.bad:
        entries.append("+skip_core_reset")
    code, text, log = simulation.run(args, "reset_x_tb", entries)
    return simulation.judge("check_reset_x", code, text, log, "RESET X PASS", "RESET X FAIL")


if __name__ == "__main__":
    sys.exit(main())
