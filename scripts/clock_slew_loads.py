#!/usr/bin/env python3
# ============================================================================
# clock_slew_loads.py : clock driver loads at a rise transition
# ============================================================================
"""Load at which the rise transition of each cell's clock arc reaches a
target at a given input slew, as a Tcl dict. The arc runs from the clock
input (the pin marked as a clock, else the only input) to the output, and
its rise_transition table is interpolated bilinearly in input slew and load.
Without options both of the flow's tables are printed:

    ss_100C_1v60  0.5 ns at 0.22 ns input slew    gated-tree check
    tt_025C_1v80  0.150 ns at 0.10 ns input slew  clock gate cells

A missing cell, pin, arc or table, or an input slew or target beyond the
table, ends the run with status 1.
"""

import argparse
import os
import re
import sys

KIT = "sky130_fd_sc_hd"
GATE_CELLS = [f"{KIT}__{name}" for name in
              ("dlclkp_1", "dlclkp_2", "dlclkp_4", "sdlclkp_1", "sdlclkp_2", "sdlclkp_4")]
CLOCK_BUFFERS = [f"{KIT}__clkbuf_{size}" for size in (1, 2, 4, 8, 16)]
BUFFERS = [f"{KIT}__buf_{size}" for size in (1, 2, 4, 6, 8, 12, 16)]

# Corner, variable, target and input slew (ns), cells
TABLES = {
    "ss_100C_1v60": ("slew_load",    0.5,   0.22, GATE_CELLS + CLOCK_BUFFERS + BUFFERS),
    "tt_025C_1v80": ("slew_load_tt", 0.150, 0.10, GATE_CELLS + CLOCK_BUFFERS),
}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, position):
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}: {text[position:position + 20]!r}")
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield quoted
        elif word is not None:
            yield word
        elif mark is not None:
            yield mark


def read_body(stream, group, closed):
    # A complex attribute such as values (...) or index_1 (...) keeps its list
    for token in stream:
        if token == "}":
            return group
        if token in "(){}:;,":
            raise LibertyError(f"unexpected '{token}' in {group.kind} {group.name()}")
        mark = next(stream, None)
        if mark == ":":
            value = next(stream, None)
            if next(stream, None) != ";":
                raise LibertyError(f"no ';' after {token} in {group.kind} {group.name()}")
            group.attributes[token] = value
        elif mark == "(":
            arguments = []
            for argument in stream:
                if argument == ")":
                    break
                if argument != ",":
                    arguments.append(argument)
            else:
                raise LibertyError(f"unclosed ( after {token} in {group.kind} {group.name()}")
            after = next(stream, None)
            if after == "{":
                group.groups.append(read_body(stream, Group(token, arguments), True))
            elif after == ";":
                group.attributes[token] = arguments
            else:
                raise LibertyError(f"unexpected '{after}' after {token} in {group.kind} {group.name()}")
        else:
            raise LibertyError(f"unexpected '{mark}' after {token} in {group.kind} {group.name()}")
    if closed:
        raise LibertyError(f"{group.kind} {group.name()} is not closed")
    return group


class Library:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as source:
                self.text = source.read()
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error.strerror}")
        self.cells = {}

        # Library attributes and templates stand ahead of the first cell
        first = re.search(r'^\s*cell\s*\(', self.text, re.M)
        head = self.text[:first.start()] if first else self.text
        opening = re.match(r'\s*library\s*\(\s*"?([^")]*)"?\s*\)\s*\{', head)
        if not opening:
            raise LibertyError(f"{path} does not start with a library group")
        self.header = read_body(tokens(head, opening.end()), Group("library", [opening.group(1)]), False)
        self.templates = {group.name(): group for group in self.header.children("lu_table_template")}
        self.time_scale = self.unit("time_unit", {"1ns": 1.0, "1ps": 1e-3})
        self.load_scale = self.unit("capacitive_load_unit", {"pf": 1000.0, "ff": 1.0})

    def unit(self, attribute, scales):
        value = self.header.attributes.get(attribute)
        if isinstance(value, list) and len(value) == 2:
            scale = scales.get(value[1].lower())
            if scale is not None:
                return float(value[0]) * scale
        elif isinstance(value, str) and value.lower() in scales:
            return scales[value.lower()]
        raise LibertyError(f"{self.path}: {attribute} {value} not understood")

    def cell(self, name):
        if name not in self.cells:
            opening = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', self.text, re.M)
            if not opening:
                raise LibertyError(f"no cell {name} in {self.path}")
            self.cells[name] = read_body(tokens(self.text, opening.end()), Group("cell", [name]), True)
        return self.cells[name]


# ----------------------------------------------------------------------------
# Rise transition of the clock arc
# ----------------------------------------------------------------------------

def numbers(arguments, what):
    try:
        return [float(word) for argument in arguments for word in argument.split(",") if word.strip()]
    except ValueError:
        raise LibertyError(f"{what} holds a value that is not a number")


