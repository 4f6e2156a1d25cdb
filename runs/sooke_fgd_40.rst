.. ===========================================================================
.. sooke_fgd_40.rst : shared rail write path at a 45% start
.. ===========================================================================

=======================================================
sooke_fgd run 40: shared rail write path at a 45% start
=======================================================

1 Change
========

The RTL gains a shared rail write path: two write buses of 37 nets, one for
each gap of the south SRAM row, each fed by a rail collector in the
partition band and ended by a word buffer at each SRAM column, in place of
one 32-bit word per SRAM chosen from two groups. A collector passes its
western group's six words to the bus as they arrive and holds its eastern
group's in a six-stage delay line, so that the SRAM writes land 19 to 30
cycles after the window strobe, within the 31 that the schedule allows.
The twelve runs of the top-level testbench passed unchanged, in the
simulator and in sign-off's bench check, and sign-off's mutant check caught
30 of 30 and 20 of 20, four of them in the write path.
The flow is that of run 39, with no place given to the new units.

2 Result
========

The delay lines of the two collectors (432 flops with their scan) raised
the top's cells from 227,128 to 242,128 um2, so the FIR band came to
108.96 um and the start to 44.8% of 539,453 um2. The trial route left
1,435 gcell edges short (run 39: 5,449)::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 333%
    near (772.8, 1228.2) um. With 13219 tracks over 115% and 1435 gcell edges short of free tracks

The placer put the west collector at a mean x of 222 um, half of it in
the FIR band, and the east one at 2,060 um, far from both gaps, so each bus
crossed the row in two or three places (41, 18 and 38 nets of the write
path in the west end column and the two gaps). Half the word buffers' cells
stood in the partition band. The west gap was at 143.9% of its tracks, and
the partition band's busiest 200 um at 122%.

3 Outcome
=========

The write path is taken on. The collectors and the word buffers get places
of their own from run 42 on. The write path was taken back after run 45.
