.. ===========================================================================
.. sooke_fgd_24.rst : register bus with a held payload, at a 45% start
.. ===========================================================================

==========================================================
sooke_fgd run 24: register bus with a held payload, 45%
==========================================================

1 Change
========

The request payload (write flag, address, write data) holds from one access
to the next, so only the first block registers it, and the other blocks
stage the valid pulse alone. The bridge also withholds the acknowledge of an
access whose request fell during a fabric reset (review R5-1). The locked
testbench passed.

2 Result
========

The top cells fell to 227,636 um2 and the outline came one SRAM edge step
lower, to 2231.00 x 1961.12 um (4,375,198 um2), still 98 um2 over the goal.
The trial route left 1,305 gcell edges short, mostly in the partition band
(122% at its busiest cut) and the west end column.

3 Outcome
=========

Kept. The outline still missed the goal, so run 25 removed the reply
registers as well.
