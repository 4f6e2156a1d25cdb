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
partition's registers (``at_mean_arrival``). The top balances the partition's
flops with its own leaves, so the same mean arrival holds at both levels and a
budget here is the top's time on the other side of the pin.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
10 fF, as at the top's pins. The clock pin gets the same driver, except in
the sessions that write timing views, where a driver on the clock would be
counted into every arc of the model.

2 Functional mode
=================

2.1 Inputs
----------

All data inputs (``core_rst_n``, ``phase_``, ``bitstream``, ``cfg_`` and, in
this mode, ``scan_in``) leave registers of the top's partition band, beside
the partition's north edge. The late arrival is the sum below, at the slow
corner with its derate.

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

The ``cfg_`` answers go to the register bridge and the ``rail_`` words to the
FIR engine's collector, both across the south SRAM row from the partition
band. Their wires run up to about 900 um and take up to 2.5 ns with their
buffers at the slow corner, and the capturing register needs some 0.15 ns of
setup. The output delay of 6.0 ns covers both with margin and leaves the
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
