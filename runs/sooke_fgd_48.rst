.. ===========================================================================
.. sooke_fgd_48.rst : study base, the release arrangement at 45%
.. ===========================================================================

======================================================================
sooke_fgd run 48: study base, the release's arrangement at a 45% start
======================================================================

1 Change
========

The floorplan study (``make study``, scripts in ``flow/study/``) takes an
arrangement of the macros and bands through the floorplan, power grid,
placement and the placement stage's trial route, in a build folder of its
own, from release 1.3's synthesized netlist and partition views. Its
placement script is the release's with the study's regions added and with
the SRAM rows told apart by height, and its trial route reports the overflow
by layer. Every study run uses four threads, and a run is repeated with
other placement seeds (``SEED=n``), since at 45% the short edges of one
arrangement moved by two orders of magnitude with the placer's choices
(runs sooke_fgd_39 to 44).

This run is the release's own arrangement (``STUDY=rows``) at a start of
45%, as the base of the comparison. Its seed 1 is the release flow at 45%
of run sooke_fgd_39, and it gave the same 5,449 short edges.

2 Result
========

The die is 2231.00 x 1961.12 um (4,375,259 um2). The top's 227,128 um2 of
cells with scan and taps start at 44.6% of 509,261 um2 of free area, and the
die at which they would start at exactly 45% is 4,370,704 um2. The table
below gives the trial route of three seeds. Crossings are the nets that
cross the south row in each column against that column's tracks, and the
band cut is the partition band's busiest cut west of x = 1,650 um.

=============== ========= ======== =========== ========== ========== ========== ========== ===========
Seed            Short     Tightest Overflow    West end   West gap   East gap   East end   Band cut
                edges     gcell    (tracks)    (67.9)     (137.6)    (138.5)    (70.3)     (216.9)
=============== ========= ======== =========== ========== ========== ========== ========== ===========
1               5,449     506%     28,085      97, 143%   127, 92%   117, 84%   67, 95%    296, 136%
2               304       220%     23,924      95, 140%   152, 110%  110, 79%   37, 53%    274, 126%
3               1,460     288%     28,107      88, 130%   175, 127%  138, 100%  60, 85%    288, 133%
=============== ========= ======== =========== ========== ========== ========== ========== ===========

In every seed the router warns of congestion and judges that the layout is
unlikely to close. The band wire takes 70.7%
to 73.4% of the bands' tracks. The register path and the rail data cross
the south row, and the west end column holds 88 to 97 nets on 67.9 tracks
in every seed. The partitions and the port edges are those of the release.
The core clock pin lies 3,005 um (Manhattan) from the
farthest partition clock pin, that of ``u_group0``.

The congestion map of seed 1 is ``runs/images/study_rows_congestion.png``
and its placement ``runs/images/study_rows.png``.

3 Outcome
=========

The base for the arrangements of runs sooke_fgd_49 to 51. No seed reaches
the study's bar (no short edge, no congestion warning, every gap and end
column at most 90% of its tracks).
