#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power by class and unit
# ============================================================================
"""Workload power of a routed, extracted level, split by class and by unit.

One call can cover several levels. Each ``--level`` opens a new level, and
the options after it up to the next ``--level`` (``--power``, ``--activity``,
``--netlist``, ``--expect-mw``) belong to it. The other options hold for the
whole call. When a level instantiates another level of the same call, the
document ends with the top's figure rebuilt from its parts. Release 1.3 was
written from a checkout of its release commit after make signoff, with::

    LIB=/opt/pdk/sky130A/libs.ref
    python3 scripts/power_breakdown.py \\
        --level sooke_fgd \\
            --power build/signoff/sooke_fgd/power \\
            --activity build/signoff/sooke_fgd/activity/activity.tcl \\
            --netlist build/sooke_fgd/6_final.v \\
        --level channel_group \\
            --power build/signoff/channel_group/power \\
            --activity build/signoff/channel_group/activity/activity.tcl \\
            --netlist build/channel_group/6_final.v \\
        --liberty $LIB/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \\
            $LIB/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \\
        --top-expect-mw 81.30106 --run sooke_fgd_53 \\
        --rst doc/power_breakdown_r13.rst --json build/power_breakdown_r13.json

The expected top figure is power_mw of the run's sign-off report. The SRAM
figure above Liberty (``--sram-adder-mw``) is 3.0 mW by default.

The power of each instance is taken from the sign-off power check, with one
estimate. A flop's internal power is split into a clock pin part and a data
part. The clock pin part is the Liberty internal energy of the clock pin,
the mean of its rise and fall tables at the middle input transition index
(0.1225 ns for the standard cells), times the transition rate of the pin in
the activity file, capped at the flop's internal power. The data part is the
rest of the flop's power. The clock slews are not at hand, but the tables
change by less than 10% over their whole range.

Nothing is written unless the figures add up. A netlist instance without a
power row, a power row (other than fill, decap and tap) without an instance,
a class, clock or unit table that misses its total by more than 0.1 uW, or a
rebuilt top figure more than 0.001 mW from ``--top-expect-mw`` ends the run
with status 1 and names the figure that differs.

The checks were seen to fail with the call above on bad input, and each time
the run ended with status 1 and wrote nothing. With the partition's
instances.tsv cut to its first 40,000 lines, it named the 11,902 netlist
instances without a power row and the rebuilt figure::

    power_breakdown: FAIL sooke_fgd: the parts add up to 54.720919 mW, expected 81.301060 mW (-26.580141 mW)

With one row added for an instance that is not in the netlist, it named
that row. With ``--top-expect-mw 81.2992``, the figure recorded for release
1.3 in runs/signoff.csv, it failed because the parts of run sooke_fgd_53
add up to 81.301060 mW (+0.001860 mW).
"""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict

CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "hclk"
SUM_TOLERANCE_W = 1e-7
TOP_TOLERANCE_MW = 1e-3

CLOCK_CELLS = ("*clkbuf*", "*clkinv*", "*__buf_*", "*__inv_*", "*clkdlybuf*", "*dlygate*", "*sdlclkp*", "*dlclkp*")
DECAP_CELLS = ("*__decap_*", "*__lpflow_decapkapwr_*")
FILL_CELLS = ("*__fill_*", "*__tapvpwrvgnd_*")
TIE_CELLS = ("*__conb_*",)
HOLD_NAMES = ("hold*",)
REPAIR_NAMES = ("rebuffer*", "load_slew*", "max_cap*", "wire*", "split*", "input*", "output*", "eco_sram_buffer*")
ANTENNA_NAMES = ("ANTENNA*", "antbuf*", "antload*", "*diode*", "eco_sram_input*")
TRUNK_NAMES = ("clock_pin", "clock_trunk_*", "clock_column_*", "clock_band_*", "clock_group*", "clock_fir_root", "clock_fir_spine_*", "clock_arm_delay_*")
TAP_NAMES = ("clock_band_tap*", "clock_fir_tap*", "clock_tap*_delay_*")
TREE_NAMES = ("clkbuf_*", "clknet_*")

# Blocks whose units sit one level further down
SPLIT_UNITS = {"sooke_fgd": ("u_fir",), "channel_group": ("g_align", "u_cic")}

CLASSES = [
    "SRAM macros",
    "Clock network",
    "Register clock pins",
    "Register data",
    "Logic",
    "Hold buffers",
    "Repair and port buffers",
    "Antenna diodes and tie cells",
    "Decap cells",
    "Fill and tap cells",
    "Partition instances",
]
CLOCK_PARTS = [
    "Trunk and H-tree",
    "Tap and balance buffers",
    "Leaf trees, ungated",
    "Tree, ungated",
    "Gated trees",
    "Clock gates",
    "Fabric clock tree (hclk)",
    "Other clock cells",
]
UNIT_CLASSES = ("Logic", "Hold buffers", "Repair and port buffers")
OUTSIDE_UNITS = ("SRAM macros", "Clock network", "Antenna diodes and tie cells", "Decap cells", "Fill and tap cells", "Partition instances")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_SKIP = re.compile(r"(?:\s+|\\\n|/\*.*?\*/|//[^\n]*)*", re.S)
LIBERTY_NAME = re.compile(r"([A-Za-z_][\w.\-]*)\s*")
LIBERTY_ARGUMENTS = re.compile(r'\(((?:"[^"]*"|[^")])*)\)\s*')
LIBERTY_VALUE = re.compile(r':\s*("(?:[^"\\]|\\.)*"|[^;\n}]*?)\s*(?:;|(?=\n)|(?=\}))')


