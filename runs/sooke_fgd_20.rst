.. ===========================================================================
.. sooke_fgd_20.rst : release flow at a 45% start, the wire table's base
.. ===========================================================================

==========================================================
sooke_fgd run 20: the release layout flow at a 45% start
==========================================================

1 Change
========

Runs 15 to 17 were made on an earlier flow, with rows and logic in the SRAM
gaps. This run repeats the 45% start on the flow and RTL of release 1.0
(commit 65e5ae7), with the start utilization as its only change, so that the
attempts of runs 21 to 24 have one base. It was judged at the placement
stage's trial route and taken no further.

2 Result
========

The outline is that of run 15 (die 2231.00 x 1952.96 um, FIR band 115.46 um
between halos, partition band 50.40 um). The top cells took 46.0% of the
rows, and the trial route overflowed::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 310%
    near (910.8, 993.6) um. With 26873 tracks over 115% and 7141 gcell edges short of free tracks

The wire table of ``scripts/wire_budget.py`` (``make wire-budget``) gives the
horizontal wire in the two bands, and the vertical wire in the south row's
gaps and end columns, by unit group.

=================== ========== ========== ========== ============
Group               FIR band   Part. band South gaps Budget
                    (mm)       (mm)       (mm)       (mm)
=================== ========== ========== ========== ============
Register path       244.6      272.7      86.8       250
Rail data           131.2      28.8       53.4       110
SRAM read data      112.7      0.0        3.2        140
Schedule            11.1       4.1        3.2        40
Lane                82.0       19.7       12.4       100
Results             87.6       11.2       11.5       140
Adapter             61.3       20.4       10.6       90
Phase and heads     0.0        35.7       0.0        40
All                 730.5      392.6      181.1      920
Tracks              934.7      452.2
=================== ========== ========== ========== ============

The busiest 200 um of the FIR band (from x = 870 um) carries 484 wires a cut
on 421 tracks (115%), and that of the partition band (from x = 910 um) 260
on 204 (128%). The register path is nearly half of all the band wire, and
two thirds of the partition band's.

.. image:: images/sooke_fgd_20_congestion.png
   :width: 500

3 Outcome
=========

The base of the attempts. Setup at placement was +1.055 ns at ss.
