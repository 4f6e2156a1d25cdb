.. ===========================================================================
.. sooke_fgd_51.rst : study, one logic band below both SRAM rows
.. ===========================================================================

===============================================================
sooke_fgd run 51: study, one logic band below both SRAM rows
===============================================================

1 Change
========

``STUDY=one_band`` and its variants put every top unit in one logic band
directly above the partitions, with both SRAM rows north of it in R0, so
that no logic crosses a macro row. The south row's port 0 faces the band.
The north row's port 0 faces a strip between the rows, which holds its three
banks' write hold, address select and read capture (``u_fir.u_bank0``, 2
and 4, each by region under its macro's port 0 pins), since read data must
be taken beside the pins. The partitions and their outline are unchanged,
and the port edges are those of the release: AHB and test pins on the west
edge at the band's height, the stream, reset and clock pins at the north
edge's east end, the analog front end's on the south edge.

The estimate of the crossing was 258 nets for the north row's banks (53
inputs and 33 outputs each) and 36 for the stream and reset pins through
the east end column, 294 nets on 414 tracks (71%), with no register or rail
bus crossing a row.

A region's cells are its unit's named cells and, in this and the later
study runs, every other cell of which more than half of the neighbours on
its signal nets are in the region, over up to four passes, so that glue
cells named apart from their unit follow it (92 and then 4 cells for the
three strips).

2 Result
========

Every variant has the same outline: 2231.00 x 1961.12 um (4,375,259 um2,
159 um2 over the goal of 4,375,100 um2), the partitions' as released, a
logic band of 153.90 um between its halos (147.00 um with the taller strip)
and the top's cells starting at 44.5% to 44.6% of 509,261 um2 (226,838 to
227,228 um2 with scan and taps, by the taps that each variant's blocked rows
leave). The die at which the blocked variant would start at exactly 45% is
4,370,056 um2. The core clock pin lies 3,005 um from the farthest partition
clock pin. The variants are given
below.

==================== ============================================================================================================
Variant              Settings
==================== ============================================================================================================
First try            strip of six rows (16.32 um), north row's gaps open, test pins in the band's lowest 40 um
``one_band``         strip of eight rows (21.76 um), north row blocked
``one_band_open``    strip of six rows, north row's gaps open
``one_band_closed``  strip of six rows, north row blocked
``one_band_spread``  as ``one_band_open`` at a placement density of 0.55
``one_band_wide``    as ``one_band`` with 100 um gaps and the widened partition of run 49
``one_band_ordered`` as ``one_band_closed`` with the register bus's blocks held by region in the bus's order along the band's top
==================== ============================================================================================================

The table below gives the trial route of each variant and seed. Columns are
the nets across the south row in the west end column, the west gap, the
east gap and the east end column with their share of its tracks (67.9,
137.6, 138.5 and 70.3), and the band cut is the logic
band's busiest cut against its 475.7 tracks (452.1 with the taller strip).
Every run, like the released layout's trial route, warns that upper layers
are routed off their tracks, and the text below gives the other warnings.
The first try's overflow and tightest gcell come from its trial route run
again with the report by layer, which the later runs give at once. The
first try ran an earlier state of the study scripts (test pins over 40 um,
no glue cells taken into regions), which the committed scripts no longer
build.

