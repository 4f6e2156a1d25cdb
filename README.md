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

Release 1.4.1 is commit 3677722, and the design is **not signed off**. It is
release 1.4 (commit 3a5bf65) with a functional ECO on its routed top that
mends four faults of the RTL: a trim step up past 0xFFFF that wrapped the
trim, an adaptation floor above 2^31 that froze no axis with a positive
correlation, a window sum of 2^39 that wrapped negative, and the FIR lane's
clock gate held closed during reset, which left its slot counters unreset
in two-state simulation (design review, R8-1, R8-2, R8-4 and R8-5). The
ECO (`eco/`) patches a copy of the RTL and adds 49 cells on fill sites of
release 1.4's final layout, with no cell moved, resized or removed and the
clock tree, pins and outline kept (run sooke_fgd_56). The partition
`channel_group` gives **SIGNOFF PASS** at its level, and the ECO's
configuration `sooke_fgd_eco` gives **SIGNOFF OPEN** on the die area goal
alone, which follows from the specification's start of the top's logic at
45% of its free area and stands in `signoff/pending` with its figure, as it
does for release 1.4's configuration `sooke_fgd`. The review's fault R8-3,
a railed loop at a trim of 1.0 or less that raises no flag, stays open: its
mend changes the specified behaviour and the partition.

The figures below come from run sooke_fgd_56 on commit 3677722 and the own
checks on its layout, unless a row names another run. `make signoff`
rebuilds release 1.4 from synthesis, then the ECO, and runs sign-off on the
partition, on release 1.4's top and on the ECO, and the own checks on the
ECO's layout; the hand-off views come from the ECO's layout. One `make
signoff` on a fresh clone of 3677722 did so in 40 minutes, with layouts
byte for byte those of the run, and every own check passed but the top
floorplan check, which fails on the start of 34.8% and on the die area.

Release 1.4 is a derivative of release 1.3 with the same outline, ports,
partition and behaviour at the ports, for less workload power (Sooke-FGD
workload power breakdown). A latch-based clock gate on each SRAM's `clk0`
opens only in the bank's 576 access cycles of a frame, the FIR lane keeps
its 24 sums in slots clocked one at a time in place of a shift ring that
clocked and moved 1,152 flops in every lane cycle, and the top's leaf trees
and tap delay stages take `clkbuf_4` and `clkbuf_8` (run sooke_fgd_54). The
clock stage places the gates that the gated-tree rules name before it
builds their trees (run sooke_fgd_55, Sooke-FGD top-level floorplan,
section 9). The partition is release 1.3's byte for byte.

The power by level and class is given below, from sign-off's power on the
routed and extracted layouts (func, tt_025C_1v80, workload case).

| Share | Release 1.3, run 53 (mW) | Release 1.4, run 55 (mW) |
|---|---|---|
| SRAMs, 3 mW each added by sign-off | 18.00 | 18.00 |
| SRAM macros' own power | 13.93 | 1.75 |
| Top clock network | 10.17 | 6.48 |
| Top register clock pins and data | 7.80 | 4.55 |
| Top logic, hold, repair and antenna buffers | 2.96 | 3.36 |
| Four partitions (7.11 mW each) | 28.45 | 28.45 |
| Total (`power_mw`), target at most 65.03 | 81.30 | 62.59 |

The ECO of release 1.4.1 leaves the total at 62.59 mW (run sooke_fgd_56).

The releases are given below.

| Release | Commit | Top run | Partition | Top |
|---|---|---|---|---|
| 1.0 | 65e5ae7 | sooke_fgd_19 | SIGNOFF PASS | SIGNOFF OPEN (die area) |
| 1.1 | 7034062 | sooke_fgd_31 | SIGNOFF PASS | SIGNOFF OPEN (die area, clock slew) |
| 1.2 | 8a30955 | sooke_fgd_38 | SIGNOFF PASS | SIGNOFF OPEN (die area); two SRAM antenna nets unjudged |
| 1.3 | be0e331 | sooke_fgd_47 | SIGNOFF PASS | SIGNOFF OPEN (die area) |
| one band (not released) | 9e67c67 | sooke_fgd_52 | release 1.3's | global route 165 gcell edges short, setup -1.403 ns |
| 1.4 attempt (not released) | de83232 | sooke_fgd_54 | release 1.3's | timing and electrical pass, 62.37 mW; gated-tree check fails on 7 findings |
| 1.4 | 3a5bf65 | sooke_fgd_55 | SIGNOFF PASS | SIGNOFF OPEN (die area) |
| 1.4.1 (functional ECO) | 3677722 | sooke_fgd_56 | SIGNOFF PASS | SIGNOFF OPEN (die area) |

