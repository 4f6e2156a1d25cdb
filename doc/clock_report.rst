.. ===========================================================================
.. clock_report.rst : generated clock report, runs sooke_fgd_47 and channel_group_8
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
sooke_fgd_47 and the partition views of run channel_group_8.
Arrivals are late rises with the 5% derate. A partition's flops follow its
clock pin by the insertion of its timing view, from the earliest flop's arc
to the latest's, at the slew on the pin. The view's arcs carry no derate.

=========================== ============== ============== ==============
Sinks                       ss (ns)        tt (ns)        ff (ns)
=========================== ============== ============== ==============
Partition clock pins, early 2.618 to 2.665 1.476 to 1.504 0.980 to 0.999
Partition clock pins, late  2.894 to 2.946 1.631 to 1.662 1.083 to 1.104
Partition clock pin slew    0.126 to 0.130 0.077 to 0.080 0.057 to 0.058
Partition tree, own         2.068 to 2.195 1.126 to 1.206 0.741 to 0.804
Partition flops             4.962 to 5.141 2.758 to 2.869 1.824 to 1.908
SRAM clock pins             4.902 to 4.981 2.714 to 2.785 1.816 to 1.850
Top registers               4.767 to 5.187 2.631 to 2.865 1.735 to 1.893
Latest sink (insertion)     5.187          2.869          1.908
Skew, both levels           0.420          0.238          0.173
=========================== ============== ============== ==============

The limits are 6.0 ns of insertion and 0.7 ns of skew at every corner.

2 Partitions and SRAMs
======================

The table below gives each partition's clock pin and flops at each corner.

========= ====== ========== ========= ===== ============== ==============
Partition Corner Pin, early Pin, late Slew  Own            Flops
========= ====== ========== ========= ===== ============== ==============
u_group0  ss     2.663      2.943     0.126 2.069 to 2.193 5.012 to 5.136
u_group1  ss     2.665      2.946     0.130 2.070 to 2.195 5.016 to 5.141
u_group2  ss     2.618      2.894     0.126 2.069 to 2.193 4.962 to 5.087
u_group3  ss     2.620      2.896     0.126 2.068 to 2.193 4.964 to 5.089
u_group0  tt     1.503      1.661     0.078 1.127 to 1.206 2.787 to 2.866
u_group1  tt     1.504      1.662     0.080 1.127 to 1.206 2.790 to 2.869
u_group2  tt     1.476      1.631     0.077 1.127 to 1.206 2.758 to 2.837
u_group3  tt     1.478      1.633     0.077 1.126 to 1.205 2.760 to 2.839
u_group0  ff     0.998      1.103     0.057 0.741 to 0.804 1.844 to 1.907
u_group1  ff     0.999      1.104     0.058 0.741 to 0.804 1.845 to 1.908
u_group2  ff     0.980      1.083     0.057 0.741 to 0.804 1.824 to 1.887
u_group3  ff     0.982      1.085     0.057 0.741 to 0.804 1.826 to 1.889
========= ====== ========== ========= ===== ============== ==============

All figures are in ns. The table below gives the clock pin of each SRAM's port 0.

===================================== ======= ======= =======
SRAM clock pin                        ss (ns) tt (ns) ff (ns)
===================================== ======= ======= =======
``u_fir.u_bank0.u_sram.u_macro/clk0`` 4.932   2.758   1.837
``u_fir.u_bank1.u_sram.u_macro/clk0`` 4.934   2.760   1.837
``u_fir.u_bank2.u_sram.u_macro/clk0`` 4.933   2.759   1.832
``u_fir.u_bank3.u_sram.u_macro/clk0`` 4.981   2.785   1.850
``u_fir.u_bank4.u_sram.u_macro/clk0`` 4.972   2.752   1.843
``u_fir.u_bank5.u_sram.u_macro/clk0`` 4.902   2.714   1.816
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
``core_clk`` 4.759   2.636   1.749
``hclk``     0.656   0.373   0.256
============ ======= ======= =======

The table below gives, for comparison, the mean arrival at the registers
that capture each interface's inputs or launch its outputs, taken midway
between early and late. A partition's DAC registers are counted at the
middle of its flops.

================= ============ ========= ====================== ====================== ======================
Interface         Clock        Registers ss (ns)                tt (ns)                ff (ns)
================= ============ ========= ====================== ====================== ======================
Analog front end  ``core_clk`` 22        4.775 (4.689 to 4.938) 2.668 (2.628 to 2.750) 1.777 (1.757 to 1.824)
Packetizer        ``core_clk`` 39        4.777 (4.748 to 4.788) 2.642 (2.640 to 2.645) 1.774 (1.771 to 1.779)
Fabric (AHB-Lite) ``hclk``     84        0.656 (0.647 to 0.660) 0.373 (0.366 to 0.376) 0.256 (0.251 to 0.258)
================= ============ ========= ====================== ====================== ======================
