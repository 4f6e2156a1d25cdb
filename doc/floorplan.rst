.. ===========================================================================
.. floorplan.rst : floorplan, pins and power grid of the top level
.. ===========================================================================

=================================
Sooke-FGD top-level floorplan
=================================

1 Design
========

The top level ``sooke_fgd`` is a die of 2300.46 x 1909.44 um. The four
``channel_group`` partitions stand in a row along the south edge, west to
east, with plain channels between them. Above them lie the partition band,
the south row of three SRAMs (orientation MX), the FIR band and the north row
of three SRAMs (R0), so that port 0 of every SRAM faces the FIR band. The
bands and the gaps and end columns beside the SRAMs hold the top's logic. The
AFE pins lie on the south edge, the AHB and test pins on the west edge, and
the clock, reset and stream pins at the east end of the north edge. The
picture below shows the placed top, without its supply nets.

.. image:: images/sooke_fgd.png
   :width: 800

Every coordinate in the layout scripts is derived from the macros' own
outlines, which are read from their views, and from the margins below. The
figures in this document are those of the partition abstract of 551.08 x
859.52 um. Figures from placement and global routing are estimates until the
top is routed and extracted, and each names the run that measured it.

2 Outline
=========

2.1 Inputs
----------

The outline follows from the block sizes and margins in the table below.

================================= ================= ================================================
Item                              Value             Source
================================= ================= ================================================
Partition outline                 551.08 x 859.52   partition abstract
SRAM outline                      683.1 x 416.54    sky130_sram_2kbyte_1rw1r_32x512_8
Partition halo                    5 um              all sides
SRAM halo                         10 um             all sides
Plain channel between partitions  at most 25 um     snapped down to the 0.92 um track step
Least SRAM gap, end column        60 um, 60 um      end column measured from the core edge
Port strip under the partitions   10.88 um          four rows for the AFE port buffers
Least partition band              40 um             registers beside the partitions' north pins
Start utilization                 45%               top cells with scan and taps over the rows
Tie-off strip                     10 um             north of the north row, free of cells
SRAM top edge                     6.9 k + 0.8 um    routes port 1's pins cleanly
Core margin                       5.44 / 5.52 um    two rows south and north, twelve sites west and east
================================= ================= ================================================

2.2 Width
---------

The partitions are placed at a pitch of 575.92 um, which is the partition
width plus the channel, rounded down to a multiple of the met4 track step
(0.92 um), so that the partitions' pins fall on the top's tracks. The channels
are then 24.84 um wide, and the partition row is 4 x 551.08 + 3 x 24.84 =
2278.84 um. The SRAM rows need 3 x 683.1 + 2 x 60 + 2 x 60 = 2289.3 um, so
the SRAM rows set the core width of 2289.42 um, a whole number of sites. The
gaps are 59.8 um and the end columns 60.26 um. The partition row ends 10.58
um short of the core's east edge, and that piece of row is dropped, since it
is shorter than a tap step.

2.3 Band heights
----------------

The rows left free by the partitions, SRAMs, channels and halos fall into
three parts: the port strip (24,909 um2), the gaps and end columns beside the
two SRAM rows (158,099 um2), and the two bands, whose rows span the whole
core width. With *h*\ :sub:`p` and *h*\ :sub:`f` the heights of the rows
inside the partition band and the FIR band, the free area is

    *F* = 183,008 + 2,289.42 (*h*\ :sub:`p` + *h*\ :sub:`f`) um2.

The taps stand 27.6 um apart in every row, with alternate rows offset by half
a step, and take 0.46 / 27.6 = 1.67% of the rows. The top cells with scan take
212,764 um2 before the taps, so the start utilization is 45% when

    212,764 + 0.0167 *F* = 0.45 *F*, or *F* = 490,990 um2,

which needs *h*\ :sub:`p` + *h*\ :sub:`f` = 134.5 um of rows. The partition
band keeps its least height, 40.38 um between its halos (14 rows, 38.08 um).
The floorplan script raises the FIR band a row at a time until the start
utilization is at most 45%. Because each SRAM row's top edge is snapped to the
next 6.9 um step, the FIR band grows in steps of 6.9 um, and it stops at
101.66 um between its halos (36 rows, 97.92 um), which gives *F* = 494,372 um2
and a start of 44.7%. The step below it would have given 45.9%.

2.4 Height
----------

The rows of the stack are listed below from south to north, in die
coordinates.

============================ ================= ===========
Row                          From - to (um)    Height (um)
============================ ================= ===========
Core margin                  0 - 5.44          5.44
Port strip                   5.44 - 16.32      10.88
Partition halo               16.76 - 21.76     5.00
Partitions                   21.76 - 881.28    859.52
Partition halo               881.28 - 886.28   5.00
Partition band               886.28 - 926.66   40.38
South SRAM halo              926.66 - 936.66   10.00
South SRAM row (MX)          936.66 - 1353.20  416.54
FIR band with SRAM halos     1353.20 - 1474.86 121.66
North SRAM row (R0)          1474.86 - 1891.40 416.54
Tie-off strip                1891.40 - 1904.00 12.60
Core margin                  1904.00 - 1909.44 5.44
============================ ================= ===========

