.. ===========================================================================
.. channel_group_6.rst : whole sign-off of the partition passes
.. ===========================================================================

============================================
channel_group run 6: whole sign-off passes
============================================

1 Change
========

Run 5 left one failing check, gate simulation, where every run stopped at
the FIR engine's assertion ``history_read_before_overwrite`` at 6 ns. The
partition is tested where it stands, inside the top's RTL, and from a random
start state the FIR engine's check counters held random values at the first
clock edge, before the reset had acted. The FIR engine's and the SRAM bank's
assertions now hold while the reset is asserted (commit 1afce38). The
partition's layout is that of run 5.

2 Result
========

The whole sign-off run of the partition, on the same layout, passes every
check that applies. The lines below are its summary, in the order printed.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 12 s
    PASS  design       14 of 14 items passed, 14 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 44 s
    PASS  equiv        5 of 5 items passed, 104 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  crossings    2 of 2 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  bench        15 of 15 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 231 s
    PASS  corners      12 of 12 items passed, 231 s
    PASS  slack        42 of 42 items passed, 231 s
    PASS  routing      6 of 6 items passed, 370 s
    PASS  lvs          9 of 9 items passed, 418 s
    PASS  exceptions   3 of 3 items passed, 450 s
    PASS  constrained  19 of 19 items passed, 450 s
    PASS  clocks       10 of 10 items passed, 450 s
    PASS  sdc          20 of 20 items passed, 451 s
    PASS  coverage     4 of 4 items passed, 496 s
    PASS  power        3 of 3 items passed, 553 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 673 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 1029 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The table below compares the two whole runs.

=================== ================== ==================
Check               Run 5              Run 6
=================== ================== ==================
gatesim             0 of 24            24 of 24
All others          pass               pass
Verdict             SIGNOFF FAIL       SIGNOFF PASS
=================== ================== ==================

The figures are unchanged from run 5: setup +0.827 ns and hold +0.111 ns in
the worst mode and corner, 0 router, DRC and antenna faults, LVS clean, 7.30
mW at the typical corner and 0.008% static drop. The partition's own clock
insertion of 2.55 ns (mean arrival at ss_100C_1v60) remains over the 2.2 ns
of the specification's clock budget, which sign-off does not judge; it is
listed among the open items.
