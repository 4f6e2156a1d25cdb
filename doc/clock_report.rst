.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_56 and channel_group_8
.. written by scripts/clock_report.tcl and scripts/clock_report_rst.py
.. through make handoff-clock-report; not edited by hand
.. ===========================================================================

========================
Sooke-FGD clock report
========================

1 Arrivals
==========

The table below gives the arrival of ``core_clk`` at each group of sinks
of both levels, on the extracted wires of the top's ``7_eco`` stage of run
sooke_fgd_56 and the partition views of run channel_group_8.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.679 to 2.688 1.512 to 1.517 0.998 to 1.000
Partition clock pins, late  2.961 to 2.971 1.672 to 1.677 1.103 to 1.106
Partition clock pin slew    0.125 to 0.127 0.077 to 0.078 0.057 to 0.057
Partition tree, own         2.068 to 2.194 1.126 to 1.206 0.741 to 0.804
Partition flops             5.030 to 5.164 2.798 to 2.882 1.844 to 1.910
SRAM clock pins             4.939 to 5.073 2.684 to 2.765 1.763 to 1.811
Top registers               4.935 to 5.297 2.703 to 2.872 1.776 to 1.887
Latest sink (insertion)     5.297          2.882          1.910
Skew, both levels           0.362          0.198          0.147
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.686      2.969     0.125 2.068 to 2.193 5.037 to 5.162
u_group1  ss     2.688      2.971     0.127 2.069 to 2.194 5.040 to 5.164
u_group2  ss     2.683      2.965     0.127 2.069 to 2.194 5.034 to 5.159
u_group3  ss     2.679      2.961     0.126 2.068 to 2.193 5.030 to 5.154
u_group0  tt     1.516      1.676     0.077 1.126 to 1.205 2.802 to 2.881
u_group1  tt     1.517      1.677     0.078 1.127 to 1.206 2.803 to 2.882
u_group2  tt     1.515      1.674     0.078 1.127 to 1.206 2.801 to 2.880
u_group3  tt     1.512      1.672     0.077 1.127 to 1.206 2.798 to 2.877
u_group0  ff     1.000      1.105     0.057 0.741 to 0.804 1.846 to 1.909
u_group1  ff     1.000      1.106     0.057 0.741 to 0.804 1.847 to 1.910
u_group2  ff     0.999      1.104     0.057 0.741 to 0.804 1.846 to 1.908
u_group3  ff     0.998      1.103     0.057 0.741 to 0.804 1.844 to 1.907
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 4.957   2.713   1.783
``u_fir.u_bank1.u_sram.u_macro/clk0`` 4.939   2.703   1.774
``u_fir.u_bank2.u_sram.u_macro/clk0`` 5.044   2.745   1.796
``u_fir.u_bank3.u_sram.u_macro/clk0`` 5.073   2.765   1.811
``u_fir.u_bank4.u_sram.u_macro/clk0`` 4.968   2.686   1.763
``u_fir.u_bank5.u_sram.u_macro/clk0`` 4.950   2.684   1.764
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
``core_clk`` 4.867   2.660   1.750
``hclk``     0.683   0.380   0.256
============ ======= ======= =======

The table below gives, for comparison, the mean arrival at the registers
that capture each interface's inputs or launch its outputs, taken midway
between early and late. A partition's DAC registers are counted at the
middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        4.827 (4.718 to 4.961) 2.676 (2.617 to 2.763) 1.762 (1.722 to 1.826)
Packetizer        ``core_clk`` 39        4.889 (4.811 to 4.944) 2.665 (2.615 to 2.700) 1.761 (1.725 to 1.785)
Fabric (AHB-Lite) ``hclk``     84        0.683 (0.679 to 0.689) 0.380 (0.377 to 0.383) 0.256 (0.254 to 0.259)
================= ============ ========= ====================== ====================== ======================
