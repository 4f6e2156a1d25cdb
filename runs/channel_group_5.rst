.. ===========================================================================
.. channel_group_5.rst : routed partition against the whole sign-off
.. ===========================================================================

=========================================
channel_group run 5: routed sign-off
=========================================

1 Result
========

With the three faults of run 4 mended, the whole sign-off run passes every
check but gate simulation, whose fault lies in the top's RTL. Its last lines
were:

::

    PASS  drc          3 of 3 items passed, 720 s
    PASS  lvs          9 of 9 items passed, 517 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  slack        42 of 42 items passed, 251 s
    PASS  ir           2 of 2 items passed, 645 s
    FAIL  gatesim      0 of 24 items passed, 644 s
    SIGNOFF FAIL channel_group (not signed off): 26 passed; failed: gatesim

The table below gives sign-off's figures. Setup and hold are the worst
slacks of each corner over both modes, with all slack in ``shift`` larger.

============================== ============= ============= =============
Figure                         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
============================== ============= ============= =============
Setup slack, ``func`` (ns)     +0.827        +4.162        +4.493
Hold slack (ns)                +0.213        +0.149        +0.111
Mean clock arrival (ns)        2.548         1.408         0.941
============================== ============= ============= =============

There is no negative slack in either mode. The clock skew is 0.145 ns, the
clock slew at the typical corner 109 ps, and the port skew 0.087 ns. The
router, DRC and antenna checks report no violation, and LVS matches. The
layout carries 19,294 placed cells (249,225 um2 without fill, decap and
taps, and 56.1% of the core with taps) and 715,777 um of signal wire on met1 to met4.

2 Cause and fix
===============

The ``sky130_fd_sc_hd__and2_0`` cells now get the same padding of one site
on each side as the tie cells, in placement, in the tree stage and in the
route stage. Before fill the padding sites are taken by ``fill_1`` cells,
which have no npc shape, and the decaps then fill the other gaps.

The ports get their buffers from ``buffer_ports`` right after the chains are
stitched (41 input and 107 output buffers). The placed netlist was proved
equal to the RTL again (``Verdict: EQUIVALENT (exit 0)``), and the floorplan
check passed 11 of 11.

The timer gives a net under case analysis no slew, so ``repair_design
-case_ports`` left the scan-enable tree as it was. After buffering the ports
the tree was worse, with one ``clkbuf_1`` driving 200 fF over 470 um (3.45
ns at sign-off). The route stage now lifts the case analysis on
``scan_en`` and ``test_mode`` in ``func`` for its design repair, keeps 20%
of each slew and load limit in hand, and reads the constraints again.

The table below gives the checks in run 4, in a trial with the padding and
port buffers alone, and in run 5.

============================= ============ ============ ===========
Check                         Run 4        Run 5 trial  Run 5
============================= ============ ============ ===========
``npc.2`` markers             73           not run      0
Pins over their slew limit    18           12           0
Ports with no buffer          81           0            0
Setup slack at ss (ns)        +0.648       n/a          +0.827
============================= ============ ============ ===========

3 Clock insertion
=================

The mean clock arrival at the registers is 2.55 ns at the slow corner, over
the 2.2 ns that the clock budget of the specification (section 13) gives the
partition tree. The tree stage read 2.37 to 2.50 ns without derates. The
views written from the routed database give a clock tree path of 2.09 to
2.25 ns at ss_100C_1v60, 1.14 to 1.23 ns at tt_025C_1v80 and 0.76 to 0.82 ns
at ff_n40C_1v95, for the smallest input slew. With the trunk's 2.2 ns the
slow-corner insertion is about 4.7 ns, above the 4.4 ns that the DAC output
budget allows, so either the trunk or the partition tree must give up about
0.3 ns. This is not closed.

4 Open items
============

Gate simulation fails in all 24 runs, on the synthesized and on the final
netlist, on an assertion of the top's FIR engine:

::

    fail synth/run=workload: fails from seed1, seed3: %Error: fir_engine.sv:338:
    Assertion failed in sooke_fgd_tb.dut.u_fir.history_read_before_overwrite

The fault needs work in the top-level RTL. It is not on a pending list,
because ``tb/pending`` already exists and the sign-off command refuses a
second list (``there are two lists of open items, tb/pending and
signoff/pending; keep one``).

The workload draws 7.30 mW at tt_025C_1v80 (2.47 mW of it in the clock
tree), and the static drop is 0.145 mV (0.008%) on each rail, fed over the
30 met4 pin shapes of each net, against the partition's 1.0%. The mutants
check caught 28 of 30 (93%) and 16 of 20 in control logic. Metal density
was not checked.