The core is 2289.42 x 1898.56 um, or 698 rows of 4977 sites.

2.5 Utilization
---------------

The table below gives the top's cells against the free area of 494,372 um2
(run 5).

============================================= ============ ===========
Stage                                         Cells (um2)  Free area
============================================= ============ ===========
Floorplan, with scan and taps                 220,992      44.7%
Placed, with port buffers and repair          292,618      59.2%
============================================= ============ ===========

3 Keep-outs
===========

Rows are cut around every keep-out in the table below, and pieces shorter
than 14 um are removed, since they would get no tap. Taps stand every 14 um.

============================ =================================================================
Keep-out                     Extent
============================ =================================================================
Partition halo               5 um round each partition, from the port strip to the band
Plain channel                the full channel between two partitions, rows cut and a hard placement blockage
SRAM halo                    10 um round each SRAM
Tie-off strip                the north SRAM row's halo, up to the core edge
Port strip                   a soft blockage, so that only legalization and repair place cells there
South SRAM gaps              at most 30% of cells in global placement, and in 30 um of band rows beside each mouth
============================ =================================================================

4 Macros
========

The partitions are placed west to east by instance name. SRAM bank *m* of
``u_fir`` holds axes 2\ *m* and 2\ *m* + 1, and the banks are placed as the
table below shows. Column *c* holds banks *c* and *c* + 3, which share the
column's 2:1 read stage.

=============================== ====== ======== ====================
Instance                        Row    Orient   Lower left (um)
=============================== ====== ======== ====================
``u_group0`` to ``u_group3``    south  R0       5.52 + 575.92 g, 21.76
``u_fir.u_bank0`` to ``bank2``  north  R0       65.78 + 742.9 c, 1474.86
``u_fir.u_bank3`` to ``bank5``  south  MX       65.78 + 742.9 c, 936.66
=============================== ====== ======== ====================

The SRAMs' unused port 1 has its clock, address and select pins on the
north edge and the east edge of the macro. In the north row the north-edge
pins face the tie-off strip, and in the south row they face the partition
band.

5 Routing
=========

The top routes on met1 to met5, with met2 and met4 vertical. Over an SRAM
or a partition only met5 is free, so wires between the partition band and
the FIR band pass through the gaps and the end columns, and wires along the
bands stay in them or rise to met5.

The track counts at the busiest cuts are given below, with the nets that
cross each cut in the trial global route of run 5. A vertical cut is crossed
by the horizontal layers met1, met3 and met5 alone, and a horizontal cut by
met2 and met4. Tracks are counted across the span before any adjustment, and
about a quarter of the met5 tracks lie under the supply straps. The FIR band
cut is the busiest of the vertical cuts taken every 10 um, and spans the band
with its SRAM halos.

============================= ========= ============================ ===================================
Cut                           Span (um) Nets                         Tracks
============================= ========= ============================ ===================================
FIR band, x = 816 um          121.66    met1 325, met3 228, met5 41  met1 357, met3 178, met5 35
Partition band, x = 1145 um   50.38     met1 136, met3 100, met5 12  met1 148, met3 74, met5 14
South SRAM row, y = 1150 um   240.12    met2 456, met4 283           met2 522, met4 261
============================= ========= ============================ ===================================

The 147 long wires of the SRAM datapath (design review DR-1) fit on the FIR
band's 178 met3 tracks. The placed top puts 594 nets across that cut, against
570 tracks on all layers, and met1 is also needed for the cells' own pins.
Global routing uses adjustments of 0.45 on met1, 0.35 on met2 and 0.10 on
met3 to met5, set after placement so that the placer does not inflate cells
by them. In run 5, 4,493 gcell edges were short of free tracks, 15% of the
die asked for more than detailed routing can fill, and the worst gcell lay
at the mouth of the west gap into the FIR band (372%). The bands lack
horizontal tracks at the 45% start. Routing needs either fewer long nets in
the FIR band or a band about 60% taller.

In run 6 the second south gap was 74% full, mostly of register file logic
(``u_regs``), and 152 of the 259 nets that ran along it belonged to the
register file. Run 7 holds the south gaps and their mouths to a density of
30% in global placement, which left 4,909 gcell edges short of free tracks,
with the worst gcell beside the mouth of the second gap into the partition
band (303%).

A placement region of the register file in the FIR band, sized for 45% of
its rows, is a strip of 625 x 98 um. In run 8 it left 6,291 gcell edges short
of free tracks (worst 821%), because it pushed the banks' logic out of the
band into the north gaps, and regions of both the register file and the FIR
results left 32,046. The placement of run 7 was therefore kept.

6 Pins
======

Pins are placed by query of the ports and of the partition pins they reach,
on met2 on the north and south edges and on met3 on the west edge. The table
below gives each group.

