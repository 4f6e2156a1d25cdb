.. ===========================================================================
.. sooke_fgd_39.rst : release 1.2 at a 45% start, crossing counts
.. ===========================================================================

================================================================
sooke_fgd run 39: release 1.2 at a 45% start, crossing counts
================================================================

1 Change
========

The RTL and flow of release 1.2 (run sooke_fgd_38) with the start raised
from 33% to 45%, taken to the placement stage's trial route, as the base of
the fourth attempt at the specification's start. The band wire measure now
counts the nets that cross each gap and end column of the south SRAM row
against that column's met2 and met4 tracks after the router's adjustments,
less the straps, and the nets across the partition band's busiest cut west
of x = 1,650 um (``make wire-budget``).

2 Result
========

The FIR band came to 95.36 um, and the top's 227,128 um2 of cells started
at 44.5% of 509,261 um2. The trial route left 5,449 gcell edges short::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 506%
    near (1407.6, 993.6) um. With 17830 tracks over 115% and 5449 gcell edges short of free tracks

The table below gives the crossing counts of run 38's placement (33%) and
of this run. Tracks are those after adjustment, and the partition band's
cut has 216.9 tracks.

=============================== ================= =================
Column or cut                   Run 38 (33%)      Run 39 (45%)
=============================== ================= =================
West end column (67.9 tracks)   57, 84.0%         97, 143.0%
West gap (137.6 tracks)         186, 135.2%       127, 92.3%
East gap (138.5 tracks)         91, 65.7%         117, 84.5%
East end column (70.3 tracks)   12, 17.1%         67, 95.3%
Partition band, busiest cut     181, 83.4%        296, 136.4%
=============================== ================= =================

In run 38 the west gap carries 121 nets of the register path and 40 of the
rail data, and the busiest cut of the partition band lies at x = 772.8 um.
At 45% the register path takes 260 of the 296 nets across the partition
band's busiest cut, at x = 1,366.2 um, where the placer put the trim
registers and the ``cfg_`` master.

3 Outcome
=========

Base of the fourth attempt. Run 38's own layout already fails the new gap
rule on its west gap, which routed and closed, so the 90% bar is stricter
than the router needs.
