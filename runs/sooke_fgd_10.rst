.. ===========================================================================
.. sooke_fgd_10.rst : first routed top, crossing paths padded
.. ===========================================================================

==================================================
sooke_fgd run 10: first routed top
==================================================

1 Changes
=========

Run 9 showed that the FIR band's western half cannot be routed at a 44.5%
start on the rows. The rows now take the top's cells at 40% (39.4% after the
6.9 um steps), so the FIR band grew to 198.26 um, and the partition band
grew from 40 to 50 um for the nets that leave the south gaps. The 45% start
is missed by this choice (signoff/pending, ``top_start_utilization``).

The clock's single leaf tree, whose registers came 2.3 ns after the
partition pins, was replaced by taps: four on a spine along the FIR band
and four beside the partition H-tree's leaves, each with a tree of its own.
Each tap is delayed until its registers arrive within 0.15 ns of the
partitions' flop mean.

================================== =========== =========== ===========
Clock at ss, placed                Run 7       One leaf    Taps
================================== =========== =========== ===========
Partition pins (ns)                4.08        3.85        3.41
Latest sink (ns)                   6.52        6.26        5.90
Skew across both levels (ns)       0.31        0.38        0.32
================================== =========== =========== ===========

A first version hung the FIR taps on a second H-tree, which reached the
eastern tap through the band's centre, 1.5 mm round, and eight taps gave
trees too small to balance the clock gates' branches (1.11 ns of skew).
Both were dropped.

2 Result
========

The route stage's global route needed the closer upper tracks again, at
4,198 tracks over 115%, and detailed routing closed in ten passes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    5_route    func_ss_100C_1v60  WNS   -1.222  TNS     -96.88  hold WNS    0.306
    5_route    func_ff_n40C_1v95  WNS    3.987  TNS       0.00  hold WNS    0.038

Every failing path crossed from ``hclk`` to ``core_clk``. The worst ran from
``u_ahb.request_address[5]`` through two chains of five hold cells
(``dlygate4sd3_1``, 1.2 ns each at ss) into ``u_phase.refcoil_drive``, 1.22
ns over its 24 ns bound. Only the synchronizers' first stages had no hold
check, so hold repair at the fast corner padded the handshake payloads for
the difference of the two clocks' insertion. The clock stage had added 1,145
hold buffers, most on these paths.

3 Fix
=====

The payloads are held still by the handshake for two destination cycles
before they are sampled, so both directions of the clock pair lost their
hold check and kept their 24 ns bound (run sooke_fgd_11).
