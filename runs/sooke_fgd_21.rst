.. ===========================================================================
.. sooke_fgd_21.rst : SRAM columns by partition, at a 45% start
.. ===========================================================================

=======================================================
sooke_fgd run 21: SRAM columns by partition, 45% start
=======================================================

1 Change
========

The first attempt, aimed at the rail data. In run 20 each SRAM column held
banks c and c + 3, so partition 1 wrote bank 2 in the east column and
partition 2 wrote bank 3 in the west column, and the rail data took 160 mm of
band wire. Column c now holds banks 2c (north row) and 2c + 1 (south row).
Axes 0 to 3 are then in the west column, 4 to 7 in the middle one and 8 to 11
in the east one, so every partition writes the one or two columns above it.
The bank map, the read order and the lane are unchanged, and the registered
2:1 column select now takes banks read in consecutive cycles. The RTL change
is two lines of the column hookup and the select's enable. The locked
testbench passed on it.

2 Result
========

=============================== ============ ============
Figure                          sooke_fgd_20 sooke_fgd_21
=============================== ============ ============
Rail data (mm)                  160.0        104.1
All band wire (mm)              1,123.1      1,071.7
Busiest FIR band cut            115%         103%
Busiest partition band cut      128%         123%
Gcell edges short of tracks     7,141        2,437
Setup at placement, ss (ns)     +1.055       +1.362
=============================== ============ ============

The rail data fell by 56 mm, as planned. The other groups moved by up to
45 mm between the runs (results up 45 mm, register path down 72 mm), because
the placement of the register path and the results changes with any netlist
change, so only the rail data's share is credited to this change. The
overflow is now in the partition band west of x = 1,450 um and in the gap
between the west and middle columns.

.. image:: images/sooke_fgd_21_congestion.png
   :width: 500

3 Outcome
=========

Kept. The partition band is still over its tracks where the register path
runs, which is the next attempt's target.
