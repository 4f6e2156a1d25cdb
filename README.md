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

Release 1.3 is commit be0e331 and stays the release. The design is **not
signed off**. Main holds the attempt at release 1.4, which cuts the
workload power to 62.37 mW (81.30 mW in release 1.3, target at most 65.03
mW) and closes sign-off's timing and electrical checks on its layout, but
fails the own gated-tree check on seven findings, so it is not released
(run sooke_fgd_54, described below the release 1.3 text). The rest of this
section and the table of targets give release 1.3 unless a row says
otherwise. The
partition `channel_group` gives **SIGNOFF PASS** at its level, and the top
`sooke_fgd` gives **SIGNOFF OPEN** on the die area goal alone, which follows
from the specification's start of the top's logic at 45% of its free area
and stands in `signoff/pending` with its figure. A full `make signoff` on a
fresh clone of be0e331 rebuilt both levels from synthesis and ran both
sign-offs and the own checks in 52 minutes (run sooke_fgd_47). The own
checks passed (four-state reset, broadcast latency, scan shift, clock
report, gated clock trees, hold buffers, flat timing, SRAM gate area)
except the top floorplan check, which fails on the start of 33.3% and,
since run sooke_fgd_53, on the die area goal as well.

Release 1.3 is release 1.2's layout with two SRAM address nets mended for
antenna. Release 1.2's sign-off did not judge nets into the SRAMs, whose
LEF gives their inputs no gate area, and two address nets of bank 0
(`addr0[5]` and `addr0[3]`) stayed over their ratio. Since then sign-off
reads the layout's run-time SRAM LEF, which gives every input 0.06 um2, and
the ECO stage feeds an SRAM input left over its ratio through a buffer
beside the pin and fails if any pin stays over. The macro's transistor
netlist gives 0.600 um2 on every port 0 input but `clk0` and 0.222 um2 on
`clk0`, so the run-time figure is the stricter one and stays (integration
notes, section 7). Release 1.3 also requires every scan flop in exactly one
chain, and the route and ECO stages repeat detailed routing while
violations are left. Every timing, clock, power and drop figure is that
of release 1.2, and the top's cell area grows by 30 um2 to 314,031 um2.

The die is 2231.00 x 2042.72 um (4,557,308 um2) and the core 2219.96 x
2034.56 um, as in releases 1.1 and 1.2, and the top starts at 33.3% of its
free area. The partition's abstract is 536.36 x 884.00 um (474,142 um2),
with a core of 525.32 x 873.12 um at 50%.

Four attempts inside the released arrangement (two SRAM rows facing the
FIR band, the partition band below) missed the 45% start at the crossing
through the south SRAM row, and a floorplan study then placed four other
arrangements at 45% (runs sooke_fgd_48 to 51). Its best, one logic band
between the partitions and both SRAM rows, was built in the release flow as
a candidate for release 2.0 (run sooke_fgd_52, `flow::arrangement one_band`
in the top's setup) on a die of 2230.54 x 1961.12 um (4,374,357 um2, within
the goal) at a start of 44.5%. It was not taken forward: after placement
measures that each removed a named share of the band's busiest cut (520 to
476 nets on 475.7 tracks, no gcell edge short at the trial route in three
seeds), the global route with the clock tree left 165 gcell edges short and
setup at -1.403 ns, because a 45% start of the free area puts the band's
rows at 78.5% after placement and 90.8% after repair (Sooke-FGD top-level
floorplan, section 2.5). Detailed routing, extraction and sign-off of that
arrangement were not run. The setup selects release 1.3's arrangement
(`rows`), and `make signoff` on a fresh clone of commit 9e67c67 (run
sooke_fgd_53, 58 minutes) rebuilt both levels with synthesis, final DEF,
netlist and GDS byte for byte those of release 1.3, and gave the same
verdicts and own checks. Release 1.3 stays the release and is built both
by main's flow and from a checkout of be0e331.

Release 1.4 is a derivative of release 1.3 with the same outline, ports
and behaviour at the ports, for less workload power (Sooke-FGD workload
power breakdown, runs sooke_fgd_53 and 54). A latch-based clock gate on each
SRAM's `clk0` opens only in the bank's 576 access cycles of a frame, the FIR
lane keeps its 24 sums in slots clocked one at a time in place of a shift
ring that clocked and moved 1,152 flops in every lane cycle, and the top's
leaf trees and tap delay stages take `clkbuf_4` and `clkbuf_8`. The partition
is release 1.3's; smaller tree cells there added 0.25 to 0.39 ns of
insertion and no saving (run channel_group_9). The power by level and class
is given below, from sign-off's power on the routed and extracted layouts
(runs sooke_fgd_53 and 54, func, tt_025C_1v80, workload case).

| Share | Release 1.3 (mW) | Main, run 54 (mW) |
|---|---|---|
| SRAMs, 3 mW each added by sign-off | 18.00 | 18.00 |
| SRAM macros' own power | 13.93 | 1.75 |
| Top clock network | 10.17 | 6.17 |
| Top register clock pins and data | 7.80 | 4.56 |
| Top logic, hold, repair and antenna buffers | 2.96 | 3.44 |
| Four partitions (7.11 mW each) | 28.45 | 28.45 |
| Total (`power_mw`) | 81.30 | 62.37 |

