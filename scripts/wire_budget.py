#!/usr/bin/env python3
# ============================================================================
# wire_budget.py : band and column wire by unit group
# ============================================================================
"""Sums the trial route's guides of the top by unit group, as horizontal wire
in the FIR band and the partition band and as vertical wire through the SRAM
rows' gaps and end columns, and sets each group's band wire beside its
budget. The nets that cross the south row in each gap and end column, and
the nets across the partition band's busiest cut, are counted against the
tracks there after the router's layer adjustments, less the power straps.

Exits with 1 when a rule is broken, and with 2 when an input is missing,
cannot be read or gives an empty count.
"""

import argparse
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cut_units  # noqa: E402

HORIZONTAL = ("met1", "met3", "met5")
VERTICAL = ("met2", "met4")
LAYERS = ("li1",) + HORIZONTAL + VERTICAL
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "channel_group"
SOUTH_COLUMNS = ("west end column", "west gap", "east gap", "east end column")

# ----------------------------------------------------------------------------
# Unit groups and budgets
# ----------------------------------------------------------------------------

# A net takes the first group whose units it touches, on its driving or
# receiving side. Budgets are horizontal mm in both bands together.
RAIL_WRITE = ("u_fir.u_rail_west", "u_fir.u_rail_east", "u_fir.u_word_buffer")
GROUPS = (
    ("register path", ("u_ahb", "u_bridge", "u_regs", "u_cfg", "u_phase_regs", "u_frame_regs", "u_trim_regs",
                       "u_adapter_regs", "u_stream_regs", "pins.ahb"), 250.0),
    ("rail write path", RAIL_WRITE, 60.0),
    ("rail data", ("partition>u_fir.u_bank", "partition>sram", "partition>u_fir"), 110.0),
    ("SRAM read data", ("sram", "u_fir.u_bank", "u_fir.u_column"), 140.0),
    ("schedule", ("u_fir.u_schedule",), 40.0),
    ("lane", ("u_fir.u_lane",), 100.0),
    ("results", ("u_fir.u_results", "u_gradient", "u_stream", "pins.stream"), 140.0),
    ("adapter", ("u_adapter",), 90.0),
    ("phase and heads", ("u_phase", "u_broadcast", "u_afe_input", "partition", "pins.afe"), 40.0),
    ("reset and test", ("u_core_reset", "pins.test", "pins", "other", "none"), 10.0),
)
FREE_SHARE = 0.10
LIMIT = 1 - FREE_SHARE


class InputError(Exception):
    pass


def group_of(source, sink):
    touched = source | sink
    for name, keys, _ in GROUPS:
        for key in keys:
            if ">" in key:
                left, right = key.split(">")
                if left in source and right in sink:
                    return name
            elif key in touched:
                return name
    return "other"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_path(words, at):
    """Points of a routed path from words[at], with * for a repeated value."""
    points = []
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        values = words[at + 1:close]
        previous = points[-1] if points else (None, None)
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        if x is None or y is None:
            raise ValueError("a path starts with *")
        points.append((x, y))
        at = close + 1
    return points


