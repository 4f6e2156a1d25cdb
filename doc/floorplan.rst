.. ===========================================================================
.. floorplan.rst : floorplan, pins and power grid of the top level
.. ===========================================================================

=================================
Sooke-FGD top-level floorplan
=================================

1 Design
========

The top level ``sooke_fgd`` is a die of 2231.00 x 2042.72 um. The four
``channel_group`` partitions stand in a row along the south edge, west to
east, with plain channels between them. Above them lie the partition band,
the south row of three SRAMs (orientation MX), the FIR band and the north row
of three SRAMs (R0), so that port 0 of every SRAM faces the FIR band. The two
bands hold the top's logic. The gaps and end columns beside the south SRAM
row and the end columns beside the north row are routing channels, whose
rows carry hard blockages and no taps, and the north row's gaps hold logic.
The AFE pins lie on the south edge, the AHB
and test pins on the west edge, and the clock, reset and stream pins at the
east end of the north edge. The picture below shows the routed top, without
its supply nets.

.. image:: images/sooke_fgd.png
   :width: 800

Every coordinate in the layout scripts is derived from the macros' own
outlines, which are read from their views, and from the margins below. The
figures in this document are those of the partition abstract of 536.36 x
884.00 um, and each figure from placement, routing or extraction names the
run that measured it.

2 Outline
=========

2.1 Inputs
----------

The outline follows from the block sizes and margins in the table below.

================================= ================= ================================================
Item                              Value             Source
================================= ================= ================================================
Partition outline                 536.36 x 884.00   partition abstract, core 525.32 um wide
SRAM outline                      683.1 x 416.54    sky130_sram_2kbyte_1rw1r_32x512_8
Partition halo                    5 um              all sides
SRAM halo                         10 um             all sides
Plain channel between partitions  at most 25 um     snapped down to the 0.92 um track step
Least SRAM gaps, end column       60 um, 25 um      end column measured from the core edge
Port strip under the partitions   10.88 um          four rows for the AFE port buffers
Least partition band              66 um             from its wire (section 2.5, run sooke_fgd_26)
Start utilization                 33% of free area  top cells with scan and taps (section 2.5)
Tie-off strip                     10 um             north of the north row, free of cells
SRAM top edge                     6.9 k + 0.8 um    routes port 1's pins cleanly
Core margin                       5.44 / 2.72 um    two rows south, one row north, twelve sites west and east
================================= ================= ================================================

2.2 Width
---------

The partitions are placed at a pitch of 561.2 um, which is the partition
width plus the channel, rounded down to a multiple of the met4 track step
(0.92 um), so that the partitions' pins fall on the top's tracks. The channels
are then 24.84 um wide, and the partition row is 4 x 536.36 + 3 x 24.84 =
2219.96 um, which sets the core width. The partition core width of 525 um was
chosen so that this row just spans the SRAM rows with their least gaps and
end columns, 3 x 683.1 + 2 x 60 + 2 x 25 = 2219.3 um. The gaps are 59.8 um and
the end columns 25.3 and 25.76 um.

2.3 Band heights
----------------

Rows span the whole core and are cut around the partitions with their halos,
the plain channels and the SRAMs with their halos, so that the rows cover the
free area as the specification defines it. The gaps and end columns beside
the south SRAM row, and the end columns beside the north row, keep their rows
but get hard blockages, from the row edge below the row's lower halo to the
row edge above its upper halo (for the north row, above its top edge), and
their taps are removed. The north row's gaps lead only to the tie-off strip
and carried 14 mm of vertical wire in run sooke_fgd_20, so they keep their
rows and taps and hold logic. Logic placed there in
runs 4 to 8 filled the vertical tracks that the wires between the two bands
need, and in run 19 repair buffers behind a soft blockage left 51,112 router
violations. The rows beside a blockage get a tap at least every tap step,
since they lose the taps of the rows that share their wells.

