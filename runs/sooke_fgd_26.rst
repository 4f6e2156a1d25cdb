.. ===========================================================================
.. sooke_fgd_26.rst : band heights by demand, at a 45% start
.. ===========================================================================

=================================================
sooke_fgd run 26: band heights by demand, 45%
=================================================

1 Change
========

The third attempt, aimed at the split of tracks between the bands. In run
25 the partition band used 80% of its tracks on average and the FIR band
69%. The partition band's least height rises from 50 to 66 um, and the
outline loop then shortens the FIR band by the same area, so the die and
the start stay as in run 25. The north row's gaps, which lead only to the
tie-off strip and carried 14 mm of vertical wire in run 20, keep their rows
and taps for logic; the south row's gaps and all end columns stay routing
channels.

2 Result
========

The partition band came to 71.10 um and the FIR band to 94.76 um between
halos, on the die of run 25 at a start of 45.1%. The trial route left 283
gcell edges short::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 298%
    near (772.8, 993.6) um. With 8416 tracks over 115% and 283 gcell edges short of free tracks

=============================== ============ ============
Figure                          sooke_fgd_25 sooke_fgd_26
=============================== ============ ============
All band wire (mm)              1,004.7      1,011.9
Band tracks (mm)                1,386.9      1,390.9
Busiest FIR band cut            91%          90%
Busiest partition band cut      133%         117%
Gcell edges short of tracks     4,910        283
Setup at placement, ss (ns)     +1.797       +1.851
=============================== ============ ============

The clock and route stages were run on it to see the overflow with the clock
tree's wires. The route stage's global route left 410 gcell edges short near
(855.6, 869.4) um, at the partitions' north pins below the gap between the
west and middle SRAM columns, and hold repair could not place 138 fixes in
the packed rows there. The run was stopped before detailed routing.

.. image:: images/sooke_fgd_26_congestion.png
   :width: 500

3 Outcome
=========

Kept. What remains is the vertical crossing between the bands at the west
gap (193 nets on about 189 tracks) and the partition band west of
x = 1,650 um.
