.. ===========================================================================
.. sooke_fgd_12.rst : top routed at 34.9%, one long path
.. ===========================================================================

==================================================
sooke_fgd run 12: top routed clean at 34.9%
==================================================

1 Changes
=========

The rows start at 34.9%, with the FIR band 232.76 um tall. Each clock sink
goes to the tap nearest its clock pin, and each tap is balanced on every
register below it, through its clock gates (design review R3-3 and R3-4).
The first try left the eastern FIR tap, whose only sink was a clock gate,
2.4 ns early (skew 2.59 ns), which the second rule mends.

2 Result
========

The placed trial route had 3,744 gcell edges over their adjusted capacity
by 5,875 tracks and none short of free tracks, and the route stage's global
route needed no closer tracks. Detailed routing closed::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 8 net violations.
    5_route    func_ss_100C_1v60  WNS   -0.428  TNS      -5.45  hold WNS    0.394
    5_route    func_ff_n40C_1v95  WNS    4.254  TNS       0.00  hold WNS    0.084

========================================= =========== ===========
Clock at ss, placed                       Run 10      Run 12
========================================= =========== ===========
Partition pins (ns)                       3.41        3.20
Latest sink (ns)                          5.90        5.63
Skew across both levels (ns)              0.32        0.44
========================================= =========== ===========

Every failing path ended at ``u_regs.clamp_status``, from ``u_adapter``'s
step request: a 12:1 trim select, an 18-bit sum, the floor test, the
ceiling test on the floored value and the clamp test, 11 ns of logic at ss,
captured 0.47 ns earlier than launched. The global-route report also showed
clock slews up to 1.9 ns at the first buffers of the trees behind the
adapter's ring gates, whose registers are spread over the band.

3 Fix
=====

The trim step tests both limits on the sum side by side (commit 0a034b2),
which a miter proves equal to the old logic. A scripted ECO stage on the
routed database repairs long clock nets, slews, setup and true hold misses
(commit 3b9c392). A first ECO on this layout stopped in legalization, since
the filler and decap cells stayed and left 2% of the rows free, and its
hold margin of 0.10 ns took 989 buffers for nine endpoints. Both were
mended before run 13.