The partition band keeps its least height, 71.10 um between its halos. The
floorplan script raises the FIR band a row at a time until the top's cells
with scan and taps start at the set share of the free area, to the nearest
percent, counting taps only in rows that keep them. Because each SRAM row's
top edge is snapped to the next 6.9 um step, the FIR band grows in steps of
6.9 um, and at a start of 33% it stops at 184.46 um between its halos.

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
Partitions                   21.76 - 905.76    884.00
Partition halo               905.76 - 910.76   5.00
Partition band               910.76 - 981.86   71.10
South SRAM halo              981.86 - 991.86   10.00
South SRAM row (MX)          991.86 - 1408.40  416.54
FIR band with SRAM halos     1408.40 - 1612.86 204.46
North SRAM row (R0)          1612.86 - 2029.40 416.54
Tie-off strip                2029.40 - 2040.00 10.60
Core margin                  2040.00 - 2042.72 2.72
============================ ================= ===========

The core is 2219.96 x 2034.56 um, or 748 rows of 4826 sites.

2.5 Utilization
---------------

The specification starts the top's logic at 45% of the free area, which is
the core less the partitions with their halos, the SRAMs with their halos and
the plain channels. That target is missed, and signoff/pending lists it with
the die area goal that follows from it. The present outline starts at 33.3%
(230,223 um2 of cells with scan and taps on 690,410 um2 of free area, run
sooke_fgd_31), against 30.2% in release 1.0.

The band wire is measured at the placement stage's trial route by
``scripts/wire_budget.py`` (``make wire-budget``). It sums the route guides
by unit group, as horizontal wire in the FIR band and the partition band and
as vertical wire through the south row's gaps and end columns, and counts
the tracks that the bands hold after the global router's adjustments, less
the met5 straps. It also counts the nets that cross each gap and end column
of the south row against that column's met2 and met4 tracks less the straps,
and the nets across the partition band's busiest cut west of x = 1,650 um,
and it fails where any of these, or any 200 um stretch of a band, is over
90% of its tracks. The table below gives the band wire for the release 1.0
RTL and flow at a start of 45% (run sooke_fgd_20), with the budget of each
group. The script also has a group of 60 mm for the shared rail write path
of the fourth attempt below, which the present RTL does not have.

=================== ========== ========== ========== ======
Group               FIR band   Part. band South gaps Budget
                    (mm)       (mm)       (mm)       (mm)
=================== ========== ========== ========== ======
Register path       244.6      272.7      86.8       250
Rail data           131.2      28.8       53.4       110
SRAM read data      112.7      0.0        3.2        140
Schedule            11.1       4.1        3.2        40
Lane                82.0       19.7       12.4       100
Results             87.6       11.2       11.5       140
Adapter             61.3       20.4       10.6       90
Phase and heads     0.0        35.7       0.0        40
Tracks              934.7      452.2
=================== ========== ========== ========== ======

Four attempts aimed at named shares of this table, each judged at the trial
route at 45%, and are recorded in runs/. The table below gives their outcome.

============================= ================= =========== ================ =============
Attempt                       Runs              Band wire   Short edges      Aimed at
============================= ================= =========== ================ =============
Release 1.0 at 45%            sooke_fgd_20      1,123 mm    7,141            base
SRAM columns by partition     sooke_fgd_21      1,072 mm    2,437            rail data, 160 to 104 mm
Register bus                  sooke_fgd_23-25   1,005 mm    186 to 4,910     register path, 517 to 433 mm
Band heights by demand        sooke_fgd_26-27   1,012 mm    120 to 74,874    partition band, 133% to 116%
Shared rail write path        sooke_fgd_39-44   1,091 mm    129 to 55,932    gap crossing, 190 to 74 nets
============================= ================= =========== ================ =============

