.. ===========================================================================
.. sooke_fgd_19.rst : rows over the core and a faster, finer clock
.. ===========================================================================

=====================================================
sooke_fgd run 19: rows over the core, faster clock
=====================================================

1 Changes
=========

After runs 15 to 18, the outline of run 14 was kept (FIR band 232.76 um,
start 30.2% of the free area) and the changes below were made, each against
a fault that a run or the sign-off command showed.

- Rows span the core, cut around the macros, halos and channels, so that the
  sign-off command's placement check can read the layout. The SRAM gaps and
  end columns keep their rows under hard blockages without taps, since a soft
  blockage let 427 repair buffers into the south gaps and detailed routing
  began at 51,112 violations. The rows beside the blockages get a tap every
  tap step, after sign-off found cells 27.6 um from a tap there.
- The clock: a buffer fixed beside the clock pin (the port's cell had driven
  530 um in 0.89 ns), a rule of double width and spacing on met4 and met5 for
  the trunk, the spine and the H-tree, a FIR spine with its own root buffer,
  a buffer at most every 900 um and eight taps, taps delayed only while they
  stay at or below the partitions' flop mean, and an ECO step that takes
  delay stages off taps that came late on extracted wires. The clock gates of
  both levels take the strong gate cell (run channel_group_8).
- Antenna diodes at every partition signal input before routing, after
  sign-off read one such net at 2.1 times its ratio.
- The ECO repairs slew once more on extracted wires ahead of its diodes,
  places crowded tie cells again after every route, and repeats its diode
  pass while the antenna check names pins. The repairs hold the SRAM address
  and mask pins to 0.35 ns through the run-time Liberty, since the reroutes
  after the diodes took them to 0.57 to 0.69 ns against the SDC's 0.5 ns.

2 Failed and dropped variants
=============================

The table below gives the variants that were built on the way and dropped,
with what they showed.

============================================ ===================================================
Variant                                      Outcome
============================================ ===================================================
No buffers kept from global placement        route stage global route 9,112 edges over capacity
                                             against 5,017 with them
Soft blockages over the SRAM channels        427 cells in the south gaps, 51,112 router
                                             violations at the first pass, stopped
Four FIR taps                                FIR taps 1 and 2 came 0.32 ns later routed than
                                             estimated, insertion 5.756 ns, skew 0.633 ns
Eight taps, a spine buffer at every tap      western taps seven stages down the spine,
                                             insertion 5.631 ns before the ECO
Clock layer range met4 to met5 for trunks    not applied by the global router, trunks stayed on
                                             met1 to met4; dropped
Slew round last in the ECO                   two tie cells abutting an antenna load, one SRAM
                                             address net over its ratio in the layout tool's check
Slew margin of 50% on every net              24,862 buffers at the route stage, stopped
============================================ ===================================================

3 Result
========

The partition was rebuilt with strong clock gates (run channel_group_8) and
the top on it. The top's trial route left 3,778 gcell edges over their
adjusted capacity and none short of tracks, detailed routing began at 6,786
violations and ended at none, and the ECO left no crowded cell and no pin
over its antenna ratio::

    eco: 530 nets routed again
    eco: 11 nets routed again for slew
    eco: 8 diodes on 8 nets in pass 1
    eco: 0 pins over their antenna ratio at the end

The clock report (``make check-clock-report``) and flat timing
(``make check-flat-timing``) give the figures below, beside run 14.

===================================== ============== ==============
Figure                                sooke_fgd_14   sooke_fgd_19
===================================== ============== ==============
Partition clock pins, ss (ns)         3.252 - 3.260  3.029 - 3.050
Partition own insertion, ss (ns)      2.17 - 2.32    2.07 - 2.19
Insertion, ss, clock report (ns)      5.925          5.301
Insertion, ss, flat (ns)              5.926          5.351
Skew, ss, clock report (ns)           0.503          0.313
Skew, tt and ff (ns)                  0.256, 0.186   0.184, 0.141
Flat setup at ss (ns)                 +0.258         +0.046
Flat hold at ff (ns)                  +0.094         +0.079
Die (um)                              2231.00 x 2072.64  2231.00 x 2069.92
Start, free area                      30.2%          30.2%
===================================== ============== ==============

The top's own sign-off slacks and verdict are in the README and in
runs/signoff.csv. Flat setup at ss dropped to +0.046 ns, on the
partition's integrator paths, whose launch and capture branches now part
nearer the partition's pin (run channel_group_8).

4 Release run
=============

``make signoff`` on a fresh clone of commit 65e5ae7, with an empty build
folder, rebuilt both levels from synthesis in 49 minutes. Both final DEFs
equal those of the development builds byte for byte. The top's whole
sign-off gave::

    PASS  placement    4 of 4 items passed, 228 s
    PASS  slack        48 of 48 items passed, 232 s
    PASS  antenna      1 of 1 items passed, 279 s
    PASS  clocks       16 of 16 items passed, 427 s
    PASS  ir           2 of 2 items passed, 601 s
    PASS  lvs          11 of 11 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1336 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 4.618e+06 (at most 4.3751e+06) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: goals

and the partition's ``SIGNOFF PASS channel_group: 29 passed``. The own checks
that followed passed (four-state reset, broadcast latency on RTL and both
netlists, scan shift through 2 and 12 chains, clock report at three corners,
hold buffers, flat timing at ss and ff) but for the top floorplan check,
which fails on the start of 30.2% against 45%. ``make handoff`` then wrote all
24 views, and ``make handoff-readback`` passed at ss and ff.

The top's sign-off slacks at ss_100C_1v60 are +0.338 ns of setup and +0.354
ns of hold in ``func``, and at ff_n40C_1v95 +4.399 and +0.081 ns; its
workload power is 78.9 mW (an estimate, with 3 mW per SRAM) and its static
drop at most 0.03%.
