.. ===========================================================================
.. sooke_fgd_5.rst : clock trunk, H-tree and balance of both levels
.. ===========================================================================

==============================================
sooke_fgd run 5: clock tree across both levels
==============================================

1 Result
========

The partition's views were written again from its routed layout during this
work, and the top was floorplanned and placed again on them with the
settings of run 4. The floorplan came out the same. The placed top met timing
at ss_100C_1v60 (+0.595 ns in ``func``, +9.108 ns in ``shift``), and the
trial global route left 4,493 gcell edges short of free tracks.

The clock stage places a trunk from the ``core_clk`` pin down the east end
column and along the partition band to the centre of the four partition
clock pins, and an H-tree of two arms and four leaves above the pins. A leaf
root at the trunk's end drives the SRAMs and the top's trees. After repair,
every flop and SRAM clock pin of both levels lies within 0.280 ns at
ss_100C_1v60, and the latest insertion is 5.778 ns. The figures below are
from placement parasitics, one corner a session.

::

    clock: u_group0   pin  3.451 ns, slew 0.143 ns, own 2.318 ns, flops  5.769 ns
    clock: u_group3   pin  3.450 ns, slew 0.143 ns, own 2.318 ns, flops  5.768 ns
    clock: ss_100C_1v60 top registers 5.498 to 5.778 ns (mean 5.679), SRAMs 5.626 to 5.688 ns
    clock: ss_100C_1v60 both levels 5.498 to 5.778 ns, skew 0.280 ns
    4_cts      func_ss_100C_1v60  WNS    0.024  TNS       0.00  hold WNS    0.385
    4_cts      func_ff_n40C_1v95  WNS    4.115  TNS       0.00  hold WNS    0.069
    4_cts      shift_ss_100C_1v60 WNS    0.060  TNS       0.00  hold WNS    0.385
    4_cts      shift_ff_n40C_1v95 WNS   11.372  TNS       0.00  hold WNS    0.069

The table below gives the insertion of each group of sinks. A partition's
flops are reached at its pin's arrival plus its own insertion, which is read
from the ``max_clock_tree_path`` arc of its timing view at the pin's slew.

======================== ============ ============ ============
Sinks                    ss (ns)      tt (ns)      ff (ns)
======================== ============ ============ ============
Partition clock pins     3.449-3.453  2.010-2.013  1.399-1.402
Partition's own          2.318-2.319  1.264        0.840
Partition flops          5.767-5.772  3.274-3.278  2.239-2.242
SRAM clock pins          5.626-5.688  3.247-3.298  2.241-2.290
Top registers            5.498-5.778  3.151-3.342  2.162-2.316
Skew, both levels        0.280        0.190        0.154
======================== ============ ============ ============

Hold repair at ff_n40C_1v95 added 1,044 buffers of 9,432 um2, 2.85% of the
top's cells. Hold at tt_025C_1v80 is +0.163 ns. The worst setup check at the
slow corner (+0.024 ns) is a recovery check from the core reset synchronizer
(``u_core_reset.stage2``) into the register block.

2 Cause and fix
===============

Run 3 built every gated net in the same call as the leaf net, and the tree
builder did not balance them. Here the gated nets and ``hclk`` get their
trees first, and the leaf net is built in a call of its own, which balances
it against the time behind each gate. The deepest gated tree, under the FIR
lane's gate with 1,240 registers, sets the leaf tree's insertion of 3.45 to
3.72 ns.

With buffers every 350 um, the trunk reached the partition pins at 3.76 ns
and put the top's registers at up to 6.90 ns. With steps of up to 900 um it
has eleven buffers. The stage then measures the mean arrival at both levels
and adds buffers at the H-tree's root until the difference is under half a
buffer. Here three buffers of 0.21 ns each left the partitions' flops 0.08 ns
after the top's mean.

=========================== ============ ============ ============
Figure (ss)                 Run 3        Trunk 350 um This run
=========================== ============ ============ ============
Partition pins (ns)         not measured 3.76         3.45
Latest insertion (ns)       8.02         6.90         5.78
Skew, both levels (ns)      6.11         0.94         0.280
Hold buffers                1,851        not run      1,044
=========================== ============ ============ ============

The stage was run four times during this work while the partition's views
changed. The skew at the slow corner came out between 0.28 and 0.54 ns and
the latest insertion between 5.67 and 5.98 ns, so the margin to 6.0 ns is
small.

3 Not done
==========

The insertion is within the limit of 6.0 ns, but well above the
specification's budget of 3.7 ns, and the ``afe_dac_code`` paths see it in
full. The gate of the FIR lane drives registers spread over about 500 x 900
um. A copy of that gate for each cluster of its registers, or a tighter
placement of the lane, would shorten every branch of the leaf tree. The
tree builder's gate copies (``-clone_clock_gates``) made none. The
partition's own skew between its shortest and longest path (about 0.1 ns in
its view) is not in the figures. No flat timing across the partitions'
netlists was run, and the tree is not routed.