def split_arguments(text):
    text = text.replace("\\\n", " ")
    quoted = re.findall(r'"([^"]*)"', text)
    if quoted:
        return quoted
    return [part.strip() for part in text.split(",") if part.strip()]


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    root = Group("file", [])
    stack = [root]
    position = 0
    end = len(text)
    while True:
        position = LIBERTY_SKIP.match(text, position).end()
        if position >= end:
            break
        character = text[position]
        if character == "}":
            stack.pop()
            position += 1
            continue
        if character == ";":
            position += 1
            continue
        match = LIBERTY_NAME.match(text, position)
        if match:
            name = match.group(1)
            position = match.end()
            if text.startswith(":", position):
                match = LIBERTY_VALUE.match(text, position)
                stack[-1].attributes[name] = match.group(1).strip('"')
                position = match.end()
                continue
            if text.startswith("(", position):
                match = LIBERTY_ARGUMENTS.match(text, position)
                arguments = split_arguments(match.group(1))
                position = match.end()
                if text.startswith("{", position):
                    group = Group(name, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes.setdefault(name, arguments)
                continue
        line = text.count("\n", 0, position) + 1
        sys.exit(f"power_breakdown: {path}:{line}: cannot read this Liberty statement")
    return root


def table_middle(table):
    values = [float(value) for row in table.attributes.get("values", []) for value in row.split(",")]
    return values[len(values) // 2] if values else None


def pin_energy(pin):
    energies = []
    for power in pin.find("internal_power"):
        for kind in ("rise_power", "fall_power"):
            for table in power.find(kind):
                value = table_middle(table)
                if value is not None:
                    energies.append(value)
    return sum(energies) / len(energies) if energies else 0.0


class Cell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.directions = {}
        self.widths = {}
        self.clock_pins = set()
        self.clock_energy_j = {}
        self.sequential = False
        self.gate = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).groups:
            for group in library.find("cell"):
                cell = Cell(group.arguments[0], float(group.attributes.get("area", 0.0)))
                cell.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
                cell.gate = "clock_gating_integrated_cell" in group.attributes
                cell.macro = bool(group.find("memory")) or cell.name.startswith("sky130_sram")
                pins = [(pin, None) for pin in group.find("pin")]
                for bus in group.find("bus"):
                    pins += [(pin, bus) for pin in bus.find("pin")]
                for pin, bus in pins:
                    attributes = dict(bus.attributes) if bus else {}
                    attributes.update(pin.attributes)
                    direction = attributes.get("direction", "")
                    if direction not in ("input", "output", "inout"):
                        continue
                    base = bus.arguments[0] if bus else pin.arguments[0]
                    cell.directions[base] = direction
                    bounds = re.search(r"\[(\d+):(\d+)\]", pin.arguments[0])
                    if bounds:
                        cell.widths[base] = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
                    if attributes.get("clock") == "true":
                        # Both libraries give energy in pJ (1 V, 1 mA, 1 ns)
                        cell.clock_pins.add(base)
                        cell.clock_energy_j[base] = pin_energy(pin) * 1e-12
                cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<mark>[(){}\[\]:;,.#=])
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        else:
            tokens.append((kind, match.group()))
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            sys.exit(f"power_breakdown: {path}: expected '{value}', found '{tokens[position][1]}'")
        position += 1

    def expression():
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if value == "{":
            nets = []
            while tokens[position][1] != "}":
                nets += expression()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return nets
        if kind == "number":
            return [None] * (int(value.split("'")[0]) if "'" in value else 32)
        if tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                position += 5
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{value}[{first}]"]
        if value in netlist.widths:
            first, last = netlist.widths[value]
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)]
        return [value]

    while position < len(tokens):
        value = tokens[position][1]
        if value == "module":
            netlist.module = tokens[position + 1][1]
            position += 2
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][1] == "[":
                width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ";":
                name = tokens[position][1]
                if name != ",":
                    if width:
                        netlist.widths[name] = width
                    if value != "wire":
                        netlist.ports[name] = value
                position += 1
            position += 1
        elif value == "assign":
            sys.exit(f"power_breakdown: {path}: assign statements are not read")
        else:
            cell = value
            position += 1
            if tokens[position][1] == "#":
                position += 1
                depth = 0
                while True:
                    mark = tokens[position][1]
                    position += 1
                    depth += (mark == "(") - (mark == ")")
                    if depth == 0:
                        break
            instance = tokens[position][1]
            position += 1
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = expression() if tokens[position][1] != ")" else []
                expect(")")
            position += 1
            expect(";")
            netlist.instances[instance] = (cell, pins)
    return netlist


# ----------------------------------------------------------------------------
# Power and activity
# ----------------------------------------------------------------------------

