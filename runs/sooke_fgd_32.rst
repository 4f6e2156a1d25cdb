.. ===========================================================================
.. sooke_fgd_32.rst : clock gates split by band and moved to their registers
.. ===========================================================================

==========================================================================
sooke_fgd run 32: clock gates split by band and moved to their registers
==========================================================================

1 Cause
=======

In run 31 the clock slew failed at 21 pins and the skew reached 1.007 ns at
ss_100C_1v60. The new gated-tree check (``make check-gated-trees``) names
the cause on run 31's finished layout::

    FAIL u_adapter.g_ring\[0\].u_ring_gate.u_cell: registers in two bands (partition 81, fir 96)
    FAIL u_adapter.g_ring\[0\].u_ring_gate.u_cell: 2 nets cross between the bands
    FAIL u_adapter.g_ring\[0\].u_ring_gate.u_cell: clknet_0__00677_ carries 3280 um, limit 1186 um for sky130_fd_sc_hd__clkbuf_16
    FAIL u_fir.u_bank3.u_hold_gate.u_cell: registers in two bands (partition 10, fir 24)
    FAIL u_fir.u_bank5.u_hold_gate.u_cell: registers in two bands (partition 5, fir 29)
    FAIL gated trees: 90 gates, 15 findings

Six of the 90 gates feed registers on both sides of the south SRAM row: the
four gates of the adapter's accumulator ring (81 registers in the partition
band, 96 in the FIR band each) and the hold gates of SRAM banks 3 and 5.
The root net of ring group 0 carried 3,280 um of routed wire, most of it
through the west SRAM gap. The check fails the same six gates on run 31's
clock stage with estimated wires (12 findings).

2 Change
========

The clock stage gives each of the six gates a twin with the same clock,
enable and scan enable, and moves the registers on the smaller side to the
twin. Every gate, twin or not, was then moved to the mean of its
registers before the taps were chosen. Everything else is as in run 31,
from the same placement.

3 Result
========

The gated-tree check passed with 96 gates and no finding, on the clock
stage and on the routed layout (worst net at 86% of its driver's limit).
The clock report on the extracted wires read:

=========================== ============ ============ ============
Figure                      ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=========================== ============ ============ ============
Insertion (ns), run 31      5.903        3.210        2.093
Insertion (ns), run 32      5.243        2.912        1.946
Skew (ns), run 31           1.007        0.505        0.309
Skew (ns), run 32           0.478        0.278        0.207
=========================== ============ ============ ============

Flat timing passed at both corners (ss setup +0.020 ns, hold +0.459 ns, skew
0.564 ns; ff setup +4.447 ns, hold +0.074 ns). Sign-off timing gave setup
+0.143 ns at ss and hold +0.063 ns at ff. No clock pin was over its slew
limit, but eight data pins on two nets were::

    fail slew/func/ss_100C_1v60: 8 pins over; worst _12130_/A2 0.5994 ns (at most 0.5), _11309_/B1 0.5992 ns (at most 0.5)

Both nets start at buffers that the ECO stage's last round added on the
global route's estimate (``rebuffer4109``, ``load_slew20171``).

Hold buffers rose from 3.8% to 4.1% of the cell area. The hold-buffer check
now says where they stand. The FIR lane's accumulator ring took 1,052 of
2,458, against 731 in run 31 and 132 in run 19, and 716 of them feed its
flops' scan inputs. Moved to the means of their registers, the lane's six
ring gates left the place that they had shared, and their trees' arrivals
spread further apart.

The route stage also left one more cell named ``hold``\ *n* than its log
reports (1,514 against 1,513), which stopped the hold-buffer check. The
check now counts every such cell and prints both numbers.

4 Outcome
=========

The split is kept. Only the six split gates and their twins are moved, so
the other gates stay where placement put them (run 33). The sign-off run of
this experiment lacked the partition's sign-off folder, so its LVS and
levels items could not pass, and they are not figures of the design.
