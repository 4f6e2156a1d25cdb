.. ===========================================================================
.. sooke_fgd_3.rst : first draft of the top's clock structure
.. ===========================================================================

=====================================
sooke_fgd run 3: clock trunk draft
=====================================

1 Result
========

The clock stage builds the trunk from the northeast corner down the east
end column and along the partition band to its centre, a tree of two
branches and four leaves to the partition clock pins, and a leaf branch that
the tree builder extends to the SRAMs, the registers and every gated clock.
Seventeen buffers are placed by script. After setup and hold repair the
timing meets at both corners, but the tree is far from balanced.

::

    4_cts      func_ss_100C_1v60  WNS    0.002  TNS       0.00  hold WNS    0.389
    4_cts      func_ff_n40C_1v95  WNS    4.582  TNS       0.00  hold WNS    0.060
    4_cts      shift_ss_100C_1v60 WNS    0.278  TNS       0.00  hold WNS    0.389
    4_cts      shift_ff_n40C_1v95 WNS   11.667  TNS       0.00  hold WNS    0.060
       1.91         network latency u_phase.accumulator[0]$_DFF_PP0_/CLK
               8.02 network latency u_adapter.ring_sum[28]$_DFF_P_/CLK

2 Cause
=======

The tree builder builds each gated clock's tree on its own once it is given
a list of nets, and does not balance them against the leaf branch. The
registers of the top spread from 1.91 to 8.02 ns of insertion at the slow
corner, against 6.0 ns and 0.7 ns of skew in the specification's budget, and
hold repair added 1,851 buffers at the fast corner to make up for it. The
partition clock pins lie 244 um from each partition's west end, so the four
partition leaves are 257 to 1,085 um from the band's centre and the tree
above them is not balanced either.

=========================== ===========
Figure                      4_cts
=========================== ===========
Top insertion, ss (ns)      1.91 - 8.02
Hold buffers                1,851
Top cell area (um2)         328,167
=========================== ===========

3 Not done
==========

Balancing of the gated branches, the delay of the top's leaves against the
partitions' own insertion, and double-width trunk wires are open. No
partition arrival was measured flat.