def read_power(path, problems):
    if os.path.isdir(path):
        path = os.path.join(path, "instances.tsv")
    rows = {}
    uneven = []
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            parts = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            # The check writes its own sums in single precision
            if abs(sum(parts[:3]) - parts[3]) > 1e-6 * abs(parts[3]) + 1e-12:
                uneven.append(row["instance"])
            rows[row["instance"]] = (row["cell"], *parts)
    if uneven:
        problems.append(f"{path}: {len(uneven)} rows whose parts do not add up to total_w (first {uneven[0]})")
    return path, rows


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'set "::\w+::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = line_pattern.match(line)
            if match:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, name):
        self.name = name
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)


def connect(level, netlist, cells):
    for port, direction in netlist.ports.items():
        if port in netlist.widths:
            low, high = sorted(netlist.widths[port])
            nets = [f"{port}[{index}]" for index in range(low, high + 1)]
        else:
            nets = [port]
        for net in nets:
            if direction == "input":
                level.drivers[net] = ("", net)
            else:
                level.loads[net].append(("", net))

    unknown = []
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        for pin, nets in pins.items():
            if len(nets) == 1 and not (cell and pin in cell.widths):
                bits = [(pin, nets[0])]
            else:
                bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            for bit, net in bits:
                if net is None:
                    continue
                if cell is None:
                    unknown.append((instance, bit, net))
                elif cell.directions.get(pin) == "output":
                    level.drivers[net] = (instance, bit)
                    level.outputs[instance].append(net)
                else:
                    level.loads[net].append((instance, bit))
                    level.inputs[instance].append((bit, net))

    # A partition pin drives its net when nothing else does
    for instance, bit, net in unknown:
        if net in level.drivers:
            level.loads[net].append((instance, bit))
            level.inputs[instance].append((bit, net))
        else:
            level.drivers[net] = (instance, bit)
            level.outputs[instance].append(net)


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(level, netlist, cells):
    reached = {}
    sinks = {}
    clock_as_data = Counter()
    for root in (CORE_CLOCK, FABRIC_CLOCK):
        if root not in netlist.ports:
            continue
        queue = [(root, None, "")]
        while queue:
            net, gate, source = queue.pop()
            for instance, pin in level.loads.get(net, []):
                if not instance:
                    clock_as_data["output port"] += 1
                    continue
                cell_name = netlist.instances[instance][0]
                cell = cells.get(cell_name)
                base = pin.split("[")[0]
                if cell is None:
                    sinks[instance] = (root, gate, source, "partition")
                elif cell.macro and base in cell.clock_pins:
                    sinks[instance] = (root, gate, source, "macro")
                elif cell.sequential and not cell.gate and base in cell.clock_pins:
                    sinks[instance] = (root, gate, source, "register")
                elif matches(cell_name, CLOCK_CELLS) and (not cell.gate or base in cell.clock_pins):
                    if instance in reached:
                        continue
                    reached[instance] = (root, gate, source)
                    for output in level.outputs[instance]:
                        queue.append((output, instance if cell.gate else gate, instance))
                else:
                    clock_as_data[cell_name] += 1

    # Only cells on a path to a sink count
    on_path = set()
    for root, gate, source, kind in sinks.values():
        while source and source not in on_path:
            on_path.add(source)
            source = reached[source][2]
    dead_ends = sorted(set(reached) - on_path)
    return {name: reached[name] for name in on_path}, sinks, dead_ends, clock_as_data


def clock_part(instance, cell, root, gate, named_tree):
    if root == FABRIC_CLOCK:
        return "Fabric clock tree (hclk)"
    if cell.gate:
        return "Clock gates"
    if gate:
        return "Gated trees"
    if matches(instance, TAP_NAMES):
        return "Tap and balance buffers"
    if matches(instance, TRUNK_NAMES):
        return "Trunk and H-tree"
    if matches(instance, TREE_NAMES):
        return "Leaf trees, ungated" if named_tree else "Tree, ungated"
    return "Other clock cells"


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(instance, level_name, known=None):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top-level flops"
    depth = 2 if parts[0].split("[")[0] in SPLIT_UNITS.get(level_name, ()) else 1
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    if known is not None and unit not in known:
        unit = parts[0]
    return unit


def assign_logic(level, netlist, cells, walkable, seeds, ties):
    owner = {}
    frontier = defaultdict(set)
    for unit, net in seeds:
        driver = level.drivers.get(net)
        if driver and driver[0] in walkable:
            frontier[driver[0]].add(unit)
    cones = {}

    # One level of logic per step, so the nearest unit wins
    while frontier:
        following = defaultdict(set)
        for instance, units in frontier.items():
            if instance in owner:
                continue
            if len(units) == 1:
                unit = next(iter(units))
            else:
                counts = fanout_units(level, netlist, cells, walkable, instance, cones)
                unit = max(sorted(units), key=lambda name: counts.get(name, 0))
                ties[0] += 1
            owner[instance] = unit
            for pin, net in level.inputs[instance]:
                driver = level.drivers.get(net)
                if driver and driver[0] in walkable and driver[0] not in owner:
                    following[driver[0]].add(unit)
        frontier = following
    return owner


def fanout_units(level, netlist, cells, walkable, start, cones):
    if start in cones:
        return cones[start]
    counts = Counter()
    seen = {start}
    stack = [start]
    while stack:
        instance = stack.pop()
        for net in level.outputs[instance]:
            for load, pin in level.loads.get(net, []):
                if not load or load in seen:
                    continue
                seen.add(load)
                cell = cells.get(netlist.instances[load][0])
                if load in walkable:
                    stack.append(load)
                elif cell is not None and cell.sequential and not cell.gate:
                    counts[unit_of(load, level.name)] += 1
    cones[start] = counts
    return counts


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def empty_row():
    return {"cells": 0, "area_um2": 0.0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}


