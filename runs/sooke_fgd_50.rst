.. ===========================================================================
.. sooke_fgd_50.rst : study, partition-side registers in the partition band
.. ===========================================================================

=======================================================================
sooke_fgd run 50: study, partition-side registers in the partition band
=======================================================================

1 Change
========

``STUDY=register_band`` keeps the release's macro rows and holds the
register blocks that serve the partitions (``u_trim_regs``,
``u_adapter_regs``, ``u_stream_regs``), the ``cfg_`` master and the gain
adapter in one region of the partition band, above the head registers. The
bridge and the phase and frame registers stay at the FIR band's west end,
so that the register bus crosses the south row once, on its hop from the
frame registers to the trims (77 nets), instead of twice. The adapter moves
with its registers, and its field input (38 nets) and tone settings (17)
cross instead. With the four partitions' rail buses (156 nets) and the
stream registers' drop count (17), the estimate was about 305 nets on 414
tracks (74%). The region's units hold 52,400 um2 of cells, 1,780 named
cells.

A first try raised the partition band from 66 to 110 um and let the region
span 10% to 90% of the core's width. The FIR band was left at its least
height of 60 um, and the trial route left 69,133 gcell edges short, with
every column over its tracks (west end 143%, west gap 111%, east gap 105%,
east end 145%) and setup at -14.616 ns on estimated wires. Its settings are
not kept in the committed scripts. The runs below
raise the band to 95 um, which the region's cells need at the 45% start,
and hold the region to 10% to 65% of the width, so that the band's east
part and ends are left to the other units. The region also takes in the
glue cells that mostly connect to it (152 cells, run sooke_fgd_51).

2 Result
========

The die is 2231.00 x 1961.12 um (4,375,259 um2), with the partition band at
98.70 um and the FIR band at 74.06 um between their halos. The cells start
at 44.6% of 509,261 um2 (4,370,927 um2 at exactly 45%). The table below
gives the trial route of three seeds, with the partition band's busiest cut
against its 301.1 tracks.

=============== ========= ======== =========== ========== ========== ========== ========== ===========
Seed            Short     Tightest Overflow    West end   West gap   East gap   East end   Band cut
                edges     gcell    (tracks)    (67.9)     (137.6)    (138.5)    (70.3)     (301.1)
=============== ========= ======== =========== ========== ========== ========== ========== ===========
1               31,321    826%     92,166      98, 144%   170, 124%  103, 74%   80, 114%   482, 160%
2               26,672    848%     80,821      95, 140%   180, 131%  121, 87%   64, 91%    493, 164%
3               34,252    1085%    101,255     96, 141%   168, 122%  119, 85%   74, 105%   488, 162%
=============== ========= ======== =========== ========== ========== ========== ========== ===========

Setup on estimated wires was -7.969, -14.190 and -8.761 ns. In every seed
the band's busiest cut lies at the region's east edge (x = 1,449 um), and in
seed 1 489 nets cross it there. Most of them join only cells that carry no
unit's name (130 of them two such cells alone), and about a hundred join
such a cell to the trims, the ``cfg_`` master or the adapter: repair
buffers and glue that the placer and the repairs put outside the region,
while the band's other cells were pushed past its edge. The crowded gcells
lie along the region's edge and in the FIR band above it. In every seed the
router warns of congestion and judges that the layout is unlikely to
close. The core clock pin lies 3,005 um from the farthest partition clock
pin.

The partitions, their outline and every port's edge and place are those of
the release.

The congestion map of seed 1 is
``runs/images/study_register_band_congestion.png`` and its placement
``runs/images/study_register_band.png``.

3 Outcome
=========

A region holds the named cells of the units but not the cells that repair
adds between them and the rest, and it keeps the partition band's other
cells out of its span, so the crossing did not fall (451 to 460 nets across
the row, against 394 to 461 for the release's arrangement in run
sooke_fgd_48) and the band's cut failed worst of any arrangement. As in runs sooke_fgd_41 and 43,
the register blocks cannot be held to one side by region in this flow. A
fence that the repairs respect, or a hierarchy kept through synthesis and
placement, was not tried.
