.. ===========================================================================
.. integration.rst : notes for integrating Sooke-FGD in the chip
.. ===========================================================================

============================
Sooke-FGD integration notes
============================

1 Block
=======

Sooke-FGD is delivered as one hard block, ``sooke_fgd``, with the partition
``channel_group`` hardened inside it four times as ``u_group0`` to
``u_group3``, west to east, and six SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8).
The block is 2231.00 x 2042.72 um. It routes on met1 to met5 and takes its
supplies on met5 straps. Its ports, registers and buses are given in
Sooke-FGD interface, and its function and timing in the specification.

The figures in these notes come from the top of run sooke_fgd_56 and the
partition of run channel_group_8, the layouts of release 1.4.1. The top is
release 1.4's layout (run sooke_fgd_55) with a functional ECO of 49 cells
on fill sites (stage ``7_eco``), which mends four faults of the adapter and
the FIR lane (Sooke-FGD design review, R8-1, R8-2, R8-4 and R8-5). No cell
of release 1.4 was moved, resized or removed, and its clock tree, pins and
outline stand.

2 Views
=======

2.1 Files
---------

``make handoff`` writes every view of both levels into ``build/handoff/``,
from the final databases and the committed files alone. The table below
lists them, with the target that writes them and their source.

==================== ================================================ ========================= ==========================================================
View                 File                                             Target                    Source
==================== ================================================ ========================= ==========================================================
GDS, partition       channel_group/channel_group.gds                  ``handoff-channel_group`` copy of the partition's final GDS
LEF, partition       channel_group/channel_group.lef                  ``handoff-channel_group`` copy of the abstract made for the top
Liberty, partition   channel_group/channel_group_CORNER.lib           ``handoff-channel_group`` copy of the timing views made for the top, one a corner
SPEF, partition      channel_group/channel_group_CORNER.spef          ``handoff-channel_group`` copy of the wires that those views were timed on
Netlist, partition   channel_group/channel_group.v                    ``handoff-channel_group`` written from the final database, for simulation
LVS, partition       channel_group/channel_group.lvs.v                ``handoff-channel_group`` written from the final database, with supply pins
SDC, partition       channel_group/channel_group_MODE.sdc             ``handoff-channel_group`` the committed SDC as timed on the final layout
GDS, top             sooke_fgd/sooke_fgd.gds                          ``handoff-sooke_fgd``     copy of the top's final GDS, with partitions and SRAMs
LEF, top             sooke_fgd/sooke_fgd.lef                          ``handoff-sooke_fgd``     written from the final database
Liberty, top         sooke_fgd/sooke_fgd_CORNER.lib                   ``handoff-sooke_fgd``     written from the final database, one session a corner
SPEF, top            sooke_fgd/sooke_fgd_CORNER.spef                  ``handoff-sooke_fgd``     copy of the wires extracted by the top's finish stage
Netlist, top         sooke_fgd/sooke_fgd.v                            ``handoff-sooke_fgd``     written from the final database, for simulation
LVS, top             sooke_fgd/sooke_fgd.lvs.v                        ``handoff-sooke_fgd``     written from the final database, with supply pins
SDC, top             sooke_fgd/sooke_fgd_MODE.sdc                     ``handoff-sooke_fgd``     the committed SDC as timed on the final layout
Clock report         doc/clock_report.rst                             ``handoff-clock-report``  clock report of the final top at every corner
Pin list             doc/pins.rst                                     ``handoff-pins``          pins of the top's final DEF
Port group slack     timing/flat_timing_CORNER.rpt                    ``handoff-port-slack``    flat timing of both levels at ss and ff
Read-back            readback/read_handoff_CORNER.log                 ``handoff-readback``      the top's views read and timed at ss and ff
==================== ================================================ ========================= ==========================================================

The top's views come from its ECO stage (``7_eco``), the stage that the
make variable ``FINAL_STAGE`` names. Files lie under ``build/handoff/`` but
for the two in ``doc/``. CORNER is
ss_100C_1v60 (slow), tt_025C_1v80 (typical) or ff_n40C_1v95 (fast), and MODE
is ``func`` or ``shift``. The clock report and the pin list are committed
documents that their targets write, and both targets need the runs named,
for example ``make handoff-clock-report TOP_RUN=sooke_fgd_47
PARTITION_RUN=channel_group_8``.

2.2 Content
-----------

