.. ===========================================================================
.. channel_group_4.rst : pins for the top's tree, and the first routed run
.. ===========================================================================

==========================================
channel_group run 4: pins and first route
==========================================

1 Result
========

The partition was routed for the first time, on met1 to met4, and streamed
to GDS. The router finished with no violation, the antenna check of the
routed database is clean, and sign-off's timing met in every mode and
corner. Sign-off's DRC found 73 ``npc.2`` markers, and its electrical check
found slew and port-buffer faults, which run 5 mends.

::

    [INFO DRT-0199]   Number of violations = 0.
    PASS  slack        42 of 42 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 73 of 'npc.2 : min. npc spacing ...'
    FAIL  electrical   10 of 13 items passed
            fail slew/func/ss_100C_1v60: 18 pins over; worst u_loop.g_code[0].u_gate.u_cell/SCE 1.677 ns (at most 1.5)
            fail port_buffers: 81 ports meet logic with no buffer or pad between

2 Pins
======

The top's H-tree ends at the centre of each partition's north edge, but the
clock pin had been left to the pin placer, which put it at x = 244 um. The
scan pins stood on the west edge, which for ``u_group0`` faces the core
boundary. The clock pin is now fixed at the centre of the north edge, and the
scan pins are a group of their own in the west part of that edge. The table
below gives the places.

=============================== ======================= =======================
Pins                            Before                  After
=============================== ======================= =======================
``core_clk``                    north, x = 244 um       north, x = 275.8 um
``scan_*``, ``test_mode``       west, 80 to 98%         north, 5 to 25%
Other north pins                north, 30 to 70%        north, 30 to 70%
=============================== ======================= =======================

The tree stage then read a latency of 2.32 to 2.43 ns, against 2.24 to 2.33
ns reported with the old pin, and met setup by 0.675 ns and hold by 0.074 ns.

3 Route stage
=============

A global route of the tree stage was tried with four sets of layer
adjustments. All but the third cleared their overflow (one track stayed
over on met2), and the tightest tile, at (304, 345) um, stayed at 97 to 99%
of what the detailed router can fill. The table below gives the usage after
the route.

=================================== ====== ====== ====== ====== ==============
Adjustment (met1, met2, met3, met4) met1   met2   met3   met4   Tightest tile
=================================== ====== ====== ====== ====== ==============
0.20, 0.20, 0.20, 0.20              21%    36%    41%    27%    97%
0.50, 0.35, 0.20, 0.20              32%    47%    41%    28%    99%
0.35, 0.25, 0.15, 0.15              25%    39%    40%    27%    99%
0.30, 0.20, 0.10, 0.10              23%    36%    36%    24%    97%
=================================== ====== ====== ====== ====== ==============

The last set is kept. It holds back a third of met1, where the detailed
router reaches the cell pins, and gives met3 and met4 more room, since they
carry no pins. The route stage repairs timing on the global routes, inserts
antenna diodes with a 30% margin, fills every gap with the kit's decap cells
(plain fill where none fits) and then routes in detail. Fill goes in ahead of
detailed routing, so that no decap is placed against a finished wire. The
finish stage checks the database and writes it with its netlist, and the GDS
is merged with the kit's cell layouts. Pin shapes are copied from datatype
16 to 20 there.

4 Faults found
==============

Every ``npc.2`` marker lies on an edge of an ``sky130_fd_sc_hd__and2_0``,
against a decap or against another cell (``o21ai_1``). The placement padding
that tie cells already had was not given to that cell.

The slew fault lies on the scan-enable tree. The timer gives a net under case
analysis no slew, so repair left one inverter driving 17 pins over 190 um.
The port-buffer fault is the placement's: ``buffer_ports`` was never run.

The bench, coverage, mutant, power and IR checks failed because the
committed vectors held no ``registers.hex``, which the bench reads. Gate
simulation failed on an assertion of the top's FIR engine. Neither is a
layout fault.
