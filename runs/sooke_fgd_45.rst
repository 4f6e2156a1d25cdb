.. ===========================================================================
.. sooke_fgd_45.rst : shared rail write path at 40.5%, to the ECO
.. ===========================================================================

=============================================================
sooke_fgd run 45: shared rail write path at 40.5%, to the ECO
=============================================================

1 Change
========

The RTL and regions of run 42 at a start of 40%, which the floorplan's rows
make 40.5% (243,227 um2 of cells on 599,836 um2 of free area). The die was
2231.00 x 2001.92 um (4,466,284 um2) with a FIR band of 143.06 um between
its halos. The clock stage measured a leaf's span over its sinks alone, the
route stage repeated detailed routing while violations were left, and the
ECO fed an SRAM input still over its antenna ratio through a buffer.

2 Result
========

The trial route left 84 gcell edges short, the fewest of the attempt, with
the west gap at 129.4% and the west end column at 89.9% of their tracks.
The clock stage read +1.267 ns of setup at ss_100C_1v60 and +0.060 ns of
hold at ff_n40C_1v95. The route stage's global route left 81 edges short,
and 112 after its repairs. Detailed routing went from 22,739 violations to
26 in about 40 minutes, but its antenna passes left 32, and extraction
refused the layout::

    [ERROR RCX-0577] 40 faults of the layout; no parasitics are kept.

A second detailed route on its own wires took them to none. On the
extracted wires the route stage then read:

=================== ========== ========== ===========
Mode and corner     Setup (ns) TNS (ns)   Hold (ns)
=================== ========== ========== ===========
func ss_100C_1v60   -0.510     -0.59      +0.421
func ff_n40C_1v95   +4.168     0.00       +0.064
shift ss_100C_1v60  +10.206    0.00       +0.421
=================== ========== ========== ===========

The ECO's repairs added 284 slew buffers and 91 hold buffers, left setup at
-0.554 ns on 20 endpoints (the trim registers' inputs), and took up 903
nets. The router then gave up with 1,421 violations left::

    [WARNING DRT-9910] 1421 violations are left after 6 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3231 to 2352 in 16 passes).

With 900 s of wall time for each restart, two restarts routed them clean.
The ECO's next round, on the extracted wires, found setup at -2.795 ns on
229 endpoints (TNS -282.9 ns), all on the trim registers, whose rerouted
nets had detoured round the crowded crossing, as in run 33. Its repair was
taken back because it ended worse than it began::

    [INFO RSZ-9930] The repair is taken back (WNS -2.461, TNS -169.6, area +0.1%)

The run was stopped there, with the ECO's drive pass and the final stage
not reached. A clean-checkout build of the same commit, started beside it,
followed the same route stage to the same counts (4,300 and 2,526
violations) and was stopped with it.

3 Outcome
=========

Missed. No start above 33.3% closed with the shared write path, so the
write path, its regions and the 40% start were taken back, and the RTL is
that of release 1.2 again. The route stage's repeated detailed routing and
the ECO's restarts with a time of their own stay in the flow, and change
nothing on a layout that routes clean at the first pass.
