.. ===========================================================================
.. integration.rst : notes for integrating Sooke-FGD in the chip
.. ===========================================================================

============================
Sooke-FGD integration notes
============================

1 Block
=======

Sooke-FGD is delivered as one hard block, ``sooke_fgd``, with the partition
``channel_group`` hardened inside it four times. Its ports, registers and
buses are given in the interface document, and its function and timing in
the specification. The block routes on met1 to met5, with its supplies on met4
and met5 straps.

2 Views
=======

``make`` builds the hand-off views from the repository and the installed
tools. The table below lists them and where they are written.

=================== ===================================================== ===============================
View                File                                                  Target
=================== ===================================================== ===============================
Netlist, partition  build/channel_group/6_final.v                         ``make channel_group-finish``
GDS, partition      build/channel_group/6_final.gds                       ``make channel_group-finish``
LEF, partition      build/channel_group/views/channel_group.lef           ``make channel_group-views``
Liberty, partition  build/channel_group/views/channel_group_CORNER.lib     ``make channel_group-views``
SPEF, partition     build/channel_group/6_final.view.CORNER.spef          ``make channel_group-views``
Netlist, top        build/sooke_fgd/6_final.v                             ``make sooke_fgd-finish``
GDS, top            build/sooke_fgd/6_final.gds                           ``make sooke_fgd-finish``
SPEF, top           build/sooke_fgd/6_final.CORNER.spef                   ``make sooke_fgd-finish``
SDC                 constraints/sooke_fgd_func.sdc, sooke_fgd_shift.sdc   committed
Clock report        build/checks/clock_report_CORNER.rpt                  ``make check-clock-report``
Partition budgets   doc/budgets.rst                                       committed
=================== ===================================================== ===============================

The top's GDS holds the partition's own GDS and the kit's SRAM layout. Its
open items are listed in signoff/pending.

The corners are ss_100C_1v60 (slow), tt_025C_1v80 (typical) and
ff_n40C_1v95 (fast). Each Liberty view of the partition is written in a
session with only its corner loaded. The SRAMs have a typical view only, so
their timing carries a 10% derate and every figure that rests on it is an
estimate.

3 Clocks and resets
===================

``core_clk`` (83.33 MHz) enters at the north edge's east end, beside the
chip's clock generator, and ``hclk`` (41.67 MHz) is asynchronous to it. In
shift mode both run at 20 MHz. ``core_rst_n`` may be asserted at any time and
must stay low for at least 16 core cycles. ``hresetn`` must be released
synchronously to ``hclk`` and stay low for at least 16 ``hclk`` cycles. Either
reset may be applied alone. ``scan_en`` and ``test_mode`` must be low in
function mode.

4 Timing budgets
================

The block's port budgets are those of the specification's limits. The AFE
ports on the south edge take 5.4 ns in and 6.0 ns out, the AHB-Lite ports on
the west edge 9.6 ns both ways, and the stream on the north edge 4.2 ns both
ways. In shift mode every port takes 30% of the 50 ns period. Every port
expects a sky130_fd_sc_hd__buf_4 driver and a 10 fF load.

5 Power
=======

The block is fed at the ends of its met5 straps on the west and east edges.
The static drop limit of 3% per rail is shared as 2.0% in the top and 1.0% in
each partition, with 3 mW for each SRAM.

6 Test
======

The block has twelve scan chains. Chains 0 to 7 run through the partitions
(partition *g* on chains 2\ *g* and 2\ *g* + 1), chains 8 to 10 through the
top's core logic and chain 11 through its fabric logic. Scan shift runs with
``scan_en`` and ``test_mode`` high, and no chain mixes clocks.
