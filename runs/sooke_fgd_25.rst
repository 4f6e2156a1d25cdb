.. ===========================================================================
.. sooke_fgd_25.rst : merged replies and the tap estimate, at a 45% start
.. ===========================================================================

=========================================================
sooke_fgd run 25: merged replies, tap estimate, 45% start
=========================================================

1 Change
========

The replies of the register blocks merge by OR into one register at the
bridge, in place of a register in each block, which removes 132 flops. The
outline loop also counted taps in the SRAM rows' channels, which lose them,
and so overstated the start by about 0.2%; it now counts taps only where
rows keep them.

2 Result
========

The top cells fell to 222,232 um2, and the loop chose the outline of run 20,
2231.00 x 1952.96 um (4,357,054 um2, within the goal), at a start of 45.2% of
the free area. The trial route left 4,910 gcell edges short::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 326%
    near (772.8, 1200.6) um.

=============================== ============ ============ ============
Figure                          sooke_fgd_20 sooke_fgd_21 sooke_fgd_25
=============================== ============ ============ ============
Register path (mm)              517.3        445.5        433.3
Rail data (mm)                  160.0        104.1        103.7
All band wire (mm)              1,123.1      1,071.7      1,004.7
FIR band wire (mm)              730.5        673.4        643.5
Partition band wire (mm)        392.6        398.3        361.2
Busiest FIR band cut            115%         103%         91%
Busiest partition band cut      128%         123%         133%
Gcell edges short of tracks     7,141        2,437        4,910
=============================== ============ ============ ============

The FIR band now has room (91% at its busiest cut, 9% of its cuts above
90%), while the partition band, 50 um between halos, carries 361 mm on
452 mm of tracks and overflows west of x = 1,650 um. The register path
fell by 84 mm against run 20 (16%), far less than planned, because the bus
and the ``cfg_`` buses run in the partition band and cross to the bridge
through the gap between the west and middle SRAM columns.

3 Outcome
=========

Kept: the outline meets the goal at 45%. The overflow moved to the
partition band, which run 26 sizes by its demand.
