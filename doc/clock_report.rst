.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_31 and channel_group_8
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
sooke_fgd_31 and the partition views of run channel_group_8.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.657 to 2.735 1.503 to 1.543 0.996 to 1.021
Partition clock pins, late  2.937 to 3.023 1.661 to 1.705 1.101 to 1.129
Partition clock pin slew    0.126 to 0.131 0.077 to 0.080 0.057 to 0.059
Partition tree, own         2.068 to 2.196 1.127 to 1.207 0.741 to 0.804
Partition flops             5.006 to 5.219 2.788 to 2.912 1.842 to 1.933
SRAM clock pins             4.901 to 5.141 2.716 to 2.837 1.816 to 1.869
Top registers               4.897 to 5.903 2.705 to 3.210 1.783 to 2.093
Latest sink (insertion)     5.903          3.210          2.093
Skew, both levels           1.007          0.505          0.309
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.725      3.012     0.127 2.069 to 2.194 5.081 to 5.206
u_group1  ss     2.735      3.023     0.131 2.071 to 2.196 5.094 to 5.219
u_group2  ss     2.657      2.937     0.126 2.069 to 2.193 5.006 to 5.131
u_group3  ss     2.660      2.940     0.126 2.068 to 2.193 5.008 to 5.133
u_group0  tt     1.536      1.698     0.078 1.127 to 1.206 2.825 to 2.904
u_group1  tt     1.543      1.705     0.080 1.128 to 1.207 2.833 to 2.912
u_group2  tt     1.503      1.661     0.077 1.127 to 1.206 2.788 to 2.867
u_group3  tt     1.505      1.663     0.077 1.127 to 1.206 2.790 to 2.869
u_group0  ff     1.017      1.124     0.057 0.741 to 0.804 1.865 to 1.928
u_group1  ff     1.021      1.129     0.059 0.742 to 0.804 1.870 to 1.933
u_group2  ff     0.996      1.101     0.057 0.741 to 0.804 1.842 to 1.905
u_group3  ff     0.997      1.102     0.057 0.741 to 0.804 1.843 to 1.906
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 5.057   2.804   1.852
``u_fir.u_bank1.u_sram.u_macro/clk0`` 5.064   2.808   1.854
``u_fir.u_bank2.u_sram.u_macro/clk0`` 5.072   2.809   1.856
``u_fir.u_bank3.u_sram.u_macro/clk0`` 5.141   2.837   1.869
``u_fir.u_bank4.u_sram.u_macro/clk0`` 4.901   2.716   1.818
``u_fir.u_bank5.u_sram.u_macro/clk0`` 4.907   2.716   1.816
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
``core_clk`` 4.911   2.713   1.796
``hclk``     0.659   0.374   0.257
============ ======= ======= =======

The table below gives, for comparison, the mean arrival at the registers
that capture each interface's inputs or launch its outputs, taken midway
between early and late. A partition's DAC registers are counted at the
middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        4.821 (4.746 to 5.012) 2.701 (2.653 to 2.791) 1.800 (1.767 to 1.848)
Packetizer        ``core_clk`` 39        4.901 (4.892 to 4.938) 2.711 (2.700 to 2.748) 1.820 (1.810 to 1.851)
Fabric (AHB-Lite) ``hclk``     84        0.659 (0.657 to 0.661) 0.374 (0.373 to 0.376) 0.257 (0.256 to 0.259)
================= ============ ========= ====================== ====================== ======================