The table below gives the targets of the specification against the
measured results of release 1.4.1, from run sooke_fgd_56 and the own checks
on its layout (the partition is that of run channel_group_8, byte for
byte). runs/README.rst lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.347 ns | +0.249 ns top; +0.046 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.106 ns | +0.093 ns top; +0.098 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.07 to 2.20 ns own tree | 5.297 ns clock report and flat | met |
| Core clock skew, both levels | <= 0.7 ns | | 0.362 ns at ss, 0.198 at tt, 0.147 at ff (clock report); 0.362 ns flat at ss | met |
| Clock slew | <= 0.5 ns; 150 ps at tt | met | worst 0.452 ns at ss; registers 106.4 ps and gate outputs 127 ps at tt | met |
| Hold buffers | < 8% of cell area | 0.002% | 1.00% | met |
| Static IR drop per rail | 1.0% / 2.0% | 0.01% | 0.02% | met |
| Start utilization | 50% / 45% | 50% with scan | 34.8% of free area (240,238 of 690,410 um2) | open |
| Die area goal | <= 474,150 / 4,375,100 um2 | 474,142 um2 | 4,557,308 um2 | open |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Antenna | 0 | 0 | 0, with the SRAM inputs judged at 0.06 um2 (netlist: 0.222 to 0.600 um2) | met |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 14,663 in release 1.4's synthesis, and the ECO's 49 | |
| Power, workload | <= 65.03 mW | 7.11 mW | 62.59 mW with four partitions and 3 mW per SRAM | met (estimate) |
| Gated clock trees | no finding | | 119 gates, no finding; nearest net at 92% of its limit | met |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 30 of 30, control 20 of 20; both SRAM-gate mutants caught by the project's gated `clk0` test | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 99.8% (the correlation sum's saturation is reached only by the project's own case) | met |
| Adapter at its register limits | the specification | | 4 cases fail on release 1.4's RTL and netlist and pass on the ECO's | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. The clock stage splits a leaf
by a span that counts its driver, so one leaf of three sinks 122 um apart
is split (design review R6-2). The partition's mutant figures count its own
bench, which sign-off does not count at a release, beside the top-level
testbench.

Release 1.3 (be0e331) is release 1.2's layout with two SRAM address nets
mended for antenna, and its figures stand in runs/README.rst under run
sooke_fgd_47. Four attempts inside the released arrangement (two SRAM rows
facing the FIR band, the partition band below) missed the 45% start at the
crossing through the south SRAM row, and the best arrangement of a
floorplan study, one logic band below both SRAM rows, was built in the
release flow at a start of 44.5% within the die area goal (run
sooke_fgd_52). Its global route with the clock tree left 165 gcell edges
short and setup at -1.403 ns, because a 45% start of the free area puts the
band's rows at 78.5% after placement and 90.8% after repair (Sooke-FGD
top-level floorplan, section 2.5), so it was not taken forward. The first
attempt at release 1.4 (run sooke_fgd_54) met the power target but failed
the gated-tree check on seven findings, whose causes and fixes run
sooke_fgd_55 records.

The hand-off views of both levels (GDS, LEF, Liberty at three corners, the
simulation and LVS netlists, SPEF at three corners and the SDC of each mode)
are built by `make handoff` from the final layouts into `build/handoff/`,
and the integration notes list them with their sources.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, written from the specification |
| `model/` | bit-exact reference model, its plant, the vector generator |
| `tests/cases/` | scenario vectors and adapter limit cases written by the model |
| `tests/` | the project's own benches (gated SRAM clocks, adapter limits) |
| `eco/` | release 1.4.1's functional ECO: the RTL patch, the change list and the layout script |
| `designs/` | design files of the partition and of the ECO's patched RTL |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Tcl flow library and the stages of each level |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `scripts/` | the project's own checks and the power breakdown |
| `doc/` | specification, interface, floorplan, budgets, review, integration, and the generated clock report, pin list and power breakdowns |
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
| `make ci` | the test command: model, the adapter limit cases on both RTLs, testbench, mutants and coverage at both levels and on the ECO's RTL, the partition's flow through placement with its checks and equivalence, the early sign-off checks |
| `make channel_group-views` | partition to its final layout and its views for the top |
| `make sooke_fgd-finish` | top to release 1.4's final layout and GDS, through the scripted closure ECO stage |
| `make sooke_fgd-functional-eco` | release 1.4.1: the patched RTL's synthesis, the change list's check and the functional ECO on the final top (stage `7_eco`) and its GDS |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, as the integration notes list them |
| `make checks` | the own checks on the ECO's layout and RTL: reset in four states, broadcast latency, scan shift, clock report, clock slews, the gated-tree check's loads, gated clock trees, hold buffers, flat timing, SRAM gate area, gated SRAM clocks, the ECO's change list, the adapter limit cases on both RTLs and both netlists, top floorplan |
| `make wire-budget` | the band wire of the top's trial route by unit group, against its budget and the tracks |
| `make sooke_fgd-global` | the top's route stage through global routing only, to judge a layout before detailed routing |
| `make sooke_fgd-seed SEED=n` | the top through its trial route on another placement seed, in `build/seeds/` |
| `make signoff` | every level to its final layout and the functional ECO, the sign-off command on the partition, release 1.4's top and the ECO, then the own checks |
| `make pictures` | layout pictures in `doc/images/` |
| `make power-breakdown TOP_RUN=... POWER_DOC=...` | the workload power of both levels by class and unit, from the last sign-off run |

`.ci/run` installs what the test command needs and runs `make ci`, which
passed on a fresh clone of commit 3677722 with an empty HOME in 21.0
minutes on seven cores, beside the release run on the other eight, against
the aim of 20 minutes.
