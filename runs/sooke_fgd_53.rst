.. ===========================================================================
.. sooke_fgd_53.rst : clean-checkout sign-off of the flow after run 52
.. ===========================================================================

==================================================================
sooke_fgd run 53: clean-checkout sign-off of the flow after run 52
==================================================================

1 Change
========

Run sooke_fgd_52 brought the one-band arrangement into the top's flow
beside release 1.3's arrangement, changed the floorplan, placement, clock,
route and ECO stages, the checks and the partition's setup (the study's
hook taken out), and selected release 1.3's arrangement again. This run
asks whether the flow still builds release 1.3. It is one ``make signoff``
on a fresh clone of commit 9e67c67 with an empty build folder, 8 threads,
beside ``make ci`` on a second fresh clone on the other seven cores.

2 Result
========

The run took 58 minutes. Synthesis, the final DEF, the final netlist and
the GDS of both levels are byte for byte those of run sooke_fgd_47
(release 1.3). The verdicts and the own checks are those of release 1.3,
with the top floorplan check's new die area rule failing beside its start.

.. code-block:: text

   SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   flat_timing: ss_100C_1v60 PASS setup 0.046 ns, hold 0.464 ns, insertion 5.249 ns, skew 0.482 ns
   flat_timing: ff_n40C_1v95 PASS setup 4.421 ns, hold 0.084 ns, insertion 1.948 ns, skew 0.212 ns
   FAIL start_utilization: 230223 um2 of cells over 690410 um2 of free area, 33.35% (...)
   FAIL die_area: die 2231.00 x 2042.72 um, 4557308 um2, goal at most 4375100 um2 (+182208 um2)

Every other own check passed: four-state reset, broadcast latency (RTL and
netlists), scan (every flop in exactly one chain, twelve chains), the clock
report (5.187, 2.869 and 1.908 ns of insertion and 0.420, 0.238 and 0.173 ns
of skew at ss, tt and ff), the gated trees (96 gates, no finding), hold
buffers (1.681% and 0.002%) and the SRAM gate area. ``make ci`` passed in
23.5 minutes (6 of 6 steps). The top floorplan check's and the gated-tree
check's faults were run on the same layout in the working tree and each
failed its rule.
