.. ===========================================================================
.. sooke_fgd_9.rst : SRAM rows as routing channels, route fails
.. ===========================================================================

==================================================
sooke_fgd run 9: SRAM rows as routing channels
==================================================

1 Cause
=======

Runs 6 to 8 left 4,909 or more gcell edges short of tracks, because the
FIR band, 101.66 um tall, carried more nets along it than it had horizontal
tracks, and the logic that the placer put into the SRAM gaps and end
columns filled the vertical tracks there. Of the 494,372 um2 of rows, the
gaps and 60 um end columns held about a third, all of it away from the FIR
band.

2 Changes
=========

The partition core was made 525 um wide (run channel_group_7), so that the
four partitions and their channels span the SRAM rows with 25 um end
columns. The gaps and end columns beside both SRAM rows lost their rows and
became routing channels. With the same 44.5% start on the rows, the FIR band
grew from 101.66 to 177.56 um. The placement density rose from 0.50 to 0.65,
which keeps the FIR band's logic in its band rather than in the partition
band. The trials below were judged by the placement stage's global route.

============================================= =========== ================ =====================
Placement                                     Short edges Tracks over      Worst gcell
============================================= =========== ================ =====================
Run 7                                         4,909       not read         303% (1435, 952)
End columns 55 um, partitions 551 um wide     1,449       not read         245% (1546, 1325)
End columns 25 um, partitions 536 um wide     2,145       not read         245% (1201, 980)
Same, density 0.65                            4,009       not read         359% (28, 1270)
Same, regions for banks and columns           4,636       not read         365% (773, 1242)
Same, region for the lane as well             18,729      not read         609% (1394, 1352)
Gaps and end columns without rows             0           17,312           171% (773, 1339)
============================================= =========== ================ =====================

The regions held each bank's registers along its SRAM's port-0 pins and each
column's read stage at its column, which the plan's data flow calls for.
They pushed the other logic into the partition band, and the lane's region,
600 um of the band, pushed it further. They were dropped.

3 Result
========

The clock stage placed the sinks at 5.89 to 6.26 ns at ss. The route stage's
global route ended with no edge short of tracks only by taking the closer
tracks on the upper layers that the router allows a full die as a last
resort. Detailed routing then stopped after four passes::

    [INFO DRT-0199]   Number of violations = 75083.
    Violations left: 26031 Short on met2, 13095 Short on met4, 9717 Short on met3, ...
      881 at ( 849.61 906.20 ) - ( 872.55 911.34 ): more nets than tracks
    [INFO DRT-9921] 38.0 % of the wire lies off the tracks of the design.
    [ERROR RCX-0577] 8120 faults of the layout; no parasitics are kept.

Of the violations, 19,451 lay along the north edge of ``u_group1`` below the
first south SRAM gap, where the nets between the bands leave the gap, and
about 47,000 in the western half of the FIR band (x = 400 to 1,300 um) and
along the SRAMs' pin edges. The eastern half of the band routed almost
clean at the same cell density. No timing, DRC or LVS was read from this
layout.
