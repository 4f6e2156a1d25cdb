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

Release 1.2 is commit 8a30955, and it stays the release. The design is
**not signed off**. The partition `channel_group` gives **SIGNOFF PASS** at
its level (run channel_group_8, unchanged since release 1.0). The top
`sooke_fgd` gave **SIGNOFF OPEN** on release 1.2 (run sooke_fgd_38): every
check passed but the die area goal, which follows from the specification's
start of the top's logic at 45% of its free area and stands in
`signoff/pending` with its figure. The own checks passed (four-state reset,
broadcast latency, scan shift, clock report, gated clock trees, hold
buffers, flat timing) except the top floorplan check, which fails on the
start of 33.3% alone.

A fourth attempt at the 45% start (runs sooke_fgd_39 to 45) replaced the
six SRAMs' write data across the south SRAM row, about 190 nets, by two
shared write buses of 37 nets. The trial route at 45% fell from 5,449 gcell
edges short to 129, but the register bus then filled the west gap, detailed
routing did not converge at 44.8% or 42.5%, and at 40.5% the ECO's rerouted
nets detoured round the crossing and left setup at -2.795 ns. No start above
33.3% closed, so the write path was taken back and the RTL is that of
release 1.2 again (Sooke-FGD top-level floorplan, section 2.5, names the
arrangements that would hold the crossing). No release 1.3 was made.

A review of that write path and of release 1.2's clock and ECO stage
changes found that sign-off did not judge the nets into the SRAMs, whose
LEF gives their inputs no gate area, and that two address nets of release
1.2 (into `u_fir.u_bank0`, `addr0[5]` and `addr0[3]`) stay over their
antenna ratio. The top's sign-off now reads the layout's run-time SRAM LEF
with a gate area, under which release 1.2's layout fails the antenna check
on exactly those two nets. Since release 1.2 the head also feeds such an
SRAM input through a buffer beside the pin, fails the ECO stage on any pin
left over its ratio, repeats detailed routing while violations are left, and
requires every scan flop in exactly one chain.
Run sooke_fgd_46 applied the present ECO stage to release 1.2's routed
layout: both address nets now end at a buffer, sign-off's antenna check
passes with the SRAM inputs judged, and the top gives **SIGNOFF OPEN** on
the die area goal alone, with every figure of release 1.2 unchanged
(runs/sooke_fgd_46.rst). A full `make signoff` from a clean checkout of
commit 73973a3 took 49 minutes and rebuilt that layout byte for byte, with
the partition and the top's route stage equal to release 1.2's: the
partition gave **SIGNOFF PASS** and the top **SIGNOFF OPEN** on the die area
goal alone, and the own checks passed but for the top floorplan check's
start. It is not a release, since no start above 33.3% closed.

The die is 2231.00 x 2042.72 um (4,557,308 um2) and the core 2219.96 x
2034.56 um, as in releases 1.1 and 1.2, and the top starts at 33.3% of its
free area. The partition's abstract is 536.36 x 884.00 um (474,142 um2),
with a core of 525.32 x 873.12 um at 50%. A full `make signoff` from a clean
checkout of commit 8a30955 rebuilt both levels from synthesis and ran both
sign-offs and the own checks in 45 minutes, and both final layouts equal
byte for byte those of the development runs.

The table below gives the targets of the specification against the measured
results, from the whole sign-off runs channel_group_8 and sooke_fgd_38 and
the own checks on those layouts, all built by that run. runs/README.rst
lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.347 ns | +0.571 ns top; +0.046 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.106 ns | +0.094 ns top; +0.084 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.07 to 2.20 ns own tree | 5.187 ns clock report, 5.249 ns flat | met |
| Core clock skew, both levels | <= 0.7 ns | | 0.421 ns at ss, 0.238 at tt, 0.173 at ff (clock report); 0.482 ns flat at ss | met |
| Clock slew | <= 0.5 ns | met | met at every corner; 150 ps at tt met at every clock pin | met |
| Hold buffers | < 8% of cell area | 0.002% | 1.68% (1,018 cells) | met |
| Static IR drop per rail | 1.0% / 2.0% | 0.01% | 0.03% | met |
| Start utilization | 50% / 45% | 50% with scan | 33.3% of free area (230,223 of 690,410 um2) | open |
| Die area goal | <= 474,150 / 4,375,100 um2 | 474,142 um2 | 4,557,308 um2 | open |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Antenna | 0 | 0 | 0 at release 1.2's sign-off, which did not judge SRAM inputs; 2 nets with them judged (run 38), 0 after the present ECO (run 46) | open at release 1.2 |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,446 | |
| Power, workload | | 7.11 mW | 81.3 mW with four partitions and 3 mW per SRAM | estimate |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 30 of 30, control 20 of 20 | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. Release 1.2's layout has two
SRAM address nets over their antenna ratio, which its sign-off did not
judge; the present flow mends them (run sooke_fgd_46), but no release
carries the mend yet. The first wire of one gated tree (the adapter's ring
group 3) is at 97% of the check's limit. The clock stage splits a leaf by
a span that counts its driver, so one leaf of three sinks 122 um apart is
split (design review R6-2). The partition's mutant figures count its
own bench, which sign-off does not count at a release, beside the top-level
testbench.

The hand-off views of both levels (GDS, LEF, Liberty at three corners, the
simulation and LVS netlists, SPEF at three corners and the SDC of each mode)
are built by `make handoff` from the final layouts into `build/handoff/`,
and the integration notes list them with their sources. Release 1.1 is
commit 7034062 and release 1.0 commit 65e5ae7, with their figures in
runs/README.rst.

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
| `make handoff` | every hand-off view of both levels into `build/handoff/`, as the integration notes list them |
| `make checks` | the own checks: reset in four states, broadcast latency, scan shift, clock report, gated clock trees, hold buffers, top floorplan, flat timing |
| `make wire-budget` | the band wire of the top's trial route by unit group, against its budget and the tracks |
| `make signoff` | every level to its final layout, the sign-off command at each level, then the own checks |
| `make pictures` | layout pictures in `doc/images/` |

`.ci/run` installs what the test command needs and runs `make ci`, which
passed on a fresh clone of commit 73973a3 with an empty HOME in about 30
minutes on seven cores, beside the clean-checkout sign-off run on the same
machine, against the aim of 20 minutes.