.. ===========================================================================
.. sooke_fgd_15.rst : start at 45%, gaps open, no placement buffers
.. ===========================================================================

===========================================================
sooke_fgd run 15: start at 45% with rows in the SRAM gaps
===========================================================

1 Change
========

The first of three attempts at the specification's start of 45% of the free
area, judged at the placement stage's trial route. Run 14 had shown two
causes that a shorter FIR band makes worse: no rows in the SRAM gaps and end
columns, which the free area counts (96,600 um2), and 7,074 buffers that
timing-driven global placement kept, 53,316 um2 or a quarter of the cells.
This run changed only these and the outline:

- rows over the whole core, cut around the partitions, channels and SRAMs
  with their halos, so that the gaps and end columns hold logic (the south
  gaps at a density of 30% in global placement, as before);
- global placement keeps none of its trial buffers
  (``-keep_resize_below_overflow 0``), so that design repair after it buffers
  only what the placed wires need;
- the FIR band grows from its least height until the start, taken on the free
  area as the specification defines it, rounds to 45%.

2 Result
========

The floorplan stage gave a FIR band of 115.46 um between its halos and a die
of 2231.00 x 1952.96 um (4,357,054 um2, within the 4,375,100 um2 goal). The
top's 223,302 um2 of cells with scan and taps started at 45.4% of the free
area of 491,146 um2 (46.3% of the rows). Design repair after placement added
4,155 buffers, against 7,074 kept by placement in run 14.

The trial route could not be routed::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 367%
    near (855.6, 993.6) um. With 40591 tracks over 115% and 12528 gcell edges short of free
    tracks (2.7 tracks a crowded gcell), it is unlikely to close
    route: FIR band cut at x = 1136 um, span 135.46 um, 695 nets
    route: met1   408 nets on   398 tracks
    route: met3   255 nets on   199 tracks
    route: met5    32 nets on    39 tracks

The table below gives the three busiest vertical cuts of the FIR band (at
least 200 um apart), with the nets grouped by the units of the registers that
drive and receive them (``scripts/cut_units.py``).

========= ===== ================================================================
Cut (um)  Nets  Largest groups
========= ===== ================================================================
810       554   partitions to SRAM write data 95, lane 38, AHB to bridge 35
1140      634   rails and banks to SRAMs 85, schedule to lane 84, lane 69 + 58
1350      551   lane 194, rails and banks to SRAMs 76, adapter 42
========= ===== ================================================================

The picture shows the gcell edges over capacity (darker is more tracks
short), with the SRAMs and partitions outlined.

.. image:: images/sooke_fgd_15_congestion.png
   :width: 500

The overflow covers the FIR band from x = 400 to 1,500 um, the south gap
between columns 0 and 1 and the partition band below it. The trial route of
run 14 asked for 1,281 mm of horizontal guides on met1, met3 and met5 and
routed. This one asked for 1,659 mm in bands about half as tall, and the
largest shares of it were the lane's own wires (136 mm), the rail data from
the partitions to the SRAMs (201 mm), the adapter's own wires (107 mm) and
the register path from the AHB slave through the bridge (about 300 mm).

3 Figures
=========

The table below sets the run beside run 14.

=============================== ================ ================
Figure                          sooke_fgd_14     sooke_fgd_15
=============================== ================ ================
Die (um)                        2231.00 x 2072.64 2231.00 x 1952.96
Start, free area                30.2%            45.4%
FIR band between halos (um)     232.76           115.46
Buffers from placement          7,074 + 384      4,155
Busiest cut, nets               926              695
Gcell edges short of tracks     0                12,528
Setup at placement, ss (ns)     +0.902           +0.826
=============================== ================ ================

4 Outcome
=========

Missed. The run was not taken further than the trial route. Rows in the
gaps and fewer buffers did not make up for bands of half the height, because
most of the demand is wiring along the band between units, not cells. The
next attempt, run 16, gives the placer room for routes.