def add(row, internal, switching, leakage, total, cells=0, area=0.0):
    row["cells"] += cells
    row["area_um2"] += area
    row["internal_w"] += internal
    row["switching_w"] += switching
    row["leakage_w"] += leakage
    row["total_w"] += total


def analyse(options, cells, problems):
    started = time.time()
    level = Level(options.level)
    netlist = read_netlist(options.netlist)
    if netlist.module != options.level:
        problems.append(f"{options.netlist}: module {netlist.module}, expected {options.level}")
    power_path, power = read_power(options.power, problems)
    activity = read_activity(options.activity)
    connect(level, netlist, cells)

    # Power rows against the netlist
    physical = {instance for instance, row in power.items() if matches(row[0], DECAP_CELLS + FILL_CELLS)}
    missing = sorted(set(netlist.instances) - set(power))
    extra = sorted(set(power) - set(netlist.instances) - physical)
    if missing:
        problems.append(f"{level.name}: {len(missing)} netlist instances have no row in {power_path} (first {missing[0]})")
    if extra:
        problems.append(f"{level.name}: {len(extra)} rows of {power_path} name no netlist instance (first {extra[0]})")
    for instance in set(power) & set(netlist.instances):
        if power[instance][0] != netlist.instances[instance][0]:
            problems.append(f"{level.name}: {instance} is {netlist.instances[instance][0]} in the netlist but {power[instance][0]} in {power_path}")
    total_w = sum(row[4] for row in power.values())

    clock_cells, sinks, dead_ends, clock_as_data = trace_clocks(level, netlist, cells)
    named_tree = any(matches(name, TRUNK_NAMES) for name in clock_cells)
    root_rates = {root: activity.get(root, (0.0, 0.0))[0] for root in (CORE_CLOCK, FABRIC_CLOCK)}

    # Classes
    classes = {name: empty_row() for name in CLASSES}
    clock = {name: empty_row() for name in CLOCK_PARTS}
    cell_class = {}
    flops = {}
    partitions = Counter()
    capped = 0
    unannotated = 0
    idle_ratios = []
    for instance, (cell_name, internal, switching, leakage, total) in power.items():
        cell = cells.get(cell_name)
        area = cell.area if cell else 0.0
        if matches(cell_name, DECAP_CELLS):
            name = "Decap cells"
        elif matches(cell_name, FILL_CELLS):
            name = "Fill and tap cells"
        elif cell is None:
            name = "Partition instances"
            partitions[cell_name] += 1
            if total:
                problems.append(f"{level.name}: partition instance {instance} carries {total * 1e3:.6f} mW, which would count twice")
        elif cell.macro:
            name = "SRAM macros"
        elif instance in clock_cells:
            name = "Clock network"
            root, gate, source = clock_cells[instance]
            add(clock[clock_part(instance, cell, root, gate, named_tree)], internal, switching, leakage, total, 1, area)
        elif cell.sequential:
            # The clock pin part is an estimate, the Liberty energy of the pin at
            # the middle slew index times its transition rate. The data part is
            # the rest of the flop's power.
            pin = sorted(cell.clock_pins)[0]
            if f"{instance}.{pin}" not in activity:
                unannotated += 1
            rate = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            clock_w = cell.clock_energy_j.get(pin, 0.0) * rate
            others = [activity.get(f"{instance}.{other}", (0.0, 0.0))[0] for other in cell.directions if other != pin]
            if rate and internal > 0 and max(others, default=0.0) < 1e-4 * rate:
                idle_ratios.append(clock_w / internal)
            if clock_w > internal:
                clock_w = max(internal, 0.0)
                capped += 1
            output = "Q" if "Q" in cell.directions else next((other for other, direction in cell.directions.items() if direction == "output"), "")
            root = sinks.get(instance, (None,))[0]
            flops[instance] = {
                "clock_w": clock_w,
                "data_w": total - clock_w,
                "clock_rate": rate,
                "q_rate": activity.get(f"{instance}.{output}", (0.0, 0.0))[0],
                "root": root,
            }
            add(classes["Register clock pins"], clock_w, 0.0, 0.0, clock_w, 1, area)
            add(classes["Register data"], internal - clock_w, switching, leakage, total - clock_w)
            cell_class[instance] = "Registers"
            continue
        elif matches(instance, HOLD_NAMES):
            name = "Hold buffers"
        elif matches(instance, ANTENNA_NAMES) or matches(cell_name, TIE_CELLS) or "output" not in cell.directions.values():
            name = "Antenna diodes and tie cells"
        elif matches(instance, REPAIR_NAMES):
            name = "Repair and port buffers"
        else:
            name = "Logic"
        cell_class[instance] = name
        add(classes[name], internal, switching, leakage, total, 1, area)

    # Walk back from register, macro and clock gate inputs
    walkable = {instance for instance, name in cell_class.items()
                if name in UNIT_CLASSES + ("Antenna diodes and tie cells",) and level.outputs[instance]}
    flop_units = {unit_of(instance, level.name) for instance in flops}
    functional = []
    test = []
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not (cell.sequential or cell.macro):
            continue
        unit = unit_of(instance, level.name, flop_units)
        for pin, net in level.inputs[instance]:
            base = pin.split("[")[0]
            if base in cell.clock_pins:
                continue
            if base in ("D", "DE", "GATE") or cell.macro:
                functional.append((unit, net))
            else:
                test.append((unit, net))
    ties = [0]
    owner = assign_logic(level, netlist, cells, walkable, functional, ties)
    by_data = len(owner)
    owner.update(assign_logic(level, netlist, cells, walkable - set(owner), test, ties))

    # Units
    units = defaultdict(lambda: {"flops": 0, "clock_w": 0.0, "data_w": 0.0, "logic_w": 0.0, "buffer_w": 0.0,
                                 "logic_cells": 0, "buffer_cells": 0, "idle": 0, "full_rate": 0})
    for instance, flop in flops.items():
        unit = units[unit_of(instance, level.name)]
        unit["flops"] += 1
        unit["clock_w"] += flop["clock_w"]
        unit["data_w"] += flop["data_w"]
        # Q idle below half the clock's cycles, that is a quarter of its transitions
        root_rate = root_rates.get(flop["root"], 0.0)
        if flop["q_rate"] < 0.25 * root_rate:
            unit["idle"] += 1
        if flop["clock_rate"] >= 0.999 * root_rate:
            unit["full_rate"] += 1
    unassigned = {name: empty_row() for name in UNIT_CLASSES}
    for instance, name in cell_class.items():
        if name not in UNIT_CLASSES:
            continue
        if instance in owner:
            unit = units[owner[instance]]
            key = "logic" if name == "Logic" else "buffer"
            unit[f"{key}_w"] += power[instance][4]
            unit[f"{key}_cells"] += 1
        else:
            add(unassigned[name], *power[instance][1:], 1)

    # What the unassigned cells drive
    unassigned_loads = Counter()
    for instance, name in cell_class.items():
        if name not in UNIT_CLASSES or instance in owner:
            continue
        kinds = set()
        for net in level.outputs[instance]:
            for load, pin in level.loads.get(net, []):
                if not load:
                    kinds.add("output ports")
                elif netlist.instances[load][0] not in cells:
                    kinds.add("partition pins")
                elif load in walkable:
                    kinds.add("other unassigned cells" if load not in owner else "logic of a unit")
                elif cell_class.get(load) == "Antenna diodes and tie cells":
                    continue
                else:
                    kinds.add("other cells")
        unassigned_loads[", ".join(sorted(kinds)) or "nothing"] += 1

    result = {
        "level": level.name,
        "power": power_path,
        "activity": options.activity,
        "netlist": options.netlist,
        "expect_mw": options.expect_mw,
        "total_w": total_w,
        "classes": classes,
        "clock": clock,
        "units": dict(units),
        "unassigned": unassigned,
        "partitions": dict(partitions),
        "notes": {
            "instances": len(power),
            "netlist_instances": len(netlist.instances),
            "clock_cells": len(clock_cells),
            "clock_dead_ends": dead_ends,
            "clock_as_data": dict(clock_as_data),
            "clock_sinks": dict(Counter(kind for root, gate, source, kind in sinks.values())),
            "clock_rates": root_rates,
            "flops": len(flops),
            "flops_without_clock": sum(1 for flop in flops.values() if flop["root"] is None),
            "flops_capped": capped,
            "flops_without_activity": unannotated,
            "idle_flops": len(idle_ratios),
            "idle_estimate_ratio": [min(idle_ratios), max(idle_ratios)] if idle_ratios else [],
            "cells_by_data_walk": by_data,
            "cells_by_test_walk": len(owner) - by_data,
            "ties": ties[0],
            "unassigned_loads": dict(unassigned_loads),
        },
    }
    check_level(result, problems)
    result["notes"]["seconds"] = round(time.time() - started, 1)
    return result


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def unit_total(unit):
    return unit["clock_w"] + unit["data_w"] + unit["logic_w"] + unit["buffer_w"]


