#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# ============================================================================
"""Traces each scan chain of a scan-stitched netlist from its scan_out pin
back to its scan_in pin, through buffers and inverters, counting the scan
flops on the way, and prints one line per chain: pin bit, length, inversion.

    python3 scripts/scan_chains.py build/channel_group/3_place.v --chains 0 1

The command fails (exit 1) when a chain cannot be traced to its own
scan_in pin, for example on the synthesized netlist, which has no chains yet:

    python3 scripts/scan_chains.py build/channel_group/1_synth.v --chains 0
"""

import argparse
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"^sdf[a-z]*tp_\d+$")
BUFFER = re.compile(r"^(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")

INSTANCE = re.compile(r"^\s*" + CELL_PREFIX + r"(\w+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip()


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.drivers = {}
        self.aliases = {}
        self.cells = {}
        for match in INSTANCE.finditer(text):
            kind, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (kind, pins)
            for pin in ("Q", "X", "Y"):
                if pin in pins:
                    self.drivers[pins[pin]] = name
        for target, source in ASSIGN.findall(text):
            self.aliases[net_name(target)] = net_name(source)

    def scan_flops(self):
        return {name for name, (kind, _) in self.cells.items() if SCAN_FLOP.match(kind)}

    def trace(self, bit, limit=100000, members=None):
        # Walks from scan_out[bit] to scan_in[bit]; returns (flops, inverted)
        net = f"scan_out[{bit}]"
        target = f"scan_in[{bit}]"
        flops = 0
        inverted = False
        for _ in range(limit):
            if net == target:
                return flops, inverted
            if net in self.aliases:
                net = self.aliases[net]
                continue
            name = self.drivers.get(net)
            if name is None:
                raise ValueError(f"chain {bit}: net {net} has no cell driver and is not {target}")
            kind, pins = self.cells[name]
            if SCAN_FLOP.match(kind):
                flops += 1
                if members is not None:
                    members.append(name)
                net = pins["SCD"]
            elif BUFFER.match(kind):
                net = pins["A"]
            elif INVERTER.match(kind):
                inverted = not inverted
                net = pins["A"]
            else:
                raise ValueError(f"chain {bit}: net {net} is driven by {kind} {name}")
        raise ValueError(f"chain {bit}: no end after {limit} steps")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, nargs="+", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if not netlist.cells:
        print(f"scan_chains: no kit cell in {args.netlist}")
        return 1
    status = 0
    for bit in args.chains:
        try:
            flops, inverted = netlist.trace(bit)
        except ValueError as error:
            print(f"scan_chains: {error}")
            status = 1
            continue
        if flops == 0:
            print(f"scan_chains: chain {bit} holds no scan flop")
            status = 1
            continue
        print(f"chain {bit} length {flops} inverted {int(inverted)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