Each Liberty view is written in a layout session with its corner alone
loaded, since a session with several corners gives every view the slow
corner's clock-to-output. The top's views are timed on its extracted wires
with the partition's and the SRAMs' views loaded. Every timing view holds the
scan arcs as well as the functional ones, because the scan enable and the
reset bypass are freed from their case values, and no driver is set on a
clock port, which the model would otherwise count into every arc. The views
carry each clock's insertion as clock tree arcs.

The simulation netlists leave out taps, fill and decaps. The LVS netlists
connect ``VDD`` and ``VSS`` to every cell and macro and leave out only the
plain fill cells, which hold no devices.

The SDCs are written by the layout tool after it has read the committed SDC
behind the clock tree at all three corners. Every port delay there names the
reference register whose clock arrival lies nearest the mean (section 4),
and no driver names a corner's library, so one file serves every corner.
The partition's SDCs carry its port budgets (Channel group port budgets).

2.3 Rebuilding
--------------

Each view is checked as it is written. A rule stops when its file is missing
or empty or when its session's log holds an error, and ``make handoff-fault``
shows a rule stopping on an emptied netlist. The views are rebuilt by

* ``make handoff``, which takes both levels to their final layouts if they
  are not there yet (``make channel_group-views`` and ``make
  sooke_fgd-finish``) and then writes every view,
* ``make handoff-clock-report TOP_RUN=... PARTITION_RUN=...`` and ``make
  handoff-pins TOP_RUN=...``, which write the two generated documents,
* ``make handoff-port-slack``, which reports the slack of each partition
  port group (Channel group port budgets, section 7),
* ``make handoff-readback``, which reads the top's netlist, SDCs and wires
  with the partition's abstract and timing views in a session of their own
  at ss and ff, as a chip would, stops on any warning from the SDCs and on
  negative slack, and reads the top's own timing view of the corner.

Every layout session logs to ``logs/`` beside its views.

On runs sooke_fgd_56 and channel_group_8 every view was written and passed
these checks. Read back, the top's views gave the slacks below, in ns,
with the partition timed by its views.

============== ======= ======== ========
Corner         Mode    Setup    Hold
============== ======= ======== ========
ss_100C_1v60   func    +0.253   +0.442
ss_100C_1v60   shift   +7.527   +0.442
ff_n40C_1v95   func    +4.487   +0.099
ff_n40C_1v95   shift   +10.376  +0.099
============== ======= ======== ========

Sign-off, which extracts the wires afresh with its own rules, gave the same
layout +0.249 ns of setup slack at ss and +0.093 ns of hold at ff, and the
cause of the difference was not traced. The views were not tested further. No LVS was run on the LVS
netlists, no simulation on the simulation netlists, and the top's timing
views were read but not used to time a chip.

3 Pins and supplies
===================

Sooke-FGD pins, a generated document, gives every signal pin of the block
by edge, layer and position, from the final DEF. The north and south edges
carry their pins on met2, and the west edge on met3. The analog front end's pins lie on the
south edge, below the partition that serves them (``afe_dac_code``) and at
the channel mouths between partitions (bitstreams, excitation and strobes).
The AHB-Lite and scan pins lie on the west edge, and ``core_clk``,
``core_rst_n`` and the packetizer stream at the east end of the north edge.
The east edge has no signal pins.

The supply pins are the met5 straps, which run across the die from the west
edge to the east edge. The table below gives them as Sooke-FGD pins does.

======= ====== ====== ========== ===================== ==========
Net     Layer  Straps Width (um) Centres, y (um)       Pitch (um)
======= ====== ====== ========== ===================== ==========
``VDD`` met5   50     3.20       12.48 to 2011.68      40.80
``VSS`` met5   50     3.20       6.08 to 2005.28       40.80
======= ====== ====== ========== ===================== ==========

The block is fed at the ends of its met5 straps on the west and east edges.
The met5 straps join the top's met4 straps, the partitions' met4 supply pins
and the SRAMs' met4 rings. The static drop limit of 3% per rail is shared as
2.0% at the top and 1.0% in each partition. Sign-off read at most 0.02% at
the top (run sooke_fgd_55) and 0.01% in the partition (run
channel_group_8), with 3 mW for each SRAM.

4 Clocks and port timing
========================

``core_clk`` (83.33 MHz) enters at the north edge's east end, and ``hclk``
(41.67 MHz) on the west edge. The two are asynchronous. In shift mode both
run at 20 MHz.

