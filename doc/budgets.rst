.. ===========================================================================
.. budgets.rst : port budgets of the channel group partition
.. ===========================================================================

==================================
Channel group port budgets
==================================

1 Design
========

The partition ``channel_group`` is timed alone against port delays that
stand for the top level around it. Its only clock is ``core_clk``, with a
period of 12.0 ns in ``func`` and 50.0 ns in ``shift``, an uncertainty of
0.36 ns for setup and 0.05 ns for hold, and derates of 5% early and late on
cells and nets. Each port delay counts from the mean clock arrival at the
partition's registers (``at_mean_arrival``), the port timing reference of the
specification (section 3), never from the clock pin. The top balances the
partition's flops with its own leaves, so the same mean arrival holds at both
levels and a budget here is the top's time on the other side of the pin.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
10 fF, as at the top's pins. The clock pin gets the same driver, except in
the sessions that write timing views, where a driver on the clock would be
counted into every arc of the model.

2 Functional mode
=================

2.1 Inputs
----------

The data inputs ``core_rst_n``, ``phase_``, ``bitstream`` and ``cfg_`` leave
registers of the top's partition band, beside the partition's north edge.
``scan_in`` comes straight from the top's pins (section 3) and takes the
same budget in this mode. The table below gives the top's source of each
group.

=================== ===================================================================
Ports               Source at the top
=================== ===================================================================
``core_rst_n``      second stage of the core reset synchronizer, one net to all partitions
``phase_``          the partition's own broadcast register (``u_broadcast``\ *g*)
``bitstream``       the bitstream input registers (``u_afe_input``)
``cfg_`` inputs     the ``cfg_`` master (``u_cfg``), with one ``cfg_valid`` a partition
``scan_in``         the top's ``scan_in`` pins, two a partition
=================== ===================================================================

The late arrival is the sum below, at the slow corner with its derate.

=============================================== ===========
Segment                                         Late (ns)
=============================================== ===========
Band register, clock to output                  0.45
Wire and one buffer to the north-edge pin        0.50
Top's skew share against the partition flops    0.15
Sum                                             1.10
Budget                                          2.40
=============================================== ===========

The budget of 2.4 ns is a fifth of the period. It leaves the top 1.3 ns for
longer wires and leaves the partition 12.0 - 2.4 - 0.36 = 9.24 ns from the
pin to its input registers, which stand behind the pins. The early arrival is
set to 0.1 ns, below the fastest clock-to-output of the band registers at the
fast corner (about 0.2 ns), so the partition pads its own hold paths and the
top needs no hold buffers on these nets.

2.2 North outputs
-----------------

The ``cfg_`` answers go to the trim registers beside the ``cfg_`` master and
the ``rail_`` words to the FIR engine's collector, both across the south SRAM
row from the partition band. Their wires run up to about 900 um and take up
to 2.5 ns with their buffers at the slow corner, and the capturing register
needs some 0.15 ns of setup. The output delay of 6.0 ns covers both with margin and leaves the
partition 12.0 - 6.0 - 0.36 = 5.64 ns from its registers to the pins. The
early output delay is 0.0 ns, since the receiving registers' hold is met by
the top's own wire.

2.3 DAC codes
-------------

``dac_code`` runs to the top's ``afe_dac_code`` pins on the south edge, below
the partition. The top's output budget is 6.0 ns, so a bit must be at the
top's pin 12.0 - 6.0 - 0.36 = 5.64 ns after the mean arrival. The top's part
of that path is its output buffer, which drives the 10 fF pin load, and the
short wire from the partition's south edge to the die edge.

=============================================== ===========
Segment at the top                              Late (ns)
=============================================== ===========
Output buffer at the pin, 10 fF                 0.40
Wire from the partition edge to the die edge    0.10
Derate and rounding                             0.10
Top's share                                     0.60
=============================================== ===========

The partition's output delay is therefore 6.0 + 0.6 = 6.6 ns, which leaves it
12.0 - 6.6 - 0.36 = 5.04 ns from the DAC registers to its pins. The DAC
registers are held within 20 um of the south edge, so their clock to output
and the buffer to the pin take about 1 ns of that. The early output delay is
0.0 ns.

3 Shift mode
============

