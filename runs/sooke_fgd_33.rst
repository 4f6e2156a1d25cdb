.. ===========================================================================
.. sooke_fgd_33.rst : only the split gates moved, and two ECO slew variants
.. ===========================================================================

==========================================================================
sooke_fgd run 33: only the split gates moved, and two ECO slew variants
==========================================================================

1 Change
========

As run 32, but only the six gates that get a twin, and the twins, move to
the mean of their registers (up to 482 um). The other 84 gates stay where
placement put them. The ECO stage was tried in two forms against the data
pins that run 32 left over their slew limit:

- the slew round on the extracted wires repeated while any pin outside
  the SRAMs was over its limit, up to three times;
- the slew round repaired slew a second time after its setup repair, with
  a margin of 20% (40% was also started; it took up 3,684 nets and was
  stopped before its end).

2 Result
========

The clock stage read a skew of 0.435 ns at ss_100C_1v60 on estimated wires,
and its hold repair took 272 buffers (run 32: 320). The route stage ended
with setup +0.625 ns and took 1,275 hold buffers, 492 of them on the FIR
lane's scan links.

Both ECO forms failed setup at ss_100C_1v60 by far:

=============================== ========== ========== ================
ECO form                        Setup (ns) Hold (ns)  Nets routed again
=============================== ========== ========== ================
Route stage, before the ECO     +0.625     +0.093     n/a
Slew round up to three times    -7.004     +0.093     468, 294, 233
Second slew repair, 20%         -2.272     +0.097     857, 484
=============================== ========== ========== ================

The worst path runs from ``u_phase.step_active[0]`` through a full adder in
the partition band and back to ``u_phase.phase_ref[7]`` in the FIR band. The
first ECO round had buffered the net that crosses the south SRAM row, and
the router took its new crossing segment 2,371 um round the west end of the
row instead of through the gap beside it (474 um between its pins). The
repeated rounds then strung over twenty buffers along that detour::

     1    0.411    0.648    0.459   13.544 ^ load_slew19732/X (sky130_fd_sc_hd__buf_12)
     1    0.007    0.158    1.004   14.548 ^ load_slew19733/X (sky130_fd_sc_hd__buf_1)

On the route stage's wires, 350 signal nets cross the south SRAM row, 12 of
them with a slew over 0.5 ns, and 15 nets already run 2.5 times their pins'
half-perimeter or more (up to 3,244 um for 499 um). The crossing through
the row's gaps is full, so any ECO change to a crossing net can take a
long way round. Runs 31 and 32 went through the same ECO without it.

3 Outcome
=========

Neither ECO form is kept, and the ECO stage stays as in run 31. The hold
repair's work on the lane's scan links is cut at its source instead (run
34), which leaves the ECO fewer nets to touch. The gap crossing is the
limit named in the floorplan document, section 2.5.