def check_level(result, problems):
    name = result["level"]
    total = result["total_w"]
    sums = {
        "classes": sum(row["total_w"] for row in result["classes"].values()),
        "units and the cells outside them": sum(unit_total(unit) for unit in result["units"].values())
        + sum(row["total_w"] for row in result["unassigned"].values())
        + sum(result["classes"][key]["total_w"] for key in OUTSIDE_UNITS),
    }
    for label, value in sums.items():
        if abs(value - total) > SUM_TOLERANCE_W:
            problems.append(f"{name}: the {label} add up to {value * 1e3:.6f} mW, the instances to {total * 1e3:.6f} mW")
    clock_sum = sum(row["total_w"] for row in result["clock"].values())
    clock_class = result["classes"]["Clock network"]["total_w"]
    if abs(clock_sum - clock_class) > SUM_TOLERANCE_W:
        problems.append(f"{name}: the clock parts add up to {clock_sum * 1e3:.6f} mW, the clock network to {clock_class * 1e3:.6f} mW")
    if result["expect_mw"] is not None and abs(total * 1e3 - result["expect_mw"]) > TOP_TOLERANCE_MW:
        problems.append(f"{name}: the instances add up to {total * 1e3:.6f} mW, expected {result['expect_mw']:.6f} mW")
    if result["notes"]["flops_without_activity"]:
        problems.append(f"{name}: {result['notes']['flops_without_activity']} flop clock pins have no activity")
    if result["notes"]["flops_without_clock"]:
        problems.append(f"{name}: {result['notes']['flops_without_clock']} flops are not reached from a clock port")


