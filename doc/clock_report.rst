.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_55 and channel_group_8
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
sooke_fgd_55 and the partition views of run channel_group_8.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.675 to 2.684 1.510 to 1.514 0.996 to 0.999
Partition clock pins, late  2.957 to 2.966 1.669 to 1.673 1.101 to 1.104
Partition clock pin slew    0.125 to 0.127 0.077 to 0.078 0.057 to 0.057
Partition tree, own         2.068 to 2.194 1.126 to 1.206 0.741 to 0.804
Partition flops             5.025 to 5.160 2.795 to 2.879 1.842 to 1.908
SRAM clock pins             4.938 to 5.070 2.684 to 2.763 1.763 to 1.811
Top registers               4.931 to 5.295 2.702 to 2.871 1.775 to 1.887
Latest sink (insertion)     5.295          2.879          1.908
Skew, both levels           0.364          0.196          0.146
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.682      2.965     0.125 2.068 to 2.193 5.033 to 5.158
u_group1  ss     2.684      2.966     0.127 2.069 to 2.194 5.035 to 5.160
u_group2  ss     2.679      2.961     0.127 2.069 to 2.194 5.030 to 5.154
u_group3  ss     2.675      2.957     0.126 2.068 to 2.193 5.025 to 5.150
u_group0  tt     1.513      1.672     0.077 1.126 to 1.205 2.799 to 2.878
u_group1  tt     1.514      1.673     0.078 1.127 to 1.206 2.800 to 2.879
u_group2  tt     1.512      1.671     0.078 1.127 to 1.206 2.798 to 2.877
u_group3  tt     1.510      1.669     0.077 1.127 to 1.206 2.795 to 2.874
u_group0  ff     0.998      1.104     0.057 0.741 to 0.804 1.845 to 1.907
u_group1  ff     0.999      1.104     0.057 0.741 to 0.804 1.845 to 1.908
u_group2  ff     0.998      1.103     0.057 0.741 to 0.804 1.844 to 1.907
u_group3  ff     0.996      1.101     0.057 0.741 to 0.804 1.842 to 1.905
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 4.955   2.712   1.782
``u_fir.u_bank1.u_sram.u_macro/clk0`` 4.938   2.702   1.774
``u_fir.u_bank2.u_sram.u_macro/clk0`` 5.042   2.744   1.795
``u_fir.u_bank3.u_sram.u_macro/clk0`` 5.070   2.763   1.811
``u_fir.u_bank4.u_sram.u_macro/clk0`` 4.967   2.685   1.763
``u_fir.u_bank5.u_sram.u_macro/clk0`` 4.949   2.684   1.764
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
``core_clk`` 4.865   2.659   1.750
``hclk``     0.683   0.380   0.256
============ ======= ======= =======

The table below gives, for comparison, the mean arrival at the registers
that capture each interface's inputs or launch its outputs, taken midway
between early and late. A partition's DAC registers are counted at the
middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        4.823 (4.714 to 4.956) 2.673 (2.614 to 2.760) 1.760 (1.721 to 1.824)
Packetizer        ``core_clk`` 39        4.888 (4.810 to 4.944) 2.665 (2.614 to 2.699) 1.760 (1.724 to 1.785)
Fabric (AHB-Lite) ``hclk``     84        0.683 (0.679 to 0.689) 0.380 (0.377 to 0.383) 0.256 (0.254 to 0.259)
================= ============ ========= ====================== ====================== ======================