Every port budget counts from the mean arrival of its clock at all of that
clock's registers, each taken midway between early and late, as the
specification (section 3) sets and the SDCs and sign-off time it. The clocks
of the analog front end and the packetizer must therefore reach their own
registers at the core clock's arrival in the table below, and the fabric's
at that of ``hclk``, from the clock report of run sooke_fgd_55 (the
Sooke-FGD clock report, section 3).

============ ========= ========= =========
Clock        ss (ns)   tt (ns)   ff (ns)
============ ========= ========= =========
``core_clk`` 4.865     2.659     1.750
``hclk``     0.683     0.380     0.256
============ ========= ========= =========

The arrivals are counted from the edge at the block's clock pin. The core
clock's insertion is at most 6.0 ns at every corner, and its skew across
both levels at most 0.7 ns. Run sooke_fgd_55 gives 5.295, 2.879 and 1.908 ns
of insertion and 0.364, 0.196 and 0.146 ns of skew at ss, tt and ff.

5 Timing budgets
================

The table below gives the port budgets, which the specification's limits
set. Every port expects a sky130_fd_sc_hd__buf_4 driver and a 10 fF load.

===================================== =========== ============ =============
Ports                                 Clock       Input (ns)   Output (ns)
===================================== =========== ============ =============
``afe_`` (south edge)                 core_clk    0.0 to 5.4   0.0 to 6.0
``pkt_`` (north edge)                 core_clk    0.0 to 4.2   0.0 to 4.2
``h`` AHB-Lite ports (west edge)      hclk        0.0 to 9.6   0.0 to 9.6
``scan_in``, ``scan_out`` 0 to 10     core_clk    0.0 to 3.6   0.0 to 3.6
``scan_in``, ``scan_out`` 11          hclk        0.0 to 7.2   0.0 to 7.2
Every port, ``shift``                 own clock   0.0 to 15.0  0.0 to 15.0
===================================== =========== ============ =============

``core_rst_n`` is bounded to 12.0 ns up to the core reset synchronizer and
has no hold check, since it is asserted asynchronously.

6 Resets
========

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, and each partition synchronizes the top's internal reset again
in two stages. It must stay low for at least 16 core cycles (192 ns).
``hresetn`` must be released synchronously to ``hclk`` and stay low for at
least 16 ``hclk`` cycles (384 ns). Either reset may be applied alone.

A fabric reset that cuts an access leaves that access to complete in the
core domain without a reply, so it need not outlast the access. It must
last until the core has seen the request fall and a pending acknowledge has
fallen in turn, about 120 ns, which the minimum length covers. A core reset must
last until the fabric has seen it, 3 ``hclk`` cycles, and has withdrawn its
request, which the minimum length also covers. An AHB transfer that starts
within 4 ``hclk`` cycles after ``core_rst_n`` rises may end in ERROR or
complete, and one that starts later completes. A transfer in the first cycle
after ``hresetn`` rises completes. The partitions may leave reset a cycle
apart, and each takes register accesses from the cycle after its own reset
ends. ``scan_en`` and ``test_mode`` must be low in function mode.

7 SRAM inputs
=============

The SRAM's LEF gives its pins no gate area, so the layout's run-time copy
gives every input 0.06 um2, and the router's antenna repair and sign-off's
antenna check judge every net into an SRAM by it. The macro's transistor
netlist in the PDK gives more on every input class, so the ratios judged
are higher than the silicon's and the figure is kept. ``make
check-sram-gate-area`` reads the netlist, sums width times length of every
transistor whose gate is on each pin's net through the hierarchy, and fails
if the run-time figure exceeds the netlist's or a pin class is missing. The
table below gives its result.

============== ===== ============= ===========================
Pin class      Pins  Gate (um2)    Input stage in the netlist
============== ===== ============= ===========================
``addr0``      9     0.600         address flop, D input
``din0``       32    0.600         data flop, D input
``wmask0``     4     0.600         mask flop, D input
``csb0``       1     0.600         control flop, D input
``web0``       1     0.600         control flop, D input
``clk0``       1     0.222         first inverter of the clock driver
============== ===== ============= ===========================

The ECO stage feeds an SRAM input that its diodes leave over its ratio
through a sky130_fd_sc_hd__buf_8 beside the pin, and it fails if any SRAM
input is still over. In release 1.3 two address nets of bank 0 took such a
buffer. In release 1.4 the diodes cleared every SRAM input, and no buffer
stands.

7.1 SRAM clock gates
--------------------

