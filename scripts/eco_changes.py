#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : functional ECO change list against two netlists
# ============================================================================
"""Applies a change list to the frozen final netlist and compares every
register's next state, every clock gate enable, every macro input and every
output port with the patched RTL's synthesized netlist, on random register
and port values. The check passes when the frozen netlist differs from the
patched one before the change and equals it after, point for point.

    python3 scripts/eco_changes.py --frozen build/sooke_fgd/6_final.v \\
        --patched build/sooke_fgd_eco/1_synth.v --changes eco/adapter_limits.changes \\
        --liberty LIB [--drop CELL]

--drop leaves one cell of the list out, and the check must then fail.
Random comparison is no proof; sign-off's equivalence check proves the
ECO's netlist against the patched one.
"""

import argparse
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
SEQUENTIAL = re.compile(r"__(s?e?df|dlx|dlr|s?dlclkp)")
SKIPPED_PINS = {"CLK", "SCD", "SCE", "clk0", "clk1", "core_clk"}

# ============================================================================
# Netlist and cell functions
# ============================================================================

def read_netlist(path, top):
    text = open(path).read()
    found = re.search(r"(?:^|\n)module\s+" + re.escape(top) + r"\b(.*?)\nendmodule", text, re.S)
    if not found:
        sys.exit(f"eco_changes: no module {top} in {path}")
    body = found.group(1)
    outputs = set()
    for match in re.finditer(r"\n\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", body):
        width, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    widths = {}
    for match in re.finditer(r"\n\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s*([^;]+);", body):
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            widths[name.strip()] = (high, low)
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            for bit_pin, net in bus_bits(pin.group(1), pin.group(2).strip(), widths):
                pins[bit_pin] = net
        cells[name.strip()] = [master, pins]
    aliases = {}
    for match in re.finditer(r"\n\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body):
        aliases[match.group(1).strip()] = match.group(2).strip()
    return cells, outputs, aliases


# A bus pin's connection, a concatenation or a vector, as one net a bit
def bus_bits(pin, connection, widths):
    def expand(item):
        item = item.strip()
        ranged = re.fullmatch(r"(\\?\S+?)\[(\d+):(\d+)\]", item)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            return [f"{item}[{bit}]" for bit in range(high, low + step, step)]
        return [item]
    if connection.startswith("{"):
        nets = [net for item in connection[1:-1].split(",") for net in expand(item)]
    else:
        nets = expand(connection)
    if len(nets) == 1 and not connection.startswith("{") and connection not in widths:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        start = index = cell.end()
        depth = 1
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            end = pin.end()
            level = 1
            while level:
                level += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():end])
            if function:
                expression = function.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                expression = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", expression)
                pins[pin.group(1)] = compile(expression, cell.group(1), "eval")
        functions[cell.group(1)] = pins
    return functions


def sequential(master):
    return bool(SEQUENTIAL.search(master)) or not master.startswith("sky130_fd_sc_hd__")


# ============================================================================
# Evaluation on random values
# ============================================================================

