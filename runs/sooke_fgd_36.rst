.. ===========================================================================
.. sooke_fgd_36.rst : clock leaves of at most 250 um
.. ===========================================================================

================================================
sooke_fgd run 36: clock leaves of at most 250 um
================================================

1 Change
========

As run 35, with the tree builder's cluster span held to 250 um, which in run
34 only three leaves exceeded.

2 Result
========

The clock stage made 627 leaves instead of 605, so the limit still changed
the trees beyond the three wide leaves, and two leaves of three sinks each
came out wider than the limit (322.8 um under the capture gate of SRAM bank
1 and 306.2 um under that of bank 0). The gated-tree check passed at the
clock stage (worst net at 78% of its limit), and the skew read 0.404 ns on
estimated wires.

3 Outcome
=========

Stopped during the route stage, since the limit neither holds every leaf
nor leaves the other trees alone. The clock stage now builds the trees
without it and splits each leaf wider than 200 um afterwards at the widest
gap between its sinks, giving the far part a buffer of the same cell on the
same parent net (run 37).
