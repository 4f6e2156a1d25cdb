.. ===========================================================================
.. channel_group_8.rst : strong clock gates in the partition
.. ===========================================================================

==============================================
channel_group run 8: strong clock gates
==============================================

1 Change
========

The partition's clock tree runs from its north-edge pin through one of 45
latch-based clock gates to most of its flops. The RTL's gate wrapper
instantiates the weakest gate cell, ``sdlclkp_1``, which took 0.39 ns at
ss_100C_1v60 ahead of each gated tree. Before the tree is built, the clock
stage now swaps every gate for ``sdlclkp_4``, a cell of the same function and
pins, and legalizes them. The floorplan, placement and routing are those of
run 7.

2 Result
========

The tree builder's own latency fell from 2.375 - 2.481 ns to 2.244 - 2.358 ns
(pin driven by the SDC's port cell), and the timing view's insertion at a pin
slew of 0.125 ns from 2.17 - 2.32 ns to 2.07 - 2.19 ns. The gated and
ungated branches now split nearer the pin, so the CIC's integrator paths
lost common clock path, and setup at ss fell from +0.592 to +0.347 ns. The
whole sign-off run passed every check but ``record``, whose figures were
those of run 7::

    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.34688, recorded as 0.59215 (within 0.24)
    SIGNOFF FAIL channel_group (not signed off): 28 passed; failed: record

runs/signoff.csv now holds this layout's figures. The table below gives the
run beside run 7.

======================================= ============ ============
Figure                                  Run 7        Run 8
======================================= ============ ============
Own insertion, timing view, ss (ns)     2.17 - 2.32  2.07 - 2.19
Setup at ss, func, sign-off (ns)        +0.592       +0.347
Hold at ff, sign-off (ns)               +0.114       +0.106
Cell area (um2)                         244,790      244,027
Power, workload (mW)                    7.04         7.11
Die area (um2), goal at most 474,150    474,142      474,142
======================================= ============ ============

The top's insertion with this partition is given in run sooke_fgd_19.
