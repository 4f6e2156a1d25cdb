# Sooke-FGD

Sooke-FGD is the demodulator and field-nulling back end of a four-head
fluxgate gradiometer front end, in sky130hd at 83.33 MHz. For each of the
twelve axes it aligns the sigma-delta bitstream, demodulates it at twice the
excitation frequency, decimates it by 64 in a fifth-order CIC filter and
closes a PI nulling loop that updates a 16-bit feedback DAC code every 256
cycles. One shared 128-tap FIR filter over 24 rails, with its histories in six
SRAMs, decimates by 16 more; a gain adapter equalizes the heads against a
reference-coil tone, and the fields and gradients leave on a 32-bit
valid/ready stream. A 32-bit AHB-Lite slave on the fabric clock reaches every
register. The design is one partition, `channel_group`, hardened once and
placed four times, and a top, `sooke_fgd`.

![Top-level layout](doc/images/sooke_fgd.png)

## Status

The design is **not signed off**. The partition `channel_group` is routed to
GDS and gives **SIGNOFF PASS** at its level (run channel_group_7, 28 checks
passed, the rest not applicable). The top `sooke_fgd` is routed to GDS with
its own clock distribution and gives **SIGNOFF OPEN** (run sooke_fgd_14, 30
checks passed): every check passes but the placement check, whose tool stops
on this layout, so that item stays open as a fault of the command and the
layout tool's own legality check in the finish stage stands in. Flat timing
across both levels on extracted wires, the clock report, the hold-buffer
share, scan shift, the four-state reset simulation and the broadcast latency
pass. A full `make signoff` from a clean checkout of commit a400ee7 rebuilt
both levels in 50 minutes with the same verdicts and a byte-equal top layout.
Eight mutants survive the testbench and still lack better tests
(doc/verification.rst, section 4). The top starts at 35% of its rows, not at
the specification's 45%, because the FIR band did not route at 44.5% or 39.4%.
`signoff/pending` lists every open item with its figure, and
doc/design_review.rst the review of these changes.

RTL freeze is declared at commit 0a034b2, the last RTL change. The die is
2231.00 x 2072.64 um and the core 2219.96 x 2061.76 um, which give the top's
cells 35.0% of their rows and 30.2% of the free area as the specification
defines it (doc/floorplan.rst, section 2). The partition's abstract is 536.36
x 884.00 um, with a core of 525.32 x 873.12 um at 50%.

The table below gives the targets of the specification against the measured
results. The partition's figures come from its whole sign-off run
channel_group_7, the top's from the whole sign-off run sooke_fgd_14 and the
own checks on that layout, all built from commit d4bf216. runs/README.rst
lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.592 ns | +0.728 ns top; +0.258 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.114 ns | +0.077 ns top; +0.094 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.17 to 2.32 ns own tree | 5.926 ns (flat timing and clock report) | met |
| Core clock skew, both levels | <= 0.7 ns | | 0.458 ns flat, 0.504 ns clock report | met |
| Hold buffers | < 8% of cell area | 0.005% | 1.9% (1,012 buffers) | met |
| Static IR drop per rail | 1.0% / 2.0% | 0.01% | 0.03% VDD, 0.02% VSS | met |
| Start utilization | 50% / 45% | 50% with scan | 35.0% of rows, 30.2% of free area | open |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Antenna | 0 | 0 | 0 | met |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,553 | |
| Power, workload | | 7.04 mW | 78.2 mW with four partitions and 3 mW per SRAM | estimate |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (placement: tool fault) | open |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. The placement check of the
sign-off command stops on this layout (a fault of the command, listed under
`tool:`), and the layout tool's own legality check in the finish stage
stands in.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, written from the specification |
| `model/` | bit-exact reference model, its plant, the vector generator |
| `tests/cases/` | scenario vectors written by the model |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the stages of each level |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, floorplan, budgets, review, integration, and the generated clock report and pin list |
| `runs/` | table and records of the implementation runs |

## Use

The tools that the project needs are a synthesis tool, a layout tool, a
simulator and an equivalence checker (tools/README.rst names them and their
versions), OpenROAD for pictures, Verilator, Python 3 with NumPy, the
sky130A PDK with its SRAM macros under `PDK_ROOT`, OpenROAD-flow-scripts'
sky130hd platform under `FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. Make `build` a link to a folder with room for the runs,
then:

| Command | Does |
|---|---|
| `make ci` | the test command: model, testbench, mutants and coverage at both levels, the partition's flow through placement with its checks and equivalence, the early sign-off checks |
| `make channel_group-views` | partition to its final layout and its views for the top |
| `make sooke_fgd-finish` | top to its final layout and GDS, through the scripted ECO stage |
| `make handoff` | every hand-off view of both levels into `build/handoff/` (doc/integration.rst lists them) |
| `make checks` | the own checks: reset in four states, broadcast latency, scan shift, clock report, hold buffers, top floorplan, flat timing |
| `make signoff` | every level to its final layout, the sign-off command at each level, then the own checks |
| `make pictures` | layout pictures in `doc/images/` |

`.ci/run` installs what the test command needs and runs `make ci`, which
passed on a fresh clone of commit 140b430 with an empty HOME in 24 minutes,
beside a full sign-off run on the same machine.