The fourth attempt replaced the six SRAMs' write data, about 190 nets
across the south row, by two write buses of 37 nets, one through each gap,
each fed by a rail collector in the partition band that delayed one group's
six words by six cycles and ended by a word buffer at each SRAM column. It
added 15,000 um2 of cells, nearly all the collectors' 432 delay-line flops,
and it was taken back with its regions once no start above 33.3% closed. The table below gives the nets that cross the
south row on run sooke_fgd_38's placement (33%), on the release 1.2 RTL at
45% (run 39) and on the shared write path at 45% with the collectors and word
buffers placed by region (run 42). The tracks are those after adjustment
(west end column 67.9, each gap about 138, east end column 70.3, and 216.9 at
the partition band's cut).

=============================== ============ ============ ============
Column or cut                   Run 38, 33%  Run 39, 45%  Run 42, 45%
=============================== ============ ============ ============
West end column                 57, 84%      97, 143%     83, 122%
West gap                        186, 135%    127, 92%     191, 139%
East gap                        91, 66%      117, 85%     109, 79%
East end column                 12, 17%      67, 95%      42, 60%
Partition band, busiest cut     181, 83%     296, 136%    260, 120%
=============================== ============ ============ ============

The write path took the rail data off the crossing, and the trial route's
short edges at 45% fell from 5,449 (run 39) to 129 (run 42), but the
register path then filled the west gap: 160 of its 191 nets, because the
placer put the trim registers in the partition band while the register
blocks before and after them on the register bus stand in the FIR band, so
the bus crosses twice. Run 42's detailed routing stood at 58,156 violations
after five passes, at the top of the west gap and in the north row's west
gap above it. Regions that held the register blocks, the adapter or the
whole band to one side (runs 41 and 43) kept every other cell out of their
boxes and routed far worse, and at 45% the short edges moved by two orders
of magnitude with the placer's arrangement of the largest units. The trial
route's short edges did not fall steadily with the start either (1,650 at
41.3%, 3,432 at 42.5%, run 44). At 40.5% the route stage's detailed routing
ended clean after a second start, but the ECO stage's 903 rerouted nets left
1,421 violations, and once they were routed clean the extracted setup at
ss_100C_1v60 stood at -2.795 ns on 229 endpoints, which repair could not
mend (run 45). No start above 33.3% closed, and the outline of release 1.1
stays.

The best layouts at 45% still cross the row with 408 and 425 nets, counted
once per column (runs 39 and 42), on 414 tracks, against 373 at the 90%
bar, and more than half of them pass the west gap and the west end column. The row would hold
it with wider gaps: at 100 um instead of 60 each gap holds about 230 tracks
instead of 138, which adds 184 tracks for 80 um of die width, or with the
register blocks from the trims on (trims, adapter registers, stream
registers) and the ``cfg_`` master moved into the partition band together
with the adapter, so that the register bus crosses once (77 nets) instead of
twice, which the placer does not find by itself and which regions did not
hold (run 41).

Three other arrangements were then studied at a 45% start of the released
cells, each a different answer to that crossing, first by estimate and then
by placement and trial route over several placement seeds (runs
sooke_fgd_48 to 51, whose scripts stand at commit 4ad452c). Each keeps the released RTL. The table below gives
the estimate of the nets across the south row (for the release's
arrangement, the count of run 39) against the row's tracks, the measured
range over the
seeds (per column, and short gcell edges), the band wire's share of the
bands' tracks, and the die at which the top's cells would start at exactly
45%.

======================= ===== =========== ================================ ============= ========= =========== ====================
Arrangement             Run   Estimate    Nets across (W end, W gap,       Short edges   Band wire Die at 45%  Partition
                                          E gap, E end), share of tracks                           (um2)
======================= ===== =========== ================================ ============= ========= =========== ====================
Release, two rows       48    408 on 414  88-97, 127-175, 110-138, 37-67;  304-5,449     71-73%    4,370,704   unchanged
                                          up to 143%
Gaps of 100 um          49    408 on 602  76-93, 134-164, 109-145, 32-57;  4,659-7,367   80-83%    4,371,883   556.14 x 854.08 um,
                                          up to 137%                                                           hardened again
