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
GDS and gives **SIGNOFF PASS** at its own level (run channel_group_6, 28
checks passed, the rest not applicable). The top `sooke_fgd` is synthesized,
floorplanned at the 45% start utilization, placed with its scan chains and
given its clock tree, but it is not routed: global routing leaves 4,909 gcell
edges short of tracks in the bands between the SRAMs, and its latest clock
insertion of 6.52 ns misses the 6.0 ns limit. `signoff/pending` lists every
open item with its figure. The testbench, coverage, mutants and the early
sign-off checks pass at both levels, and `make ci` passes.

The RTL, the specification (doc/spec.rst), the interface (doc/interface.rst),
the reference model and the testbench are complete at full size. RTL freeze
has not been declared.

The table below gives the targets of the specification against the measured
results. Figures come from the runs named in runs/README.rst: the partition from run
channel_group_6 (commit 1afce38, layout of run channel_group_5), the top from
run sooke_fgd_7 (commit a5362a4) and its clock report (commit 47dab8e). The
bench and mutant figures come from `make ci` on a fresh clone of commit
c8c5765 (18.5 minutes), and the coverage figures from the partition's whole
run and the top's coverage run.

| Target | Limit | Partition | Top | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.827 ns routed (func) | +0.084 ns placed and clocked | partition met; top not routed |
| Hold, ss and ff | >= 0 ns | +0.111 ns routed (ff) | +0.051 ns placed (ff) | partition met; top not routed |
| Core clock insertion, flat | <= 6.0 ns | 2.55 ns own tree | 6.21 to 6.52 ns at ss (clock report) | open |
| Core clock skew, both levels | <= 0.7 ns | 0.145 ns | 0.31 ns | met at placement |
| Hold buffers | < 8% of cell area | 0.005% routed | 2.5% placed and clocked (1,163 buffers) | met at placement |
| Static IR drop per rail | 1.0% / 2.0% | 0.008% | not run | top open |
| Start utilization | 50% / 45% | 50% with scan (51.7% with taps) | 44.9% | met |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS, antenna | 0 | 0, 0, clean, 0 | not routed | top open |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,237 | |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Mutants caught, all and control | >= 26 of 30, 14 of 20 | 28, 16 | 28, 20 | met |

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
| `doc/` | specification, interface, floorplan, budgets, review, integration |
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
| `make ci` | the test command: model, testbench and mutants at both levels, the partition's flow through placement with its checks and equivalence, the early sign-off checks |
| `make channel_group-views` | partition through the clock tree and its views for the top |
| `make sooke_fgd-place` | top through placement |
| `make checks` | the own checks: reset in four states, broadcast latency, scan shift, clock report, hold buffers, top floorplan |
| `make signoff` | every level to its final layout, the sign-off command at each level, then the own checks (the top stops at its missing route stage) |
| `make pictures` | layout pictures in `doc/images/` |

`.ci/run` installs what the test command needs and runs `make ci`.
