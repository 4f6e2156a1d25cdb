.. ===========================================================================
.. channel_group_9.rst : smaller clock tree cells in the partition
.. ===========================================================================

==================================================
channel_group run 9: smaller clock tree cells
==================================================

1 Change
========

The partition's clock network draws 2.34 mW of its 7.11 mW in the workload
(power breakdown of run sooke_fgd_53), 1.06 mW in the ungated tree, 1.16 mW
in the gated trees and 0.12 mW in the gates. Its tree builder took
``clkbuf_16`` for 267 of its 347 tree cells. Two variants of the clock stage
were built on release 1.3's placement, each through routing, the ECO and
the final database, in a separate work tree.

* A: the tree cells ``clkbuf_2``, ``clkbuf_4`` and ``clkbuf_8`` only.
* B: the cell list of release 1.3, with ``clkbuf_8`` to drive the sink
  clusters.

2 Result
========

Both trees came out slower, and B's power came out higher. The table below
gives the tree builder's figures at ss_100C_1v60 and sign-off's power of B
(``--only power``).

=============================================== ============ ============= ============
Figure                                          Release 1.3  A             B
=============================================== ============ ============= ============
Tree cells (clkbuf_16 / 8 / 4 / 2)              267/42/38/0  28/430/55/65  79/414/43/0
Tree latency from the pin, ss (ns)              2.24 - 2.36  2.55 - 2.75   2.51 - 2.61
Tree skew, ss (ps)                              114          194           96
Setup at ss after detailed route, flow (ns)     +0.046       +0.107        +0.163
Power, workload (mW)                            7.111        not run       7.139
=============================================== ============ ============= ============

A adds 0.31 to 0.39 ns and B 0.25 to 0.27 ns to the partition's own
insertion, which the top's taps then wait for, so release 1.3's flat
insertion of 5.249 ns at ss would reach 5.50 ns or more against the 5.5 ns
that release 1.4 keeps as its bar. B also draws 0.03 mW more, since more and
smaller leaf cells switch the same clock pins.
Neither variant was taken, and the partition of release 1.4 is release
1.3's, byte for byte.
