.. ===========================================================================
.. sooke_fgd_13.rst : top routed, repaired and signed off but for two
.. ===========================================================================

==================================================
sooke_fgd run 13: top through ECO and sign-off
==================================================

1 Changes
=========

The trim step tests both limits side by side (commit 0a034b2), and a
scripted ECO stage repairs the routed database. The floorplan, clock and
routing scripts are those of run 12.

2 Result
========

The placement stage's trial route had 1,232 gcell edges over their adjusted
capacity by 1,441 tracks, against 3,744 in run 12, and detailed routing
closed from 5,999 violations in its first pass. The stages' own timing, with
extracted wires from the route stage on, is given below.

=========== ============= ========= ============= =========
Stage       Setup ss (ns) TNS (ns)  Hold ff (ns)  Hold ss
=========== ============= ========= ============= =========
4_cts       +0.975        0.00      +0.055        +0.297
5_route     +0.491        0.00      +0.077        +0.296
5_eco       +0.466        0.00      +0.093        +0.298
=========== ============= ========= ============= =========

The first whole sign-off run of the top failed on the configuration and two
layout faults::

    OPEN  structure    fail unread_input: htrans[0]
    OPEN  crossings    fail unlisted/func: 4891 crossings with no [[crossing]] entry
    OPEN  electrical   fail slew/func/ss_100C_1v60: 6 pins over; worst u_fir.u_bank2.u_sram.u_macro/addr1[1] 0.1564 ns (at most 0.04)
    OPEN  rtl          fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
    OPEN  antenna      fail nets: 5 nets break an antenna rule: net10463 on met4 at antload36/A (ratio 2800.10, at most 2773.88) ...
    OPEN  drc          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1741.64, 1440.11)
    OPEN  placement    error legal: check_placement gave no verdict
    SIGNOFF FAIL sooke_fgd (not signed off): 10 passed; ...

The configuration now lists the crossings (two synchronizers, the core reset,
and both handshake payloads as qualified data), allows the unread
``htrans[0]`` with its reason, holds port 1's tied address pins to the SDC's
slew limit like port 0's, and gives ``hresetn`` as an asynchronous reset.
The npc.2 space lay between an ``and2_0`` and an antenna load that the
router had put in place of its fill; the ECO now places such cells again.
After these, the second whole run gave::

    PASS  slack        48 of 48 items passed, 412 s
    PASS  clocks       16 of 16 items passed, 462 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  lvs          11 of 11 items passed, 825 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  antenna      fail nets: 2 nets break an antenna rule: net10515 on met4 at antload59/A (ratio 3325.68, at most 2773.88), net8708 on met5 at _12652_/A2 (ratio 6668.56, at most 4199.48)
    OPEN  placement    error legal: check_placement gave no verdict
    SIGNOFF FAIL sooke_fgd (not signed off): 28 passed; failed: antenna; open: placement

The placement check runs OpenROAD's ``check_placement``, which stops with
``vector::_M_range_check: __n (which is 340) >= this->size() (which is
110)`` on this layout, also with its blockages removed. The top's rows stand
only in its two bands and its port strip, 107 rows in all, and the index of
340 is that of a row in the partition band counted from the core's bottom.
The layout tool's own legality check passes in the finish stage. The item is
listed as a fault of the command.

3 Fix
=====

The ECO puts a diode beside every pin of its antenna report and every load
that the router inserted, and routes their nets again (run sooke_fgd_14).