Gaps 100, ends 50 um    49    408 on 723  77-125, 150-196, 94-101, 47-88;  1,393-5,962   81-85%    4,370,542   568.56 x 835.04 um,
                                          up to 98%, start 41.1%                                               hardened again
Registers in the band   50    305 on 414  95-98, 168-180, 103-121, 64-80;  26,672-34,252 86-88%    4,370,927   unchanged
                                          up to 144%
One band, north closed  51    294 on 414  43-52, 81-102, 86-117, 47-59;    0-1           67-74%    4,370,056   unchanged
                                          up to 85%
======================= ===== =========== ================================ ============= ========= =========== ====================

Wider gaps hold their nets at 46% to 70%, but the west end column keeps 25
um and stays over its tracks, and the register path along the partition
band (184 of 268 nets at its busiest cut) becomes the limit. With the end
columns widened to 50 um as well, the columns hold their nets (at most 98%)
but the partition band's cut stays at 128% to 139%, and the wider core adds
so much free area that the start stays at 41.1% with the FIR band at its
least height. A region for
the partition-side register blocks and the adapter keeps the band's other
cells out of its span and leaves the repair and glue cells outside it, so
the crossing does not fall and the band's cut reaches 164%.

The one-band arrangement puts every top unit in one band of 153.90 um
between the partitions and the south SRAM row, with both SRAM rows in R0
north of it. The south row's port 0 faces the band, and the north row's
faces a strip of six rows between the rows, which holds that row's three
banks (write hold, address select and read capture). Only those banks'
buses (258 nets by estimate) and the stream and reset pins (36) cross the
south row, and no register or rail bus does. Over six seeds every gap and
end column stays at or under 85% of its tracks and at most one gcell edge
is short, and seed 4 meets the study's bar for the trial route, with no
congestion warning and the worst column at 75%. Variants with an eight-row strip, which
took 6.9 um from the band, or with the north row's gaps open, which drew
lane and read-data cells north of the row, did worse. This is the
arrangement to take forward. Its figures are a die of 2231.00 x 1961.12 um
(4,375,259 um2, 159 um2 over the goal; 4,370,056 um2 at exactly 45%), the
partitions, channels and port edges as released, and the core clock pin
3,005 um from the farthest partition clock pin, as in the release's
arrangement at 45% (3,086 um at 33%). With the SRAM edges on their 6.9 um
step the next outline down starts at 46.0%, on a die of about 4,357,000
um2 with a band of 147.00 um, the band of the eight-row-strip variant, so no
outline of the arrangement gives both a start of 45% to the nearest percent
and the die area goal.

Its risks are the band's busiest cut, at 99% to 114% of its 475.7 tracks in
every seed against the project's 90% rule, which the study's trial-route
bar leaves out, where about 400 nets of the register path cross, most of
them between repair and glue cells of the register blocks' cones; holding
the blocks by region in the bus's order moved that cut without lowering it
and left 7 to 64 edges short. The congestion warning stands in five of the
six seeds. The review of the arrangement
(design review, R7-1 to R7-7) found that the release's clock stage and its
gated-tree and top floorplan checks find the south row by its mirrored
macros and so cannot serve it, that a bank's write hold gate can stand in
the strip with its registers in the band, that the rows above the north
row's east end column are as full as in the release's arrangement at 45%,
that one seed carries a 1,622 um SRAM address net, and that capture flops
are not held at their pins.

The arrangement was then built in the release flow (``flow::arrangement
one_band``, run sooke_fgd_52) on a die of 2230.54 x 1961.12 um (4,374,357
um2, within the goal, one site less of east margin), with the band of
153.90 um and a start of 44.54%. The flow gained what the review asked: the
rows found by height in the clock stage and the checks, each bank's cells
under its own macro's port 0 pins, each read capture flop at its pin, a
clock spine for the strip off the trunk, and the stream's output buffers at
the strip's east end, so that the corner rows keep room for the clock pin
buffer. Placement measures aimed at the band's cut, each from its cut
report: the trims in bit slices, spines for the scan enable and the core
reset, the AHB slave and the bridge beside their pins, and the gap mouths'
low density held to the band's top rows. They took the cut from 520 to 476
nets and left no gcell edge short at the trial route in three seeds, but
the cut stayed at 99% to 104% and every seed warned of congestion. With the
clock tree in, the global route left 6 edges short, and after repair on the
global routes 165, with setup at -1.403 ns.

