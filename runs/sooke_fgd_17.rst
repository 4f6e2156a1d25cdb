.. ===========================================================================
.. sooke_fgd_17.rst : start at 45% with units placed by data flow
.. ===========================================================================

=========================================================
sooke_fgd run 17: start at 45% with units by data flow
=========================================================

1 Change
========

The third attempt at a start of 45%. In runs 15 and 16 the lane, the results
and the stream output were spread along much of the band, and the register
path ran from the AHB pins through the band's middle. This run gave each of
them a region by data flow, sized at its share of the band:

- register file, bridge, ``cfg_`` master and phase generator in the
  partition band, between the head regions, where the ``cfg_`` bus and the
  trims leave for the partitions;
- lane in the FIR band from 30% to 62% of the core's width, by the middle
  SRAM column;
- results and gradients from 62% to 84%, east of the lane;
- stream output at the east end, under the ``pkt_`` pins.

The outline and all other settings are those of run 15.

2 Result
========

The regions held their 3,701 registers, but the placer keeps every other
cell out of a region, so the 108,856 um2 of cells outside them were packed
into what was left at 72% (target density raised from 0.65 to 0.73)::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0018] Movable instances area:     108855.650 um^2
    [INFO GPL-0019] Utilization:                    72.336 %
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    [WARNING GRT-9012] 96% of the die asks for more than detailed routing can fill, up to 2489%
    near (1518.0, 1352.4) um. With 522288 tracks over 115% and 242324 gcell edges short of free
    tracks (5.9 tracks a crowded gcell), it is unlikely to close

The busiest cuts are given below.

========= ===== ================================================================
Cut (um)  Nets  Largest groups
========= ===== ================================================================
300       621   lane 218, SRAM read data to banks 95, write data 53
630       897   adapter and registers 103 + 59 + 46, lane 76, read data 58
880       537   lane 125, rails and banks to SRAMs 79, read data 70
========= ===== ================================================================

.. image:: images/sooke_fgd_17_congestion.png
   :width: 500

Setup at placement fell to -22.1 ns, since the logic between the regions
was pushed far from the registers that it joins.

3 Figures
=========

=============================== ================ ================
Figure                          sooke_fgd_15     sooke_fgd_17
=============================== ================ ================
Busiest cut, nets               695              897
Gcell edges short of tracks     12,528           242,324
Setup at placement, ss (ns)     +0.826           -22.106
=============================== ================ ================

4 Outcome
=========

Missed. Three attempts at the start of 45% (runs 15 to 17) missed, each at
the trial route, and the item stays in signoff/pending. Their common cause is
the demand for horizontal wire along the bands. After the global router's adjustments met1, met3 and met5 give about
3.2 horizontal tracks a micron of band height (an estimate that leaves out
the power straps). At 45% the two bands with their halos, about 135 and 70 um
tall, then hold about 1,460 mm of horizontal tracks over the core's width,
while the trial routes asked for 1,659 mm (run 15). Run 14 routed with 1,281 mm on bands that hold about
2,290 mm, 56% of them. At 45% the top would need about a quarter less
wire along the band than run 14 has, which placement alone did not give. The
largest shares are the rail data from the partitions to the SRAMs, the
register path through the bridge, and the lane's and adapter's own wires.
Run 18 measures the starts between 30% and 45%.
