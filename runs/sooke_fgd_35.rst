.. ===========================================================================
.. sooke_fgd_35.rst : clock leaves of at most 150 um
.. ===========================================================================

================================================
sooke_fgd run 35: clock leaves of at most 150 um
================================================

1 Change
========

The tree builder's sink clusters may span at most 150 um, against the
leaf of run 34 whose registers spanned 316 um. A slew aim of 0.24 ns at the
leaves (150 ps at tt_025C_1v80, scaled by the 1.63 between the partition
pins' slews at the two corners) had been tried first and left the clock
stage's database byte for byte as in run 34, since the tree already aims at
163 ps on estimated wires. The ECO stage has the drive pass of run 34.

2 Result
========

The leaves rose from 605 to 791, and only three spanned more than 150 um.
The clock stage read 0.468 ns of skew on estimated wires and took 98 hold
buffers, and the gated-tree check passed on it. On the finished layout the
same check failed::

    FAIL u_fir.u_lane.g_ring\[0\].u_ring_gate.u_cell: clknet_0__00670_ carries 1316 um, limit 1316 um for sky130_fd_sc_hd__clkbuf_16
    FAIL u_stream.u_gradient_gate.u_cell: clknet_0__00701_ carries 603 um, limit 280 um for sky130_fd_sc_hd__clkbuf_16

The root of the stream's gradient gate now drove 30 leaf buffers, whose
inputs leave its clkbuf_16 280 um of wire, and the leaves' inputs read
0.56 ns at ss_100C_1v60. The ECO's drive pass found no stronger cell for it,
nor for a crossing net that the ECO had routed 3,252 um round the west end
of the south SRAM row (1.14 ns at its load), which a repeater of the ECO's
slew repair drives.

3 Outcome
=========

Stopped before sign-off. The span limit goes to 250 um, which splits only
the three widest leaves of run 34 (run 36). The drive pass no longer adds
diodes to the SRAM address pins that the diode passes before it had left.
