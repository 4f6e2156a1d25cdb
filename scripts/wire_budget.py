#!/usr/bin/env python3
# ============================================================================
# wire_budget.py : band wire by unit group against tracks
# ============================================================================
"""Sums the trial route's guides of the top by unit group: horizontal wire
in the FIR band and the partition band, and vertical wire through the SRAM
gaps and end columns, in mm per layer. Band capacity is counted from the
DEF's tracks less the met5 straps, after the router's layer adjustments, over
the core's width. Each group's horizontal wire is set beside its budget.

    python3 scripts/wire_budget.py --def build/sooke_fgd/3_place.def \\
        --guide build/sooke_fgd/reports/3_place.guide --lef A.lef --lef B.lef \\
        --adjustment "met1 0.45 met3 0.10 met5 0.10"

Exits with 1 when the bands' horizontal wire leaves less than the budget's
free share of the tracks, and with 2 when an input cannot be read.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cut_units  # noqa: E402

HORIZONTAL = ("met1", "met3", "met5")
VERTICAL = ("met2", "met4")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "channel_group"

# ----------------------------------------------------------------------------
# Unit groups and budgets
# ----------------------------------------------------------------------------

# A net takes the first group whose units it touches, on its driving or
# receiving side. Budgets are horizontal mm in both bands together.
GROUPS = (
    ("register path", ("u_ahb", "u_bridge", "u_regs", "u_cfg", "u_phase_regs", "u_frame_regs", "u_trim_regs",
                       "u_adapter_regs", "u_stream_regs", "pins.ahb"), 250.0),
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


def read_layout(path, units_guess):
    """Macro boxes, core rows, tracks and met5 stripes of the DEF."""
    macros = []
    tracks = collections.defaultdict(list)
    stripes = []
    rows_x = [None, None]
    die = None
    units = units_guess
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x0 = int(words[3])
                x1 = x0 + int(words[7]) * int(words[11])
                rows_x[0] = x0 if rows_x[0] is None else min(rows_x[0], x0)
                rows_x[1] = x1 if rows_x[1] is None else max(rows_x[1], x1)
            elif words[0] == "TRACKS" and words[1] == "Y":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                for layer in words[8:]:
                    if layer != ";":
                        tracks[layer].append((start, count, step))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and ("FIXED" in words or "PLACED" in words):
                master = words[2]
                if master in (SRAM, PARTITION):
                    at = words.index("(")
                    macros.append((words[1], master, int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "SPECIALNETS" and "met5" in words and "STRIPE" in words:
                index = words.index("met5")
                width = int(words[index + 1])
                at = words.index("(", index)
                y0 = int(words[at + 2])
                y1 = int(words[at + 6])
                if y0 == y1:
                    stripes.append((y0 - width // 2, y0 + width // 2))
    if die is None or rows_x[0] is None:
        sys.exit(2)
    return units, die, rows_x, macros, tracks, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adjustment", required=True)
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--detail", action="append", default=[], help="list a group's largest unit pairs")
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        units, die, rows_x, macros, tracks, stripes = read_layout(arguments.def_file, 1000)
    except OSError as error:
        print(f"wire_budget: {error}")
        return 2
    adjustment = dict(zip(arguments.adjustment.split()[0::2], map(float, arguments.adjustment.split()[1::2])))
    gcell = int(round(arguments.gcell * units))
    if SRAM not in sizes or PARTITION not in sizes:
        print("wire_budget: the LEF files give no size for the SRAM or the partition")
        return 2

    # Bands and columns from the placed macros
    sram_w, sram_h = (int(round(value * units)) for value in sizes[SRAM])
    part_h = int(round(sizes[PARTITION][1] * units))
    srams = [(x, y, orient) for _, master, x, y, orient in macros if master == SRAM]
    parts = [y for _, master, x, y, orient in macros if master == PARTITION]
    south = [y for x, y, orient in srams if orient in ("FS", "MX")]
    north = [y for x, y, orient in srams if orient in ("N", "R0")]
    if len(srams) != 6 or not south or not north or len(parts) != 4:
        print(f"wire_budget: expected 6 SRAMs in two rows and 4 partitions, found {len(srams)} and {len(parts)}")
        return 2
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
                print(f"wire_budget: no direction for {master}/{pin}")
                return 2
            if direction == "OUTPUT":
                driver[net] = instance
                outputs_of[instance].append(net)
            else:
                loads[net].append(instance)
                inputs_of[instance].append(net)

    def stop_unit(instance):
        master = components[instance]
        unit = cut_units.unit_of(instance, master)
        if cut_units.SEQUENTIAL.search(master) or not master.startswith("sky130_fd_sc_hd__"):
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
    with open(arguments.guide) as guides:
        net = None
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
                continue
            if len(words) != 5 or net is None:
                continue
            layer = words[4]
            if layer not in HORIZONTAL and layer not in VERTICAL:
                continue
            x0, y0, x1, y1 = map(int, words[:4])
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
            else:
                middle = (x0 + x1) / 2
                for channel_x0, channel_x1 in channels:
                    if not channel_x0 <= middle < channel_x1:
                        continue
                    for row, (low, high) in rows.items():
                        overlap = min(y1 - gcell // 2, high) - max(y0 + gcell // 2, low)
                        if overlap > 0:
                            wire[(group, row, layer)] += overlap / units / 1000

    # Track capacity of each band after the adjustments, in mm
    capacity = {}
    width_mm = (core_x1 - core_x0) / units / 1000
    for band, (low, high) in bands.items():
        for layer in HORIZONTAL:
            count = 0
            for start, number, step in tracks.get(layer, []):
                for index in range(number):
                    y = start + index * step
                    if not low <= y < high:
                        continue
                    if layer == "met5" and any(s0 - step // 2 < y < s1 + step // 2 for s0, s1 in stripes):
                        continue
                    count += 1
            capacity[(band, layer)] = count * (1 - adjustment.get(layer, 0.0)) * width_mm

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
    busiest = 0.0
    for band in bands:
        cut_tracks = sum(capacity[(band, layer)] for layer in HORIZONTAL) / width_mm
        xs = sorted(x for b, x in profile if b == band)
        window = 20
        means = []
        for index in range(len(xs)):
            chunk = xs[index:index + window]
            means.append((sum(profile[(band, x)] for x in chunk) / len(chunk), chunk[0]))
        peak, at = max(means) if means else (0.0, 0)
        over_share = sum(1 for x in xs if profile[(band, x)] > (1 - FREE_SHARE) * cut_tracks) / max(1, len(xs))
        busiest = max(busiest, peak / cut_tracks if cut_tracks else float("inf"))
        print(f"{band}: {cut_tracks:.0f} tracks a cut, busiest 200 um from x = {at / units:.0f} um "
              f"holds {peak:.0f} wires a cut ({100 * peak / cut_tracks:.0f}%), "
              f"{100 * over_share:.0f}% of cuts above {100 * (1 - FREE_SHARE):.0f}%")

    for group in arguments.detail:
        print()
        print(f"{group}: largest unit pairs (mm in the bands)")
        ranked = sorted(((value, key) for (name, key), value in pairs.items() if name == group), reverse=True)
        for value, (source, sink) in ranked[:15]:
            print(f"  {value:7.1f}  {source[:50]:50s} -> {sink[:50]}")
    return 0 if used <= 1 - FREE_SHARE and busiest <= 1 - FREE_SHARE else 1


if __name__ == "__main__":
    sys.exit(main())
