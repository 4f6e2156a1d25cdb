#!/usr/bin/env python3
# ============================================================================
# cut_units.py : nets across FIR band cuts, by unit
# ============================================================================
"""Counts the nets whose route guides cross vertical cuts of the FIR band,
and groups them by the units of the registers that drive and receive them.

    python3 scripts/cut_units.py --def build/sooke_fgd/3_place.def \\
        --guide build/sooke_fgd/reports/3_place.guide --lef A.lef --lef B.lef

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

    # Band extent from the SRAM rows, taken from the guides' layers
    sram_rows = []
    with open(arguments.def_file) as text:
        for line in text:
            if "sky130_sram_2kbyte_1rw1r_32x512_8" in line and "PLACED" in line or "FIXED" in line and "sram" in line:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    sram_rows.append((int(match.group(2)), match.group(3)))
    south = [y for y, orient in sram_rows if orient in ("MX", "FS")]
    north = [y for y, orient in sram_rows if orient in ("R0", "N")]
    if not south or not north:
        sys.exit("cut_units: SRAM rows not found in the DEF")
    sram_height = int(416.54 * units)
    band_low = max(south) + sram_height
    band_high = min(north)

    crossings = collections.defaultdict(set)
    step = 10 * units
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
            if y1 <= band_low or y0 >= band_high:
                continue
            first = (x0 // step + 1) * step
            for x in range(first, x1, step):
                crossings[x].add(net)

    ranked = sorted(crossings, key=lambda x: -len(crossings[x]))
    chosen = []
    for x in ranked:
        if all(abs(x - other) >= arguments.apart * units for other in chosen):
            chosen.append(x)
        if len(chosen) == arguments.cuts:
            break

    for x in sorted(chosen):
        counts = collections.Counter()
        for net in crossings[x]:
            source = "+".join(sorted(sources(net))) or "none"
            sink = "+".join(sorted(sinks(net))) or "none"
            counts[(source, sink)] += 1
        print(f"cut x = {x / units:.0f} um: {len(crossings[x])} nets")
        for (source, sink), count in counts.most_common(arguments.rows):
            print(f"  {count:5d}  {source[:48]:48s} -> {sink[:48]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
