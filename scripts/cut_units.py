#!/usr/bin/env python3
# ============================================================================
# cut_units.py : nets across the logic band's cuts, by unit
# ============================================================================
"""Counts the nets whose route guides cross vertical cuts of the logic band
that holds the FIR engine, and groups them by the units of the registers
that drive and receive them.

    python3 scripts/cut_units.py --def build/sooke_fgd/3_place.def \\
        --guide build/sooke_fgd/reports/3_place.guide --lef A.lef --lef B.lef

The band is found from the placed macros, with the SRAM rows told apart by
height (the lowest row is the south row). With the south row mirrored, as
in releases 1.0 to 1.3, it is the FIR band between the two rows. With both
rows facing the same way, it is the one band between the partitions' top
and the south row, less the partition and SRAM halos. The LEF files must
give the sizes of the SRAM and of the partition.

A net crosses a cut where one of its horizontal guides, in a gcell row
whose middle lies in the band, spans the cut. Cuts are taken on the gcell
edges, as scripts/wire_budget.py takes them.

A cell keeps the unit of its instance name (u_trim_regs, u_fir.u_lane and so
on). Combinational cells without a name take the units of the registers,
macros and ports that their cone reaches, backwards for the driving side and
forwards for the receiving side.
"""

import argparse
import collections
import re
import sys

HORIZONTAL = ("met1", "met3", "met5")
SEQUENTIAL = re.compile(r"__(df|sdf|edf|sedf|dl|sdl)")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "channel_group"
MIRRORED = ("MX", "FS")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_def(path):
    components = {}
    nets = {}
    section = None
    units = 1000
    with open(path) as text:
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name = statement[1].replace("\\", "")
                components[name] = statement[2]
            else:
                name = statement[1].replace("\\", "")
                pins = []
                index = 2
                while index < len(statement):
                    if statement[index] == "(":
                        pins.append((statement[index + 1].replace("\\", ""), statement[index + 2]))
                        index += 4
                    elif statement[index] in ("+", ";"):
                        break
                    else:
                        index += 1
                nets[name] = pins
            statement = []
    return components, nets, units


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
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_placements(path, masters):
    """Lower left corner and orientation of each placed instance of the masters."""
    placed = []
    section = False
    with open(path) as text:
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if not section:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if len(statement) > 2 and statement[2] in masters:
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        placed.append((statement[1], statement[2], int(statement[at + 2]),
                                       int(statement[at + 3]), statement[at + 5]))
                        break
            statement = []
    return placed


def find_band(placed, sizes, units, partition_halo, sram_halo):
    """Arrangement name and the band's lower and upper edge, from the macros."""
    if SRAM not in sizes:
        sys.exit(f"cut_units: the LEF files give no size for {SRAM}")
    sram_height = int(round(sizes[SRAM][1] * units))
    srams = [(y, orient) for _, master, _, y, orient in placed if master == SRAM]
    levels = sorted({y for y, _ in srams})
    if len(levels) != 2:
        sys.exit(f"cut_units: expected two SRAM rows, found {len(levels)} heights")
    south = {orient for y, orient in srams if y == levels[0]}
    north = {orient for y, orient in srams if y == levels[-1]}
    if len(south) != 1 or len(north) != 1:
        sys.exit("cut_units: the SRAMs of a row face different ways")
    south_mirrored = south.pop() in MIRRORED
    north_mirrored = north.pop() in MIRRORED
    if south_mirrored and not north_mirrored:
        # Release arrangement: the FIR band between the rows
        return "FIR band between the SRAM rows", levels[0] + sram_height, levels[-1]
    if south_mirrored or north_mirrored:
        sys.exit("cut_units: unknown arrangement, the north SRAM row is mirrored")
    # One band: both rows face the same way, the band lies below the south row
    if PARTITION not in sizes:
        sys.exit(f"cut_units: the LEF files give no size for {PARTITION}")
    partitions = [y for _, master, _, y, _ in placed if master == PARTITION]
    if not partitions:
        sys.exit("cut_units: no partition found in the DEF")
    partition_top = max(partitions) + int(round(sizes[PARTITION][1] * units))
    low = partition_top + int(round(partition_halo * units))
    high = levels[0] - int(round(sram_halo * units))
    if high <= low:
        sys.exit("cut_units: no room between the partitions and the south SRAM row")
    return "one band between the partitions and the south SRAM row", low, high


