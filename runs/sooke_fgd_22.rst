.. ===========================================================================
.. sooke_fgd_22.rst : anchored FIR datapath registers, at a 45% start
.. ===========================================================================

==========================================================
sooke_fgd run 22: anchored FIR datapath registers, 45% start
==========================================================

1 Change
========

An attempt aimed at the lane's and the SRAM read data's shares. In run 21
the placer spread the lane's accumulator ring (24 entries of 47 bits, 1,128
flops) from x = 95 to 2,099 um and pulled the three column selects to the
lane, at x = 1,244 to 1,851 um. On top of run 21, global placement held each
column's 32 select registers at the centre of its column's port 0 pins and
entries 0, 6, 12 and 18 of the ring in four blocks 200 um east of the middle
column, and released them to the legalizer afterwards. No region kept other
cells out.

2 Result
========

The ring stayed within x = 1,207 to 1,616 um and the selects at their
columns, but the lane's wire fell by 5 mm only, and the register path and the
adapter moved into the partition band's west end::

    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 367%
    near (772.8, 979.8) um. With 24304 tracks over 115% and 8568 gcell edges short of free tracks

=============================== ============ ============
Figure                          sooke_fgd_21 sooke_fgd_22
=============================== ============ ============
Lane (mm)                       97.4         92.1
SRAM read data (mm)             139.4        136.0
Register path (mm)              445.5        474.8
All band wire (mm)              1,071.7      1,116.2
Busiest FIR band cut            103%         104%
Busiest partition band cut      123%         134%
Gcell edges short of tracks     2,437        8,568
Setup at placement, ss (ns)     +1.362       +1.154
=============================== ============ ============

.. image:: images/sooke_fgd_22_congestion.png
   :width: 500

3 Outcome
=========

Missed, and dropped. The lane and the read data hold about a fifth of the
band wire, and holding them in place does not shorten the register path,
which crowds the partition band. The anchors are not in the flow.