class Table:
    def __init__(self, library, cell, group):
        what = f"{cell} {group.kind}"
        template = library.templates.get(group.name())
        if template is None:
            raise LibertyError(f"{what}: no template {group.name()}")
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
        indices = [group.attributes.get("index_1", template.attributes.get("index_1")),
                   group.attributes.get("index_2", template.attributes.get("index_2"))]
        if None in indices or "values" not in group.attributes:
            raise LibertyError(f"{what}: no index or values")
        indices = [numbers(index, f"{what} index") for index in indices]
        rows = [numbers([row], f"{what} values") for row in group.attributes["values"]]
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise LibertyError(f"{what}: values do not match the indices")

        slew_variable = "input_net_transition"
        load_variable = "total_output_net_capacitance"
        if variables == [slew_variable, load_variable]:
            self.slews, self.loads, self.values = indices[0], indices[1], rows
        elif variables == [load_variable, slew_variable]:
            self.slews, self.loads = indices[1], indices[0]
            self.values = [list(column) for column in zip(*rows)]
        else:
            raise LibertyError(f"{what}: template {group.name()} has variables {variables}")
        self.slews = [slew * library.time_scale for slew in self.slews]
        self.loads = [load * library.load_scale for load in self.loads]
        self.values = [[value * library.time_scale for value in row] for row in self.values]
        for index, label in ((self.slews, "input slew"), (self.loads, "load")):
            if len(index) < 2 or any(b <= a for a, b in zip(index, index[1:])):
                raise LibertyError(f"{what}: {label} index does not rise")

    def at(self, slew, load):
        def span(index, value):
            place = 0
            while place < len(index) - 2 and value > index[place + 1]:
                place += 1
            return place, (value - index[place]) / (index[place + 1] - index[place])

        row, across = span(self.slews, slew)
        column, along = span(self.loads, load)
        below = self.values[row][column] * (1 - along) + self.values[row][column + 1] * along
        above = self.values[row + 1][column] * (1 - along) + self.values[row + 1][column + 1] * along
        return below * (1 - across) + above * across


def clock_arc(library, name):
    cell = library.cell(name)
    pins = cell.children("pin")
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    if len(outputs) != 1:
        raise LibertyError(f"{name}: {len(outputs)} output pins, expected one")
    clocks = [pin for pin in inputs if pin.attributes.get("clock") == "true"] or inputs
    if len(clocks) != 1:
        raise LibertyError(f"{name}: no single clock input among {[pin.name() for pin in inputs]}")
    output, clock = outputs[0], clocks[0]

    arcs = [timing for timing in output.children("timing")
            if timing.attributes.get("related_pin") == clock.name()
            and timing.attributes.get("timing_type", "combinational") == "combinational"]
    if len(arcs) != 1:
        raise LibertyError(f"{name}: {len(arcs)} arcs from {clock.name()} to {output.name()}, expected one")
    tables = arcs[0].children("rise_transition")
    if len(tables) != 1:
        raise LibertyError(f"{name}: no rise_transition table on {clock.name()} to {output.name()}")
    return Table(library, name, tables[0])


# The transition rises with load, so bisection over the load index finds
# the one crossing
def load_at(table, name, target, slew):
    if not table.slews[0] <= slew <= table.slews[-1]:
        raise LibertyError(f"{name}: input slew {slew} ns outside the table's "
                           f"{table.slews[0]} to {table.slews[-1]} ns")
    low, high = table.loads[0], table.loads[-1]
    if not table.at(slew, low) <= target <= table.at(slew, high):
        raise LibertyError(f"{name}: {target} ns outside the table's {table.at(slew, low):.4f} to "
                           f"{table.at(slew, high):.4f} ns at {slew} ns input slew")
    while high - low > 1e-6:
        middle = (low + high) / 2
        if table.at(slew, middle) < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def dict_text(library_path, corner, variable, target, slew, cells):
    library = Library(library_path)
    loads = [(cell, load_at(clock_arc(library, cell), cell, target, slew)) for cell in cells]
    width = max(len(cell) for cell in cells)
    lines = [f"# Load (fF) at a {target:g} ns rise transition and {slew:g} ns "
             f"input slew at {corner}, generated by scripts/clock_slew_loads.py",
             f"set {variable} {{"]
    lines += [f"    {cell:<{width}} {load:5.1f}" for cell, load in loads]
    lines.append("}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", help="Liberty file (default: the kit's file of the corner)")
    parser.add_argument("--corner", help=f"corner of the header, one of {', '.join(TABLES)} or any with --lib")
    parser.add_argument("--target-ns", type=float, help="rise transition to reach")
    parser.add_argument("--input-slew-ns", type=float, help="input slew of the arc")
    parser.add_argument("--cells", nargs="+", help="cells to list")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    library_folder = os.path.join(args.pdk_root, "sky130A", "libs.ref", KIT, "lib")

    custom = (args.lib, args.corner, args.target_ns, args.input_slew_ns, args.cells)
    if all(option is None for option in custom):
        runs = [(os.path.join(library_folder, f"{KIT}__{corner}.lib"), corner, *TABLES[corner]) for corner in TABLES]
    else:
        corner = args.corner
        if corner is None and args.lib:
            match = re.search(rf"{KIT}__(\w+)\.lib$", args.lib)
            corner = match.group(1) if match else None
        if corner is None:
            parser.error("--corner is needed to name the table")
        variable, target, slew, cells = TABLES.get(corner, (f"slew_load_{corner}", None, None, None))
        run = (args.lib or os.path.join(library_folder, f"{KIT}__{corner}.lib"), corner, variable,
               args.target_ns if args.target_ns is not None else target,
               args.input_slew_ns if args.input_slew_ns is not None else slew,
               args.cells or cells)
        if None in run:
            parser.error(f"{corner} has no table of its own, so --target-ns, --input-slew-ns and --cells are needed")
        runs = [run]

    texts = []
    try:
        for run in runs:
            texts.append(dict_text(*run))
    except LibertyError as error:
        sys.exit(f"clock_slew_loads: {error}")
    print("\n\n".join(texts))


if __name__ == "__main__":
    main()
