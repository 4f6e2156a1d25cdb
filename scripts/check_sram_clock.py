#!/usr/bin/env python3
# ============================================================================
# check_sram_clock.py : gated clk0 edges of the six FIR SRAM banks
# ============================================================================
"""Counts the clk0 edges of every FIR history SRAM in two benches of
tests/sram_clock/. The workload bench runs the locked top-level bench with
+run=workload under a wrapper, and every edge must fall in a cycle that
selects the bank, every such cycle must have exactly one edge, and every full
frame from frame 8 on must have 576 edges (512 reads and 64 writes). The
shift bench holds scan_en and test_mode high and expects one edge in every
cycle. Make calls it with the simulator command of tools/tools.mk:

    python3 scripts/check_sram_clock.py --simulate '$(call simulate,{filelist},{top},{seed})'
    python3 scripts/check_sram_clock.py --mutants tests/sram_clock/mutants.toml \\
        --simulate '$(call simulate,{filelist},{top},{seed})'

With --mutants each mutant of the file is applied to a copy of the RTL under
the output folder, and the check passes only if every mutant makes its named
bench print a fail line. It did for both. GATE tied high gave every bank an
edge in the first checked cycle, in the core reset, and 4,096 edges in every
frame of the workload. SCE tied low left all 64 shift cycles without one.
"""

import argparse
import json
import os
import shutil
import sys
import tomllib

sys.dont_write_bytecode = True

import simulation  # noqa: E402

PROBE = "tests/sram_clock/sram_clock_probe.sv"
WORKLOAD = "tests/sram_clock/sram_clock_workload_tb.sv"
SHIFT = "tests/sram_clock/sram_clock_shift_tb.sv"
PASS_WORD = "SRAM CLOCK PASS"
FAIL_WORD = "SRAM CLOCK FAIL"


def bench():
    with open(os.path.join(simulation.ROOT, "design.json")) as handle:
        entry = json.load(handle)["bench"]
    return entry["files"], [f"+incdir+{folder}" for folder in entry.get("inc", [])]


# ============================================================================
# Runs
# ============================================================================

def run_benches(args, design, out):
    # Returns, for each bench, its simulator exit code, printed text and log
    bench_files, includes = bench()
    simulation.need(design + bench_files + [PROBE, WORKLOAD, SHIFT])
    common = simulation.CELL_DEFINES + simulation.cell_models(args.pdk_root) + [simulation.SRAM_MODEL]
    settings = argparse.Namespace(**{**vars(args), "out": out})
    workload = (common + includes + design + bench_files + [PROBE, WORKLOAD]
                + ["+run=workload", "+period_ns=12"])
    shift = common + design + [PROBE, SHIFT]
    return {
        "workload": simulation.run(settings, "sram_clock_workload_tb", workload),
        "shift": simulation.run(settings, "sram_clock_shift_tb", shift),
    }


def judge_benches(results):
    status = 0
    for name, (code, text, log) in results.items():
        lines = text.splitlines()
        for line in lines:
            if line.startswith("SRAM CLOCK ") and not line.startswith((PASS_WORD, FAIL_WORD)):
                print(f"check_sram_clock {name}: {line}")
        if name == "workload" and ("BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines)):
            print(f"check_sram_clock {name}: FAIL, the top-level bench did not pass; see {log}")
            status = 1
        status |= simulation.judge(f"check_sram_clock {name}", code, text, log, PASS_WORD, FAIL_WORD)
    return status


# ============================================================================
# Mutants
# ============================================================================

def apply_mutant(mutant, folder):
    # Copies the design into the folder with the one passage replaced, and
    # returns the copy's file list
    design = simulation.design_files()
    if mutant["file"] not in design:
        raise ValueError(f"mutant {mutant['name']}: {mutant['file']} is not a design file")
    copies = []
    for path in design:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(os.path.join(simulation.ROOT, target)), exist_ok=True)
        shutil.copyfile(os.path.join(simulation.ROOT, path), os.path.join(simulation.ROOT, target))
        copies.append(target)
    target = os.path.join(simulation.ROOT, folder, mutant["file"])
    with open(target) as handle:
        text = handle.read()
    found = text.count(mutant["old"])
    if found != 1:
        raise ValueError(f"mutant {mutant['name']}: its passage occurs {found} times in {mutant['file']}")
    with open(target, "w") as handle:
        handle.write(text.replace(mutant["old"], mutant["new"]))
    return copies


def check_mutants(args):
    with open(os.path.join(simulation.ROOT, args.mutants), "rb") as handle:
        mutants = tomllib.load(handle).get("mutant", [])
    if not mutants:
        print(f"check_sram_clock: FAIL, no mutant in {args.mutants}")
        return 1
    survivors = 0
    for mutant in mutants:
        folder = os.path.join(args.out, mutant["name"])
        shutil.rmtree(os.path.join(simulation.ROOT, folder), ignore_errors=True)
        design = apply_mutant(mutant, folder)
        results = run_benches(args, design, folder)
        code, text, log = results[mutant["expect"]]
        fails = [line for line in text.splitlines() if line.startswith(FAIL_WORD)]
        verdicts = [line for line in fails if line.startswith(f"{FAIL_WORD} {mutant['expect']}:")]
        if fails:
            print(f"check_sram_clock: mutant {mutant['name']} ({mutant['change']}) caught by {mutant['expect']}")
            for line in [fails[0]] + verdicts[:1]:
                print(f"check_sram_clock: mutant {mutant['name']}: {line}")
        else:
            # No fail line is a survivor, whether the bench passed or never ran
            print(f"check_sram_clock: mutant {mutant['name']} ({mutant['change']}) not caught: "
                  f"{mutant['expect']} exit {code}, no fail line; see {log}")
            survivors += 1
    if survivors:
        print(f"check_sram_clock: FAIL, {survivors} of {len(mutants)} mutants survive")
        return 1
    print(f"check_sram_clock: PASS, {len(mutants)} of {len(mutants)} mutants caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    simulation.add_arguments(parser, "build/checks/sram_clock")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is simulated")
    parser.add_argument("--mutants", help="mutant file; each mutant must fail its bench")
    args = parser.parse_args()

    try:
        if args.mutants:
            return check_mutants(args)
        return judge_benches(run_benches(args, simulation.design_files(args.design), args.out))
    except (FileNotFoundError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_sram_clock: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
