.. ===========================================================================
.. sooke_fgd_4.rst : bands from the start utilization, trial global route
.. ===========================================================================

=============================================
sooke_fgd run 4: bands from the 45% rule
=============================================

1 Result
========

The floorplan now sizes its bands from the start utilization. On the
partition's abstract of 551.08 x 859.52 um, the partition band keeps its
least height of 40.38 um and the FIR band grows until the top cells with scan
and taps take at most 45% of the rows. It stops at 101.66 um between the SRAM
halos, and the die is 2300.46 x 1909.44 um. The placed top meets timing at
ss_100C_1v60 in both modes, but the trial global route still overflows.

::

    floorplan: partition band 40.38 um, FIR band 101.66 um between halos
    floorplan: rows hold 494372 um2, top cells 220992 um2 with scan and taps (44.7%)
    3_place    func_ss_100C_1v60  WNS    0.601  TNS       0.00  hold WNS   -0.215
    3_place    shift_ss_100C_1v60 WNS    9.706  TNS       0.00  hold WNS   -0.215
    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill, up to
    359% near (814.2, 1324.8) um. With 24527 tracks over 115% and 4455 gcell edges short
    of free tracks (1.8 tracks a crowded gcell), it is unlikely to close
    route: FIR band cut at x = 816 um, span 121.66 um, 604 nets
    route: met1   336 nets on   357 tracks
    route: met3   226 nets on   178 tracks
    route: met5    42 nets on    35 tracks

2 Cause and fix
===============

With the new bands alone, global placement put registers of the adapter's
ring and of the FIR lane into the port strip below the partitions. Their
scan enable and data nets then ran up across the partitions, whose abstract
blocks met1 to met4, and overflowed every gcell edge of those columns. A
soft blockage over the port strip keeps global placement out, while
legalization still puts the port buffers there. This raised the functional
slack from -0.138 to +0.365 ns.

The placer's own allowance for routes then raised its target density from
0.55 to 0.86 (GPL-0079) and packed the bands, which overflowed horizontally.
Placement now runs without that allowance at a density of 0.50, as the notes
on six SRAMs advise, and the crowded gcell edges fell from 7,420 to 4,455.
Soft blockages over the gaps between the SRAMs were tried too. They moved
about 70,000 um2 of cells into the bands and made the horizontal overflow
worse, so the gaps stay open. Each trial used the same netlist and global
routing adjustments of 0.45 (met1), 0.35 (met2) and 0.10 (met3 to met5).

=============================================== ============ ============ ==================
Placement                                       Setup (ns)   Short edges  Worst gcell
=============================================== ============ ============ ==================
New bands, stock placement                      -0.138       8,136        297% (1449, 952)
Soft blockage over the port strip               +0.365       7,420        416% (814, 1325)
Port strip and SRAM gaps blocked                -0.028       11,676       502% (2208, 1587)
Port strip blocked, no route allowance, 0.50    +0.601       4,455        359% (814, 1325)
=============================================== ============ ============ ==================

The overflow that is left has a plain cause. Repair takes the top cells from
221,000 to 296,000 um2, or 60% of the rows, and the bands and columns then
have about as many nets as tracks. The table below gives the busiest cuts,
where the tracks are the layer's tracks across the span before adjustment.

============================= ========= ========================================== =========
Cut                           Span (um) Nets, by layer                             Tracks
============================= ========= ========================================== =========
FIR band, x = 816 um          121.66    met1 336, met3 226, met5 42                570
Partition band, x = 1145 um   50.38     met1 134, met3 93, met5 13                 236
South SRAM row, y = 1150 um   240.12    met2 497, met4 300                         783
============================= ========= ========================================== =========

Most of the overflow lies along the FIR band, horizontally, and at the mouth
of the west gap into it (814, 1325). The 147 long wires of the SRAM datapath
fit on met3 (178 tracks), but the logic placed in the band adds some 460
more. At the 45% start, routing needs either fewer long nets in the band or a
band about 60% taller.

3 Not checked
=============

Detailed routing was not run, so the routability rests on the global route
alone. The hold slack of -0.215 ns is that of ideal clocks and is repaired
behind the clock tree.
