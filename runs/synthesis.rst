.. ===========================================================================
.. synthesis.rst : trial synthesis and the choice of CIC order
.. ===========================================================================

==========================================
Trial synthesis and the CIC order
==========================================

1 Partition size against CIC order
==================================

The plan sets the partition's CIC order after trial synthesis, to the value
of 3, 4 or 5 whose cell count comes nearest the planned 17,000. The partition
was synthesized at each order for ss_100C_1v60 and 12.0 ns, with the default
synthesis settings and a small clock-only constraint file. The table below
gives the counts.

========= ======== ========== ============ ===========================
Order     Cells    Registers  Slack (ns)   Distance from 17,000
========= ======== ========== ============ ===========================
3         10,913   2,949      +0.09        -6,087
4         14,352   3,588      +0.09        -2,648
5         17,910   4,371      +0.11        +910
========= ======== ========== ============ ===========================

At order 4 the CIC took about 6,400 cells, the shared loop pipeline 5,460,
the alignment histories 1,330, the registers 550, the demodulator and sine
tables 300 and the rail sender 150. Each order adds six integrators and six
combs of 6 more bits, about 3,500 cells. Order 5 is nearest, so
``CIC_ORDER`` defaults to 5, and the scenario vectors were regenerated for it.
Its loop latency is 18 to 20 cycles and its first rail word leaves exactly 16
cycles after the window strobe, both within their limits.

2 Counts at the chosen order
============================

With the project's synthesis script (registers kept, same polarity, the
kit's LEF for wires, the full constraint files), the counts are those below.
The top is synthesized with the partition as a black box, so its count holds
its own cells and the ten macros.

=============================== ========= =========== ============= ==========
Level                           Cells     Registers   Area (um2)    Plan
=============================== ========= =========== ============= ==========
``channel_group``               17,546    4,372       201,732       17,000
``sooke_fgd`` alone             13,382    5,495       188,929       14,000
Unique (partition and top)      30,928                              31,000
Whole design (four partitions)  83,566                              82,000
=============================== ========= =========== ============= ==========

The top's area excludes the SRAMs and partitions. Synthesis estimates that
both levels meet 12.0 ns with a few tens of picoseconds to spare, which is
its trade of spare time for area rather than a tight design: placed timing at
the slow corner had 0.90 ns of slack in the partition and 0.58 ns at the top
once the partition's core was 540 um wide (the placed runs in the table of
runs/README.rst).
