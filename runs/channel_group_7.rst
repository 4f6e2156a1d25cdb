.. ===========================================================================
.. channel_group_7.rst : narrower partition for the top's end columns
.. ===========================================================================

=================================================
channel_group run 7: partition core 525 um wide
=================================================

1 Change
========

The partition core was narrowed from 540 to 525 um, so that the four
partitions and their channels span the top's SRAM rows with 25 um end columns
and the top's free area goes to its FIR band (run sooke_fgd_9). The start
utilization stays at 50%, so the core grew from 848.64 to 873.12 um tall and
the abstract from 551.08 x 859.52 to 536.36 x 884.00 um. The pad fill that
stands beside each ``conb_1`` and ``and2_0`` was placed past the row's east
end at one cell, which stopped the route stage (DPL-0033), so pad fill now
stays inside the core.

2 Result
========

The partition routes clean, as before. The whole sign-off run passed every
check but ``record``, whose figures still held those of run 6::

    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 7.0363, recorded as 7.2974 (within 0.146)
            fail wire_length_um: 6.988e+05, recorded as 7.1578e+05 (within 1.43e+04)

runs/signoff.csv now holds this layout's figures, and the whole run was
repeated on the same layout. It passes every check that applies::

    PASS  slack        42 of 42 items passed, 333 s
    PASS  lvs          9 of 9 items passed, 430 s
    PASS  routing      6 of 6 items passed, 486 s
    PASS  drc          3 of 3 items passed, 795 s
    PASS  ir           2 of 2 items passed, 1079 s
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  mutants      2 of 2 items passed, 1742 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS channel_group: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

======================================= ============ ============
Figure                                  Run 6        Run 7
======================================= ============ ============
Abstract (um)                           551 x 860    536 x 884
Setup at ss, func, sign-off (ns)        +0.827       +0.592
Hold at ff, sign-off (ns)               +0.111       +0.114
Cell area (um2)                         249,225      244,790
Wire length (um)                        715,777      698,800
Power, workload (mW)                    7.30         7.04
======================================= ============ ============
