.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_14 and channel_group_7
.. written by scripts/clock_report.tcl and scripts/clock_report_rst.py
.. through make handoff-clock-report; not edited by hand
.. ===========================================================================

========================
Sooke-FGD clock report
========================

1 Arrivals
==========

The table below gives the arrival of ``core_clk`` at each group of sinks
of both levels, on the extracted wires of the top's ``6_final`` stage of run
sooke_fgd_14 and the partition views of run channel_group_7.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.942 to 2.949 1.646 to 1.651 1.076 to 1.079
Partition clock pins, late  3.252 to 3.260 1.819 to 1.825 1.189 to 1.192
Partition clock pin slew    0.138 to 0.141 0.085 to 0.086 0.062 to 0.063
Partition tree, own         2.170 to 2.317 1.184 to 1.266 0.776 to 0.843
Partition flops             5.422 to 5.577 3.003 to 3.090 1.965 to 2.035
SRAM clock pins             5.614 to 5.768 3.082 to 3.181 2.031 to 2.105
Top registers               5.467 to 5.926 3.003 to 3.258 1.981 to 2.152
Latest sink (insertion)     5.926          3.258          2.152
Skew, both levels           0.504          0.256          0.186
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.942      3.252     0.139 2.170 to 2.316 5.422 to 5.568
u_group1  ss     2.945      3.255     0.141 2.171 to 2.317 5.426 to 5.572
u_group2  ss     2.949      3.260     0.141 2.171 to 2.317 5.431 to 5.577
u_group3  ss     2.947      3.257     0.138 2.170 to 2.316 5.427 to 5.573
u_group0  tt     1.646      1.819     0.085 1.184 to 1.265 3.003 to 3.084
u_group1  tt     1.648      1.821     0.086 1.185 to 1.266 3.006 to 3.086
u_group2  tt     1.651      1.825     0.086 1.185 to 1.265 3.009 to 3.090
u_group3  tt     1.650      1.823     0.085 1.184 to 1.265 3.007 to 3.088
u_group0  ff     1.076      1.189     0.062 0.776 to 0.843 1.965 to 2.032
u_group1  ff     1.077      1.191     0.063 0.776 to 0.843 1.967 to 2.033
u_group2  ff     1.079      1.192     0.063 0.776 to 0.843 1.969 to 2.035
u_group3  ff     1.078      1.191     0.062 0.776 to 0.843 1.968 to 2.034
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 5.615   3.100   2.051
``u_fir.u_bank1.u_sram.u_macro/clk0`` 5.755   3.173   2.099
``u_fir.u_bank2.u_sram.u_macro/clk0`` 5.632   3.082   2.031
``u_fir.u_bank3.u_sram.u_macro/clk0`` 5.614   3.099   2.050
``u_fir.u_bank4.u_sram.u_macro/clk0`` 5.768   3.181   2.105
``u_fir.u_bank5.u_sram.u_macro/clk0`` 5.643   3.089   2.036
===================================== ======= ======= =======

3 Port registers
================

The table below gives the mean arrival of each interface's clock at the
registers that capture its inputs or launch its outputs, taken midway
between early and late as the port budgets take it. A partition's DAC
registers are counted at the middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        5.355 (5.230 to 5.615) 2.977 (2.922 to 3.094) 1.970 (1.936 to 2.044)
Packetizer        ``core_clk`` 39        5.259 (5.252 to 5.262) 2.899 (2.898 to 2.900) 1.931 (1.930 to 1.931)
Fabric (AHB-Lite) ``hclk``     84        1.234 (1.228 to 1.243) 0.684 (0.681 to 0.686) 0.460 (0.458 to 0.461)
================= ============ ========= ====================== ====================== ======================
