# ============================================================================
# simulation.py : file lists and runs for the project's short checks
# ============================================================================

import json
import os
import shlex
import subprocess

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
CELL_DEFINES = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#0"]


def add_arguments(parser, default_out):
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {filelist}, {top} and {seed} in it")
    parser.add_argument("--out", default=default_out, help="folder for the file list and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))


def cell_models(pdk_root):
    folder = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]
    for path in models:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no cell model {path}")
    return models


def design_files(path="design.json"):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)["files"]


def need(paths):
    for path in paths:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise FileNotFoundError(f"no {path}")


# ============================================================================
# Run
# ============================================================================

def run(args, top, entries):
    # Writes the file list, runs the simulator from the root and returns
    # its exit code and printed text
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    filelist = os.path.join(out, f"{top}.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(entries) + "\n")
    command = args.simulate.format(filelist=shlex.quote(filelist), top=top, seed=args.seed)
    log = os.path.join(out, f"{top}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = -1
    with open(log, errors="replace") as handle:
        text = handle.read()
    return code, text, log


def judge(name, code, text, log, pass_word, fail_word):
    # A pass needs a clean exit, the bench's own pass line and no fail line
    lines = text.splitlines()
    passes = [line for line in lines if line.startswith(pass_word)]
    fails = [line for line in lines if line.startswith(fail_word)]
    for line in fails[:10]:
        print(f"{name}: {line}")
    if code != 0 or not passes or fails:
        print(f"{name}: FAIL (exit {code}, {len(passes)} pass and {len(fails)} fail lines); see {log}")
        return 1
    for line in passes:
        print(f"{name}: {line}")
    print(f"{name}: PASS")
    return 0