Each SRAM's ``clk0`` is driven by a latch-based clock gate
(sky130_fd_sc_hd__sdlclkp, ``u_fir.u_bank``\ *m*\ ``.u_sram_gate.u_cell``),
which stands in the FIR band beside the pin. The gate opens in the cycles in
which the bank is read or written, 576 of the 4,096 cycles of a frame in the
workload, and in every cycle while ``scan_en`` is high. The macro therefore
sees a clock edge only with ``csb0`` low, and its inputs change in the
cycles between. The table below gives the timing at the macro's pins and at
the gates' enables from the top's sign-off of run sooke_fgd_55, in ns. The
paths into and out of the macros are estimates (section 9).

=================================== =============== ===============
Figure                              ss_100C_1v60    ff_n40C_1v95
=================================== =============== ===============
``clk0`` arrival, six banks         4.938 to 5.070  1.763 to 1.811
Setup at ``csb0`` and ``web0``      +3.278          
Hold at ``din0``                                    +0.297
Read capture from ``dout0``, setup  +3.674          +4.677
Gate enable, setup                  +2.664          +8.642
Gate enable, hold                   +2.340          +0.731
=================================== =============== ===============

The gates' enables are the banks' select, made from the read schedule and
the rail writes, and the latch in the gate holds it through the high phase
of the clock.

8 Power
=======

The block's workload power is sign-off's ``power_mw`` in ``func`` at
tt_025C_1v80, on the final netlists with extracted parasitics, over the
workload case of the testbench, with each partition copy at its own run's
figure and each SRAM at 3 mW added to its own Liberty power (Sooke-FGD
workload power breakdown). The table below gives it by level for release
1.4, beside release 1.3. The ECO of release 1.4.1 gives a block total of
62.59 mW (run sooke_fgd_56).

==================================== ============= =============
Share                                Release 1.3   Release 1.4
==================================== ============= =============
``channel_group``, each copy (mW)    7.11          7.11
Top's own cells (mW)                 20.93         14.39
SRAM macros' own power, six (mW)     13.93         1.75
SRAMs at 3 mW each (mW)              18.00         18.00
Block total (mW)                     81.30         62.59
==================================== ============= =============

The SRAMs' share rests on their typical view and the figure of 3 mW, and the
block total is an estimate for that reason.

9 Estimates
===========

The SRAMs have a typical Liberty view only, which serves at every corner
with a derate of 10% in place of the cells' 5%. These figures rest on it and
are therefore estimates:

* the slack at ss and ff of every path into and out of the SRAMs, in the
  top's sign-off and in flat timing,
* the top's timing views at ss_100C_1v60 and ff_n40C_1v95 wherever a path
  passes an SRAM,
* the power of 3 mW for each SRAM, the SRAMs' own power from their typical
  view and the drop that follows from them.

The clock arrivals at the SRAMs' clock pins come from the top's own tree and
wires and are not estimates.

10 Test
=======

The block has twelve scan chains. Chains 0 to 7 run through the partitions
(partition *g* on chains 2\ *g* and 2\ *g* + 1), chains 8 to 10 through the
top's core logic and chain 11 through its fabric logic. Scan shift runs with
``scan_en`` and ``test_mode`` high, and no chain mixes clocks.

11 Open items
=============

The items below are open on runs sooke_fgd_56 and channel_group_8, and the
first two stand in the sign-off's list of open items.

===================================== ==================================================================
Item                                  State
===================================== ==================================================================
Start utilization of the top          34.8% of the free area against 45%; four attempts at 45% did not route or close, and the one-band arrangement at 44.5% left its global route short of tracks (run sooke_fgd_52, floorplan, section 2.5)
Die area of the top                   4,557,308 um2 against the goal of at most 4,375,100 um2, which follows from the 45% start
Leaf split span                       the clock stage's leaf span counts the leaf's driver, so one leaf of three sinks 122 um apart is split (design review R6-2)
Gated tree margin                     the nearest net of a gated tree, below the FIR lane's slot 5 gate, carries 837.9 um against its limit of 908.0 um (92%), and its leaf buffers read 0.452 ns at ss against 0.5 ns
Railed loop at a low trim             a field beyond the feedback range at a trim of 0x4000 or less clips the PI output while the code stays within its rail, so no saturation flag is raised and the integrator winds up to its clamp (design review R8-3); the mend changes the specification and the partition
Setup margin after the ECO            +0.249 ns at ss, on the correlation sum's overflow into ring slot 11 across the south SRAM row, against +1.665 ns in release 1.4
===================================== ==================================================================
