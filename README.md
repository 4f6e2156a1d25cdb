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

Release 1.1 is commit 7034062. The design is **not signed off**. The
partition `channel_group` gives **SIGNOFF PASS** at its level (run
channel_group_8, unchanged since release 1.0). The top `sooke_fgd` gives
**SIGNOFF OPEN** (run sooke_fgd_31): every check passes but two, which
`signoff/pending` lists with their figures. The die area goal, which follows
from the specification's start of the top's logic at 45% of its free area,
is missed, and so is the 0.5 ns slew limit on 21 clock pins of the trees
behind two clock gates of the adapter. Those trees also give the latest
registers, so the own clock report and flat timing read a skew of 1.007 ns
at ss against 0.7 ns (0.313 ns in release 1.0), and the own floorplan check
fails on the start. Flat setup and hold of both levels pass, and so do the
hold-buffer share, scan shift, the four-state reset simulation and the
broadcast latency.

Release 1.1 changes the top in three ways aimed at the wire along its
bands, each measured by the band wire table (`make wire-budget`,
doc/floorplan.rst section 2.5) and recorded in runs/:

- SRAM column *c* holds banks 2*c* and 2*c* + 1, so that every partition
  writes the columns above it (rail data 160 to 104 mm of band wire).
- The central register file is replaced by five register blocks beside the
  units that use them, on a register bus from the bridge; addresses, reset
  values and AHB outcomes are unchanged, and accesses take 1 to 5 more core
  cycles (register path 517 to 433 mm). The bridge now withholds the
  acknowledge of an access cut by a fabric reset (review R5-1), and the
  adapter's trim step takes effect one cycle later.
- The partition band is 66 um from its wire, the north SRAM row's gaps hold
  logic, and the met4 straps stand every 81.6 um.

At 45% the trial routes still left 120 to 74,874 gcell edges short, since
the crossing between the bands and the partition band stay over their
tracks, so the top starts at 33.3% of its free area, against 30.2% in
release 1.0. The die is 2231.00 x 2042.72 um (4,557,308 um2)
and the core 2219.96 x 2034.56 um. The partition's abstract is 536.36 x
884.00 um (474,142 um2), with a core of 525.32 x 873.12 um at 50%. The RTL
was frozen again at commit 86cb120, its last change. A full `make signoff` from a clean checkout of commit
7034062 rebuilt both levels from synthesis and ran both sign-offs in 53
minutes, and both final layouts equal byte for byte those of the
development runs. Its own checks stopped at the clock report's skew, and
the rest were run on the same build: the hold-buffer share passes, the top
floorplan check fails on the start alone, and flat timing fails on the skew
at ss alone.

The table below gives the targets of the specification against the measured
results, from the whole sign-off runs channel_group_8 and sooke_fgd_31 and
the own checks on those layouts, all built by `make signoff` from a clean
checkout of commit 7034062. runs/README.rst lists every run.

| Target | Limit | Partition | Top and both levels | State |
|---|---|---|---|---|
| Setup, all modes, ss_100C_1v60 with 5% OCV | >= 0 ns | +0.347 ns | +0.538 ns top; +0.046 ns flat | met |
| Hold, ss and ff | >= 0 ns | +0.106 ns | +0.070 ns top; +0.094 ns flat | met |
| Core clock insertion, flat, ss | <= 6.0 ns | 2.07 to 2.20 ns own tree | 5.903 ns clock report and flat | met, 0.10 ns to spare |
| Core clock skew, both levels | <= 0.7 ns | | 1.007 ns at ss, 0.505 at tt, 0.309 at ff, clock report and flat | open |
| Clock slew | <= 0.5 ns | met | 0.986 ns at 21 pins behind two of the adapter's clock gates (ss) | open |
| Hold buffers | < 8% of cell area | 0.002% | 3.8% | met |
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
| Power, workload | | 7.11 mW | 81.5 mW with four partitions and 3 mW per SRAM | estimate |
| Mutants caught | the bars of sign-off | 30 of 30, control 19 of 20 | 30 of 30, control 20 of 20 | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | met |
| Sign-off verdict | PASS | SIGNOFF PASS | SIGNOFF OPEN (die area goal, clock slew) | open |

Figures that rest on the SRAMs' typical-only view (paths into and out of the
macros, their power and drop) are estimates. The layout tool's antenna
check reads two address pins of one SRAM over their ratio, with a gate area
that the macro's LEF does not give; sign-off does not check the SRAM inputs
for that reason. The partition's mutant figures count its own bench, which
sign-off does not count at a release, beside the top-level testbench.

The hand-off views of both levels (GDS, LEF, Liberty at three corners, the
simulation and LVS netlists, SPEF at three corners and the SDC of each mode)
are built by `make handoff` from the final layouts into `build/handoff/`,
and doc/integration.rst lists them with their sources. Release 1.0 is
commit 65e5ae7, with its figures in runs/README.rst.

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
| `make wire-budget` | the band wire of the top's trial route by unit group, against its budget and the tracks |
| `make signoff` | every level to its final layout, the sign-off command at each level, then the own checks |
| `make pictures` | layout pictures in `doc/images/` |

`.ci/run` installs what the test command needs and runs `make ci`, which
passed on a fresh clone of commit 7034062 with an empty HOME in about 39
minutes on three cores, beside the release's full sign-off run on the same
machine.