.. ===========================================================================
.. sooke_fgd_2.rst : floorplan on the partition's own abstract
.. ===========================================================================

=====================================
sooke_fgd run 2: SRAM gaps and bands
=====================================

1 Result
========

With the partition's own abstract (646.3 x 647.36 um) and timing views, the
partitions set the core width at 2658.34 um. The SRAM rows keep 60 um end
columns and take the rest of the width as two gaps of 244.26 um each. The
partition band is 80 um and the FIR band 120 um. The die is 2669.38 x
1757.12 um, both supplies are connected, and the placed top meets timing at
ss_100C_1v60 in both modes and routes globally.

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    3_place    func_ss_100C_1v60  WNS    0.854  TNS       0.00
    3_place    shift_ss_100C_1v60 WNS    9.712  TNS       0.00
    [INFO GRT-9010] 993 gcell edges exceed the adjusted capacity by 1211 tracks; all have free tracks.

2 Cause and fix
===============

The wider partition leaves 489 um of the core's width beyond the SRAM rows.
Put into the end columns, it drew the logic away from the FIR engine, and
the traffic between the partition band and the FIR band still crowded the
two 60 um gaps. Put into the gaps, it brought the logic to the middle of
each row. The plan's bands then left one hot spot at a gap mouth, which 80
and 120 um bands removed. Each trial was placed with the same netlist and
routed globally with a 0.2 adjustment on every layer.

============================================= =========== ========================================
Floorplan                                     Start util. Global routing
============================================= =========== ========================================
60 um gaps, 244 um end columns, bands 80/120  22.1%       1,288 nets across an edge of 1,200 tracks
244 um gaps, 60 um end columns, bands 50/92   25.5%       200% at a gap mouth
244 um gaps, 60 um end columns, bands 60/100  24.0%       5,609 tracks above the adjusted capacity
244 um gaps, 60 um end columns, bands 80/120  22.1%       1,211 tracks above the adjusted capacity
============================================= =========== ========================================

The top logic starts at 22% of the free area, not 45%, because the
partition is wider than first estimated (see the floorplan document).

3 Not checked
=============

The stage's own constraint check stops the run after the database is saved:
``check_setup`` lists the six SRAM ``clk1`` pins, which are tied low, as
unclocked. Sign-off passes them over as constant. ``signoff run --early`` on
the placed DEF passed lock, exceptions, constrained (19 of 19) and placement,
and failed only its ``sdc`` check on the scan ports in ``func``:

::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[1] and 8 more: no [[timing.port]] gives output_ns

Without those delays the ``constrained`` check failed instead, on the same
ports. The limits give the scan ports a budget in ``shift`` only. Detailed
routing was not run.
