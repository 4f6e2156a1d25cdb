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

Release 1.2 is commit 8a30955. The design is **not signed off**. The
partition `channel_group` gives **SIGNOFF PASS** at its level (run
channel_group_8, unchanged since release 1.0). The top `sooke_fgd` gives
**SIGNOFF OPEN** (run sooke_fgd_38): every check passes but the die area
goal, which follows from the specification's start of the top's logic at
45% of its free area and stands in `signoff/pending` with its figure. The
own checks pass (four-state reset, broadcast latency, scan shift, clock
report, gated clock trees, hold buffers, flat timing) except the top
floorplan check, which fails on the start of 33.3% alone.

Release 1.2 changes only the top's clock stage and ECO stage; the RTL,
the testbench, the floorplan and the partition are those of release 1.1:

- Six clock gates whose registers lay on both sides of the south SRAM row
  (the adapter's four ring gates and the hold gates of banks 3 and 5) each
  get a twin for the smaller side, so that no gated tree crosses between
  the bands. In release 1.1 those trees reached 0.986 ns of clock slew and
  1.007 ns of skew. A new check (`make check-gated-trees`) holds every
  gate's tree to one band and every net of it to the wire that its driver
  carries within the 0.5 ns slew, and it fails release 1.1's layout.
- Once the trees stand, each top scan chain is walked leaf net by leaf net
  (about 270 leaf changes a chain instead of 1,000 to 1,280), which took
  the hold buffers from 3.8% to 1.68% of the cell area, and every leaf
  wider than 200 um is split.
- The ECO stage ends with a pass that drives nets still over their slew or
  capacitance limit from stronger cells in place, and takes the router's
  antenna loads off nets into the SRAMs.

The die is 2231.00 x 2042.72 um (4,557,308 um2) and the core 2219.96 x
2034.56 um, as in release 1.1, and the top starts at 33.3% of its free area.
The crossing between the bands through the south SRAM row's gaps limits
the start (Sooke-FGD top-level floorplan, section 2.5). The partition's
abstract is 536.36 x 884.00 um (474,142 um2), with a core of 525.32 x
873.12 um at 50%. The RTL is frozen at commit 86cb120. A full `make
signoff` from a clean checkout of commit 8a30955 rebuilt both levels from
synthesis and ran both sign-offs and the own checks in 45 minutes, and both
final layouts equal byte for byte those of the development runs.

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
| Antenna | 0 | 0 | 0 | met |
| Phase broadcast latency | exactly 2 cycles | | 2 cycles, RTL and netlists | met |
| Nulling loop latency | <= 28 cycles | | 20 cycles (bench) | met |
| Frame period | <= 4,096 cycles | | 4,096 cycles (bench) | met |
| Cells | 17,000 / 14,000 planned | 17,546 | 13,446 | |
| Power, workload | | 7.11 mW | 81.3 mW with four partitions and 3 mW per SRAM | estimate |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 30 of 30, control 20 of 20 | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. The layout tool's antenna
check reads two address pins of SRAMs over their ratio, with a gate area
that the macro's LEF does not give; sign-off does not check the SRAM inputs
for that reason. The first wire of one gated tree (the adapter's ring group
3) is at 97% of the check's limit. The partition's mutant figures count its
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
passed on a fresh clone of commit 8a30955 with an empty HOME in about 24
minutes on five cores, beside the release's full sign-off run on the same
machine.