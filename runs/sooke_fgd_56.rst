.. ===========================================================================
.. sooke_fgd_56.rst : functional ECO on release 1.4's top (release 1.4.1)
.. ===========================================================================

=====================================================================
sooke_fgd run 56: functional ECO on release 1.4's top (release 1.4.1)
=====================================================================

1 Faults
========

A functional review of release 1.4's RTL against the specification and the
model found two faults of the top's adapter at its register limits, and a
search of every RTL file for the same two forms found a third. Sign-off's
mutant check on the patched RTL then found a fourth, in the FIR lane. The
table below gives each with its cause (design review, R8-1, R8-2, R8-4 and
R8-5).

========================= ============================================= =======================================================
Fault                     Release 1.4                                   Cause
========================= ============================================= =======================================================
Trim ceiling              trim 0xFFFF, step 4, reset limits: 0x0003;    ``trim_registers`` tested only bits 15:0 of the
                          0xFFF0 + 0xFFF with ``TRIM_MAX`` 0xFFFF:      18-bit step sum against ``TRIM_MAX``, so the carry
                          0x0FEF                                        into bit 16 was dropped
Adapter floor             ``ADAPT_FLOOR`` 0xFFFF_FFFF:                  ``gain_adapter`` formed *C* + ``ADAPT_FLOOR`` in 33
                          ``FREEZE_STATUS`` 0x555, odd trims stepped    signed bits, which wraps negative for a positive *C*
                          to 0x4400
Correlation range         256 terms of +2^31: ``CORRELATION``           the window sum of 40 bits reached 2^39, one past its
                          0x8000_0000, trim stepped down                range, and wrapped to -2^39
FIR lane in reset         frame 0 of the testbench's resets run wrong   the lane's gate stayed closed during reset, so with a
                          on 2 of 100 random starts                     reset held from time zero a two-state simulator left
                                                                        the slot counters at their start values
========================= ============================================= =======================================================

The first three are reached with legal register values. The correlation
case needs ``TONE_PERIOD`` written again in every frame, so that the tone
is -1 throughout a window of 4 x 64 frames, and a field that holds every
result at -2^31. The fourth shows only in simulation, since the lane's slot
counters have an asynchronous reset that acts without a clock edge in
silicon. It was found when sign-off's mutant check, which reads the RTL
through its own front end and so draws other random start values, failed
its run with no mutant on (run ``resets`` from seed 11, frame 0 word 1
0x8000_0000 where 0x0003_8275 is due). A probe of the lane, in a build of
the testbench under a wrapper that prints the lane's state, showed write
slot 20 and read slot 26 as the first pass began on a failing start, so
every rail's sum went to the wrong slot. Release 1.4's RTL failed 2 of 100
random starts of that run in that build (and 2 of 80 in the testbench's
own build), and the patched RTL none of 100.

2 Fixes
=======

The fixes are a patch to a copy of the RTL (``eco/adapter_limits.patch``),
each in the form that the ECO builds: the ceiling test also takes bit 16 of
the sum, the negative side of the floor test also passes for every *C* of 0
or more, a sum of two terms of 0 or more that reaches the sign bit
saturates to 2^39 - 1, and the lane's gate opens during reset as every
other gate in front of registers with a reset does. The specification and
the model now sum the correlation exactly, which the saturated 40-bit sum
gives once it is saturated to 32 bits. Release 1.4's RTL, flow and partition
are unchanged and rebuild byte for byte.

The ECO adds 49 cells to release 1.4's final top (stage ``7_eco``). Its
change list names each cell, the nets that it joins in the final netlist
and the loads that it takes over. The nets were found by evaluating the
final netlist's logic on random register values and matching the signals
of the RTL (the trim sum's bit 16, the inverted sign of the addend and of
the old sum beside bit 39), and the list is held against the patched RTL's
synthesized netlist at every register, gate enable, macro input and port.
The table below gives the cells.

============================ ===== ==============================================================
Change                       Cells Cells
============================ ===== ==============================================================
Trim ceiling                 1     ``and2b_2`` on the net that three cells read as "sum at or
                                   below ``TRIM_MAX``"
Adapter floor                1     ``or2_1`` on the negative-side register's D
FIR lane gate                1     ``or2b_1`` on the lane gate's GATE with the lane's reset
Correlation sum              46    39 ``a21o_1`` and one ``and2b_1`` at ring slot 11's D pins,
                                   ``and2_4`` for the two signs, and a ``buf_4``, two ``buf_12``
                                   and two ``buf_8`` that carry the overflow's two terms across
                                   the south SRAM row
============================ ===== ==============================================================

Each cell stands on fill or decap cells removed for it, at the mean of the
loads that it takes over or of its inputs' drivers, and the rest of their
span gets plain fill. The changed nets are routed again in an incremental
route. Ring slot 11 lies across the south SRAM row (bits 0 to 29 north of
it, 30 to 39 south), so the two signals of the overflow each cross the row
from a strong buffer to a buffer among the north bits.

3 Layouts
=========

The ECO was judged after each change by sign-off's logic, timing and
layout groups on the ECO's stage. The table below gives the layouts in
order.

====== ============================================================ ====================================================
Layout Change                                                       Result
====== ============================================================ ====================================================
A      trim and floor cells at the mean of their pins               setup +0.897 ns; the floor cell's input at 0.545 ns,
                                                                    driven by an ``a21oi_1`` over a longer wire