The cause is the band's density. About 131,000 um2 of the free area lies in
the blocked channels beside both SRAM rows, the port strip and the strip,
none of which takes band logic, so a 45% start of the free area puts the
band's rows at 78.5% after placement, 84.2% after the clock tree and 90.8%
after repair. A band that held the same cells at 65% would be about 186 um
high, on a die of about 4,445,500 um2 at a start near 39%. The arrangement
is therefore not taken forward, and the outline of release 1.1 stays.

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
SRAM channels                hard blockages over the gaps and end columns beside the south SRAM row with its halos and over the end columns beside the north row, to the row edges, with the taps there removed
Tie-off strip                the north SRAM row's halo, up to the core edge
Port strip                   a soft blockage, so that only legalization and repair place cells there
South gap mouths             at most 30% of cells in global placement, in 30 um of band rows beside each mouth
============================ =================================================================

4 Macros
========

The partitions are placed west to east by instance name. SRAM bank *m* of
``u_fir`` holds axes 2\ *m* and 2\ *m* + 1, and the banks are placed as the
table below shows. Column *c* holds banks 2\ *c* and 2\ *c* + 1, which share
the column's 2:1 read stage, so that partition 0 writes the west column,
partition 1 the west and middle ones, partition 2 the middle and east ones,
and partition 3 the east one. With banks *c* and *c* + 3 in a column (up to
run sooke_fgd_20), partition 2 wrote the west column and partition 1 the
east one, and the rail data took 160 mm of band wire, against 104 mm after
the change (run sooke_fgd_21).

=============================== ====== ======== ====================
Instance                        Row    Orient   Lower left (um)
=============================== ====== ======== ====================
``u_group0`` to ``u_group3``    south  R0       5.52 + 561.2 g, 21.76
``u_fir.u_bank0``, 2, 4         north  R0       30.82 + 742.9 c, 1612.86
``u_fir.u_bank1``, 3, 5         south  MX       30.82 + 742.9 c, 991.86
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
bands stay in them or rise to met5. Global routing uses adjustments of 0.45
on met1, 0.35 on met2 and 0.10 on met3 to met5, set after placement so that
the placer does not inflate cells by them.

The table below gives the busiest vertical cut through the FIR band in the
placement stage's trial route, which spans the band with its SRAM halos, in
release 1.0 (run sooke_fgd_19) and release 1.1 (run sooke_fgd_31). A
vertical cut is crossed by the horizontal layers met1, met3 and met5 alone,
tracks are counted before any adjustment, and met1 is also needed for the
cells' own pins.

============== ========= ============================ ===================================
Run, cut       Span (um) Nets                         Tracks
============== ========= ============================ ===================================
19, x = 886 um 252.76    met1 517, met3 375, met5 42  met1 743, met3 371, met5 74
31, x = 816 um 204.46    met1 464, met3 333, met5 38  met1 601, met3 300, met5 60
============== ========= ============================ ===================================