def rebuild_top(results, adder_mw, expect_mw, problems):
    by_name = {result["level"]: result for result in results}
    for result in results:
        parts = result["partitions"]
        if not parts:
            continue
        absent = sorted(set(parts) - set(by_name))
        if absent:
            if expect_mw is not None:
                problems.append(f"{result['level']}: no level in this call for {', '.join(absent)}, so its figure cannot be rebuilt")
            return None
        rows = [("Top-level instances", 1, result["total_w"] * 1e3)]
        sram = result["classes"]["SRAM macros"]["cells"]
        rows.append(("SRAM figure above Liberty", sram, adder_mw))
        for name, count in sorted(parts.items()):
            rows.append((f"Partition {name}", count, by_name[name]["total_w"] * 1e3))
        total = sum(count * each for label, count, each in rows)
        if expect_mw is not None and abs(total - expect_mw) > TOP_TOLERANCE_MW:
            problems.append(f"{result['level']}: the parts add up to {total:.6f} mW, expected {expect_mw:.6f} mW "
                            f"({total - expect_mw:+.6f} mW)")
        return {"level": result["level"], "rows": rows, "total_mw": total, "expect_mw": expect_mw}
    if expect_mw is not None:
        problems.append("--top-expect-mw is given, but no level of this call instantiates another")
    return None


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows, numeric):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        texts = [text.rjust(width) if numeric[column] else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        return " ".join(texts).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def spelled(count):
    words = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")
    return words[count] if count < len(words) else f"{count:,}"


def prose(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def milliwatts(value_w):
    return f"{value_w * 1e3:.4f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def class_rows(rows, order, total_w, blank_area=()):
    lines = []
    for name in order:
        row = rows[name]
        if not row["cells"] and not row["total_w"] and name != "Register data":
            continue
        lines.append([
            name,
            f"{row['cells']:,}" if row["cells"] else "",
            f"{row['area_um2']:,.0f}" if row["cells"] and name not in blank_area else "",
            milliwatts(row["internal_w"]),
            milliwatts(row["switching_w"]),
            milliwatts(row["leakage_w"]),
            milliwatts(row["total_w"]),
            percent(row["total_w"], total_w),
        ])
    return lines


def level_section(result, number, title, rebuilt_number):
    total = result["total_w"]
    classes = result["classes"]
    notes = result["notes"]
    lines = heading(f"{number} {title}", "=")
    lines += prose(f"The {notes['instances']:,} instances of ``{result['level']}`` draw {milliwatts(total)} mW "
                   "over the workload.")

    lines += heading(f"{number}.1 Classes", "-")
    sentence = "The table below gives the power of each class of cell."
    if result["partitions"]:
        sentence += " The partition instances count zero here, because each partition is counted with the figure of its level"
        sentence += f" in section {rebuilt_number}." if rebuilt_number else "."
    sentence += (" Fill and tap cells have no Liberty view and their area is left out. The register clock pin row "
                 "holds the estimated clock pin part of the flops and the register data row the rest of their power.")
    lines += prose(sentence)
    header = ["Class", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    rows = class_rows(classes, CLASSES, total, ("Fill and tap cells", "Partition instances"))
    sums = {key: sum(row[key] for row in classes.values()) for key in ("cells", "area_um2", "internal_w", "switching_w", "leakage_w", "total_w")}
    rows.append(["Total", f"{sums['cells']:,}", f"{sums['area_um2']:,.0f}", milliwatts(sums["internal_w"]),
                 milliwatts(sums["switching_w"]), milliwatts(sums["leakage_w"]), milliwatts(sums["total_w"]), "100.0"])
    lines += table(header, rows, [False] + [True] * 7)

    lines += heading(f"{number}.2 Clock network", "-")
    clock_w = classes["Clock network"]["total_w"]
    lines += prose(f"The clock network of {notes['clock_cells']:,} cells splits as follows. Shares are of the "
                   "level total.")
    rows = class_rows(result["clock"], CLOCK_PARTS, total)
    rows.append(["Clock network", f"{classes['Clock network']['cells']:,}", f"{classes['Clock network']['area_um2']:,.0f}",
                 milliwatts(classes["Clock network"]["internal_w"]), milliwatts(classes["Clock network"]["switching_w"]),
                 milliwatts(classes["Clock network"]["leakage_w"]), milliwatts(clock_w), percent(clock_w, total)])
    lines += table(["Part"] + header[1:], rows, [False] + [True] * 7)

    lines += heading(f"{number}.3 Units", "-")
    lines += prose("The table below gives the power of each unit, split into the clock pins and data of its flops and the "
                   "logic and buffers that feed them, followed by the cells outside the units. Idle is the share of flops in "
                   "the unit whose Q switches in fewer than half the cycles of their clock. Full rate is the share whose "
                   "clock pin switches at the rate of its clock port.")
    header = ["Unit", "Flops", "Clock pins (mW)", "Data (mW)", "Logic (mW)", "Buffers (mW)", "Total (mW)",
              "Share (%)", "Idle (%)", "Full rate (%)"]
    rows = []
    for name, unit in sorted(result["units"].items(), key=lambda item: (-unit_total(item[1]), item[0])):
        label = "Top-level flops" if name == "top-level flops" else f"``{name}``"
        rows.append([label, f"{unit['flops']:,}", milliwatts(unit["clock_w"]), milliwatts(unit["data_w"]),
                     milliwatts(unit["logic_w"]), milliwatts(unit["buffer_w"]), milliwatts(unit_total(unit)),
                     percent(unit_total(unit), total), percent(unit["idle"], unit["flops"]),
                     percent(unit["full_rate"], unit["flops"])])
    unassigned = result["unassigned"]
    logic_w = unassigned["Logic"]["total_w"]
    buffer_w = unassigned["Hold buffers"]["total_w"] + unassigned["Repair and port buffers"]["total_w"]
    rows.append(["Unassigned logic and buffers", "", "", "", milliwatts(logic_w), milliwatts(buffer_w),
                 milliwatts(logic_w + buffer_w), percent(logic_w + buffer_w, total), "", ""])
    for name in OUTSIDE_UNITS:
        row = classes[name]
        if row["cells"]:
            rows.append([name, "", "", "", "", "", milliwatts(row["total_w"]), percent(row["total_w"], total), "", ""])
    unit_sum = sum(unit_total(unit) for unit in result["units"].values()) + logic_w + buffer_w
    unit_sum += sum(classes[name]["total_w"] for name in OUTSIDE_UNITS)
    rows.append(["Total", f"{notes['flops']:,}", milliwatts(classes["Register clock pins"]["total_w"]),
                 milliwatts(classes["Register data"]["total_w"]), "", "", milliwatts(unit_sum), "100.0", "", ""])
    lines += table(header, rows, [False] + [True] * 9)

    cells_unassigned = sum(row["cells"] for row in unassigned.values())
    if cells_unassigned:
        loads = notes["unassigned_loads"]
        ports = sum(count for kinds, count in loads.items() if "output ports" in kinds or "partition pins" in kinds)
        inner = loads.get("other unassigned cells", 0)
        sentence = (f"No walk back from a unit reaches {cells_unassigned:,} cells. Of these, {ports:,} drive output "
                    f"ports or partition pins and {inner:,} drive only other unassigned cells")
        rest = cells_unassigned - ports - inner
        sentence += f". The other {rest:,} drive only antenna diodes and antenna load cells." if rest else "."
        lines += prose(sentence)
    return lines


def rebuild_section(rebuilt, number, run):
    lines = heading(f"{number} Top figure from its parts", "=")
    lines += prose(f"The table below rebuilds the figure of ``{rebuilt['level']}`` from the figures above. Each SRAM macro "
                   f"counts with its Liberty power, which is part of the top-level instances, plus the "
                   f"{rebuilt['rows'][1][2]:.1f} mW of the specification.")
    rows = [[label, f"{count:,}", f"{each:.4f}", f"{count * each:.4f}"] for label, count, each in rebuilt["rows"]]
    rows.append(["Rebuilt figure", "", "", f"{rebuilt['total_mw']:.4f}"])
    if rebuilt["expect_mw"] is not None:
        rows.append([f"Sign-off figure, run {run}", "", "", f"{rebuilt['expect_mw']:.4f}"])
        rows.append(["Difference", "", "", f"{rebuilt['total_mw'] - rebuilt['expect_mw']:+.4f}"])
    lines += table(["Part", "Count", "Each (mW)", "Total (mW)"], rows, [False, True, True, True])
    return lines


def write_document(path, results, rebuilt, arguments):
    name = os.path.basename(path)
    top_result = next((result for result in results if result["partitions"]), None)
    ordered = sorted(results, key=lambda result: result is not top_result)
    ratios = [ratio for result in results for ratio in result["notes"]["idle_estimate_ratio"]]
    idle = sum(result["notes"]["idle_flops"] for result in results)
    capped = sum(result["notes"]["flops_capped"] for result in results)
    lines = [
        f".. Generated by scripts/power_breakdown.py from sign-off run {arguments.run}.",
        ".. " + "=" * 75,
        f".. {name} : workload power by class and unit, run {arguments.run}",
        ".. " + "=" * 75,
        "",
    ]
    title = "Sooke-FGD workload power breakdown"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    design = "Sooke-FGD is the demodulator and field-nulling back end of a four-head fluxgate gradiometer."
    if top_result:
        macros = top_result["classes"]["SRAM macros"]["cells"]
        partitions = " and ".join(f"{spelled(count)} copies of the hardened partition ``{name}``"
                                  for name, count in sorted(top_result["partitions"].items()))
        design += f" Its top level ``{top_result['level']}`` contains {spelled(macros)} SRAM macros and {partitions}."
    levels = " and ".join(f"``{result['level']}``" for result in ordered)
    paragraphs = [
        f"{design} This document splits the power of the routed and extracted layout of {levels} in sign-off run "
        f"{arguments.run} (func mode, corner tt_025C_1v80, final netlist with extracted parasitics, workload case of "
        "the testbench) by class of cell and by unit. The power of each instance is taken from the sign-off power "
        "check.",
        "The clock network is found by connectivity. From ``core_clk`` and ``hclk`` the nets are followed through "
        "buffers, inverters and clock gates to the clock pins of registers, SRAM macros and partitions, and each cell "
        "on the way is clock network.",
        "The clock pin part of a flop is an estimate. It is the Liberty internal energy of the clock pin, the mean of "
        "its rise and fall tables at the middle transition index (0.1225 ns), times the transition rate of the pin "
        "in the workload activity. The data part is the rest of the flop's power."
        + (f" On the {idle:,} flops whose other pins do not switch, the estimate is {100 * min(ratios):.1f}% to "
           f"{100 * max(ratios):.1f}% of their internal power." if ratios else "")
        + f" The estimate is capped at the internal power of the flop, which applies to {capped:,} flops.",
        "A unit holds the flops under one prefix of their hierarchical names. Each logic cell and buffer goes to the "
        "unit whose flop, SRAM or clock gate inputs it reaches first, walking back through the logic from the data "
        "and enable pins and then, for the cells left over, from the scan and reset pins. When several units reach "
        "a cell at the same depth, it goes to the unit with the most flops in its fan-out.",
    ]
    for text in paragraphs:
        lines += prose(text)
    rebuilt_number = len(ordered) + 1 if rebuilt else None
    for number, result in enumerate(ordered, 1):
        lines += level_section(result, number, "Top level" if result["partitions"] else "Partition", rebuilt_number)
    if rebuilt:
        lines += rebuild_section(rebuilt, rebuilt_number, arguments.run)
    with open(path, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")


def as_json(results, rebuilt, arguments):
    def rows_mw(rows):
        return [{"name": name, "cells": row["cells"], "area_um2": row["area_um2"],
                 **{key.replace("_w", "_mw"): row[key] * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}}
                for name, row in rows.items()]

    levels = {}
    for result in results:
        levels[result["level"]] = {
            "inputs": {"power": result["power"], "activity": result["activity"], "netlist": result["netlist"]},
            "total_mw": result["total_w"] * 1e3,
            "classes": rows_mw(result["classes"]),
            "clock": rows_mw(result["clock"]),
            "units": [{"name": name, "flops": unit["flops"], "clock_pins_mw": unit["clock_w"] * 1e3,
                       "data_mw": unit["data_w"] * 1e3, "logic_mw": unit["logic_w"] * 1e3,
                       "buffers_mw": unit["buffer_w"] * 1e3, "total_mw": unit_total(unit) * 1e3,
                       "logic_cells": unit["logic_cells"], "buffer_cells": unit["buffer_cells"],
                       "idle_flops": unit["idle"], "full_rate_flops": unit["full_rate"]}
                      for name, unit in sorted(result["units"].items())],
            "unassigned": rows_mw(result["unassigned"]),
            "notes": {key: value for key, value in result["notes"].items() if key != "clock_dead_ends"}
            | {"clock_dead_ends": len(result["notes"]["clock_dead_ends"])},
        }
    document = {"script": "scripts/power_breakdown.py", "run": arguments.run, "liberty": arguments.liberty,
                "sram_adder_mw": arguments.sram_adder_mw, "levels": levels}
    if rebuilt:
        document["top_rebuilt"] = {"level": rebuilt["level"], "total_mw": rebuilt["total_mw"],
                                   "expect_mw": rebuilt["expect_mw"],
                                   "rows": [{"part": label, "count": count, "each_mw": each}
                                            for label, count, each in rebuilt["rows"]]}
    return document


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def parse_arguments(argv):
    level_parser = argparse.ArgumentParser(prog="power_breakdown.py --level", add_help=False)
    level_parser.add_argument("--level", required=True)
    level_parser.add_argument("--power", required=True, help="power folder or its instances.tsv")
    level_parser.add_argument("--activity", required=True)
    level_parser.add_argument("--netlist", required=True)
    level_parser.add_argument("--expect-mw", type=float)
    parser = argparse.ArgumentParser(description="Workload power by class and unit.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--json")
    parser.add_argument("--sram-adder-mw", type=float, default=3.0)
    parser.add_argument("--top-expect-mw", type=float)
    starts = [index for index, word in enumerate(argv) if word == "--level"]
    if not starts:
        parser.error("at least one --level is needed")
    rest = argv[:starts[0]]
    levels = []
    for start, end in zip(starts, starts[1:] + [len(argv)]):
        options, others = level_parser.parse_known_args(argv[start:end])
        levels.append(options)
        rest += others
    arguments = parser.parse_args(rest)
    return arguments, levels


def main():
    started = time.time()
    arguments, levels = parse_arguments(sys.argv[1:])
    cells = read_liberty(arguments.liberty)
    problems = []
    results = [analyse(options, cells, problems) for options in levels]
    rebuilt = rebuild_top(results, arguments.sram_adder_mw, arguments.top_expect_mw, problems)
    if problems:
        for problem in problems:
            print(f"power_breakdown: FAIL {problem}", file=sys.stderr)
        return 1
    if arguments.rst:
        write_document(arguments.rst, results, rebuilt, arguments)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(as_json(results, rebuilt, arguments), output, indent=1)
            output.write("\n")
    for result in results:
        print(f"power_breakdown: {result['level']} {result['total_w'] * 1e3:.4f} mW, "
              f"{result['notes']['seconds']:.1f} s")
    if rebuilt:
        print(f"power_breakdown: {rebuilt['level']} rebuilt {rebuilt['total_mw']:.4f} mW")
    print(f"power_breakdown: PASS in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