def read_special(words):
    """Rectangles of one special wiring line, none for a via alone."""
    boxes = []
    for index in range(1, len(words) - 1):
        if words[index] not in LAYERS:
            continue
        if words[index - 1] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            raise ValueError(f"special shape on {words[index]} is not a path")
        half = int(words[index + 1]) // 2
        shape = words[words.index("SHAPE", index) + 1] if "SHAPE" in words[index:] else "NONE"
        points = read_path(words, words.index("(", index))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                boxes.append((words[index], shape, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            elif x0 == x1:
                boxes.append((words[index], shape, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                raise ValueError("diagonal special wire")
    return boxes


def read_layout(path, units_guess):
    """Macro boxes, core rows, tracks and special wires of the DEF."""
    macros = []
    tracks = collections.defaultdict(list)
    specials = []
    rows_x = [None, None]
    die = None
    units = units_guess
    section = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "ROW":
                    x0 = int(words[3])
                    x1 = x0 + int(words[7]) * int(words[11])
                    rows_x[0] = x0 if rows_x[0] is None else min(rows_x[0], x0)
                    rows_x[1] = x1 if rows_x[1] is None else max(rows_x[1], x1)
                elif words[0] == "TRACKS":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[8:]:
                        if layer != ";":
                            tracks[(words[1], layer)].append((start, count, step))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section == "COMPONENTS" and words[0] == "-" and ("FIXED" in words or "PLACED" in words):
                    master = words[2]
                    if master in (SRAM, PARTITION):
                        at = words.index("(")
                        macros.append((words[1], master, int(words[at + 1]), int(words[at + 2]), words[at + 4]))
                elif section == "SPECIALNETS":
                    specials.extend(read_special(words))
            except (ValueError, IndexError) as error:
                raise InputError(f"{path} line {number}: cannot read '{line.strip()[:80]}' ({error})")
    if die is None or rows_x[0] is None:
        raise InputError(f"{path} gives no die area or no rows")
    return units, die, rows_x, macros, tracks, specials


def free_tracks(tracks, specials, axis, layer, low, high, over):
    """Tracks of a layer in [low, high), and how many lie under a strap that spans over."""
    along = 0 if axis == "X" else 1
    straps = []
    for name, shape, *box in specials:
        if name != layer or shape != "STRIPE":
            continue
        across_low, across_high = box[1 - along], box[3 - along]
        if across_low <= over[0] and across_high >= over[1]:
            straps.append((box[along], box[along + 2]))
    total = under = 0
    for start, number, step in tracks.get((axis, layer), []):
        for index in range(number):
            position = start + index * step
            if not low <= position < high:
                continue
            total += 1
            if any(s0 - step // 2 < position < s1 + step // 2 for s0, s1 in straps):
                under += 1
    return total, under


def covers(spans, low, high):
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adjustment", required=True)
    parser.add_argument("--partition-halo", type=float, required=True, help="um")
    parser.add_argument("--sram-halo", type=float, required=True, help="um")
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--cut-west-of", type=float, default=1650.0, help="um")
    parser.add_argument("--cut-rule", action=argparse.BooleanOptionalAction, default=True,
                        help="fail when the partition band's busiest cut is over the limit")
    parser.add_argument("--detail", action="append", default=[], help="list a group's largest unit pairs")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        return 2


def check(arguments):
    sizes = read_lef_sizes(arguments.lef)
    units, die, rows_x, macros, tracks, specials = read_layout(arguments.def_file, 1000)
    words = arguments.adjustment.split()
    try:
        adjustment = dict(zip(words[0::2], map(float, words[1::2])))
    except ValueError:
        raise InputError(f"cannot read the adjustment '{arguments.adjustment}'")
    if len(words) % 2 or any(layer not in adjustment for layer in HORIZONTAL + VERTICAL):
        raise InputError(f"the adjustment '{arguments.adjustment}' does not name every routing layer")
    gcell = int(round(arguments.gcell * units))
    if SRAM not in sizes or PARTITION not in sizes:
        raise InputError("the LEF files give no size for the SRAM or the partition")
    stripes = [(y0, y1) for layer, shape, x0, y0, x1, y1 in specials
               if layer == "met5" and shape == "STRIPE" and y1 - y0 < x1 - x0]

    # Bands and columns from the placed macros
    sram_w, sram_h = (int(round(value * units)) for value in sizes[SRAM])
    part_h = int(round(sizes[PARTITION][1] * units))
    srams = [(x, y, orient) for _, master, x, y, orient in macros if master == SRAM]
    parts = [y for _, master, x, y, orient in macros if master == PARTITION]
    # The rows are told apart by height, so that both may face one way
    levels = sorted({y for _, y, _ in srams})
    south = [y for x, y, orient in srams if y == levels[0]]
    north = [y for x, y, orient in srams if y == levels[-1]]
    if len(srams) != 6 or len(levels) != 2 or len(south) != 3 or len(north) != 3 or len(parts) != 4:
        raise InputError(f"expected 6 SRAMs in two rows of 3 and 4 partitions, "
                         f"found {len(south)} + {len(north)} and {len(parts)}")
    south_low, south_high = min(south), max(south) + sram_h
    north_low, north_high = min(north), max(north) + sram_h
    partition_top = max(parts) + part_h
    bands = {"FIR band": (south_high, north_low), "partition band": (partition_top, south_low)}
    columns = sorted({x for x, _, _ in srams})
    core_x0, core_x1 = rows_x
    channels = []
    edge = core_x0
    for x in columns:
        if x > edge:
            channels.append((edge, x))
        edge = x + sram_w
    if edge < core_x1:
        channels.append((edge, core_x1))
    rows = {"south row": (south_low, south_high), "north row": (north_low, north_high)}

    # South row gaps and end columns, the end columns out to the die's edges
    south_x = sorted(x for x, y, orient in srams if y == levels[0])
    edges = [die[0]] + [edge for x in south_x for edge in (x, x + sram_w)] + [die[2]]
    south_columns = list(zip(SOUTH_COLUMNS, edges[0::2], edges[1::2]))

    # Partition band between the halos, held to the gcell rows whose centres
    # lie in it so that nets and tracks are counted over the same height
    band_low = partition_top + int(round(arguments.partition_halo * units))
    band_high = south_low - int(round(arguments.sram_halo * units))
    cut_low = math.ceil(band_low / gcell - 0.5) * gcell
    cut_high = math.ceil(band_high / gcell - 0.5) * gcell
    west_limit = int(round(arguments.cut_west_of * units))
    if cut_high <= cut_low:
        raise InputError("the partition band holds no gcell row between the halos")

    # Pin directions and unit cones from the DEF
    directions = cut_units.read_lef_directions(arguments.lef)
    components, nets, _ = cut_units.read_def(arguments.def_file)
    driver = {}
    loads = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    port_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[net] = cut_units.port_unit(pin)
                continue
            master = components.get(instance)
            if master is None:
                continue
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise InputError(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = instance
                outputs_of[instance].append(net)
            else:
                loads[net].append(instance)
                inputs_of[instance].append(net)

    # The rail write path's cells end a cone even when they are buffers, so
    # that its nets are credited to it whichever cells carry them
    def stop_unit(instance):
        master = components[instance]
        unit = cut_units.unit_of(instance, master)
        if unit in RAIL_WRITE or cut_units.SEQUENTIAL.search(master) or not master.startswith("sky130_fd_sc_hd__"):
            return unit or "other"
        return None

    sys.setrecursionlimit(200000)
    memo = ({}, {})

    def cone(net, backwards):
        table = memo[0] if backwards else memo[1]
        if net in table:
            return table[net]
        table[net] = frozenset()
        found = set()
        if net in port_nets:
            found.add(port_nets[net])
        instances = [driver[net]] if backwards and net in driver else ([] if backwards else loads[net])
        for instance in instances:
            unit = stop_unit(instance)
            if unit:
                found.add(unit)
            else:
                for other in (inputs_of[instance] if backwards else outputs_of[instance]):
                    found |= cone(other, backwards)
        table[net] = frozenset(found)
        return table[net]

    # Guides, summed by group, region and layer, and wires across each
    # vertical cut of a band every 10 um
    step = 10 * units
    wire = collections.defaultdict(float)
    pairs = collections.defaultdict(float)
    profile = collections.defaultdict(float)
    groups_of_net = {}
    column_spans = collections.defaultdict(list)
    cut_nets = collections.defaultdict(set)
    boxes = 0
    with open(arguments.guide) as guides:
        net = None
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words or words in (["("], [")"]):
                continue
            if len(words) == 1:
                net = words[0].replace("\\", "")
                if net not in nets:
                    raise InputError(f"{arguments.guide} line {number}: net {net} is not in the DEF")
                continue
            try:
                if len(words) != 5 or net is None or words[4] not in LAYERS:
                    raise ValueError
                x0, y0, x1, y1 = map(int, words[:4])
            except ValueError:
                raise InputError(f"{arguments.guide} line {number}: cannot read '{line.strip()[:80]}'")
            if x0 % gcell or y0 % gcell or (x1 % gcell and x1 != die[2]) or (y1 % gcell and y1 != die[3]):
                raise InputError(f"{arguments.guide} line {number}: box is off the {arguments.gcell} um gcell grid")
            boxes += 1
            layer = words[4]
            if layer not in HORIZONTAL and layer not in VERTICAL:
                continue
            if net not in groups_of_net:
                groups_of_net[net] = group_of(cone(net, True), cone(net, False))
            group = groups_of_net[net]
            if layer in HORIZONTAL:
                middle = (y0 + y1) / 2
                length = max(0, x1 - x0 - gcell)
                for band, (low, high) in bands.items():
                    if low <= middle < high:
                        wire[(group, band, layer)] += length / units / 1000
                        if group in arguments.detail:
                            key = ("+".join(sorted(cone(net, True))), "+".join(sorted(cone(net, False))))
                            pairs[(group, key)] += length / units / 1000
                        for x in range((x0 + gcell // 2) // step * step + step, x1 - gcell // 2, step):
                            profile[(band, x)] += 1
                if cut_low <= middle < cut_high:
                    for index in range(x0 // gcell + 1, (min(x1, west_limit) - 1) // gcell + 1):
                        cut_nets[index].add(net)
            else:
                middle = (x0 + x1) / 2
                for channel_x0, channel_x1 in channels:
                    if not channel_x0 <= middle < channel_x1:
                        continue
                    for row, (low, high) in rows.items():
                        overlap = min(y1 - gcell // 2, high) - max(y0 + gcell // 2, low)
                        if overlap > 0:
                            wire[(group, row, layer)] += overlap / units / 1000
                if y0 < south_high and y1 > south_low:
                    for index, (_, column_x0, column_x1) in enumerate(south_columns):
                        if x0 < column_x1 and x1 > column_x0:
                            column_spans[(net, index)].append((y0, y1))
    if not boxes:
        raise InputError(f"{arguments.guide} holds no guides")

    # Track capacity of each band after the adjustments, in mm
    capacity = {}
    width_mm = (core_x1 - core_x0) / units / 1000
    for band, (low, high) in bands.items():
        for layer in HORIZONTAL:
            count = 0
            for start, number, step in tracks.get(("Y", layer), []):
                for index in range(number):
                    y = start + index * step
                    if not low <= y < high:
                        continue
                    if layer == "met5" and any(s0 - step // 2 < y < s1 + step // 2 for s0, s1 in stripes):
                        continue
                    count += 1
            capacity[(band, layer)] = count * (1 - adjustment.get(layer, 0.0)) * width_mm

    # Nets across each column, a net once per column
    crossing = [collections.Counter() for _ in south_columns]
    ending = [0 for _ in south_columns]
    for (net, index), spans in column_spans.items():
        if covers(spans, south_low, south_high):
            crossing[index][groups_of_net[net]] += 1
        else:
            ending[index] += 1

    # Vertical tracks of each column, less the straps over the whole row
    column_tracks = []
    for _, column_x0, column_x1 in south_columns:
        counts = {layer: free_tracks(tracks, specials, "X", layer, column_x0, column_x1, (south_low, south_high))
                  for layer in VERTICAL}
        after = sum((total - under) * (1 - adjustment[layer]) for layer, (total, under) in counts.items())
        column_tracks.append((counts, after))

    # Busiest cut of the partition band, and its horizontal tracks less the
    # straps across it
    busiest_index = max(sorted(cut_nets), key=lambda index: len(cut_nets[index]), default=None)
    if busiest_index is None:
        raise InputError(f"no guide crosses the partition band west of x = {arguments.cut_west_of:.0f} um")
    busiest_x = busiest_index * gcell
    cut_counts = collections.Counter(groups_of_net[net] for net in cut_nets[busiest_index])
    cut_layers = {layer: free_tracks(tracks, specials, "Y", layer, cut_low, cut_high, (busiest_x, busiest_x))
                  for layer in HORIZONTAL}
    cut_tracks = sum((total - under) * (1 - adjustment[layer]) for layer, (total, under) in cut_layers.items())

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"bands: FIR {(bands['FIR band'][1] - bands['FIR band'][0]) / units:.2f} um, "
          f"partition {(bands['partition band'][1] - bands['partition band'][0]) / units:.2f} um, "
          f"core width {width_mm * 1000:.2f} um")
    print()
    print("Horizontal wire in the bands (mm) and vertical wire in the gaps and end columns (mm)")
    print()
    header = f"{'group':18s} {'FIR m1':>7s} {'m3':>7s} {'m5':>7s} {'part m1':>7s} {'m3':>7s} {'m5':>7s} " \
             f"{'total':>7s} {'budget':>7s} {'south m2':>8s} {'m4':>7s} {'north m2':>8s} {'m4':>7s}"
    print(header)
    print("-" * len(header))
    totals = collections.defaultdict(float)
    names = [name for name, _, _ in GROUPS] + ["other"]
    budgets = {name: budget for name, _, budget in GROUPS}
    over = []
    for name in names:
        values = [wire[(name, band, layer)] for band in bands for layer in HORIZONTAL]
        vertical = [wire[(name, row, layer)] for row in rows for layer in VERTICAL]
        total = sum(values)
        budget = budgets.get(name, 0.0)
        for key, value in zip([(b, l) for b in bands for l in HORIZONTAL] + [(r, l) for r in rows for l in VERTICAL],
                              values + vertical):
            totals[key] += value
        totals["total"] += total
        flag = " over" if total > budget else ""
        if total > budget:
            over.append(name)
        print(f"{name:18s} " + " ".join(f"{value:7.1f}" for value in values)
              + f" {total:7.1f} {budget:7.1f} " + " ".join(f"{value:8.1f}" if index % 2 == 0 else f"{value:7.1f}"
                                                          for index, value in enumerate(vertical)) + flag)
    print("-" * len(header))
    print(f"{'all groups':18s} " + " ".join(f"{totals[(band, layer)]:7.1f}" for band in bands for layer in HORIZONTAL)
          + f" {totals['total']:7.1f} {sum(budgets.values()):7.1f} "
          + " ".join(f"{totals[(row, layer)]:8.1f}" if index % 2 == 0 else f"{totals[(row, layer)]:7.1f}"
                     for index, (row, layer) in enumerate((r, l) for r in rows for l in VERTICAL)))
    print(f"{'tracks':18s} " + " ".join(f"{capacity[(band, layer)]:7.1f}" for band in bands for layer in HORIZONTAL)
          + f" {sum(capacity.values()):7.1f}")
    print()
    tracks_mm = sum(capacity.values())
    used = totals["total"] / tracks_mm if tracks_mm else float("inf")
    print(f"bands: {totals['total']:.1f} mm of horizontal wire on {tracks_mm:.1f} mm of tracks, "
          f"{100 * used:.1f}% used, {100 * (1 - used):.1f}% free (goal at least {100 * FREE_SHARE:.0f}%)")
    if over:
        print("groups over budget: " + ", ".join(over))

    # Sums by band and by row of gaps
    print()
    print(f"{'group':18s} {'FIR band':>9s} {'part band':>9s} {'S gaps':>8s} {'N gaps':>8s} {'budget':>7s}")
    for name in names:
        fir = sum(wire[(name, "FIR band", layer)] for layer in HORIZONTAL)
        part = sum(wire[(name, "partition band", layer)] for layer in HORIZONTAL)
        south = sum(wire[(name, "south row", layer)] for layer in VERTICAL)
        north = sum(wire[(name, "north row", layer)] for layer in VERTICAL)
        print(f"{name:18s} {fir:9.1f} {part:9.1f} {south:8.1f} {north:8.1f} {budgets.get(name, 0.0):7.0f}")
    print(f"{'tracks':18s} {sum(capacity[('FIR band', l)] for l in HORIZONTAL):9.1f} "
          f"{sum(capacity[('partition band', l)] for l in HORIZONTAL):9.1f}")

    # Cuts: wires across a vertical cut against the tracks in the band,
    # averaged over 200 um
    print()
    verdicts = []
    verdicts.append((1 if used > LIMIT else 0,
                     f"bands: {100 * used:.1f}% of the tracks used (limit {100 * LIMIT:.0f}%)"))
    for band in bands:
        band_tracks = sum(capacity[(band, layer)] for layer in HORIZONTAL) / width_mm
        xs = sorted(x for b, x in profile if b == band)
        if not xs or not band_tracks:
            verdicts.append((2, f"{band}: no wire or no tracks found"))
            continue
        window = 20
        means = []
        for index in range(len(xs)):
            chunk = xs[index:index + window]
            means.append((sum(profile[(band, x)] for x in chunk) / len(chunk), chunk[0]))
        peak, at = max(means)
        over_share = sum(1 for x in xs if profile[(band, x)] > LIMIT * band_tracks) / len(xs)
        print(f"{band}: {band_tracks:.0f} tracks a cut, busiest 200 um from x = {at / units:.0f} um "
              f"holds {peak:.0f} wires a cut ({100 * peak / band_tracks:.0f}%), "
              f"{100 * over_share:.0f}% of cuts above {100 * LIMIT:.0f}%")
        verdicts.append((1 if peak > LIMIT * band_tracks else 0,
                         f"{band}: busiest 200 um from x = {at / units:.0f} um at "
                         f"{100 * peak / band_tracks:.0f}% of its tracks (limit {100 * LIMIT:.0f}%)"))

    # ------------------------------------------------------------------------
    # South row crossings
    # ------------------------------------------------------------------------

    print()
    print(f"Nets across the south row ({south_low / units:.2f} to {south_high / units:.2f} um), "
          f"from the partition band to the FIR band")
    print()
    for name, column_x0, column_x1 in south_columns:
        print(f"  {name:16s} x = {column_x0 / units:8.2f} to {column_x1 / units:8.2f} um")
    print()
    header = f"{'group':24s}" + "".join(f"{name:>17s}" for name in SOUTH_COLUMNS)
    print(header)
    print("-" * len(header))
    for name in names:
        print(f"{name:24s}" + "".join(f"{counter[name]:17d}" for counter in crossing))
    print("-" * len(header))
    nets_across = [sum(counter.values()) for counter in crossing]
    shares = [count / after if after else float("inf") for count, (_, after) in zip(nets_across, column_tracks)]
    print(f"{'all groups':24s}" + "".join(f"{count:17d}" for count in nets_across))
    print(f"{'entering only':24s}" + "".join(f"{count:17d}" for count in ending))
    for layer in VERTICAL:
        print(f"{layer + ' tracks':24s}" + "".join(f"{counts[layer][0]:17d}" for counts, _ in column_tracks))
        print(f"{layer + ' under straps':24s}" + "".join(f"{counts[layer][1]:17d}" for counts, _ in column_tracks))
    print(f"{'tracks after adjustment':24s}" + "".join(f"{after:17.1f}" for _, after in column_tracks))
    print(f"{'share':24s}" + "".join(f"{100 * share:16.1f}%" for share in shares))
    for (name, _, _), count, (_, after), share in zip(south_columns, nets_across, column_tracks, shares):
        if not count or not after:
            verdicts.append((2, f"{name}: {count} nets on {after:.1f} tracks, an empty count"))
            continue
        verdicts.append((1 if share > LIMIT else 0, f"{name}: {count} nets on {after:.1f} tracks, "
                                                    f"{100 * share:.1f}% (limit {100 * LIMIT:.0f}%)"))

    # ------------------------------------------------------------------------
    # Partition band cut
    # ------------------------------------------------------------------------

    cut_total = sum(cut_counts.values())
    cut_share = cut_total / cut_tracks if cut_tracks else float("inf")
    print()
    print(f"Partition band cuts every {gcell / units:.1f} um west of x = {west_limit / units:.0f} um, "
          f"band {band_low / units:.2f} to {band_high / units:.2f} um between the halos, "
          f"gcell rows {cut_low / units:.2f} to {cut_high / units:.2f} um")
    print()
    print(f"busiest cut at x = {busiest_x / units:.2f} um, of {(min(west_limit, die[2]) - 1) // gcell} cuts")
    print()
    for name in names:
        print(f"  {name:22s} {cut_counts[name]:7d}")
    print(f"  {'all groups':22s} {cut_total:7d}")
    print()
    for layer in HORIZONTAL:
        total, under = cut_layers[layer]
        print(f"  {layer} tracks {total:5d}, {under:3d} under straps, "
              f"{(total - under) * (1 - adjustment[layer]):7.1f} after adjustment")
    print(f"  {'tracks after adjustment':22s} {cut_tracks:7.1f}")
    print(f"  {'share':22s} {100 * cut_share:6.1f}%")
    cut_line = (f"partition band: busiest cut at x = {busiest_x / units:.2f} um, {cut_total} nets on "
                f"{cut_tracks:.1f} tracks, {100 * cut_share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if not cut_total or not cut_tracks:
        verdicts.append((2, cut_line + ", an empty count"))
    elif arguments.cut_rule:
        verdicts.append((1 if cut_share > LIMIT else 0, cut_line))
    else:
        verdicts.append((None, cut_line + ", not judged (--no-cut-rule)"))

    for group in arguments.detail:
        print()
        print(f"{group}: largest unit pairs (mm in the bands)")
        ranked = sorted(((value, key) for (name, key), value in pairs.items() if name == group), reverse=True)
        for value, (source, sink) in ranked[:15]:
            print(f"  {value:7.1f}  {source[:50]:50s} -> {sink[:50]}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    print()
    for code, text in verdicts:
        print(("INFO" if code is None else "FAIL" if code else "PASS") + " " + text)
    return max(code or 0 for code, _ in verdicts)


if __name__ == "__main__":
    sys.exit(main())