def unit_of(name, master):
    if name.startswith("u_fir.u_bank") and "u_sram" in name:
        return "sram"
    if name.startswith("u_fir."):
        part = name.split(".")[1]
        return "u_fir." + re.sub(r"[0-9]+$", "", part)
    if name.startswith("u_group"):
        return "partition"
    if name.startswith("u_"):
        return re.sub(r"[0-9]+$", "", name.split(".")[0])
    return None


def port_unit(port):
    for prefix, unit in (("afe_", "pins.afe"), ("pkt_", "pins.stream"), ("core_rst_n", "pins.stream"),
                         ("h", "pins.ahb"), ("scan", "pins.test"), ("test", "pins.test")):
        if port.startswith(prefix):
            return unit
    return "pins"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cuts", type=int, default=3)
    parser.add_argument("--apart", type=float, default=200.0)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--gcell", type=float, default=6.9, help="um, the step of the cuts")
    parser.add_argument("--partition-halo", type=float, default=5.0, help="um, with one band")
    parser.add_argument("--sram-halo", type=float, default=10.0, help="um, with one band")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef)
    components, nets, units = read_def(arguments.def_file)

    # Pin directions and the net on each pin
    driver = {}
    loads = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if port_unit(pin) and net not in driver:
                    pass
                continue
            master = components.get(instance)
            if master is None:
                continue
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                sys.exit(f"cut_units: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = instance
                outputs_of[instance].append(net)
            else:
                loads[net].append(instance)
                inputs_of[instance].append(net)

    port_nets = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                port_nets[net] = port_unit(pin)

    def stop_unit(instance):
        master = components[instance]
        unit = unit_of(instance, master)
        if SEQUENTIAL.search(master) or not master.startswith("sky130_fd_sc_hd__"):
            return unit or "other"
        return None

    sys.setrecursionlimit(100000)
    back_memo = {}
    fore_memo = {}

    def sources(net):
        if net in back_memo:
            return back_memo[net]
        back_memo[net] = frozenset()
        found = set()
        if net in port_nets:
            found.add(port_nets[net])
        instance = driver.get(net)
        if instance is not None:
            unit = stop_unit(instance)
            if unit:
                found.add(unit)
            else:
                for upstream in inputs_of[instance]:
                    found |= sources(upstream)
        back_memo[net] = frozenset(found)
        return back_memo[net]

    def sinks(net):
        if net in fore_memo:
            return fore_memo[net]
        fore_memo[net] = frozenset()
        found = set()
        if net in port_nets:
            found.add(port_nets[net])
        for instance in loads[net]:
            unit = stop_unit(instance)
            if unit:
                found.add(unit)
            else:
                for downstream in outputs_of[instance]:
                    found |= sinks(downstream)
        fore_memo[net] = frozenset(found)
        return fore_memo[net]

    # Band extent from the placed macros
    sizes = read_lef_sizes(arguments.lef)
    placed = read_placements(arguments.def_file, (SRAM, PARTITION))
    arrangement, band_low, band_high = find_band(placed, sizes, units, arguments.partition_halo,
                                                 arguments.sram_halo)

    crossings = collections.defaultdict(set)
    step = int(round(arguments.gcell * units))
    with open(arguments.guide) as guides:
        net = None
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
                continue
            if len(words) != 5 or words[4] not in HORIZONTAL:
                continue
            x0, y0, x1, y1 = map(int, words[:4])
            if not band_low <= (y0 + y1) / 2 < band_high:
                continue
            for x in range((x0 // step + 1) * step, x1, step):
                crossings[x].add(net)
    if not crossings:
        sys.exit("cut_units: no guide crosses the band")

    ranked = sorted(crossings, key=lambda x: -len(crossings[x]))
    chosen = []
    for x in ranked:
        if all(abs(x - other) >= arguments.apart * units for other in chosen):
            chosen.append(x)
        if len(chosen) == arguments.cuts:
            break

    print(f"{arrangement}: {band_low / units:.2f} to {band_high / units:.2f} um, "
          f"cuts every {step / units:.1f} um")
    for x in sorted(chosen):
        counts = collections.Counter()
        for net in crossings[x]:
            source = "+".join(sorted(sources(net))) or "none"
            sink = "+".join(sorted(sinks(net))) or "none"
            counts[(source, sink)] += 1
        print(f"cut x = {x / units:.1f} um: {len(crossings[x])} nets")
        for (source, sink), count in counts.most_common(arguments.rows):
            print(f"  {count:5d}  {source[:48]:48s} -> {sink[:48]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
