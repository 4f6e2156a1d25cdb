.. ===========================================================================
.. sooke_fgd_29.rst : start at 33% with a payload copy in every block
.. ===========================================================================

=============================================================
sooke_fgd run 29: start at 33%, payload copy in every block
=============================================================

1 Change
========

Every register block keeps its own copy of the register bus payload (run 28
missed setup by 0.84 ns on the path from the one held copy through the
farthest block back to the bridge), and the start steps down to 33%, the
highest start whose trial route was free of warnings in run 27's sweep of
30% to 35% with this RTL.

2 Result
========

The die came to 2231.00 x 2042.72 um (4,557,308 um2). The top cells took
230,287 um2 with scan and taps, 33.4% of the free area of 690,410 um2. The
trial route was clean, the clock stage's skew was 0.338 ns at ss, and the
route stage's global route met setup with +0.426 ns and detailed routing
ended without violations in eight passes::

    5_route    func_ss_100C_1v60  WNS    0.563  TNS       0.00  hold WNS    0.332
    5_route    func_ff_n40C_1v95  WNS    4.299  TNS       0.00  hold WNS    0.051

The ECO stage missed on two counts. On the final wires the adapter's trim
step into the trim registers, a single-cycle path across the bands through
the trim select, sum and clamp, missed setup, and three address pins of the
west column's north SRAM stayed over their antenna ratio after three diode
passes, since their long wires lie where no row is near::

    5_eco      func_ss_100C_1v60  WNS   -0.337  TNS      -1.21  hold WNS    0.332
    eco: 3 pins over their antenna ratio at the end

A setup round on the extracted wires in the ECO stage brought the miss to
-0.098 ns, and the same round with a margin of 0.15 ns to -0.331 ns, and
diodes placed at the pins did not clear the three nets.

3 Outcome
=========

Missed. The trim register block now registers the adapter's step and applies
it a cycle later, which takes the path off the bands, and the ECO stage keeps
its setup round on the extracted wires (run 30).