B      correlation overflow as one ``and3_4`` on 40 cells, placed   netlist readers stopped on a net named as its cell
       at the mean of their pins
C      names apart, the north cells' pins in the mean               ``and3_4`` placed 206 um from its pins in the SRAM
                                                                    row's halo; slew 8.35 ns, setup -8.661 ns
D      cells beside their loads, a strong buffer across the row     setup -0.221 ns; the addend's sign computed from a
                                                                    register 400 um away, 0.731 ns at its input
E      the two signs from existing nets beside bit 39               setup +0.448 ns; raw bit 39's ``xor2_1`` at 0.771
       (``net3019``, ``_07667_``)                                   ns with three loads
F      one ``buf_4`` on raw bit 39, repeaters across the row        setup +0.239 ns; the floor cell's sign input at
                                                                    0.511 ns from a ``sdfxtp_1``
G      floor cell from the inverted sign's ``inv_4``                every check of the groups passes; one load cell
                                                                    added by the router's antenna cure on an SRAM data
                                                                    net that it rerouted (49 cells against 48)
H      antennas cured by metal bridges alone                        no cell beyond the list
I      FIR lane gate (R8-5)                                         released layout
====== ============================================================ ====================================================

The router reroutes neighbours of the changed nets to make room, so 268
nets have new wires by sign-off's count where the list names 97, mostly
short nets beside the new cells and the two row crossings (the ECO's own
comparison of each net's wire length and extent finds 231). The router's
lines of layouts G and I stand in tools/logs/functional_eco_run56.txt. No cell was moved, resized or removed
(sign-off's ``frozen`` check: 0 changes to ports, pins, pin order,
outline, clock tree and placement).

4 Release run
=============

One ``make signoff`` on a fresh clone of commit 3677722 rebuilt release
1.4's layouts, byte for byte those built on the same machine from commit
d837f74 before any change of this release, then the ECO, in 40 minutes. Its ECO layout equals the one
above, sign-off gave the partition SIGNOFF PASS, release 1.4's top and the
ECO's configuration SIGNOFF OPEN on the die area goal alone (31 passed for
the ECO), and every own check passed but the top floorplan check, on the
start utilization and the die area. The report's lines of its goals
are given below.

.. code-block:: text

   goals | cells_added | 49 (at most 49)
   goals | power_mw | 62.589 (at most 65.03)
   goals | die_area_um2 | 4.5573e+06 (at most 4.3751e+06)
   equiv | registers | 5888 of 5888 registers' next states proved equal to the synthesised netlist
   frozen | placement | 0 changes

The table below compares it with release 1.4 (run sooke_fgd_55).

============================================== ======================== ========================
Figure                                         Release 1.4, run 55      Release 1.4.1, run 56
============================================== ======================== ========================
Setup, ss_100C_1v60, ``func``                  +1.665 ns                +0.249 ns
Worst path at ss                               ``request_axis`` to a    ``starting`` to ring
                                               trim                     slot 11, bit 22
Hold, ff_n40C_1v95                             +0.093 ns                +0.093 ns
Setup, ff_n40C_1v95, ``func``                  +4.568 ns                +4.568 ns
Flat setup and hold at ss                      +0.046 / +0.442 ns       +0.046 / +0.442 ns
Flat setup and hold at ff                      +4.595 / +0.098 ns       +4.612 / +0.098 ns
Insertion and skew at ss (clock report)        5.295 / 0.364 ns         5.297 / 0.362 ns
Clock slew, worst at ss and tt                 0.452 / 0.289 ns         0.452 / 0.289 ns
Gated trees                                    119 gates, no finding    119 gates, no finding
Hold buffers                                   1.00%                    1.00%
Cell area, top                                 327,822 um2              328,231 um2
Workload power                                 62.586 mW                62.589 mW
Mutants, all and control                       30 / 30, 20 / 20         30 / 30, 20 / 20
Coverage, lines and branches                   100%, 100%               100%, 99.8%
============================================== ======================== ========================

The setup margin fell because ring slot 11's bits now wait for the
overflow, which follows the 40-bit adder's last bit and crosses the south
SRAM row. The one branch that sign-off's coverage does not reach is the
saturation of that sum, since only the project's correlation case, too long
for the sign-off bench, reaches 2^39.

The adapter limit test fails on release 1.4's RTL and final netlist with
the lines below (34, 2, 2 and 3 mismatches in the four cases), and passes
on the patched RTL and the ECO's netlist.

.. code-block:: text

   BENCH FAIL limit_trim_ceiling: frame 10 cycle 3651: TRIM[1] (0x084) 0x00000fef, expected 0x0000ffff
   BENCH FAIL limit_trim_wrap: frame 10 cycle 3813: TRIM[10] (0x0a8) 0x00000003, expected 0x00005000
   BENCH FAIL limit_floor: frame 10 cycle 3653: FREEZE_STATUS (0x044) 0x00000555, expected 0x00000fff
   BENCH FAIL limit_correlation: frame 264 cycle 3991: CORRELATION[4] (0x190) 0x80000000, expected 0x7fffffff

5 Unchecked
===========

Release 1.4's faults were reached through the top's registers only, and
the change list's random comparison is no proof; sign-off's equivalence and
RTL checks are. The correlation case reaches the overflow at exactly 2^39,
which is the only sum that can leave the range. The review's third fault
(R8-3, a railed loop at a trim of 1.0 or less) stays open. No LVS was run on
the hand-off LVS netlists and no simulation on the hand-off simulation
netlist beyond the project's own checks.