In run sooke_fgd_31 the trial route left no gcell edge short of free
tracks and gave no warning. The route stage's global route, after the clock
tree, left none short either, but warned of a crowded spot in the west gap
of the north SRAM row. Its detailed routing started at 16,437 violations and
ended at none in seven passes, and the ECO stage left none.
``scripts/wire_budget.py`` sums the trial route's wire by unit group and
against the tracks (section 2.5), ``scripts/cut_units.py`` groups the nets
across the busiest cuts by the units that drive and receive them, and
``scripts/congestion_map.py`` draws the trial route's overflow (runs
sooke_fgd_15 to 27).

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
met4 straps    1.60         81.60     3.20      bands, gaps and end columns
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
chain ends on a synchronizer's first stage. A chain walks its rows in
stripes, but the flops in each gap of the north SRAM row are walked apart,
up the gap's west half and down its east half, from the stripe flop nearest
the gap's mouth. Stripes through the gaps linked them over the middle SRAM
on met5, and four such links broke the antenna rule at sign-off (run
sooke_fgd_30).

The clock stage orders each top chain again once the leaf trees stand. A
chain keeps its flops and ports, and walks from its first flop to the
nearest flop left on the same leaf net, or to the nearest flop left on any
leaf once its leaf is done. Placed by stripes alone, neighbours on a chain
often hung on different gated trees, and the hold repair in shift mode at
ff_n40C_1v95 padded 716 scan links of the FIR lane's accumulator ring (run
sooke_fgd_32). The table below gives the leaf changes and the link length
of each chain in run sooke_fgd_38.

========= ====== ======================= =======================
Chain     Flops  Leaf changes            Links (mm)
                 stripes / by leaf       stripes / by leaf
========= ====== ======================= =======================
8         1,899  1,280 / 269             23.8 / 36.1
9         1,899  1,160 / 273             23.0 / 31.0
10        1,898  997 / 269               41.9 / 36.3
11        95     22 / 3                  1.2 / 1.1
========= ====== ======================= =======================

The top's hold buffers fell from 2,458 in run 32 to 942 in run 34, which
first ordered the chains so, and the lane's scan links took 84 of them
instead of 716. Run 38 has 1,018.

Global placement runs timing-driven at a density of 0.65 and makes no room
of its own for routes. That room raised its target density to 0.86 and packed
the bands in run 4, and at a start of 45% it left 17,632 gcell edges short of
tracks against 12,528 without it (runs 15 and 16). A density of 0.50 spread
the FIR band's logic into the partition band (run 9). Global placement keeps
the buffers that it adds while it times the paths. Without them, design
repair after placement put 3,600 buffers into the placed rows, and the route
stage's global route then left 9,112 edges over capacity against 5,017 with
them (run 19).

Regions for the banks' registers along their SRAM's pins and for each
column's read stage pushed the other logic out of the band and were dropped
(run 9), and so were regions for the lane, the results and the stream output
(run 17). Anchors, which hold some registers in place during global
placement only, kept the lane's accumulator ring and the adapter where they
were put, but did not shorten the band wire (runs 22 and 27), and a density
limit on the partition band broke timing (run 27), so none is in the flow. The placement stage deletes every region before it saves its
database, since a region fails the placement check for every cell that it
does not group.

Before global routing, every signal input of a partition gets an antenna
diode beside its pin. Sign-off adds the partition's own wires behind the pin
to the top's wires on the net, which the layout tool's antenna check does
not, and read one such net at 2.1 times its ratio.

9 Clock
=======

``core_clk`` enters at the northeast corner. A buffer is fixed on the first
free site beside the pin, so that the port's driving cell sees no wire. Driven
over the first 530 um by the port's cell, that stage took 0.89 ns at
ss_100C_1v60. A trunk of placed buffers runs down the middle of the east end
column. At the FIR band's middle height a spine with a root buffer of its own
branches west along the band, with a buffer at most every 900 um, and eight
taps hang on the spine net that passes their place, at the middle of each
eighth of the core's width. With a buffer at every tap the western taps were
seven stages down the spine. The trunk goes on to the middle of the partition
band and along it to the mean of the four partition clock pins, which is the
H-tree's centre. Two arms of equal length and four leaves drive the partition
clock pins, each from a buffer straight above its pin, and beside each leaf a
tap buffer drives the band's own registers. Trunk, spine and H-tree nets have
a rule of double width and spacing on met4 and met5. The clock gates of both
levels are swapped for the strong latch-based gate cell before the trees are
built, which took 0.13 ns off the partition's own insertion. The top's gates
then take the cell that their first wire needs, as given below.

