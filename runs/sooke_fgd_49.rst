.. ===========================================================================
.. sooke_fgd_49.rst : study, south row gaps widened to 100 um
.. ===========================================================================

=============================================================
sooke_fgd run 49: study, south row gaps widened to 100 um
=============================================================

1 Change
========

``STUDY=wide_gaps``: both gaps of each SRAM row widen from 60 to 100 um, so
that each holds about 233 tracks instead of 138 across the south row, and
the core widens by 80 um to 2,299.54 um. The estimate from the crossing
counts of runs sooke_fgd_39 and 42 was 408 to 425 nets on 602 tracks in
place of 414, or 68% to 71%, if the nets spread over the columns as before.

A first try kept the partition row (2,219.72 um) in the middle of the wider
core. The strips beside its ends and the wider gaps added free area, so the
FIR band had to shrink to 39.56 um between its halos to start at 44.2%, and
the placer filled the strips beside the partitions. That try left 14,412
gcell edges short, with the west end column at 134% and the east gap at
98%, and it was dropped. It ran with the FIR band's least height lowered
to 20 um, a setting that the committed scripts no longer hold. The partition is therefore widened to fill the
core, with a core of 545.1 um in place of 525 um at its 50% start
(``wide_gaps_partition.tcl``): 556.14 x 854.08 um, 30 um shorter. The study
hardens that outline through its clock tree and writes its views from
there, so the top's placement sees the new pins. The partition's own
sign-off was not run on it.

2 Result
========

The die is 2310.58 x 1890.40 um (4,367,920 um2), inside the goal of
4,375,100 um2, with the FIR band at 67.16 um between its halos and the
partition band at 66.52 um. The cells start at 45.4% of 499,712 um2, and the
die at which they would start at exactly 45% is 4,371,883 um2. The channels
between partitions are 24.38 um. The table below gives the trial route of
three seeds (tracks in brackets).

=============== ========= ======== =========== ========== ========== ========== ========== ===========
Seed            Short     Tightest Overflow    West end   West gap   East gap   East end   Band cut
                edges     gcell    (tracks)    (67.9)     (232.9)    (232.9)    (68.8)     (193.7)
=============== ========= ======== =========== ========== ========== ========== ========== ===========
1               7,367     411%     35,725      93, 137%   134, 58%   145, 62%   57, 83%    268, 138%
2               4,659     256%     31,930      93, 137%   164, 70%   109, 47%   32, 47%    246, 127%
3               5,513     298%     29,180      76, 112%   164, 70%   145, 62%   43, 62%    253, 131%
=============== ========= ======== =========== ========== ========== ========== ========== ===========

Every port keeps its edge. The analog front end's pins follow the wider
partitions and their channel mouths along the south edge, and the clock,
reset and stream pins stay at the north edge's east end.

The gaps now hold their nets with room to spare in every seed, but the west
end column, which keeps its 25 um, stays over its tracks, and the crowded
gcells moved into the partition band, whose busiest cut holds 246 to 268
nets on 193.7 tracks. In seed 1 the register path takes 184 of the 268
nets at that cut (x = 1,600.8 um) and 475 mm of wire against its budget of
250 mm, and the tightest gcell lies at (1407.6, 966.0) um, in the partition
band above ``u_group2``. In every seed the router
warns of congestion and judges that the layout is unlikely to close.
The band wire takes 79.6% to 82.6% of the bands' tracks. The core clock pin
lies 3,033 um from the farthest partition clock pin.

The congestion map of seed 1 is ``runs/images/study_wide_gaps_congestion.png``
and its placement ``runs/images/study_wide_gaps.png``.

Since the west end column stayed over its tracks, ``STUDY=wide_all`` also
widens both end columns from 25 to 50 um. The core is then 2,349.68 um wide,
the partition 568.56 x 835.04 um, and the die 2360.72 x 1871.36 um
(4,417,757 um2). With the FIR band at its least height of 60 um the cells
already start at 41.1% of 550,763 um2, so the start cannot reach 45%
without a thinner FIR band, and the die at which it would is 4,370,542 um2.
The table below gives its three seeds.

=============== ========= ======== =========== ========== ========== ========== ========== ===========
Seed            Short     Tightest Overflow    West end   West gap   East gap   East end   Band cut
                edges     gcell    (tracks)    (127.2)    (233.8)    (232.9)    (128.8)    (215.1)
=============== ========= ======== =========== ========== ========== ========== ========== ===========
1               5,856     333%     33,161      84, 66%    150, 64%   94, 40%    88, 68%    300, 139%
2               1,393     230%     31,986      125, 98%   154, 65%   101, 43%   63, 48%    275, 128%
3               5,962     319%     32,518      77, 60%    196, 83%   101, 43%   47, 36%    291, 135%
=============== ========= ======== =========== ========== ========== ========== ========== ===========

Every column but one then holds its nets, and the partition band's cut
(128% to 139%) is left as the limit, with the router warning of congestion
and judging every seed unlikely to close. The core clock pin lies 3,078 um
from the farthest partition clock pin.

3 Outcome
=========

Wider gaps take the crossing off the gaps, but not off the west end column
or the partition band, whose register path still runs along the band to the
trims and the ``cfg_`` master. Wider end columns as well clear the columns
but not the partition band, and they add so much free area that the start
stays at 41.1%. The arrangement does not reach the study's
bar, and it would need a new partition outline, hardened and signed off
again.