==================== ==== ===== ======== ======== ======= ========= ========= ======== =========
Variant              Seed Short Tightest Overflow W end   W gap     E gap     E end    Band cut
==================== ==== ===== ======== ======== ======= ========= ========= ======== =========
First try            1    0     164%     11,713   41, 60% 123, 89%  161, 116% 33, 47%  470, 99%
``one_band``         1    7,696 260%     43,063   46, 68% 90, 65%   97, 70%   89, 127% 495, 110%
``one_band``         2    13    167%     23,471   52, 77% 97, 71%   101, 73%  78, 111% 521, 115%
``one_band``         3    41    200%     22,937   56, 83% 85, 62%   92, 66%   57, 81%  468, 104%
``one_band_open``    1    0     145%     12,081   52, 77% 111, 81%  115, 83%  61, 87%  491, 103%
``one_band_open``    2    0     157%     10,672   56, 83% 113, 82%  130, 94%  63, 90%  500, 105%
``one_band_open``    3    0     153%     12,214   39, 58% 144, 105% 136, 98%  60, 85%  517, 109%
``one_band_open``    4    0     155%     8,634    45, 66% 113, 82%  165, 119% 45, 64%  416, 88%
``one_band_closed``  1    1     155%     20,082   50, 74% 85, 62%   117, 85%  59, 84%  521, 110%
``one_band_closed``  2    0     160%     12,326   52, 77% 89, 65%   94, 68%   56, 80%  540, 114%
``one_band_closed``  3    0     153%     15,331   43, 63% 102, 74%  86, 62%   47, 67%  517, 109%
``one_band_closed``  4    0     139%     11,061   48, 71% 89, 65%   95, 69%   53, 75%  471, 99%
``one_band_closed``  5    0     155%     14,663   51, 75% 92, 67%   105, 76%  48, 68%  540, 114%
``one_band_closed``  6    0     157%     16,144   47, 69% 81, 59%   103, 74%  54, 77%  540, 114%
``one_band_spread``  1    0     146%     12,948   54, 80% 118, 86%  130, 94%  54, 77%  512, 108%
``one_band_spread``  2    0     159%     11,372   47, 69% 125, 91%  126, 91%  60, 85%  530, 111%
``one_band_ordered`` 1    44    200%     26,675   56, 82% 120, 87%  113, 81%  70, 99%  522, 110%
``one_band_ordered`` 2    21    175%     27,331   49, 72% 140, 101% 107, 77%  65, 92%  509, 107%
``one_band_ordered`` 3    7     175%     25,639   51, 75% 126, 91%  95, 68%   66, 93%  520, 109%
``one_band_ordered`` 4    20    200%     28,075   56, 82% 134, 97%  113, 81%  60, 85%  522, 110%
``one_band_ordered`` 5    39    200%     28,145   54, 79% 129, 93%  103, 74%  67, 95%  510, 107%
``one_band_ordered`` 6    64    163%     28,553   52, 76% 126, 91%  116, 83%  56, 79%  502, 106%
==================== ==== ===== ======== ======== ======= ========= ========= ======== =========

``one_band_open`` seed 1, ``one_band_closed`` seed 4 and
``one_band_spread`` seed 1 give no other warning. ``one_band_open`` seeds 2
to 4 and ``one_band_spread`` seed 2 warn of congestion. The first try and
``one_band_closed`` seeds 1 to 3, 5 and 6 warn of congestion, and the
router's closure estimate finds 0 or 1 gcell edge short there and judges
that such layouts mostly close (first try), may close or stay open by the
technology (seeds 1, 3, 5 and 6) or are unlikely to close (seed 2). Every
``one_band`` and ``one_band_ordered`` seed warns of congestion with edges
short and is judged unlikely to close.
``one_band_wide`` could not start at 45%: with the wider gaps the free area
at the band's least height already gives 41.1%, and its two seeds left
12,646 and 4,431 edges short with both end columns over 117%.

In ``one_band_closed`` seed 4 the south row is crossed by 110 nets of rail
data into the north row's banks, 126 of SRAM read data and control, 9 of
the FIR schedule and 36 of the stream and reset pins, 285 in all, close to
the estimate. The band's busiest cut lies at its west end (x = 241.5 um),
where the register path takes 391 of its 471 nets: the AHB slave and the
bridge stand at the west end, and the register blocks on the bus are not
placed in the bus's order. Holding the blocks in the bus's order from west
to east (``one_band_ordered``, after the review's R7-2) did not lower the
cut: it moved to x = 1,166 to 1,173 um, inside the trim registers' box,
where 414 of the 552 nets that cross it in seed 1 join only repair and glue
cells of the register blocks' cones, and it left 7 to 64 edges short. Setup at the placement stage, on estimated wires, was between
+0.674 and +2.416 ns in every variant but ``one_band_wide`` (-2.147 and
-2.199 ns).

The placement and congestion map of ``one_band_closed`` seed 4 are
``runs/images/study_one_band_closed_seed4.png`` and
``runs/images/study_one_band_closed_seed4_congestion.png``.

3 Outcome
=========

``one_band_closed`` holds every gap and end column under 85% of its tracks
in all six seeds and leaves at most one gcell edge short, and seed 4 meets
the study's bar for the trial route (no short edge, no congestion warning,
every gap and end column at most 90%). The eight-row strip took 6.9 um from the band and
left edges short, and open north gaps drew FIR lane and read-data cells
north of the row, which crossed it again. The band's busiest cut (99% to
114% against the project's own 90% rule, on the register path) and the
congestion warnings of five of the six seeds stay as the risks, together
with the hold of the north banks' buses across the row and the read
capture's 27.6 fF at the north row's pins, neither of which was routed or
timed here, and the findings of its review (design review, R7-1 to R7-7).
The study's bar for the trial route leaves out the band's cut, which fails
the project's own rule in every seed.
