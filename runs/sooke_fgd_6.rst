.. ===========================================================================
.. sooke_fgd_6.rst : narrow buses across the FIR band, same congestion
.. ===========================================================================

===================================================
sooke_fgd run 6: narrow buses across the FIR band
===================================================

1 Change
========

Run 5 left 4,493 gcell edges short of free tracks, with the FIR band's
busiest cut carrying 594 nets on 570 tracks. Wide buses crossed the die there:
the FIR results (768 bits to the register file's read mux, 384 to the
gradient former), the correlations (384 bits) and the trims (192 bits). The
RTL now reads each of them through a select at its registers, so 32-bit words
cross where the buses did. The FIR lane's accumulator ring and the adapter's
ring also got several clock gates each (six of 192 registers and four of 177),
since one gate of 1,240 registers had set the top's leaf tree. The top was
synthesized, floorplanned, placed and given its clock tree again on the
partition views of run channel_group_5.

2 Result
========

The floorplan is unchanged (FIR band 101.66 um, start 44.9%). Timing and
the clock improved, and the congestion did not. The lines below are from the
placement and clock logs.

::

    3_place    func_ss_100C_1v60  WNS    0.597  TNS       0.00
    route: FIR band cut at x = 836 um, span 121.66 um, 577 nets
    route: met3   240 nets on   178 tracks
    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can fill,
      up to 390% near (1559.4, 952.2) um. ... 6695 gcell edges short of free tracks
    clock: u_group0   pin  3.018 ns, slew 0.143 ns, own 2.318 ns, flops  5.336 ns
    clock: ss_100C_1v60 top registers 5.472 to 5.725 ns (mean 5.621), SRAMs 5.505 to 5.677 ns
    clock: ss_100C_1v60 both levels 5.335 to 5.725 ns, skew 0.389 ns
    4_cts      func_ss_100C_1v60  WNS    0.021  TNS       0.00  hold WNS    0.314
    4_cts      func_ff_n40C_1v95  WNS    3.984  TNS       0.00  hold WNS    0.059

The table below compares the two runs.

=============================== ============ ============
Figure                          Run 5        Run 6
=============================== ============ ============
Top cells (synthesis)           13,392       13,237
Busiest FIR band cut            594 nets     577 nets
Gcell edges short of tracks     4,493        6,695
Latest insertion, ss            5.778 ns     5.725 ns
Skew, both levels, ss           0.280 ns     0.389 ns
Hold buffers, ff                1,044        558
Placed WNS func, ss             +0.595 ns    +0.597 ns
=============================== ============ ============

3 Diagnosis
===========

The narrow buses removed few nets from the cut, so the wide buses were not
its main load. The hottest spot is now in the gap between the second and
third SRAM of the south row (x = 1,559 um, y = 952 um), where the partition
band reaches the FIR band. Each 60 um gap keeps about 40 um of rows between
the SRAM halos, and the placer fills those rows with logic whose nets then
compete with the rail, register-bus and broadcast wires that must pass
vertically. At 45% start utilization the cells reach about 60% of the rows
after repair, and the bands carry about as many nets as they have tracks.
The top is therefore not ready for detailed routing. The start utilization
of 45% stands as the specification requires, and the routability fix
(keeping the gaps' rows for through wires, placing the lane's logic densely
beside its columns, or a taller FIR band after a review of the utilization
rule) is the next work. Nothing was routed, so there is no DRC count.
