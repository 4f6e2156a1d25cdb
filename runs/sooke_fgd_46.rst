.. ===========================================================================
.. sooke_fgd_46.rst : SRAM input antennas on release 1.2's layout
.. ===========================================================================

==============================================================
sooke_fgd run 46: SRAM input antennas on release 1.2's layout
==============================================================

1 Change
========

The design review (R6-1) showed two SRAM address nets of release 1.2 over
their antenna ratio, which sign-off did not judge, because the kit's SRAM
LEF gives the macro's inputs no gate area. The top's sign-off now reads the
layout's run-time copy of that LEF, which gives every input 0.06 um2. With
it, sign-off's antenna check fails run sooke_fgd_38's final layout on
exactly the two nets::

    fail nets: 2 nets break an antenna rule: net4024 on met4 at u_fir.u_bank0.u_sram.u_macro/addr0[5]
    (ratio 4765.07, at most 3643.28), net7652 on met5 at u_fir.u_bank0.u_sram.u_macro/addr0[3]
    (ratio 27901.40, at most 5068.88)

The ECO stage now feeds an SRAM input that its diode passes leave over its
ratio through a buffer beside the pin, so that the long wire ends at the
buffer's gate, and fails if any pin is over its ratio at its end. Its
detailed routes start again, with a time of their own, while violations are
left. This run is that ECO and the finish stage on run 38's routed layout,
with eight threads as in the flow.

2 Result
========

Behind buf_4 the met5 net still read 6,675 against 6,112 after ten diodes,
so the stage failed as it should. Behind buf_8, whose input gate is three
times buf_4's, the stage ended with no pin over its ratio. Both address
nets now end at an ``eco_sram_input`` buffer beside the pin. Sign-off gave:

    SIGNOFF OPEN sooke_fgd (not signed off): 29 passed; open: goals

The antenna check passed with the SRAM inputs judged, and every figure
stayed within 2% of run 38's, as the record check found:

=================================== ============ ============
Figure                              Run 38       Run 46
=================================== ============ ============
Setup, func ss_100C_1v60            +0.571 ns    +0.571 ns
Hold, func ff_n40C_1v95             +0.094 ns    +0.094 ns
Setup, shift ss_100C_1v60           +8.452 ns    +8.452 ns
Antenna nets (SRAM inputs judged)   2            0
Cell area                           314,001 um2  314,031 um2
Power                               81.3 mW      81.3 mW
IR drop                             0.03%        0.03%
Router, DRC, LVS                    0, 0, clean  0, 0, clean
=================================== ============ ============

The own checks passed on this layout as on run 38 (four-state reset,
broadcast latency, scan shift with every scan flop in one chain, clock
report 5.187 ns and 0.420 ns at ss, gated trees with no finding, hold
buffers 1.681%, flat timing +0.046 ns and +0.084 ns), and the top floorplan
check failed on the start of 33.3% alone. The sign-off's lock check was not
applicable in the run's scratch copy, and it passes in the repository.

3 Outcome
=========

The fix stays. A full ``make signoff`` from a clean checkout of commit
73973a3 rebuilt this layout byte for byte in 49 minutes, with the
partition and the top's route stage equal to those of release 1.2, and gave
SIGNOFF PASS for the partition and SIGNOFF OPEN (30 passed, the lock check
among them; open: goals) for the top. It is not a release, since no start
above 33.3% closed (run 45).
