.. ===========================================================================
.. sooke_fgd_14.rst : top sign-off open on one tool fault
.. ===========================================================================

==================================================
sooke_fgd run 14: diodes at the antenna misses
==================================================

1 Change
========

The ECO stage of run 13 now puts a diode beside every pin of its antenna
report and beside every antenna load that the router inserted, 12 diodes on
12 nets, routes those nets again, and places again each padded cell that
another cell abuts. The layout tool's antenna check then finds no net over
its ratio, and no padded cell abuts another cell. Routing, placement and the
clock tree are those of run 13.

2 Result
========

The whole sign-off run of the top passes every check but the placement
check, whose tool stops on this layout (run sooke_fgd_13)::

    PASS  antenna      1 of 1 items passed, 152 s
    PASS  slack        48 of 48 items passed, 500 s
    PASS  clocks       16 of 16 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  lvs          11 of 11 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: placement; not applicable: frozen, rebuilt, faults

The table below gives the worst slacks of the sign-off run by level, mode
and corner, with 5% derates and the limits' uncertainty. The total negative
slack is zero everywhere. The partition's figures are those of its own run
(channel_group_7).

=============== ===== ============== ========= ======== ========= ==========
Level           Mode  Corner         Setup     Hold     Recovery  Removal
=============== ===== ============== ========= ======== ========= ==========
sooke_fgd       func  ss_100C_1v60   +0.728    +0.484   +4.996    +0.285
sooke_fgd       func  ff_n40C_1v95   +4.463    +0.077   +9.359    +0.107
sooke_fgd       shift ss_100C_1v60   +9.357    +0.484   +10.455   +0.285
sooke_fgd       shift ff_n40C_1v95   +19.400   +0.077   +11.430   +0.145
channel_group   func  ss_100C_1v60   +0.592    +0.259   +4.421    +0.200
channel_group   func  ff_n40C_1v95   +8.180    +0.114   +8.825    +0.157
channel_group   shift ss_100C_1v60   +30.097   +0.259   +46.210   +0.200
channel_group   shift ff_n40C_1v95   +31.155   +0.114   +46.825   +0.157
=============== ===== ============== ========= ======== ========= ==========

The top is timed there by the partition's Liberty views. The project's own
checks on this layout time both levels flat and read the clock::

    flat_timing: ss_100C_1v60 PASS setup 0.258 ns, hold 0.298 ns, insertion 5.926 ns, skew 0.458 ns
    flat_timing: ff_n40C_1v95 PASS setup 4.370 ns, hold 0.094 ns, insertion 2.152 ns, skew 0.171 ns
    PASS insertion: 5.926 ns at ss_100C_1v60, limit 6.00 ns
    PASS skew: 0.504 ns at ss_100C_1v60, limit 0.70 ns
    PASS hold_buffers: 1.898% of standard-cell area, limit 8.0%

The clock report of this layout at ss_100C_1v60, per partition and per SRAM,
is given below.

::

    Sink                                  Pin (ns) Slew (ns)        Own (ns)        Flops (ns)
    u_group0                                 3.252     0.139  2.170 to 2.316   5.422 to  5.568
    u_group1                                 3.255     0.141  2.171 to 2.317   5.426 to  5.572
    u_group2                                 3.260     0.141  2.171 to 2.317   5.431 to  5.577
    u_group3                                 3.257     0.138  2.170 to 2.316   5.427 to  5.573
    u_fir.u_bank0.u_sram.u_macro/clk0        5.615                                       5.615
    u_fir.u_bank1.u_sram.u_macro/clk0        5.755                                       5.755
    u_fir.u_bank2.u_sram.u_macro/clk0        5.632                                       5.632
    u_fir.u_bank3.u_sram.u_macro/clk0        5.614                                       5.614
    u_fir.u_bank4.u_sram.u_macro/clk0        5.768                                       5.768
    u_fir.u_bank5.u_sram.u_macro/clk0        5.643                                       5.643
    5500 top registers, earliest             5.467                                       5.467
    5500 top registers, latest               5.926                                       5.926

The static drop is 0.03% on VDD and 0.02% on VSS at the top, against its
share of 2.0%, and 0.01% in the partition against 1.0%. The workload power
is 78.2 mW, with 7.04 mW for each partition and 3 mW for each SRAM, both of
which rest on the partition's own run and the SRAMs' stated figure.

3 Clean checkout
================

``make signoff THREADS=8`` was run on a fresh clone of commit a400ee7 with an
empty build folder. It rebuilt both levels from their sources in 49 minutes
52 seconds, gave SIGNOFF PASS for channel_group (28 passed) and SIGNOFF OPEN
for sooke_fgd (30 passed, open: placement), and wrote a final DEF of the top
byte for byte equal to this run's. Its own checks passed until the top
floorplan check, which fails on the start utilization and stopped make
before flat timing; flat timing, run on that checkout afterwards, gave the
figures above. The floorplan check now runs last (commit 89e09fd).

4 Not done
==========

The placement check stays open as a fault of the command. The 45% start,
the 4.4 ns insertion budget and the partition's 2.2 ns share of it are
missed and listed in signoff/pending. Eight surviving mutants still lack
better tests (Sooke-FGD verification plan, section 4).