Before the taps are chosen, each clock gate of the top is held to one band.
A gate whose registers lie on both sides of the south SRAM row gets a twin
with the same clock, enable and scan enable, which takes the registers on
the side with fewer, and the gate and its twin then stand at the mean of
their own registers. Six gates are split so: the four of the adapter's
accumulator ring (96 registers in the FIR band, 81 in the partition band
each) and the hold gates of SRAM banks 3 and 5 (24 and 10, 29 and 5). In run
sooke_fgd_31 the ring gates drove their trees through the west SRAM gap,
with 3,280 um of wire on one root net, slews up to 0.986 ns and the latest
registers at 5.903 ns.

The other gates move only where one of the rules below names them, since
moving every gate over 200 um from its registers to their mean (35 gates,
run sooke_fgd_54, layout G) left the register read path from the trims to
the bridge at -0.397 ns after the ECO. Global placement leaves a gate beside
its enable logic, because its own clock net weighs little against a few
short enable wires.

* A gate whose registers all lie across the south row from it goes to their
  mean (the rail 23 results gate, 800 um in run 55).
* Each SRAM gate stands in the FIR band beside its macro's ``clk0`` pin, one
  row clear of the macro's halo, so that it joins that band's nearest tap as
  the macro's balancing stage. Bank 5's gate stood in the partition band and
  drove 486 um to its pin in run 54.
* Once the gated trees are built, a gate whose first wire, taken at 1.4 times
  its half-perimeter, would exceed what the strong gate cell carries within
  150 ps at tt_025C_1v80 goes beside its tree's root and joins the nearest
  tap there (27 gates in run 55). The tree builder roots a tree among its
  registers, so a gate far from them drove its root over up to 486 um, and
  17 gates read 0.15 to 0.25 ns at tt in run 54. The factor of 1.4 is the
  most that run 54's router laid over a gate's first half-perimeter.

A moved gate takes its scan enable from the nearest scan flop's pin, since
the scan enable's spine leaf stays behind it, and the moved gates' enable
and scan enable nets are repaired and their setup slack logged before the
next trees are built. Each gate then takes the weakest gate cell whose
loads at both corners (table below) cover its first wire at the same factor,
with a buffer that it drives counted at the input of buf_16 (13.6 fF), since
the repairs that follow size the trees' buffers up to it. The gate is then
held, so that no repair takes it weaker, while the ECO may still strengthen
it or drive its tree through a buffer.

Every top register, clock gate and SRAM clock pin goes to the tap nearest its
clock pin, and each tap's net gets a tree of its own from the tree builder,
after the trees behind the clock gates, so that it can balance against them.
A partition's flops are reached at its pin's arrival plus its own insertion,
which its timing view gives as 2.07 to 2.19 ns at ss_100C_1v60 at the pin's
slew of 0.13 ns. The stage then adds buffers at each tap's input while the
mean arrival of the registers and SRAMs below the tap, through its gates,
stays at or below the partitions' flop mean, so that no tap comes later than
the partitions at the clock stage. Since a stage adds about 0.21 ns at ss, a
tap ends up to one stage below that mean. On the routed database the ECO
stage takes delay buffers off any tap whose registers come later than that
mean by more than 0.075 ns on the extracted wires, since the FIR band's
middle taps came 0.3 ns later there than the clock stage's estimate.

Once the trees stand, a leaf whose sinks span more than 200 um is split at
the widest gap between them along its longer side, and the far part gets a
buffer of the same cell on the same parent net, at the middle of its sinks.
A leaf of four registers in two pairs 316 um apart took 552 um of routed
wire and 154 ps of clock slew at tt_025C_1v80, where sign-off allows 150 ps
(run sooke_fgd_34). The tree builder's own limit on a cluster's span changed
every tree, left two leaves of over 300 um at 250 um, and at 150 um gave
one gate's root 30 leaves to drive over 603 um (runs 35 and 36).

