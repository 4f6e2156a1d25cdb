.. ===========================================================================
.. channel_group_3.rst : clock tree of the partition
.. ===========================================================================

=================================
channel_group run 3: clock tree
=================================

1 Result
========

The tree drives 4,372 flops and 45 clock gates with 346 buffers in up to
seven levels. Setup and hold meet at both corners after repair, and a global
route of the result has no overflow (26% of the tracks on met1 to met4).

::

    Latency 2087.6 - 2195.3 ps, skew 107.6 ps, largest slew at a register 200.6 ps
    4_cts      func_ss_100C_1v60  WNS    0.734  TNS       0.00  hold WNS    0.162
    4_cts      func_ff_n40C_1v95  WNS    4.495  TNS       0.00  hold WNS    0.059

The timing views of the partition are written from this stage, a session a
corner. Their clock insertion is 1.91 ns at ss_100C_1v60, 1.08 ns at
tt_025C_1v80 and 0.74 ns at ff_n40C_1v95.

2 Cause and fix
===============

The insertion of 2.1 to 2.2 ns at the slow corner is over the partition's
share of 1.5 ns in the clock budget. Two trees with only large buffers were
tried from the same placement and were slower, so the default buffer list
stays.

============================================ ================
Tree                                         Latency (ns)
============================================ ================
clkbuf_4, 8 and 16, default clusters         2.09 to 2.20
clkbuf_8 and 16, clusters of 24              2.29 to 2.43
clkbuf_16, clusters of 30, 60 um across      2.47 to 2.76
============================================ ================

With a trunk of 2.2 ns the total is about 4.3 ns, still under the 4.4 ns
that the DAC output budget allows, but the skew and latency shares of the
top need to take the measured figure. Detailed routing and parasitic
extraction were not run, so the latency will grow by the routed wires.
