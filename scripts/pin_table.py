# ============================================================================
# pin_table.py : pins of a routed DEF by edge, as a document
# ============================================================================

import argparse
import re
import sys

EDGE_ORDER = "NESW"
EDGE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}

# Pins of one bus split into groups where neighbours stand further apart
RUN_GAP_UM = 30.0
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "io"}


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_table: {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        head = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y = (float(value) / units for value in place.groups()[:2])
            if place.group(3) != "N":
                sys.exit(f"pin_table: pin {head.group(1)} has orientation {place.group(3)}")
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (float(value) / units for value in corners)
                shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        pins.append({"name": head.group(1), "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    touching = []
    if abs(y1 - top) < 1.0:
        touching.append("N")
    if abs(x1 - right) < 1.0:
        touching.append("E")
    if abs(y0 - bottom) < 1.0:
        touching.append("S")
    if abs(x0 - left) < 1.0:
        touching.append("W")
    return touching


def bus_and_bit(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

die, pins = read_def(arguments.def_file)

# Signal pins, each at the centre of its shape on its edge
signals = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["shapes"]) != 1:
        sys.exit(f"pin_table: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    edges = edge_of(shape, die)
    if len(edges) != 1:
        sys.exit(f"pin_table: pin {pin['name']} touches edges {edges}")
    edge = edges[0]
    layer, x0, y0, x1, y1 = shape
    position = (x0 + x1) / 2 if edge in "NS" else (y0 + y1) / 2
    bus, bit = bus_and_bit(pin["name"])
    signals.append({"bus": bus, "bit": bit, "edge": edge, "layer": layer, "position": position,
                    "direction": DIRECTIONS.get(pin["direction"], "")})

# Groups of one bus on one edge and layer, split where neighbouring pins
# stand further apart than the run gap
runs = []
for bus in sorted({signal["bus"] for signal in signals}):
    for edge in EDGE_ORDER:
        placed = sorted((signal for signal in signals if signal["bus"] == bus and signal["edge"] == edge),
                        key=lambda signal: (signal["layer"], signal["position"]))
        current = []
        for signal in placed:
            if current and (signal["layer"] != current[-1]["layer"]
                            or signal["position"] - current[-1]["position"] > RUN_GAP_UM):
                runs.append(current)
                current = []
            current.append(signal)
        if current:
            runs.append(current)


def run_name(run):
    bus = run[0]["bus"]
    if run[0]["bit"] is None:
        return f"``{bus}``"
    bits = sorted(signal["bit"] for signal in run)
    if len(bits) == 1:
        return f"``{bus}[{bits[0]}]``"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{bus}[{bits[-1]}:{bits[0]}]``"
    return f"``{bus}``, {len(bits)} bits from {bits[0]} to {bits[-1]}"


def run_order(run):
    if len(run) == 1 or run[0]["bit"] is None:
        return ""
    bits = [signal["bit"] for signal in run]
    if bits == sorted(bits):
        return "rising"
    if bits == sorted(bits, reverse=True):
        return "falling"
    return "mixed"


rows_by_edge = {edge: [] for edge in EDGE_ORDER}
for run in runs:
    edge = run[0]["edge"]
    positions = [signal["position"] for signal in run]
    place = f"{positions[0]:.2f}" if len(run) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
    pitch = ""
    if len(run) > 1:
        pitch = f"{min(b - a for a, b in zip(positions, positions[1:])):.2f}"
    rows_by_edge[edge].append((positions[0], [run_name(run), run[0]["direction"], str(len(run)),
                                              run[0]["layer"], place, pitch, run_order(run)]))

# Supply pins: the straps that run from one die edge to the opposite one
supplies = []
for pin in pins:
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    straps = []
    for shape in pin["shapes"]:
        layer, x0, y0, x1, y1 = shape
        edges = set(edge_of(shape, die))
        if {"E", "W"} <= edges:
            straps.append((layer, (y0 + y1) / 2, y1 - y0, "east, west", "y"))
        elif {"N", "S"} <= edges:
            straps.append((layer, (x0 + x1) / 2, x1 - x0, "north, south", "x"))
    if not straps:
        sys.exit(f"pin_table: supply pin {pin['name']} has no strap across the die")
    straps.sort(key=lambda strap: strap[1])
    centres = [strap[1] for strap in straps]
    steps = sorted({f"{b - a:.2f}" for a, b in zip(centres, centres[1:])})
    supplies.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(sorted({strap[0] for strap in straps})),
                     str(len(straps)), ", ".join(sorted({f"{strap[2]:.2f}" for strap in straps})),
                     f"{straps[0][4]} = {centres[0]:.2f} to {centres[-1]:.2f}", ", ".join(steps),
                     ", ".join(sorted({strap[3] for strap in straps}))])

width, height = die[2] - die[0], die[3] - die[1]
lines = [
    ".. " + "=" * 75,
    f".. pins.rst : generated pin list of {arguments.top}, run {arguments.run}",
    ".. written by scripts/pin_table.py from the final DEF through make",
    ".. handoff-pins; not edited by hand",
    ".. " + "=" * 75,
    "",
    "=" * 15,
    "Sooke-FGD pins",
    "=" * 15,
    "",
    "1 Signal pins",
    "=============",
    "",
    f"The block ``{arguments.top}`` is {width:.2f} x {height:.2f} um, with its origin at the",
    f"south-west corner. The tables below give its signal pins by edge, as the",
    f"final DEF of run {arguments.run} places them. Each row is a group of pins",
    "of one bus that stand together, and positions are the pin centres along the",
    "edge in um, x on the north and south edges and y on the east and west",
    "edges, from the lowest to the highest. The exact shapes are those of the",
    "block's LEF abstract.",
    "",
]
section = 1
for edge in EDGE_ORDER:
    rows = [row for _, row in sorted(rows_by_edge[edge], key=lambda item: item[0])]
    if not rows:
        continue
    title = f"1.{section} {EDGE_NAMES[edge].capitalize()} edge"
    section += 1
    lines += [title, "-" * len(title), "",
              f"The {EDGE_NAMES[edge]} edge holds the pins below.", ""]
    lines += table(["Pins", "Dir", "Bits", "Layer", "Position (um)", "Least pitch (um)", "Bit order"], rows)
    lines.append("")

lines += [
    "2 Supply pins",
    "=============",
    "",
    "The supply pins are the straps that run across the die from edge to edge,",
    "as the table below gives. Positions are strap centres.",
    "",
]
lines += table(["Net", "Use", "Layer", "Straps", "Width (um)", "Position (um)", "Pitch (um)", "Edges"], supplies)
lines.append("")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines))
print(f"pin_table: {len(signals)} signal pins and {len(supplies)} supply pins of {arguments.def_file} in {arguments.out}")
