.. ===========================================================================
.. sooke_fgd_42.rst : collectors and word buffers placed, 45% to routing
.. ===========================================================================

==========================================================================
sooke_fgd run 42: collectors and word buffers placed, 45% start to routing
==========================================================================

1 Change
========

Each rail collector gets a region in the partition band beside the mouth
of the gap that its bus takes, on the side of the group that it delays,
sized for half its cells' area. Each word buffer gets a region in the
middle of the FIR band under the data pins of the SRAM column that it
writes, which the macro's LEF gives (115.6 to 295.8 um from its west edge);
the two buffers of the middle column share that span. Every other cell is
placed as in run 40, at a start of 44.8%.

2 Result
========

With the collectors alone the trial route left 2,015 gcell edges short.
With the word buffers as well it left 129, the fewest of any layout at 45%::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 202%
    near (414.0, 993.6) um. With 6644 tracks over 115% and 129 gcell edges short of free tracks

The crossing counts are given below. The register path takes 160 of the
west gap's 191 nets, because the placer put the trim registers in the
partition band (mean x 426 um) while the register blocks before and after
them on the register bus stand in the FIR band, so the bus crosses the row
twice there.

=============================== ========== ========== ==========
Column or cut                   Nets       Share      Write path
=============================== ========== ========== ==========
West end column (67.9 tracks)   83         122.3%     23
West gap (137.6 tracks)         191        138.8%     14
East gap (138.5 tracks)         109        78.7%      38
East end column (70.3 tracks)   42         59.7%      0
Partition band cut, x = 779.7   260        119.8%     n/a
=============================== ========== ========== ==========

The run went on through the clock stage, which read +0.773 ns of setup at
ss_100C_1v60 and +0.058 ns of hold at ff_n40C_1v95 on estimated wires. The
route stage's global route left 641 edges short, and 1,423 after its
repairs, at the west gap's top and in the north row's west gap, which the
FIR band's cells fill at this start (972 cells in its 60 by 416 um)::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 331%
    near (772.8, 1559.4) um. With 12894 tracks over 115% and 1423 gcell edges short of free tracks

Detailed routing began at 60,523 violations and stood at 58,156 after five
passes, 3,070 of them within 100 um of (700, 1500) um and 2,174 in the
partition band under the west SRAM column. It was stopped there.

3 Outcome
=========

The regions of the collectors and word buffers are taken on to runs 44 and
45. A 45% start does not route with the placer's arrangement of the other
units.