On main's layout, setup is +0.579 ns at ss and hold +0.086 ns at ff, flat
setup +0.046 ns and hold +0.094 ns, insertion 5.381, 2.954 and 1.941 ns and
skew 0.407, 0.233 and 0.152 ns at ss, tt and ff, the worst clock slew 134.9
ps at tt, hold buffers 0.66% of the top's cell area and the drop 0.02% per
rail, with no router, DRC, LVS or antenna fault. The gated-tree check fails
because repair took three SRAM gates back to the weak gate cell, two gates
stand across the south SRAM row from their trees, and two gates drive their
first wire past the check's limit. Moving those gates at the clock stage
broke the ECO's routing, and moving them on the routed database broke the
scan enable's slew and the clock's insertion (6.814 ns) and skew at ss. No clean-checkout `make signoff` of main was run, and its hand-off
views were not rebuilt.

The releases are given below.

| Release | Commit | Top run | Partition | Top |
|---|---|---|---|---|
| 1.0 | 65e5ae7 | sooke_fgd_19 | SIGNOFF PASS | SIGNOFF OPEN (die area) |
| 1.1 | 7034062 | sooke_fgd_31 | SIGNOFF PASS | SIGNOFF OPEN (die area, clock slew) |
| 1.2 | 8a30955 | sooke_fgd_38 | SIGNOFF PASS | SIGNOFF OPEN (die area); two SRAM antenna nets unjudged |
| 1.3 | be0e331 | sooke_fgd_47 | SIGNOFF PASS | SIGNOFF OPEN (die area) |
| 1.4 (not released) | main | sooke_fgd_54 | release 1.3's | timing and electrical pass; gated-tree check fails |

The table below gives the targets of the specification against the measured
results of release 1.3, from the clean-checkout run sooke_fgd_47 (its
partition is that of run channel_group_8, byte for byte) and the own checks
on those layouts, all built by that run. runs/README.rst lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.347 ns | +0.571 ns top; +0.046 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.106 ns | +0.094 ns top; +0.084 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.07 to 2.20 ns own tree | 5.187 ns clock report, 5.249 ns flat | met |
| Core clock skew, both levels | <= 0.7 ns | | 0.420 ns at ss, 0.238 at tt, 0.173 at ff (clock report); 0.482 ns flat at ss | met |
| Clock slew | <= 0.5 ns | met | met at every corner; worst 115.6 ps at tt against 150 ps | met |
| Hold buffers | < 8% of cell area | 0.002% | 1.68% (1,018 cells) | met |
| Static IR drop per rail | 1.0% / 2.0% | 0.01% | 0.03% | met |
| Start utilization | 50% / 45% | 50% with scan | 33.3% of free area (230,223 of 690,410 um2) | open |
| Die area goal | <= 474,150 / 4,375,100 um2 | 474,142 um2 | 4,557,308 um2 | open |
| Channels between partitions | <= 25 um | | 24.84 um | met |
| Router, DRC, LVS | 0 | 0, 0, clean | 0, 0, clean | met |
| Antenna | 0 | 0 | 0, with the SRAM inputs judged at 0.06 um2 (netlist: 0.222 to 0.600 um2) | met |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,446 | |
| Power, workload | <= 65.03 mW (release 1.4) | 7.11 mW | 81.3 mW with four partitions and 3 mW per SRAM; 62.37 mW on main (run 54) | estimate; not met by the release |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 30 of 30, control 20 of 20 | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. Release 1.2's layout, unlike
1.3's, has two SRAM address nets over their antenna ratio. The first wire of
one gated tree (the adapter's ring group 3) is at 97% of the check's limit
(417.7 of 431.1 um). The clock stage splits a leaf by
a span that counts its driver, so one leaf of three sinks 122 um apart is
split (design review R6-2). The partition's mutant figures count its
own bench, which sign-off does not count at a release, beside the top-level
testbench.

The hand-off views of both levels (GDS, LEF, Liberty at three corners, the
simulation and LVS netlists, SPEF at three corners and the SDC of each mode)
are built by `make handoff` from the final layouts into `build/handoff/`,
and the integration notes list them with their sources. The figures of
releases 1.0 to 1.2 stand in runs/README.rst under their runs.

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
| `make ci` | the test command: model, testbench, mutants and coverage at both levels, the partition's flow through placement with its checks and equivalence, the early sign-off checks |
| `make channel_group-views` | partition to its final layout and its views for the top |
| `make sooke_fgd-finish` | top to its final layout and GDS, through the scripted ECO stage |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, as the integration notes list them |
| `make checks` | the own checks: reset in four states, broadcast latency, scan shift, clock report, gated clock trees, hold buffers, flat timing, SRAM gate area, top floorplan |
| `make wire-budget` | the band wire of the top's trial route by unit group, against its budget and the tracks |
| `make sooke_fgd-global` | the top's route stage through global routing only, to judge a layout before detailed routing |
| `make sooke_fgd-seed SEED=n` | the top through its trial route on another placement seed, in `build/seeds/` |
| `make signoff` | every level to its final layout, the sign-off command at each level, then the own checks |
| `make pictures` | layout pictures in `doc/images/` |
| `make power-breakdown TOP_RUN=... POWER_DOC=...` | the workload power of both levels by class and unit, from the last sign-off run |

`.ci/run` installs what the test command needs and runs `make ci`, which
passed on a fresh clone of commit de83232 with an empty HOME in 26.2
minutes on seven cores, beside a layout run on the other eight, against the
aim of 20 minutes.