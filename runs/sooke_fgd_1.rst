.. ===========================================================================
.. sooke_fgd_1.rst : first top placement on a provisional partition
.. ===========================================================================

=====================================
sooke_fgd run 1: provisional outline
=====================================

1 Result
========

The top was synthesized with ``channel_group`` as a black box (12,973
cells) and placed on a provisional partition abstract of 550 x 785 um, with
the first estimate's bands (partition band 50 um, FIR band 92 um) and 60 um
SRAM gaps. The die was 2286.2 x 1838.7 um and the top cells with scan took
44.0% of the rows. After setup repair the placed timing at ss_100C_1v60 met
in both modes, but global routing overflowed.

::

    3_place    func_ss_100C_1v60  WNS    0.507  TNS       0.00
    3_place    shift_ss_100C_1v60 WNS    9.480  TNS       0.00
    [ERROR GRT-0116] Global routing finished with congestion.
    Tightest area (800.4, 883.2) (828.0, 910.8) um: 268% of what detailed routing can fill

2 Cause and fix
===============

The first placement missed by 7.1 ns. Regions for the AHB slave, the stream
output and the heads held only their registers, since the combinational
cells have no module names after flattening, and the placer kept every other
cell out of them. The logic of those units was pushed outside, and the
region areas (0.10 mm2) were lost to the rest. Only the head regions, whose
registers feed partition pins directly, are kept, at 60 x 27.2 um each.

The overflow sat at the mouth of the west gap of the south row and in the
partition band around it: the register block, the AHB slave and the
``cfg_`` master gathered at the west end, and their traffic to the FIR band
crossed the south row through one 60 um gap.

=========================== =========== ===========
Figure                      Before      After
=========================== =========== ===========
Setup, func (ns)            -7.076      +0.507
Setup, shift (ns)           -1.521      +9.480
Global-route congestion     not run     17,653
=========================== =========== ===========

3 Not checked
=============

The provisional abstract had no timing view, so paths to and from the
partitions were untimed, and no clock tree was built.
