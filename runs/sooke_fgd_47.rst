.. ===========================================================================
.. sooke_fgd_47.rst : release 1.3 from a clean checkout
.. ===========================================================================

===================================================
sooke_fgd run 47: release 1.3 from a clean checkout
===================================================

1 Change
========

Release 1.3 is commit be0e331: release 1.2's RTL and layout flow with the
SRAM input buffers of the ECO stage (run sooke_fgd_46), the scan check of
one chain per flop, the repeated detailed route and the ECO stage's failure
on any pin left over its antenna ratio, and the check of the SRAM inputs'
gate area against the macro's transistor netlist. That check gives 0.600
um2 on ``addr0``, ``din0``, ``wmask0``, ``csb0`` and ``web0`` and 0.222 um2
on ``clk0``, all above the 0.06 um2 that the run-time LEF gives every input,
so the LEF keeps its figure and the layout is unchanged.

This run is ``make signoff`` on a fresh clone of that commit, with an empty
build folder and eight threads, followed by ``make handoff``,
``handoff-readback`` and ``handoff-port-slack`` and the generated clock
report, pin list and layout picture.

2 Result
========

The run took 52 minutes to the end of the own checks. Both levels were
rebuilt from synthesis, and the final DEF, netlist and GDS of both levels
and the top's route stage equal run sooke_fgd_46's byte for byte. Sign-off
gave::

    SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
            fail die_area_um2: 4.5573e+06 (at most 4.3751e+06)

The table below gives the worst slacks of each level and mode in ns, with
5% derates.

============== ====== ============ ============ ============ ============
Level          Mode   Setup ss     Hold ss      Setup ff     Hold ff
============== ====== ============ ============ ============ ============
channel_group  func   +0.347       +0.194       +4.502       +0.109
channel_group  shift  +29.542      +0.194       +30.983      +0.106
sooke_fgd      func   +0.571       +0.444       +4.441       +0.094
sooke_fgd      shift  +8.452       +0.444       +10.682      +0.094
============== ====== ============ ============ ============ ============

Every total negative slack is 0. The top gave +3.782 ns of setup and
+0.193 ns of hold at tt. The other figures are given below.

=================================== ==========================================
Figure                              Result
=================================== ==========================================
Flat timing, ss                     +0.046 ns setup, +0.464 ns hold
Flat timing, ff                     +4.421 ns setup, +0.084 ns hold
Insertion (clock report)            5.187, 2.869 and 1.908 ns at ss, tt, ff
Skew (clock report)                 0.420, 0.238 and 0.173 ns at ss, tt, ff
Skew and insertion (flat)           0.482 ns and 5.249 ns at ss, 0.212 ns and 1.948 ns at ff
Clock slew                          115.6 ps at tt, none of 5,791 pins over 150 ps
Gated trees                         96 gates, no finding; nearest 417.7 of 431.1 um (97%)
Hold buffers                        1.681% of the top's cell area, 0.002% of the partition's
IR drop, top                        0.032% VDD, 0.030% VSS (share 2.0%)
IR drop, partition                  0.009% VDD, 0.008% VSS (share 1.0%)
Router, DRC, LVS                    0, 0, clean at both levels
Antenna                             0 nets at both levels, SRAM inputs judged
SRAM gate area                      every class at or above 0.222 um2, LEF 0.06 um2
Mutants, top                        30 of 30, control 20 of 20
Mutants, partition                  30 of 30, control 19 of 20
Coverage                            100% lines and branches at both levels
Cell area, top                      314,031 um2
Power, workload                     81.3 mW
=================================== ==========================================

The own checks passed (four-state reset, broadcast latency at RTL and
netlist level, scan shift with every scan flop in one chain, clock report,
gated trees, hold buffers, flat timing and SRAM gate area), and the top
floorplan check failed on the start of 33.3% alone::

    FAIL start_utilization: 230223 um2 of cells over 690410 um2 of free area, 33.3% (34.0% of 676265 um2 of rows), target 44 to 46%

The study option that came after the release (commit c206e9c) leaves the
release flow as it was: ``make channel_group-views sooke_fgd-finish`` at
commit 25a20c1 rebuilt both levels, and their final DEF, netlist, GDS and
the partition's timing views equal this run's byte for byte.

3 Outcome
=========

Release 1.3. The design is not signed off: the die area goal and the 45%
start stay open, with the floorplan study of runs sooke_fgd_48 to 51
naming the arrangement that would reach them.
