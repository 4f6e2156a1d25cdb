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

Release 1.0 is commit 65e5ae7. The design is **not signed off**. The partition
`channel_group` gives **SIGNOFF PASS** at its level (run channel_group_8).
The top `sooke_fgd` gives **SIGNOFF OPEN** (run sooke_fgd_19): every check
passes but the goal on the die area, which follows from the specification's
start of the top's logic at 45% of its free area. The top starts at 30.2%,
because three attempts at 45% and starts down to 33.3% did not route (runs
sooke_fgd_15 to 18, doc/floorplan.rst section 2.5), and the own floorplan
check fails on that start. Flat timing across both levels on extracted
wires, the clock report, the hold-buffer share, scan shift, the four-state
reset simulation and the broadcast latency pass. `signoff/pending` lists the
two open items with their figures, and doc/design_review.rst the reviews of
these changes. A full `make signoff` from a clean checkout of commit 65e5ae7
rebuilt both levels from synthesis, ran both sign-offs and the own checks in
49 minutes, and gave the verdicts above with both final layouts equal byte
for byte to those of the development runs.

RTL freeze is declared at commit 0a034b2, the last RTL change. The die is
2231.00 x 2069.92 um (4,617,992 um2) and the core 2219.96 x 2061.76 um. The
partition's abstract is 536.36 x 884.00 um (474,142 um2), with a core of
525.32 x 873.12 um at 50%.

The table below gives the targets of the specification against the measured
results, from the whole sign-off runs channel_group_8 and sooke_fgd_19 and
the own checks on those layouts, all built by `make signoff` from a clean
checkout of commit 65e5ae7. runs/README.rst lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.347 ns | +0.338 ns top; +0.046 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.106 ns | +0.081 ns top; +0.079 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.07 to 2.19 ns own tree | 5.301 ns clock report, 5.351 ns flat | met |
| Core clock skew, both levels | <= 0.7 ns | | 0.313 ns clock report, 0.364 ns flat | met |
| Hold buffers | < 8% of cell area | 0.002% | 1.4% (853 buffers) | met |
| Static IR drop per rail | 1.0% / 2.0% | 0.01% | 0.03% | met |
| Start utilization | 50% / 45% | 50% with scan | 30.2% of free area (226,423 of 750,793 um2) | open |
| Die area goal | <= 474,150 / 4,375,100 um2 | 474,142 um2 | 4,617,992 um2 | open |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Antenna | 0 | 0 | 0 | met |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,553 | |
| Power, workload | | 7.11 mW | 78.9 mW with four partitions and 3 mW per SRAM | estimate |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 28 of 30, control 20 of 20 | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. Three mutants still survive
every test, because no port of either level shows them (doc/verification.rst,
section 4). The partition's mutant figures count its own bench, which
sign-off does not count at a release, beside the top-level testbench.

The hand-off views of both levels (GDS, LEF, Liberty at three corners, the
simulation and LVS netlists, SPEF at three corners and the SDC of each mode)
are built by `make handoff` from the final layouts into `build/handoff/`,
and doc/integration.rst lists them with their sources.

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
passed on a fresh clone of commit 65e5ae7 with an empty HOME in 25 minutes,
beside the release's full sign-off run on the same machine.
