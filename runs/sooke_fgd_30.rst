.. ===========================================================================
.. sooke_fgd_30.rst : start at 33% with the trim step registered
.. ===========================================================================

===========================================================
sooke_fgd run 30: start at 33%, trim step registered
===========================================================

1 Change
========

The trim register block registers the adapter's step and applies it a cycle
later, so the step no longer crosses the bands within the cycle of the trim
select, sum and clamp (run 29). The ECO stage repairs setup with the slew on
the extracted wires, takes up to six diode passes, and skips the nets of
removed clock delay stages that its repair has removed since (the first
attempt at this stage stopped on one). The locked testbench and coverage
passed.

2 Result
========

The trial route was clean and detailed routing ended without violations in
eight passes. On the final wires every mode and corner met timing::

    5_eco      func_ss_100C_1v60  WNS    0.452  TNS       0.00  hold WNS    0.264
    5_eco      func_ff_n40C_1v95  WNS    4.428  TNS       0.00  hold WNS    0.090

The clock report gave an insertion of 5.402 ns and a skew of 0.472 ns at ss,
flat timing of both levels passed at ss and ff, and hold buffers took 3.3%
of the top's cell area. Sign-off's antenna check failed on four scan links::

    FAIL  antenna      0 of 1 items passed, 118 s
          fail nets: 4 nets break an antenna rule: net10929 on met5 at
          u_trim_regs.request_axis[3]$_DFF_PP0_/SCD (ratio 10567.66, at most 5089.48), ...

Each is a link of a scan chain between flops in the two gaps of the north
SRAM row, which run 26 opened to logic. The chains walk their flops in
stripes across the die, so every stripe through the north row's height hops
over the middle SRAM, some 700 um on met5, and six diodes a net did not
bring the ratio under the limit.

3 Outcome
=========

Missed on the antenna check alone. With the north row's gaps closed to logic
again, the trial routes at 33% and 32% left edges short or over capacity, so
the gaps stay open and the scan chains walk each gap apart instead (run 31).