========================== ======= ============================================================
Ports                      Edge    Place
========================== ======= ============================================================
``afe_dac_code``           south   straight below the partition pin that drives each bit
``afe_bitstream``          south   channel mouths, four tracks apart, head 0 at channel 0,
                                   heads 1 and 2 at channel 1, head 3 at channel 2
``afe_excitation``         south   with the bitstreams of the same head
``afe_modulator_strobe``   south   channel 1
``afe_refcoil_drive``      south   channel 1
``h*``                     west    centred on the FIR band
``scan_*``, ``test_mode``  west    facing the partition band
``core_clk``               north   last track before the northeast corner
``core_rst_n``, ``pkt_*``  north   above the east end column
========================== ======= ============================================================

Each partition has its clock pin at the centre of its north edge, its scan
pins and ``test_mode`` in the west part of that edge (5 to 25% of its
width), and its other inputs and outputs between 30 and 70% of it, so that
every partition pin faces the partition band. Its DAC codes leave its south
edge in axis order.

7 Power grid
============

The grid has the layers in the table below. Both nets, ``VDD`` and ``VSS``,
reach every cell, every SRAM (``vccd1``, ``vssd1``) and every partition.

============== ============ ========= ========= ===================================================
Layer          Width (um)   Pitch     Spacing   Extent
============== ============ ========= ========= ===================================================
met1 rails     0.48         2.72      rows      every row
met4 straps    1.60         40.80     3.20      bands, gaps and end columns, one pair in every gap and column
met5 straps    3.20         40.80     3.20      whole die, west to east edge
============== ============ ========= ========= ===================================================

The met5 straps join the SRAMs' met4 rings and the partitions' met4 straps
by via4, and their first pair lies over the port strip. Their ends on the
west and east die edges are the supply pins, where the grid is fed.

The static drop of the top's grid is estimated from the straps alone. A met5
strap of 3.2 um across the die is 719 squares (20.5 ohm at 0.0285 ohm a
square). With the SRAMs at 3 mW each and some 35 mW for the partitions and
the top's logic (an estimate), the supply current is about 30 mA, shared by
46 straps of each net. Fed from both ends with the load spread along it, a
strap drops 0.65 mA x 20.5 ohm / 8 = 1.7 mV at its middle, 0.09% of 1.8 V,
against the top's share of 2.0%. Vias and met4 add to that, and the figure is
an estimate until sign-off analyses the grid.

8 Placement
===========

The broadcast register of each partition and the three bitstream input
registers of its head are held in a region of 60 x 27.2 um at the foot of
the partition band, centred above the partition. Other units are placed by
timing, and only registers that feed a partition pin directly are grouped,
because the placer keeps other cells out of a region.

Each top scan chain is stitched by location after global placement. The
core flops share chains 8 to 10 and the fabric flops take chain 11, and no
chain ends on a synchronizer's first stage.

Global placement runs timing-driven at a density of 0.50 and makes no room
of its own for routes. That room raised its target density to 0.86 and packed
the bands, which overflowed the most (run 4). The placed timing at
ss_100C_1v60, with ideal clocks, is given below (run 5).

======== ============ ============ =============
Mode     Setup (ns)   TNS (ns)     Period (ns)
======== ============ ============ =============
func     +0.595       0.00         12.0
shift    +9.108       0.00         50.0
======== ============ ============ =============

9 Clock
=======

``core_clk`` enters at the northeast corner. A trunk of placed buffers runs
down the middle of the east end column to the middle of the partition band
and along the band to the mean of the four partition clock pins, which is the
H-tree's centre. Two arms of equal length and four leaves drive the partition
clock pins, each from a buffer straight above its pin. A separate leaf root
at the trunk's end drives the SRAM clock pins and the top's trees, which the
tree builder makes after the trees behind the clock gates, so that it can
balance against them. Trunk buffers stand at most 900 um apart.

A partition's flops are reached at its pin's arrival plus its own insertion,
which its timing view gives (2.32 ns at ss_100C_1v60 at the pin's slew of
0.14 ns). The stage measures the mean arrival at the partitions' flops and at
the top's registers and SRAMs, and adds buffers at the H-tree's root or at
the leaf root until the two differ by less than half a buffer. The table
below gives the arrivals after repair (run 5).

======================== ============ ============ ============
Sinks                    ss (ns)      tt (ns)      ff (ns)
======================== ============ ============ ============
Partition clock pins     3.449-3.453  2.010-2.013  1.399-1.402
Partition flops          5.767-5.772  3.274-3.278  2.239-2.242
SRAM clock pins          5.626-5.688  3.247-3.298  2.241-2.290
Top registers            5.498-5.778  3.151-3.342  2.162-2.316
Skew, both levels        0.280        0.190        0.154
======================== ============ ============ ============

The insertion meets the limit of 6.0 ns but not the budget of 3.7 ns in the
specification. The leaf tree takes 3.45 to 3.72 ns, set by the deepest tree
behind a clock gate, that of the FIR lane with 1,240 registers.
