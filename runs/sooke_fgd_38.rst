.. ===========================================================================
.. sooke_fgd_38.rst : SRAM nets without the router's antenna loads
.. ===========================================================================

============================================================================
sooke_fgd run 38: SRAM nets without the router's antenna loads (release 1.2)
============================================================================

1 Change
========

The ECO stage of run 37, run again on its route stage, takes the router's
antenna loads off the nets into an SRAM and puts diodes at the SRAM pins
instead, and its drive pass also reads capacitance, sending an SRAM output
over its limit through a buffer beside the pin. Everything before the ECO
stage is as in run 37.

2 Result
========

The ECO took six antenna loads off (two address nets of banks 0 and 4, one
write data net of bank 4, and three tie-off nets of bank 4's port 1),
buffered read data bit 8 of bank 3, and resized three drivers. Its own
timing gave setup +0.431 ns at ss and hold +0.084 ns at ff. The sign-off
command gave SIGNOFF OPEN, with the die area goal its only open item::

    SIGNOFF OPEN sooke_fgd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

============================ ============ ============ ============
Sign-off figure              ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============================ ============ ============ ============
Setup, func (ns)             +0.571       +3.782       +4.441
Hold, func (ns)              +0.444       +0.193       +0.094
Setup, shift (ns)            +8.452       n/a          +10.682
Hold, shift (ns)             +0.444       n/a          +0.094
============================ ============ ============ ============

Electrical, clocks, antenna, DRC (0), router (0), LVS, IR drop (0.03%) and
the mutants (30 of 30, control 20 of 20) passed. The own checks on the same
layout:

=============================== ============= ============= =============
Figure                          ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============================== ============= ============= =============
Insertion, clock report (ns)    5.187         2.869         1.908
Skew, clock report (ns)         0.421         0.238         0.173
Flat setup and hold (ns)        +0.046 +0.464 n/a           +4.421 +0.084
Flat skew (ns)                  0.482         n/a           0.212
=============================== ============= ============= =============

The gated-tree check passed on all 96 gates. Its nearest net is the first
wire of the FIR-band gate of the adapter's ring group 3, 417.7 um against a
limit of 431.1 um (97%). Hold buffers take 1,018 cells and 5,268 um2, 1.68%
of the cell area (86 at the clock stage, 834 at the route stage, 97 in the
ECO), against 3.8% in release 1.1 and 1.4% in release 1.0. Of them, 376
feed the FIR engine, 285 stand in the partition band on the short paths
into the partitions, and the rest spread over the other units. Scan shift
passed through every chain of the finished netlists.

``make signoff`` from a clean checkout of commit 8a30955 rebuilt the same
layouts of both levels, byte for byte, in 45 minutes, and gave::

    SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    check_reset_x: RESET X PASS 335 cycles checked
    check_broadcast: BROADCAST PASS latency 2 at 4 partitions, 1096 cycles
    check_scan: SCAN PASS 12 chains
    PASS gated trees: 96 gates, 0 findings
    PASS hold_buffers: 1.681% of standard-cell area, limit 8.0%
    flat_timing: ss_100C_1v60 PASS setup 0.046 ns, hold 0.464 ns, insertion 5.249 ns, skew 0.482 ns
    flat_timing: ff_n40C_1v95 PASS setup 4.421 ns, hold 0.084 ns, insertion 1.948 ns, skew 0.212 ns
    FAIL start_utilization: 230223 um2 of cells over 690410 um2 of free area, 33.3% (34.0% of 676265 um2 of rows), target 44 to 46%

3 Outcome
=========

Released as 1.2. The flat setup slack of +0.046 ns at ss is that of release
1.1, on a path inside the partition's layout, which is unchanged.
