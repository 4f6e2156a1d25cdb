.. ===========================================================================
.. sooke_fgd_37.rst : wide clock leaves split after the trees
.. ===========================================================================

=========================================================
sooke_fgd run 37: wide clock leaves split after the trees
=========================================================

1 Change
========

The trees are built as in run 34. Each leaf whose sinks span more than
200 um is then split at the widest gap between its sinks along its longer
side, and the far part gets a buffer of the same cell on the same parent
net, at the middle of its sinks. Five leaves were split, among them the
leaf of run 34 (316.5 um, two of its four registers moved) and the leaf that
clocked the SRAMs of banks 2 and 3 (287.8 um). The ECO stage has the drive
pass of run 34.

2 Result
========

The clock stage read 0.434 ns of skew on estimated wires and took 86 hold
buffers. The route stage ended with setup +0.602 ns, and the ECO's drive
pass resized three drivers and left no net over its slew limit (setup
+0.433 ns, hold +0.084 ns at ff on the flow's own timing). The own checks
passed: clock report 5.188 ns of insertion and 0.420 ns of skew at ss
(0.236 ns at tt, 0.172 ns at ff), flat timing at both corners, 96 gated
trees without a finding, hold buffers 1.68% of the cell area, and scan
shift through every chain. The sign-off command's clock check passed, with
no clock pin over 150 ps at tt. Two checks failed::

    fail nets: 1 nets break an antenna rule: net4024 on met5 at antload5/A (ratio 5342.67, at most 4895.00)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_fir.u_bank3.u_sram.u_macro/dout0[8] 30.41 fF (at most 27.56)

``net4024`` drives address bit 5 of the SRAM of bank 0. The route stage's
antenna repair hung a load cell (``antload5``, an inverter with its output
open) on it. The SRAM's own inputs carry no gate area in the kit's LEF, so
sign-off judges that load alone, against all the net's metal. Runs 31 and
34 held such loads on five SRAM nets each and passed, this run on six.
The read data net of bank 3 bit 8 came out of the ECO's routes
2.8 fF over the macro's output limit.

3 Outcome
=========

The sign-off run was stopped before DRC and the mutants. The ECO stage now
takes the router's antenna loads off every net into an SRAM, with diodes at
the SRAM pin instead, and its drive pass sends an SRAM output that is over
its capacitance limit through a buffer beside the pin (run 38).
