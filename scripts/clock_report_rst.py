# ============================================================================
# clock_report_rst.py : clock report tables as a document
# ============================================================================

import argparse
import sys

INTERFACE_NAMES = {"afe": "Analog front end", "packetizer": "Packetizer", "fabric": "Fabric (AHB-Lite)"}


def read_table(path):
    figures = {"partition": [], "sram": [], "interface": [], "reference": []}
    with open(path) as table:
        for line in table:
            row = line.rstrip("\n").split("\t")
            kind, values = row[0], row[1:]
            if kind == "corner":
                figures["corner"], figures["stage"] = values
            elif kind == "partition":
                figures["partition"].append([values[0]] + [float(value) for value in values[1:]])
            elif kind == "sram":
                figures["sram"].append([values[0], float(values[1])])
            elif kind == "top":
                figures["top"] = [int(values[0]), float(values[1]), float(values[2])]
            elif kind == "reference":
                figures["reference"].append([values[0], float(values[1])])
            elif kind == "interface":
                figures["interface"].append(values[:2] + [int(values[2])] + [float(value) for value in values[3:]])
            elif kind == "skew":
                figures["skew"] = [float(value) for value in values]
    for key in ("corner", "top", "skew"):
        if key not in figures:
            sys.exit(f"clock_report_rst: {path} has no {key} row")
    return figures


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


parser = argparse.ArgumentParser()
parser.add_argument("--top-run", required=True)
parser.add_argument("--partition-run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("tables", nargs="+")
arguments = parser.parse_args()

corners = [read_table(path) for path in arguments.tables]
names = [figures["corner"] for figures in corners]
short = [name[:2] for name in names]
stage = corners[0]["stage"]
if any(figures["stage"] != stage for figures in corners):
    sys.exit("clock_report_rst: the tables come from different stages")

lines = [
    ".. " + "=" * 75,
    f".. clock_report.rst : generated clock report, runs {arguments.top_run} and {arguments.partition_run}",
    ".. written by scripts/clock_report.tcl and scripts/clock_report_rst.py",
    ".. through make handoff-clock-report; not edited by hand",
    ".. " + "=" * 75,
    "",
    "=" * 24,
    "Sooke-FGD clock report",
    "=" * 24,
    "",
]

# Summary
lines += heading("1 Arrivals", "=")
lines += [
    f"The table below gives the arrival of ``core_clk`` at each group of sinks",
    f"of both levels, on the extracted wires of the top's ``{stage}`` stage of run",
    f"{arguments.top_run} and the partition views of run {arguments.partition_run}.",
    "Arrivals are late rises with the 5% derate. A partition's flops follow its",
    "clock pin by the insertion of its timing view, from the earliest flop's arc",
    "to the latest's, at the slew on the pin. The view's arcs carry no derate.",
    "",
]
rows = [
    ["Partition clock pins, early"] + [span([row[1] for row in figures["partition"]]) for figures in corners],
    ["Partition clock pins, late"] + [span([row[2] for row in figures["partition"]]) for figures in corners],
    ["Partition clock pin slew"] + [span([row[3] for row in figures["partition"]]) for figures in corners],
    ["Partition tree, own"] + [f"{min(row[4] for row in figures['partition']):.3f} to "
                               f"{max(row[5] for row in figures['partition']):.3f}" for figures in corners],
    ["Partition flops"] + [f"{min(row[6] for row in figures['partition']):.3f} to "
                           f"{max(row[7] for row in figures['partition']):.3f}" for figures in corners],
    ["SRAM clock pins"] + [span([row[1] for row in figures["sram"]]) for figures in corners],
    ["Top registers"] + [f"{figures['top'][1]:.3f} to {figures['top'][2]:.3f}" for figures in corners],
    ["Latest sink (insertion)"] + [f"{figures['skew'][1]:.3f}" for figures in corners],
    ["Skew, both levels"] + [f"{figures['skew'][2]:.3f}" for figures in corners],
]
lines += table(["Sinks"] + [f"{name} (ns)" for name in short], rows)
limits = corners[0]["skew"]
lines += [
    "",
    f"The limits are {limits[3]:.1f} ns of insertion and {limits[4]:.1f} ns of skew at every corner.",
    "",
]

# Partitions and SRAMs
lines += heading("2 Partitions and SRAMs", "=")
lines += ["The table below gives each partition's clock pin and flops at each corner.", ""]
rows = []
for name, figures in zip(short, corners):
    for partition, early, late, slew, own_first, own_last, first, last in figures["partition"]:
        rows.append([partition, name, f"{early:.3f}", f"{late:.3f}", f"{slew:.3f}",
                     f"{own_first:.3f} to {own_last:.3f}", f"{first:.3f} to {last:.3f}"])
lines += table(["Partition", "Corner", "Pin, early", "Pin, late", "Slew", "Own", "Flops"], rows)
lines += ["", "All figures are in ns. The table below gives the clock pin of each SRAM's port 0.", ""]
rows = []
for index, (pin, _) in enumerate(corners[0]["sram"]):
    rows.append([f"``{pin}``"] + [f"{figures['sram'][index][1]:.3f}" for figures in corners])
lines += table(["SRAM clock pin"] + [f"{name} (ns)" for name in short], rows)
lines.append("")

# Port timing reference
lines += heading("3 Port timing reference", "=")
lines += [
    "Every port budget counts from the mean arrival of its clock at the clock's",
    "registers, which the SDCs and the sign-off timing take as their reference.",
    "The clocks of the analog front end and the packetizer must reach their own",
    "registers at the core clock's reference, and the fabric's at that of",
    "``hclk``. The table below gives the reference at each corner.",
    "",
]
if not corners[0]["reference"]:
    sys.exit("clock_report_rst: no reference rows in the first table")
rows = []
for index, (clock, _) in enumerate(corners[0]["reference"]):
    rows.append([f"``{clock}``"] + [f"{figures['reference'][index][1]:.3f}" for figures in corners])
lines += table(["Clock"] + [f"{name} (ns)" for name in short], rows)
lines += [
    "",
    "The table below gives, for comparison, the mean arrival at the registers",
    "that capture each interface's inputs or launch its outputs, taken midway",
    "between early and late. A partition's DAC registers are counted at the",
    "middle of its flops.",
    "",
]
rows = []
for index, (interface, clock, count, *_rest) in enumerate(corners[0]["interface"]):
    row = [INTERFACE_NAMES.get(interface, interface), f"``{clock}``", str(count)]
    for figures in corners:
        _, _, _, mean, first, last = figures["interface"][index]
        row.append(f"{mean:.3f} ({first:.3f} to {last:.3f})")
    rows.append(row)
lines += table(["Interface", "Clock", "Registers"] + [f"{name} (ns)" for name in short], rows)
lines.append("")

with open(arguments.out, "w") as out:
    out.write("\n".join(lines))
print(f"clock_report_rst: {arguments.out} from {', '.join(names)}")
