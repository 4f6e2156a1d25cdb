.. ===========================================================================
.. sooke_fgd_27.rst : variations on run 26 at the trial route
.. ===========================================================================

==================================================
sooke_fgd run 27: variations on run 26, 35 to 45%
==================================================

1 Changes
=========

After run 26 the overflow sat in two places: the vertical crossing between
the bands through the gap between the west and middle SRAM columns, and the
partition band west of x = 1,650 um. Each variation below aims at one of
them and was judged at the placement stage's trial route. They were run
side by side, each on the flow of run 26 with one or two settings changed.

2 Results
=========

The table below gives each variation with the gcell edges that the trial
route left short and the setup slack at placement (ss).

=================================================== ======== =========== ========
Variation                                           Start    Short edges Setup
=================================================== ======== =========== ========
Partition band of 50 um held to 25% in placement    45%      5,033       -2.602
Partition band of 66 um held to 25%                 45%      74,874      -9.334
Partition band of 80 um                             45%      1,156       +1.916
Placement density 0.55                              45%      213         +0.962
North row's gaps open to logic                      45%      400         +1.536
The same, every fourth adapter register anchored    45%      207         +1.975
in the partition band's east end
SRAM gaps of 80 and 40 um                           45%      5,865       +2.054
SRAM gaps of 90 and 30 um                           45%      199         +1.515
North gaps open, met4 straps every 81.6 um          45%      202         +2.300
The same with SRAM gaps of 90 and 30 um             45%      120         +1.755
The same with SRAM gaps of 75 and 45 um             45%      1,254       +1.515
The same as 90 and 30 um, adapter anchored          45%      5,162       +1.343
Run 26 at lower starts                              43%      620         +1.336
                                                    42%      447         +1.172
                                                    40%      381         +1.969
Gaps of 90 and 30 um, straps every 81.6 um          38%      1,246       +1.479
North gaps open, straps every 81.6 um               40%      254         +1.622
                                                    38%      2,683       +1.516
                                                    35%      0           +1.744
=================================================== ======== =========== ========

A density limit in the partition band pushed the logic that serves the
partitions away from them and broke timing. Wider or narrower gaps moved the
overflow to the narrower gap. Anchoring the adapter in the partition band
moved its wire there. The best 45% layout (120 short edges) was taken
through the clock stage to see the overflow with the clock tree's wires. Its
route stage's first global route left 156 gcell edges short, and after the
repairs 1,378, with setup at -1.674 ns on the core reset's path to the west
SRAM column, so it was stopped before detailed routing.

Between 38% and 45% the count moves by more than an order of magnitude with
the placer's arrangement of the largest units (adapter, lane, results and
stream output), and in every map the overflow lies in the same two places.
A lower start widens the FIR band but not the partition band or the gaps,
so it removes the overflow only at 35%.

3 Outcome
=========

The third attempt missed 45%. The kept settings are those of the last row
(partition band of 66 um, north gaps open, met4 straps every 81.6 um), and
the start of 35% is the highest that left no edge short at the trial route.
Run 28 takes it to detailed routing. The north gaps were closed again after
run 30.
