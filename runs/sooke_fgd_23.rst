.. ===========================================================================
.. sooke_fgd_23.rst : register bus, at a 45% start
.. ===========================================================================

=============================================
sooke_fgd run 23: register bus, 45% start
=============================================

1 Change
========

The second attempt, aimed at the register path, which carried 517 mm of the
1,123 mm of band wire in run 20 and two thirds of the partition band's. The
central register file is replaced by five register blocks beside the units
that use them (phase, frame and FIR status, trims with the partition space,
adapter, drop count), reached by a register bus from the bridge. In this
first form every block registered the request and passed it on, and the
replies returned west through a register in each block. The column map of
run 21 is kept. The locked testbench passed, and all 30 mutants of the top
and the 20 control mutants were caught.

2 Result
========

The bus added 338 flops. The top cells grew to 231,585 um2, so the outline
loop stepped the SRAM rows one edge step up, to a die of 2231.00 x 1966.56 um
(4,387,296 um2), over the die area goal of 4,375,100 um2. On that larger
outline the trial route left 186 gcell edges short::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 172%
    near (772.8, 993.6) um. With 5690 tracks over 115% and 186 gcell edges short of free tracks

=============================== ============ ============
Figure                          sooke_fgd_21 sooke_fgd_23
=============================== ============ ============
Register path (mm)              445.5        413.6
All band wire (mm)              1,071.7      1,034.9
Busiest FIR band cut            103%         89%
Busiest partition band cut      123%         117%
Gcell edges short of tracks     2,437        186
Die (um2)                       4,357,054    4,387,296
=============================== ============ ============

3 Outcome
=========

Kept in function, but not in form, since its area took the outline past the
goal. Runs 24 and 25 cut the bus to the flops that it needs.
