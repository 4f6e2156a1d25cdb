.. ===========================================================================
.. floorplan.rst : floorplan, pins and power grid of the top level
.. ===========================================================================

=================================
Sooke-FGD top-level floorplan
=================================

1 Design
========

The top level ``sooke_fgd`` is a die of 2669.38 x 1757.12 um. The four
``channel_group`` partitions stand in a row along the south edge, west to
east, with plain channels between them. Above them lie the partition band,
the south row of three SRAMs (orientation MX), the FIR band and the north row
of three SRAMs (R0), so that port 0 of every SRAM faces the FIR band. The
bands and the gaps between the SRAMs hold the top's logic. The AFE pins lie
on the south edge, the AHB and test pins on the west edge, and the clock,
reset and stream pins at the east end of the north edge. The picture below
shows the placed top, without its supply nets.

.. image:: images/sooke_fgd.png
   :width: 800

Every coordinate in the layout scripts is derived from the macros' own
outlines, which are read from their views, and from the margins below. The
figures in this document are those of the partition's first abstract
(646.3 x 647.36 um). Figures from placement and global routing are estimates
until the top is routed and extracted.

2 Outline
=========

2.1 Inputs
----------

The outline follows from the block sizes and margins in the table below.

================================= ============== ================================================
Item                              Value          Source
================================= ============== ================================================
Partition outline                 646.3 x 647.36 partition abstract
SRAM outline                      683.1 x 416.54 sky130_sram_2kbyte_1rw1r_32x512_8
Partition halo                    5 um           all sides
SRAM halo                         10 um          all sides
Plain channel between partitions  at most 25 um  snapped down to the 0.92 um track step
Least SRAM gap, end column        60 um, 60 um   end column measured from the core edge
Port strip under the partitions   10.88 um       four rows for the AFE port buffers
Partition band                    80 um          section 5
FIR band                          120 um         section 5
Tie-off strip                     10 um          north of the north row, free of cells
Core margin                       5.44 / 5.52 um two rows south and north, twelve sites west and east
================================= ============== ================================================

2.2 Width
---------

The partitions are placed at a pitch of 670.68 um, which is the partition
width plus the channel, rounded down to a multiple of the met4 track step
(0.92 um), so that the partitions' pins fall on the top's tracks. The channels
are then 24.38 um wide, and the partition row is 4 x 646.3 + 3 x 24.38 =
2658.34 um. The SRAM rows need at least 3 x 683.1 + 2 x 60 + 2 x 60 =
2289.3 um, so the partitions set the core width of 2658.34 um. The SRAM rows
keep their 60 um end columns and the remaining width goes into the gaps,
which are 244.26 um wide. The partitions are flush with the core's west and
east edges, so no row shorter than 14 um is left beside them.

2.3 Height
----------

The rows of the stack are listed below from south to north, in die
coordinates. Each SRAM row is moved up to the next top edge of 6.9 k + 0.8 um,
which in earlier layouts routed port 1's pins cleanly where other offsets
overflowed.

============================ ================= ===========
Row                          From - to (um)    Height (um)
============================ ================= ===========
Core margin                  0 - 5.44          5.44
Port strip                   5.44 - 16.32      10.88
Partition halo               16.32 - 21.76     5.44
Partitions                   21.76 - 669.12    647.36
Partition halo and band      669.12 - 754.16   85.00
South SRAM halo              754.16 - 764.16   10.00
South SRAM row (MX)          764.16 - 1180.70  416.54
FIR band with SRAM halos     1180.70 - 1323.06 142.36
North SRAM row (R0)          1323.06 - 1739.60 416.54
Tie-off strip                1739.60 - 1751.68 12.08
Core margin                  1751.68 - 1757.12 5.44
============================ ================= ===========

The core is 2658.34 x 1746.24 um, or 642 rows of 5779 sites.

2.4 Utilization
---------------

The free area is the area of the rows left after every keep-out of section 3,
1,038,495 um2, of which the port strip is 28,900 um2. The table below gives
the top's cells against it.

============================================= ============ ===========
Stage                                         Cells (um2)  Free area
============================================= ============ ===========
Synthesis, with taps                          195,464      18.8%
After the scan swap                           229,813      22.1%
Placed, with port buffers and repair          291,637      28.1%
============================================= ============ ===========