The gated-tree check (``make check-gated-trees``, also on the clock stage
with ``GATED_STAGE=4_cts``) holds every gate's tree to three rules: its
registers lie in one band, no net of the tree has pins on both sides of the
south SRAM row, and no net is longer than the wire that its driver can
carry within the clock slew limit of 0.5 ns at ss_100C_1v60. That length is
the load at which the driver's rise transition reaches 0.5 ns at an input
slew of 0.22 ns, less its loads' pin capacitance, at 0.215 fF/um, the most
capacitive routing layer (met3). For the strong gate cell it is 106.5 fF,
or 431 um with one buffer as its load. On run 31's layout the check fails
the six gates with 15 findings, and on run 38 it passes all 96. The nearest
to its limit is the FIR-band gate of ring group 3 of the adapter, whose
first wire is 417.7 um long against 431.1 um (97% of its limit). In run 35
it failed the root of a tree that drove 30 leaves over 603 um.

The check's loads are generated by ``scripts/clock_slew_loads.py``, which
interpolates the rise transition tables of the kit's Liberty files
bilinearly in input slew and load and finds the load that reaches the target
by bisection. The script also gives the load at which each gate cell and
clock buffer reaches the 150 ps limit of tt_025C_1v80 at an input slew of
0.10 ns, from which the clock stage can choose a gate's cell. The gate cells
give the loads below at both corners, and the check judges a gate on any of
them by its own cell's load.

========================== ================ ================
Gate cell                  ss, 0.5 ns (fF)  tt, 150 ps (fF)
========================== ================ ================
sky130_fd_sc_hd__dlclkp_1  31.5             13.9
sky130_fd_sc_hd__dlclkp_2  59.9             26.5
sky130_fd_sc_hd__dlclkp_4  102.2            44.5
sky130_fd_sc_hd__sdlclkp_1 31.9             14.1
sky130_fd_sc_hd__sdlclkp_2 61.4             27.1
sky130_fd_sc_hd__sdlclkp_4 106.5            46.8
========================== ================ ================

The check must fail in each of its three fault modes (``FLOW_FAULT``), none
of which saves the layout. The ``limit`` mode holds every wire to a
twentieth of its limit, ``crossing`` moves one register of a gate across
the south SRAM row, and ``weak`` puts every gate on the weakest cell of its
function (sdlclkp_1 or dlclkp_1).

The table below gives the arrivals on the finished top's extracted wires at
each corner, from the clock report of run sooke_fgd_38 (``make
check-clock-report``), beside run sooke_fgd_31 of release 1.1. A
partition's flops span the two arcs of its timing view, and its clock pins
are given by their late arrival.

======================== ============ ============ ============ ============
Sinks                    ss, run 31   ss (ns)      tt (ns)      ff (ns)
======================== ============ ============ ============ ============
Partition clock pins     2.937-3.023  2.894-2.946  1.631-1.662  1.083-1.104
Partition flops          5.006-5.219  4.962-5.141  2.758-2.869  1.824-1.908
SRAM clock pins          4.901-5.141  4.902-4.981  2.714-2.785  1.816-1.850
Top registers            4.897-5.903  4.767-5.187  2.631-2.865  1.735-1.893
Skew, both levels        1.007        0.421        0.238        0.173
======================== ============ ============ ============ ============

The insertion at ss_100C_1v60 is 5.187 ns, 0.81 ns below the limit of
6.0 ns, and the skew of 0.421 ns is within its limit of 0.7 ns at every
corner (flat timing reads 0.482 ns at ss and 0.212 ns at ff, with the
partitions' flops from their extracted wires). Sign-off reads no clock pin
over the 0.5 ns slew limit at any corner, and none over its 150 ps at
tt_025C_1v80. The Sooke-FGD clock report gives every sink group at each
corner.