class Evaluator:
    def __init__(self, cells, outputs, aliases, functions, samples, seed):
        self.cells = cells
        self.functions = functions
        self.mask = (1 << samples) - 1
        self.samples = samples
        self.seed = seed
        self.aliases = aliases
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (sequential(master) and self.is_output(master, pin)):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.modes = {}
        self.points = {}
        for name, (master, pins) in cells.items():
            if not sequential(master):
                continue
            for pin, net in pins.items():
                if pin.split("[", 1)[0] in SKIPPED_PINS or pin in OUTPUT_PINS or self.is_output(master, pin):
                    continue
                self.points[f"{name}/{pin}"] = net
        for port in outputs:
            self.points[port] = aliases.get(port, port)

    def is_output(self, master, pin):
        if master.startswith("sky130_fd_sc_hd__"):
            return pin in OUTPUT_PINS
        # Macros: SRAM read data and the partition's outputs
        base = pin.split("[", 1)[0]
        return base.startswith("dout") or base in self.partition_outputs

    partition_outputs = set()

    # Register bits of one word share a mode in each state: uniform, mostly
    # ones or mostly zeros, so that sums reach their carries and limits
    def leaf(self, key):
        group = re.sub(r"\[\d+\](?=[^\[]*$)", "[]", key.split("/")[0])
        if group not in self.modes:
            chooser = random.Random(f"{self.seed}:mode:{group}")
            ones = chooser.getrandbits(self.samples)
            zeros = chooser.getrandbits(self.samples) & ~ones
            self.modes[group] = (ones & ~zeros, zeros)
        ones, zeros = self.modes[group]
        generator = random.Random(f"{self.seed}:{key}")
        draws = [generator.getrandbits(self.samples) for _ in range(4)]
        mostly_ones = draws[1] | draws[2] | draws[3]
        mostly_zeros = draws[1] & draws[2] & draws[3]
        uniform = self.mask & ~ones & ~zeros
        return (draws[0] & uniform) | (mostly_ones & ones) | (mostly_zeros & zeros)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
            elif current == "1'b1":
                self.values[current] = self.mask
            elif current in self.aliases and current not in self.driver:
                source = self.aliases[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in self.driver:
                self.values[current] = self.leaf(f"port:{current}")
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if sequential(master) or master.endswith("__conb_1"):
                    if master.endswith("__conb_1"):
                        self.values[current] = self.mask if pin == "HI" else 0
                    else:
                        self.values[current] = self.leaf(f"{name}/{pin}")
                else:
                    inputs = {key: net for key, net in pins.items() if key not in OUTPUT_PINS}
                    waiting = [net for net in inputs.values() if net not in self.values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    scope = {key: self.values[net] for key, net in inputs.items()}
                    self.values[current] = eval(self.functions[master][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# ============================================================================
# Change list
# ============================================================================

def read_changes(path):
    changes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 6 or any("=" not in field for field in fields[2:-2]):
            sys.exit(f"eco_changes: {path}:{number}: unparsed line")
        name, master, output = fields[0], fields[1], fields[2]
        pin, net = output.split("=", 1)
        inputs = dict(field.split("=", 1) for field in fields[3:-2])
        changes.append({"name": name, "master": master, "output": (pin, net),
                        "inputs": inputs, "loads_from": fields[-2]})
    names = {change["name"] for change in changes}
    for change in changes:
        if change["output"][1] in names:
            sys.exit(f"eco_changes: net {change['output'][1]} has the name of a cell")
    return changes


def apply_changes(cells, changes):
    new_names = {change["name"] for change in changes}
    for change in changes:
        if change["name"] in cells:
            sys.exit(f"eco_changes: cell {change['name']} exists already")
        known = {net for _, pins in cells.values() for net in pins.values()}
        for net in change["inputs"].values():
            if net not in known:
                sys.exit(f"eco_changes: input net {net} of {change['name']} does not exist yet")
        source = change["loads_from"]
        moved = 0
        if "/" in source:
            # One pin, INSTANCE/PIN
            instance, pin = source.rsplit("/", 1)
            if instance not in cells or pin not in cells[instance][1]:
                sys.exit(f"eco_changes: no pin {source} for {change['name']}")
            cells[instance][1][pin] = change["output"][1]
            moved = 1
        elif source != "-":
            for name, (master, pins) in cells.items():
                if name in new_names:
                    continue
                for pin, net in pins.items():
                    if net == source and pin not in OUTPUT_PINS:
                        pins[pin] = change["output"][1]
                        moved += 1
            if not moved:
                sys.exit(f"eco_changes: net {source} of {change['name']} has no load")
        pins = dict(change["inputs"])
        pins[change["output"][0]] = change["output"][1]
        cells[change["name"]] = [change["master"], pins]
        if source != "-":
            print(f"eco_changes: {change['name']} ({change['master']}) takes {moved} loads of {source}")


def differing(frozen, patched, label):
    differ = []
    missing = [point for point in patched.points if point not in frozen.points]
    for point, net in frozen.points.items():
        if point not in patched.points:
            continue
        if frozen.value(net) != patched.value(patched.points[point]):
            differ.append(point)
    print(f"eco_changes: {label}: {len(differ)} of {len(frozen.points)} points differ, "
          f"{len(missing)} points of the patched netlist not in the frozen one")
    return differ, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="sooke_fgd")
    parser.add_argument("--partition-outputs", default="rail_*,dac_code*,scan_out*,cfg_rdata*,cfg_ready*")
    parser.add_argument("--skip-ports", default="scan_out*",
                        help="output ports that only the layout drives, such as scan outputs")
    parser.add_argument("--samples", type=int, default=16384)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--drop")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    changes = read_changes(args.changes)
    if args.drop:
        kept = [change for change in changes if change["name"] != args.drop]
        if len(kept) == len(changes):
            sys.exit(f"eco_changes: no cell {args.drop} in the list")
        changes = kept

    failed = 0
    for seed in range(args.seeds):
        frozen_cells, frozen_outputs, frozen_aliases = read_netlist(args.frozen, args.top)
        patched_cells, patched_outputs, patched_aliases = read_netlist(args.patched, args.top)
        Evaluator.partition_outputs = set()
        for cells in (frozen_cells, patched_cells):
            for master, pins in cells.values():
                if master == "channel_group":
                    Evaluator.partition_outputs.update(
                        pin.split("[", 1)[0] for pin in pins
                        if any(re.fullmatch(pattern.replace("*", ".*"), pin)
                               for pattern in args.partition_outputs.split(",")))
        for port in list(frozen_outputs):
            if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
                   for pattern in args.skip_ports.split(",")):
                frozen_outputs.discard(port)
                patched_outputs.discard(port)
        patched = Evaluator(patched_cells, patched_outputs, patched_aliases, functions, args.samples, seed)
        before = Evaluator(frozen_cells, frozen_outputs, frozen_aliases, functions, args.samples, seed)
        changed, missing = differing(before, patched, f"seed {seed}, release netlist")
        if missing:
            print("eco_changes: FAIL, missing points: " + " ".join(missing[:10]))
            failed = 1
        if not changed:
            print("eco_changes: FAIL, the release netlist already equals the patched one")
            failed = 1
        if seed == 0:
            groups = sorted({re.sub(r"\[\d+\]", "[]", point) for point in changed})
            for group in groups:
                print(f"eco_changes:   changed: {group}")
        apply_changes(frozen_cells, changes)
        after = Evaluator(frozen_cells, frozen_outputs, frozen_aliases, functions, args.samples, seed)
        left, _ = differing(after, patched, f"seed {seed}, after the change list")
        for point in left[:20]:
            print(f"eco_changes: FAIL {point} differs after the change list")
        failed |= bool(left)
    print("eco_changes: " + ("FAIL" if failed else "PASS") +
          f", {len(changes)} cells, {args.seeds} seeds of {args.samples} random states")
    return failed


if __name__ == "__main__":
    sys.exit(main())
