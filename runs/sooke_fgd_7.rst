.. ===========================================================================
.. sooke_fgd_7.rst : density limits over the south SRAM gaps
.. ===========================================================================

=================================================
sooke_fgd run 7: low density in the south gaps
=================================================

1 Cause
=======

The partition's views and the netlist of run 6 were kept, and the floorplan
is unchanged (FIR band 101.66 um, start 44.9%). The congestion report and
the guides of run 6 were read against the nets' cells. Combinational cells
carry no unit name, so each was given the unit of the named registers it
is wired to.

The gap between the second and third SRAM of the south row held 12,800 um2
of cells on about 17,400 um2 of rows, or 74%, against 60% elsewhere. Of it,
9,700 um2 was the register file (``u_regs``), which the placer had spread
over the partition band (18,500 um2), that gap and the FIR band (13,000
um2). The register file shares some 600 nets with the gain adapter
(``u_adapter``), whose cells lie in the FIR band and the east end column,
and 160 and 120 with ``u_phase`` and ``u_cfg`` in the partition band, so
the gap became the bridge between them. The table below gives the nets
that crossed the middle of the south row (y = 1,150 um) on met2 and met4 in
run 6.

============== ====== ======= =========================================
Column         met2   met4    Main units
============== ====== ======= =========================================
West column    89     54      ``u_fir.u_lane``, ``u_fir.u_bank0``
Gap 1          99     76      ``u_adapter``, ``u_fir.u_bank2``, ``u_bridge``
Gap 2          156    103     ``u_regs`` (152 of 259 nets)
East column    41     10      ``u_adapter``, ``u_fir.u_bank5``
============== ====== ======= =========================================

Most of the gap's own nets ran along it, on the vertical layers that the
wires between the bands need. The register file also gave 117 to 142 of the
225 to 255 nets that cross the partition band at x = 1,150 and 1,400 um,
and the FIR results (``u_fir.u_results``, 110 nets) the largest share of
the 458 that cross the FIR band at x = 1,150 um.

2 Fix
=====

Global placement now sees a blockage with a density limit of 30% over each
south gap and over 30 um of band rows on both sides of each mouth (the full
partition band and the lowest 30 um of the FIR band). The legalizer takes
such a blockage for a full one and emptied the gaps (DPL-0033 on every gap
tap in the first trial), so the blockages are removed after global
placement and only guide it.

::

    place: south gap 748.88 to 808.68 um held to 30%, with its mouths
    place: south gap 1491.78 to 1551.58 um held to 30%, with its mouths
    3_place    func_ss_100C_1v60  WNS    0.427  TNS       0.00  hold WNS   -0.390
    [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill,
      up to 303% near (1435.2, 952.2) um. ... 4909 gcell edges short of free tracks
    route: FIR band cut at x = 936 um, span 121.66 um, 580 nets

3 Result
========

The trials below were run on the same netlist, floorplan and global-route
adjustments (0.45 on met1, 0.35 on met2, 0.10 on met3 to met5).

===================================================== ========== =========== =====================
Placement                                             Setup (ns) Short edges Worst gcell
===================================================== ========== =========== =====================
Run 6                                                 +0.597     6,695       390% (1559, 952)
Gaps at 30% through legalization                      +0.534     not run     gaps emptied
Gaps at 30% in global placement                       +0.714     5,321       392% (1449, 1325)
Same, met2 adjustment 0.15 over the gaps              +0.714     5,608       368% (1449, 1325)
Gaps and their mouths at 30% in global placement      +0.427     4,909       303% (1435, 952)
===================================================== ========== =========== =====================

The vertical overflow in the second gap fell by a quarter, but the cells
that left the gap went into the FIR band beside its mouth, which then
crossed its cut with 645 nets. Holding the mouths too spread them along the
bands and brought the worst gcell down to 303%. The lower met2 adjustment
over the gaps made the route worse and was dropped. The top cells take
298,748 um2 after repair, 60% of the rows.

4 Not done
==========

The overflow is far from zero. The bands still carry more nets along them
than they have tracks, because the register file, the adapter and the FIR
results are each spread over a third or more of the die's width. The next
step is to hold these units together by regions of their registers, with
``u_regs`` beside ``u_adapter``, so that their nets stop crossing between
the bands, and to check each region's size against the 45% start. No
detailed route or DRC was run on this placement.

5 Clock tree on this placement
==============================

The clock stage was run again on this placement with the settings of run 5.
The spread-out placement lengthened the top's leaf trees, and the H-tree
advanced the partition pins to match them, so every sink moved later. The
lines below are from the clock log.

::

    clock: u_group0   pin  4.077 ns, slew 0.144 ns, own 2.319 ns, flops  6.396 ns
    clock: ss_100C_1v60 top registers 6.208 to 6.519 ns (mean 6.397), SRAMs 6.347 to 6.473 ns
    clock: ss_100C_1v60 both levels 6.208 to 6.519 ns, skew 0.310 ns
    4_cts      func_ss_100C_1v60  WNS    0.084  TNS       0.00  hold WNS    0.374
    4_cts      func_ff_n40C_1v95  WNS    4.265  TNS       0.00  hold WNS    0.051

The skew of 0.31 ns meets its 0.7 ns limit, but the latest insertion of
6.52 ns misses the 6.0 ns limit, where run 6 reached 5.73 ns. Hold repair at
the fast corner added 1,163 buffers. The insertion miss is open and is taken
up together with the regions above, since both come from units spread over
the die.

