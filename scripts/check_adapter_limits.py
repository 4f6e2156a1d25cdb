#!/usr/bin/env python3
# ============================================================================
# check_adapter_limits.py : adapter limit cases on RTL or netlists
# ============================================================================
"""Runs tests/adapter_limits/adapter_limits_tb.sv once for every case folder
tests/cases/limit_*, or for the cases that --cases names, on the RTL of a
design file or on the finished netlists. Each case replays its bitstream and
register writes and compares the register reads and DAC codes with the
reference model's. Make calls it with the simulator command of
tools/tools.mk:

    python3 scripts/check_adapter_limits.py --design DESIGN.json \\
        --simulate '$(call simulate,{filelist},{top},{seed})'
    python3 scripts/check_adapter_limits.py --netlist build/sooke_fgd/6_final.v \\
        build/channel_group/6_final.v --simulate '$(call simulate,{filelist},{top},{seed})'

Without --expect-fail every case must print BENCH PASS. With --expect-fail
every named case, or every case run if none is named, must run to its
verdict and fail on read-back or code mismatches alone, and every other case
must pass. A crash, a time-out, a missing file or any other fail line fails
the check in both modes.
"""

import argparse
import glob
import json
import os
import re
import sys
import time

sys.dont_write_bytecode = True

import simulation  # noqa: E402

TOP = "adapter_limits_tb"
BENCH = ["tb/bench_pkg.sv", "tb/ahb_master.sv", "tests/adapter_limits/adapter_limits_tb.sv"]
CASE_FILES = ["bits.hex", "codes.hex", "config.hex", "reads.hex"]
PERIOD = "+period_ns=12"

MISMATCH = re.compile(r"^BENCH FAIL \S+: (frame \d+ cycle \d+|window \d+ axis \d+): .*, expected 0x[0-9a-f]+$")


def cases(chosen):
    folders = sorted(glob.glob(os.path.join(simulation.ROOT, "tests", "cases", "limit_*")))
    names = [os.path.basename(folder) for folder in folders if os.path.isdir(folder)]
    if not names:
        raise FileNotFoundError("no case folder tests/cases/limit_*")
    if chosen:
        picked = [name.strip() for name in chosen.split(",") if name.strip()]
        unknown = [name for name in picked if name not in names]
        if not picked:
            raise ValueError(f"no case in --cases {chosen!r}")
        if unknown:
            raise ValueError(f"no case {', '.join(unknown)}")
        names = list(dict.fromkeys(picked))
    simulation.need([f"tests/cases/{name}/{file}" for name in names for file in CASE_FILES])
    return names


def design_entries(path):
    # Paths in the design file are taken from the repository root
    with open(os.path.join(simulation.ROOT, path)) as handle:
        design = json.load(handle)
    files = design["files"]
    if not files:
        raise ValueError(f"{path} names no file")
    includes = [f"+incdir+{folder}" for folder in design.get("inc", [])]
    return includes, files


# ============================================================================
# Verdicts
# ============================================================================

def passed(name, code, text, log):
    return simulation.judge(f"check_adapter_limits {name}", code, text, log,
                            "BENCH PASS", "BENCH FAIL") == 0


def failed_as_expected(name, code, text, log):
    # The run must reach the bench's own verdict, and every fail line must
    # be a mismatch against the model
    label = f"check_adapter_limits {name}"
    lines = text.splitlines()
    verdict = re.compile(rf"^BENCH FAIL {re.escape(name)}: \d+ errors$")
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    mismatches = [line for line in fails if MISMATCH.match(line)]
    others = [line for line in fails if not MISMATCH.match(line) and not verdict.match(line)]
    for line in mismatches:
        print(f"{label}: {line}")
    for line in others:
        print(f"{label}: not a mismatch: {line}")
    if code < 0:
        print(f"{label}: FAIL, the simulator timed out; see {log}")
        return False
    if "BENCH PASS" in lines:
        print(f"{label}: FAIL, the case passed; see {log}")
        return False
    if not any(verdict.match(line) for line in lines):
        print(f"{label}: FAIL, no verdict (exit {code}); see {log}")
        return False
    if not mismatches or others:
        print(f"{label}: FAIL, {len(mismatches)} mismatches and {len(others)} other fail lines; see {log}")
        return False
    print(f"{label}: failed as expected, {len(mismatches)} mismatches")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    simulation.add_arguments(parser, "build/checks/adapter_limits")
    parser.add_argument("--design", default="design.json", help="design file with the RTL's file list")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "PARTITION"),
                        help="finished top with black-box partitions, and the partition")
    parser.add_argument("--cases", metavar="CASE,...",
                        help="comma-separated cases to run, every tests/cases/limit_* folder by default")
    parser.add_argument("--expect-fail", nargs="*", metavar="CASE",
                        help="cases that must fail on mismatches, every case run if none is named")
    args = parser.parse_args()

    try:
        names = cases(args.cases)
        if args.netlist:
            top, partition = args.netlist
            includes, design = [], [simulation.SRAM_MODEL, partition, top]
        else:
            includes, files = design_entries(args.design)
            design = [simulation.SRAM_MODEL] + files
        simulation.need(design + BENCH)
        common = (simulation.CELL_DEFINES + simulation.cell_models(args.pdk_root) + includes
                  + design + BENCH)
        expected = set(names if args.expect_fail == [] else args.expect_fail or [])
        unknown = sorted(expected - set(names))
        if unknown:
            raise ValueError(f"{', '.join(unknown)} not among the cases run")
    except (FileNotFoundError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"check_adapter_limits: FAIL, {error}")
        return 1

    status = 0
    for name in names:
        settings = argparse.Namespace(**{**vars(args), "out": os.path.join(args.out, name)})
        started = time.time()
        code, text, log = simulation.run(settings, TOP, common + [f"+run={name}", PERIOD])
        print(f"check_adapter_limits {name}: {time.time() - started:.1f} s")
        judge = failed_as_expected if name in expected else passed
        if not judge(name, code, text, log):
            status = 1

    kind = "netlists" if args.netlist else args.design
    if status:
        print(f"check_adapter_limits: FAIL on {kind}")
    else:
        print(f"check_adapter_limits: PASS on {kind}, {len(names)} cases, "
              f"{len(expected)} failed as expected")
    return status


if __name__ == "__main__":
    sys.exit(main())