In ``shift`` the scan pins are joined straight to the top's west-edge pins
``scan_in`` and ``scan_out``, whose budgets are 30% of the 50 ns period
(15.0 ns). The partition's scan pins stand in the west part of its north
edge, so the top's wire runs along the partition band. From the west edge to
the farthest partition, ``u_group3``, it crosses about 2.6 mm and takes up
to 3.0 ns with its buffers, so both scan pins of the partition get 15.0 +
3.0 = 18.0 ns, early 0.0 ns.
The other ports keep their functional budgets, which the longer period
covers.

4 Summary
=========

The table below collects the delays that the partition's two SDC files set.

==================================== ======== ============== ==============
Ports                                Mode     Input (ns)     Output (ns)
==================================== ======== ============== ==============
``core_rst_n``, ``phase_``,          both     0.1 to 2.4
``bitstream``, ``cfg_`` inputs
``scan_in``                          func     0.1 to 2.4
``scan_in``                          shift    0.0 to 18.0
``cfg_`` outputs, ``rail_``          both                    0.0 to 6.0
``scan_out``                         func                    0.0 to 6.0
``scan_out``                         shift                   0.0 to 18.0
``dac_code``                         both                    0.0 to 6.6
==================================== ======== ============== ==============

``scan_en`` and ``test_mode`` are held by case analysis, at 0 in ``func``
and at 1 in ``shift``, and carry no delay.

5 Clock pin
===========

The top drives each partition's ``core_clk`` pin from a leaf of its H-tree,
and the partition's timing views are characterized over the slew that the
leaf gives. The table below gives the arrival window at the four clock pins,
from the earliest early arrival to the latest late one, and their slew, at
each corner. The figures come from the clock report of the top of run
sooke_fgd_38 with the views of run channel_group_8 (the Sooke-FGD clock
report, section 2).

============== ================= ============ =================
Corner         Pin arrival (ns)  Slew (ns)    Own tree (ns)
============== ================= ============ =================
ss_100C_1v60   2.618 to 2.946    0.126-0.130  2.068 to 2.195
tt_025C_1v80   1.476 to 1.662    0.077-0.080  1.126 to 1.206
ff_n40C_1v95   0.980 to 1.104    0.057-0.058  0.741 to 0.804
============== ================= ============ =================

The own tree is the partition's insertion from its pin to its earliest and
latest flop, as its timing view gives it at that slew, without derate. The
four pins lie within 52 ps of each other at ss, so the partitions' flops,
and with them the reference of every budget above, stand within 0.06 ns of
one another.

6 Supply drop
=============

The static drop limit of 3% of the supply on each rail is shared as 2.0% at
the top and 1.0% in each partition, which is 18 mV of the 1.80 V supply.
The partition's met4 straps are joined by the top's met5 straps, and its
share is counted from its met4 supply pins. Sign-off read 0.01% in the
partition (run channel_group_8) and at most 0.03% at the top (run
sooke_fgd_38), with 3 mW for each SRAM.

7 Measured slack
================

Flat timing links both levels from their netlists on extracted wires and
gives the worst slack of the paths through each group of the partition's
ports, over all four instances (``make handoff-port-slack``). The table below
gives the figures on the top of run sooke_fgd_38 and the partition of run
channel_group_8 in ``func``, and in ``shift`` for the scan ports. The
``core_rst_n`` figures are recovery and removal, since that port reaches only
the partition's reset synchronizer.

===================== ======= ========= ========= ========= =========
Port group            Mode    ss setup  ss hold   ff setup  ff hold
===================== ======= ========= ========= ========= =========
``core_rst_n``        func    +2.276    +5.037    +8.346    +1.703
``phase_``            func    +9.153    +0.732    +10.867   +0.183
``bitstream``         func    +9.038    +1.290    +10.779   +0.358
``cfg_`` inputs       func    +6.265    +1.220    +9.858    +0.330
``cfg_`` outputs      func    +2.034    +2.530    +8.512    +0.697
``rail_``             func    +3.119    +1.436    +8.871    +0.407
``dac_code``          func    +2.465    +1.583    +4.644    +0.444
``scan_in``           func    +4.401    +0.889    +6.842    +0.237
``scan_in``           shift   +31.001   +0.889    +33.442   +0.237
``scan_out``          func    +3.830    +1.529    +6.650    +0.431
``scan_out``          shift   +30.430   +1.529    +33.250   +0.431
===================== ======= ========= ========= ========= =========

All figures are in ns, with 5% derates and the clocks' uncertainty. Every
group has positive slack in both directions at both corners. The tightest
is the ``cfg_`` answer, at +2.034 ns at the slow corner, whose wires cross
the south SRAM row.
