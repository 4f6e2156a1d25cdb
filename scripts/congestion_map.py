#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-route overflow over a layout
# ============================================================================
"""Draws the gcell edges that a global route left over their capacity, as
a PNG over the die with its macros outlined. The darker the red, the more
tracks short in that place.

    python3 scripts/congestion_map.py --def build/sooke_fgd/3_place.def \\
        --report build/sooke_fgd/reports/3_place.congestion.rpt --out map.png
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_layout(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    die = None
    units = 1000
    macros = []
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*- \S+ (\S+) .*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    if match.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map: no DIEAREA in the DEF")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=4.0)
    arguments = parser.parse_args()

    (die_x, die_y), macros = read_layout(arguments.def_file, arguments.lef)
    scale = arguments.um_per_pixel
    width = int(die_x / scale) + 1
    height = int(die_y / scale) + 1
    overflow = numpy.zeros((height, width))

    edges = 0
    excess = 0
    with open(arguments.report) as report:
        for line in report:
            match = re.search(r"usage:(\d+) congestion:(\d+)", line)
            if match:
                excess = int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                overflow[int(y0 / scale):int(y1 / scale) + 1, int(x0 / scale):int(x1 / scale) + 1] += excess
                edges += 1

    pixels = numpy.full((height, width, 3), 255.0)
    for x0, y0, x1, y1 in macros:
        pixels[int(y0 / scale):int(y1 / scale), int(x0 / scale):int(x1 / scale)] = 215.0
    shade = numpy.clip(overflow / 8.0, 0.0, 1.0)
    pixels[..., 1] *= 1.0 - shade
    pixels[..., 2] *= 1.0 - shade
    pixels[..., 0] = numpy.where(shade > 0, 255.0 - 90.0 * shade, pixels[..., 0])
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / scale), min(width - 1, int(x1 / scale))
        bottom, top = int(y0 / scale), min(height - 1, int(y1 / scale))
        pixels[bottom:top + 1, [left, right]] = 90.0
        pixels[[bottom, top], left:right + 1] = 90.0
    write_png(arguments.out, pixels[::-1])
    print(f"congestion_map: {edges} gcell edges over capacity drawn, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
