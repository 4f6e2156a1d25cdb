#!/usr/bin/env python3
# ============================================================================
# sram_gate_area.py : SRAM input gate area from its transistor netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cell", required=True)
parser.add_argument("--lef-area", type=float, required=True)
parser.add_argument("--pins", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Subcircuits
# ----------------------------------------------------------------------------

lines = []
with open(args.netlist) as source:
    for line in source:
        line = line.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

ports = {}
bodies = defaultdict(list)
current = None
for number, line in enumerate(lines, 1):
    # Names in SPICE are not case-sensitive
    words = line.lower().split()
    if not words or words[0].startswith("*"):
        continue
    keyword = words[0].upper()
    if keyword == ".SUBCKT":
        current = words[1]
        ports[current] = [word for word in words[2:] if "=" not in word]
        continue
    if keyword == ".ENDS":
        current = None
        continue
    if current is None or words[0][0] not in "Xx":
        continue
    nodes = [word for word in words[1:] if "=" not in word]
    values = {}
    for word in words[1:]:
        if "=" in word:
            key, value = word.split("=", 1)
            values[key.lower()] = value
    bodies[current].append((words[0], nodes[:-1], nodes[-1], values, number))

cell = args.cell.lower()
if cell not in ports:
    sys.exit(f"sram_gate_area: no subcircuit {args.cell} in {args.netlist}")

# ----------------------------------------------------------------------------
# Gate area on each port, through the hierarchy
# ----------------------------------------------------------------------------

# Gate is the second node of a MOSFET subcircuit call (d g s b); W and L in
# um, times the multiplier
def number(text):
    match = re.fullmatch(r"([-+0-9.eE]+)(u?)", text)
    if not match:
        raise ValueError(text)
    return float(match.group(1))

memo = {}

def port_gate_area(cell):
    if cell in memo:
        return memo[cell]
    area = defaultdict(float)
    for name, nodes, master, values, line_number in bodies[cell]:
        if master.startswith("sky130_fd_pr__"):
            if len(nodes) != 4 or "w" not in values or "l" not in values:
                sys.exit(f"sram_gate_area: line {line_number}: transistor {name} in {cell} not understood")
            multiplier = number(values.get("m", "1")) * number(values.get("nf", "1"))
            area[nodes[1]] += number(values["w"]) * number(values["l"]) * multiplier
            continue
        if master not in ports:
            sys.exit(f"sram_gate_area: line {line_number}: {name} in {cell} calls {master}, which is not defined")
        if len(nodes) != len(ports[master]):
            sys.exit(f"sram_gate_area: line {line_number}: {name} in {cell} has {len(nodes)} nodes for {len(ports[master])} ports")
        inner = port_gate_area(master)
        for node, port in zip(nodes, ports[master]):
            area[node] += inner.get(port, 0.0)
    memo[cell] = dict(area)
    return memo[cell]

top = port_gate_area(cell)

# ----------------------------------------------------------------------------
# Pin classes
# ----------------------------------------------------------------------------

rows = []
failed = False
for pin_class in args.pins:
    pattern = re.compile(rf"{re.escape(pin_class.lower())}(\[\d+\])?")
    pins = [port for port in ports[cell] if pattern.fullmatch(port)]
    if not pins:
        print(f"sram_gate_area: no port of {args.cell} matches {pin_class}", file=sys.stderr)
        failed = True
        continue
    areas = []
    for pin in pins:
        area = top.get(pin, 0.0)
        if area <= 0.0:
            print(f"sram_gate_area: {pin} reaches no transistor gate", file=sys.stderr)
            failed = True
        areas.append(area)
    rows.append((pin_class, len(pins), min(areas), max(areas)))

if failed:
    sys.exit(1)

with open(args.out, "w") as out:
    out.write(f"# {args.cell}: gate area on each input pin class, from {args.netlist}\n")
    out.write(f"# written by scripts/sram_gate_area.py\n")
    out.write(f"{'class':10} {'pins':>4} {'least um2':>10} {'most um2':>10} {'LEF um2':>8}  verdict\n")
    for pin_class, count, least, most in rows:
        verdict = "LEF kinder than netlist" if args.lef_area > least + 1e-9 else "LEF within netlist"
        out.write(f"{pin_class:10} {count:4d} {least:10.4f} {most:10.4f} {args.lef_area:8.4f}  {verdict}\n")

print(open(args.out).read(), end="")
kinder = [row[0] for row in rows if args.lef_area > row[2] + 1e-9]
if kinder:
    sys.exit(f"sram_gate_area: the run-time LEF's {args.lef_area} um2 is more than the netlist gives on {' '.join(kinder)}")
