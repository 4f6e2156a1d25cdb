.. ===========================================================================
.. sooke_fgd_52.rst : one-band arrangement in the release flow, not closed
.. ===========================================================================

==========================================================================
sooke_fgd run 52: the one-band arrangement in the release flow, not closed
==========================================================================

1 Change
========

The one-band arrangement of the plan's floorplan section for release 2.0
was built in the release flow of the top (``flow::arrangement one_band`` in
flow/sooke_fgd/setup.tcl, commits 00f56f9 and fcf7c7f) from the partition
and the top netlist of release 1.3, unchanged. The outline is 2230.54 x
1961.12 um (4,374,357 um2, 743 um2 within the goal), with a core of 2219.96
x 1952.96 um, a logic band of 153.90 um between its halos (y = 910.76 to
1064.66 um), the south row at y = 1074.66 um, a strip of six cell rows
between the rows' halos and the north row at y = 1530.06 um. The top's
cells with scan and taps start at 44.54% of 509,261 um2 (226,838 um2), so
the top floorplan check passes its start and die area rules on this
outline. The flow builds, beside the arrangement, what the design review
asked of it: the rows found by height in the clock stage and every check,
gates twinned across the south row (none needed one), each bank's cells
under its own macro's port 0 pins, each read capture flop at its dout0 pin,
the strip's clock spine off the trunk, and room for the clock pin buffer
in the corner rows.

Every run is seed 1 on 8 threads unless stated. Each placement measure
below named its cause from the nets across the band's busiest cut (cut
report of scripts/cut_units.py), and each was judged at the trial route.

2 Placement measures
====================

The first build took the study's placement with the bank regions and the
capture flops at their pins. Its busiest cut held 520 nets, 407 of them on
the register path, and 240 of those were the trims' own step, push and
read cones, which the placer had grouped by bit for only half of the bits
and laid out in no order. The other large shares were every block's read
data on its way to the bridge (53), the ``cfg_`` master's paths to
partition 0 (41) and the buffer trees of the scan enable and the core
reset (24 from three signals).

The table below gives the trial route of each measure in the order tried.
Short is the gcell edges short of free tracks, Demand the largest demand
that the router reported against what detailed routing can fill, and Over
the tracks over 115% of their capacity. The band cut is that of
``make wire-budget`` against 475.7 tracks.

========================================================== ===== ======== ====== =================
Placement                                                  Short Demand   Over   Band cut
========================================================== ===== ======== ====== =================
Study placement, bank regions, capture flops at pins       0     152%     5,397  520 (109%), x 635
Trims and ``cfg_`` master fenced at the band's west end    5,812 370%     n/a    661 (139%), x 331
The same with the trims' read cone in the fence            548   230%     n/a    592 (124%), x 331
Trims in bit slices, gap mouths held only in the top rows  0     141%     4,020  498 (105%), x 800
Spines for the scan enable and the reset, slice selects    0     140%     3,117  473 (99%), x 649
Sums and compares in their highest bit's slice             0     142%     5,893  493 (104%), x 794
Previous but one, stream outputs in buf_6 (release try)    0     139%     2,996  476 (100%), x 697
========================================================== ===== ======== ====== =================

The fence at the west end moved the trims' nets to its own edge, where
every net between the trims and the rest of the band crossed, and the west
end column rose to 133%, so it was taken back. The bit slices (28 um wide,
two tap steps, since 17 um slices left no row piece between taps wide
enough for a scan flop) removed about 90 trim nets from the cut. The gap
mouths had been held to 30% density over the band's whole height under
both south gaps, which kept about 37,000 um2 of the band nearly empty, and
now only the band's top 30 um there. The timing-driven placer had built
inverter trees on the scan enable and the reset, so those nets are held
from it and get a spine of fifteen leaf buffers, one for each 150 um slice.
Giving the step's sums and compares to their highest bit's slice made the
cut worse and was taken back. With the port buffers' own cell, repair put
28 buffers on the stream outputs' 450 um wires in the four corner rows
(150.1 of 170.2 um2); driven by buf_6 from the strip's east end they need
none, and the corner keeps room for the clock pin buffer.

Seeds 2 and 3 of the measures up to the spines (4 and 3 threads) left no
gcell edge short either, with the band cut at 491 nets (103%) and 473 nets
(99%) and demand up to 143% and 141%. The gaps and end columns stayed at
57% to 84% of their tracks in every seed after the first measure. The
project's own bar for the trial route (no edge short, no congestion
warning, every cut at most 90%) was therefore missed on the band cut and
the congestion warning at every seed.

3 Clock tree and global route
=============================

The clock stage of the last placement built the trunk from the northeast
corner to the strip's height, the strip spine with a tap under each north
bank (7 to 20 sinks each), the column down to the band and the H-tree to
the four partition pins. On estimated wires the latest flop stood at
5.167 ns at ss_100C_1v60 and the skew of both levels was 0.304 ns, with
setup +0.977 ns at ss and hold +0.068 ns at ff_n40C_1v95.

The route stage's global route (``make sooke_fgd-global``) then left 6
gcell edges short before repair. Repair on the global routes found 1,103
slew violations on detoured wires, added 872 buffers and 285 more for
setup, and upsized 3,990 cells, and the incremental route then left 165
edges short, with demand up to 177% near (621.0, 1076.4) um and setup at
-1.403 ns (TNS -20.19 ns) in the FIR lane's products, hold -0.153 ns at ff.
Detailed routing was not started. The congestion map of that route is in
runs/images/one_band_5_grt_congestion.png (drawn by
scripts/congestion_map.py from the route's incremental report) and the
layout in runs/images/one_band_5_grt.png.

============================== ================ ================= ================
Stage                          Setup at ss (ns) Hold at ff (ns)   Short edges
============================== ================ ================= ================
Placement (trial route)        +1.936           n/a               0
Clock tree                     +0.977           +0.068            n/a
Global route before repair     n/a              n/a               6
Global route after repair      -1.403           -0.153            165
============================== ================ ================= ================

4 Cause
=======

The band is over full. The spec's free area counts about 131,000 um2 that
takes no band logic in this arrangement: the south row's blocked gaps and
end columns, the north row's blocked gaps and end columns, the port strip
under the partitions and the strip, which holds only the north banks' edge
logic. A 45% start of the free area therefore puts the band's rows
(341,652 um2) at 78.5% after placement (268,085 um2 of cells), 84.2% after
the clock tree and 90.8% after repair on the global routes, while the strip
holds 16,500 to 17,700 um2 of its 36,230 um2. At those densities every cut
of the band is crowded, not one cut, and repair on detoured wires grows the
cells in the places that are already full. A band that held the same cells
at 65% after placement would be about 186 um high (268,085 um2 on
2,219.96 um at 0.65), which adds about 32 um to the die (about 4,445,500
um2, over the goal) and starts at about 39% of a free area of about
580,000 um2.

5 Outcome
=========

The arrangement is not taken forward: the trial-route bar was missed after
the measures above, each with its cause, and the global route with the
clock tree left edges short. Release 1.3 stays the release, and the setup's
arrangement is ``rows`` again, so that the flow builds release 1.3. The
die area goal and the 45% start stay open in signoff/pending with this
run's figures. Not run: detailed routing, extraction, the ECO stage and
sign-off of the arrangement.
