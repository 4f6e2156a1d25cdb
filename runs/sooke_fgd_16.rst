.. ===========================================================================
.. sooke_fgd_16.rst : start at 45% with room for routes
.. ===========================================================================

=====================================================
sooke_fgd run 16: start at 45% with room for routes
=====================================================

1 Change
========

The second attempt at a start of 45%. Run 15 overflowed where the buses of
the FIR band meet, in its middle third, while the band's east and west ends
carried little. Global placement was therefore made routability-driven:
it swells the cells where the trial routes crowd, so that the logic spreads
towards the ends of the band and into the gaps. The outline and every other
setting are those of run 15.

2 Result
========

The cells spread, but the overflow grew and moved to both bands as a
whole::

    [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 371%
    near (1283.4, 869.4) um. With 55598 tracks over 115% and 17632 gcell edges short of free
    tracks (2.2 tracks a crowded gcell), it is unlikely to close
    route: FIR band cut at x = 1756 um, span 135.46 um, 682 nets

The busiest cuts, grouped by unit as in run 15, are given below.

========= ===== ================================================================
Cut (um)  Nets  Largest groups
========= ===== ================================================================
820       528   partitions to SRAM write data 56 + 45, lane 37, adapter 35
1300      606   schedule to lane 91, rails and banks to SRAMs 86, lane 78
1780      564   lane 126, partitions to SRAM write data 48 + 46
========= ===== ================================================================

.. image:: images/sooke_fgd_16_congestion.png
   :width: 500

Spreading the lane (now from x = 1,300 to 1,780 um) and the write data only
lengthened their wires, since every cut of the band still carried them.

3 Figures
=========

=============================== ================ ================
Figure                          sooke_fgd_15     sooke_fgd_16
=============================== ================ ================
Busiest cut, nets               695              682
Gcell edges short of tracks     12,528           17,632
Share of the die over capacity  17%              27%
Setup at placement, ss (ns)     +0.826           +0.321
=============================== ================ ================

4 Outcome
=========

Missed, and not taken further than the trial route. The next attempt, run
17, places the units by data flow instead.
