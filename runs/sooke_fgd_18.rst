.. ===========================================================================
.. sooke_fgd_18.rst : starts between 30% and 45%
.. ===========================================================================

=============================================
sooke_fgd run 18: starts between 30% and 45%
=============================================

1 Change
========

After the three attempts at 45% (runs 15 to 17), the start was lowered step
by step to find the highest that routes, with the settings of run 15: rows
in the SRAM gaps and end columns, and no buffers kept from global placement.
Each outline was judged at the trial route, and the better ones were taken
through the clock tree and routing.

2 Result
========

The table below gives each outline. The die is 2231.00 um wide in every one.

============ ============ ============ =================================================================
Start        Die height   Die area     Outcome
============ ============ ============ =================================================================
45.4%        1952.96 um   4,357,054    run 15: 12,528 gcell edges short of tracks at the trial route
39.4%        1988.32 um   4,435,942    19,855 edges short at the trial route, setup -0.263 ns
38.2%        1996.48 um   4,454,147    4,759 edges short at the trial route
36.4%        2010.08 um   4,484,488    5 edges short at the trial route, 5,520 after the clock tree;
                                       repair on global routes went to -67.9 ns, stopped
33.3%        2037.28 um   4,545,172    none short after the clock tree (5,295 edges over the adjusted
                                       capacity); detailed routing from 50,092 violations to 19,470
                                       in five passes, stopped
============ ============ ============ =================================================================

The clock tree, hold buffers and repair add some 4,000 cells to the bands,
so an outline whose trial route is nearly clean at placement still fails
after the tree. At 33.3% the detailed router did not converge where run 13,
at 30.2%, began at 5,999 violations and closed.

3 Outcome
=========

No start above about 31% routed with these settings. Run 19 keeps the
outline of run 14 and changes what runs 15 to 18 showed to be worth keeping.
