.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_19 and channel_group_8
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
sooke_fgd_19 and the partition views of run channel_group_8.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.741 to 2.759 1.552 to 1.561 1.023 to 1.029
Partition clock pins, late  3.029 to 3.050 1.715 to 1.726 1.130 to 1.138
Partition clock pin slew    0.123 to 0.126 0.075 to 0.077 0.055 to 0.057
Partition tree, own         2.067 to 2.193 1.126 to 1.206 0.741 to 0.804
Partition flops             5.096 to 5.243 2.841 to 2.931 1.871 to 1.941
SRAM clock pins             5.003 to 5.159 2.791 to 2.865 1.859 to 1.899
Top registers               4.987 to 5.301 2.760 to 2.944 1.823 to 1.965
Latest sink (insertion)     5.301          2.944          1.965
Skew, both levels           0.313          0.184          0.141
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.742      3.031     0.125 2.068 to 2.193 5.099 to 5.223
u_group1  ss     2.741      3.029     0.123 2.067 to 2.192 5.096 to 5.221
u_group2  ss     2.759      3.050     0.126 2.069 to 2.193 5.118 to 5.243
u_group3  ss     2.756      3.046     0.123 2.067 to 2.192 5.113 to 5.238
u_group0  tt     1.553      1.716     0.076 1.126 to 1.205 2.843 to 2.922
u_group1  tt     1.552      1.715     0.075 1.126 to 1.205 2.841 to 2.920
u_group2  tt     1.561      1.726     0.077 1.127 to 1.206 2.852 to 2.931
u_group3  tt     1.559      1.723     0.076 1.126 to 1.205 2.849 to 2.928
u_group0  ff     1.024      1.131     0.056 0.741 to 0.804 1.872 to 1.935
u_group1  ff     1.023      1.130     0.055 0.741 to 0.803 1.871 to 1.934
u_group2  ff     1.029      1.138     0.057 0.741 to 0.804 1.879 to 1.941
u_group3  ff     1.028      1.136     0.056 0.741 to 0.804 1.877 to 1.939
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 5.006   2.794   1.861
``u_fir.u_bank1.u_sram.u_macro/clk0`` 5.156   2.864   1.899
``u_fir.u_bank2.u_sram.u_macro/clk0`` 5.084   2.821   1.886
``u_fir.u_bank3.u_sram.u_macro/clk0`` 5.003   2.791   1.859
``u_fir.u_bank4.u_sram.u_macro/clk0`` 5.159   2.865   1.899
``u_fir.u_bank5.u_sram.u_macro/clk0`` 5.078   2.817   1.887
===================================== ======= ======= =======

3 Port timing reference
=======================

Every port budget counts from the mean arrival of its clock at the clock's
registers, which the SDCs and the sign-off timing take as their reference.
The clocks of the analog front end and the packetizer must reach their own
registers at the core clock's reference, and the fabric's at that of
``hclk``. The table below gives the reference at each corner.

============ ======= ======= =======
Clock        ss (ns) tt (ns) ff (ns)
============ ======= ======= =======
``core_clk`` 4.871   2.699   1.796
``hclk``     1.198   0.665   0.448
============ ======= ======= =======

The table below gives, for comparison, the mean arrival at the registers
that capture each interface's inputs or launch its outputs, taken midway
between early and late. A partition's DAC registers are counted at the
middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        4.895 (4.817 to 5.036) 2.741 (2.713 to 2.809) 1.822 (1.796 to 1.856)
Packetizer        ``core_clk`` 39        4.861 (4.859 to 4.868) 2.694 (2.689 to 2.715) 1.810 (1.806 to 1.830)
Fabric (AHB-Lite) ``hclk``     84        1.199 (1.194 to 1.204) 0.665 (0.661 to 0.668) 0.448 (0.444 to 0.450)
================= ============ ========= ====================== ====================== ======================