The top logic starts at 22% of the free area instead of 45%. The partition
came out 646.3 um wide, against 550 um in the first estimate, and its row is
489 um wider than the SRAM rows need. The gaps and end columns beside the two
SRAM rows then hold 549.04 x 873.08 um = 0.48 mm2 of rows, nearly the
0.51 mm2 in which the top's 229,813 um2 would stand at 45%, so any bands at
all put the start below 45%. With the plan's
bands (50 and 92 um) the start utilization would still be only 25.5%, and
global routing overflowed (section 5). A partition of the same area with an
aspect ratio near 1.4 (about 550 x 760 um) would bring the core width back to
about 2275 um and the start utilization to about 45%.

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
``u_group0`` to ``u_group3``    south  R0       5.52 + 670.68 g, 21.76
``u_fir.u_bank0`` to ``bank2``  north  R0       65.78 + 927.36 c, 1323.06
``u_fir.u_bank3`` to ``bank5``  south  MX       65.78 + 927.36 c, 764.16
=============================== ====== ======== ====================

The SRAMs' unused port 1 has its clock, address and select pins on the
north edge and the east edge of the macro. In the north row the north-edge
pins face the tie-off strip, and in the south row they face the partition
band.

5 Routing
=========

The top routes on met1 to met5, with met2 and met4 vertical. Over an SRAM
only met5 is free, so wires between the partition band and the FIR band pass
through the gaps and the end columns, and wires along the FIR band stay in
the band or rise to met5 over the SRAM rows.

The track counts at the two busiest cuts are given below. Demand is the
number of placed nets whose pins lie on both sides of the cut, from the first
placement of the full top (an estimate until routing). The FIR band cut is
vertical at x = 1400 um, beside the FIR engine, and spans the band with its
SRAM halos (140 um). The south-row cut is horizontal through the south SRAM
row and spans both gaps and end columns.

================================ ============ ================================== ============
Cut                              Nets         Tracks                             Tracks/net
================================ ============ ================================== ============
FIR band, x = 1400 um            338          met3 205, met1 411, met5 41        1.9
South row, y = 970 um            143          met2 1,324, met4 662               13.9
================================ ============ ================================== ============

The SRAM datapath of the first estimate (147 long wires beside the FIR
engine) fits on met3 alone. The full top puts 338 nets across that cut, which
needs met1 and met5 as well, and the FIR band was therefore raised from 92 to
120 um. met1 tracks are shared with the cells' own pins, and about one in
four met5 tracks is taken by the supply straps.

Global routing of the placed top, with a 0.2 adjustment on every layer, gave
the results below for three floorplans.

============================================= =========== ==================================================
Floorplan                                     Start util. Global routing
============================================= =========== ==================================================
60 um gaps, 244 um end columns, bands 80/120  22.1%       overflow, 1,288 nets across an edge of 1,200 tracks
244 um gaps, 60 um end columns, bands 50/92   25.5%       overflow, 200% at a gap mouth
244 um gaps, 60 um end columns, bands 80/120  22.1%       routed, 993 gcell edges above the adjusted capacity
============================================= =========== ==================================================

In the last floorplan no gcell edge needs more tracks than it has, and the
edges above the adjusted capacity keep free tracks. Wide end columns put the
logic far from the FIR engine, so the partition band's traffic crowded into
the two narrow gaps. Wide gaps bring the logic to the middle of each row and
give 1,062 met2 tracks in the gaps alone.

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

The partition's scan pins lie on its west edge, 518 to 634 um above its
south edge. For ``u_group0`` that edge is the core's west edge, so its scan
wires run through the west core margin.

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
strap of 3.2 um across the die is 834 squares (23.8 ohm at 0.0285 ohm a
square). With the SRAMs at 3 mW each and some 35 mW for the partitions and
the top's logic (an estimate), the supply current is about 30 mA, shared by
43 straps of each net. Fed from both ends with the load spread along it, a
strap drops 0.7 mA x 23.8 ohm / 8 = 2.1 mV at its middle, 0.12% of 1.8 V,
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

The placed timing at ss_100C_1v60, with ideal clocks, is given below.

======== ============ ============ =============
Mode     Setup (ns)   TNS (ns)     Period (ns)
======== ============ ============ =============
func     +0.854       0.00         12.0
shift    +9.712       0.00         50.0
======== ============ ============ =============

9 Clock
=======

``core_clk`` enters at the northeast corner. The trunk runs down the east end
column to the partition band and along it to its centre, and a tree of four
leaves drives the partition clock pins. A separate branch drives the SRAM
clock pins and the top's leaf trees. The partition's abstract puts its clock
pin 244 um from its west end instead of at the middle of its north edge, so
the four partition leaves lie 1,085, 414, 257 and 928 um from the band's
centre and do not form a balanced tree until the pin moves to the middle.
