.. ===========================================================================
.. sooke_fgd_54.rst : release 1.4 workload power cuts at the top
.. ===========================================================================

==============================================================
sooke_fgd run 54: workload power cuts at the top (release 1.4)
==============================================================

1 Where the power went
======================

The power breakdown of release 1.3 (run sooke_fgd_53, Sooke-FGD workload
power breakdown) gives the top's own cells 34.86 mW of its 81.30 mW. The
largest shares that do no useful work were the SRAMs' ``clk0`` (13.81 mW,
since the macro draws its clock energy on every edge and each bank is
accessed in 576 of 4,096 cycles), the FIR lane's shift ring of 24 sums
(5.60 mW with its logic, 3.03 mW of it clock pins, with 1,152 flops clocked
and moved in every lane cycle) and the gated trees behind the ring's six
gates, within the 4.21 mW of gated trees. The four partitions hold
28.45 mW, whose largest units are the CIC integrators, which do useful work
in every bit period, and the alignment history.

2 Cuts
======

* SRAM clocks (DR-14): a latch-based gate on each bank's ``clk0``, opened by
  the bank's select (RTL ``fir_bank``).
* Lane sums (DR-19): 24 slots, each clocked alone through its own gate in the
  lane cycle of its rail, and the oldest sum read into a register one lane
  cycle ahead (RTL ``fir_mac_lane``).
* Top clock network: the leaf trees and the taps' delay stages take
  ``clkbuf_4`` and ``clkbuf_8``, since they wait for the partitions' later
  flops anyway (top setup).
* The partition's tree cells were tried and taken back (run
  channel_group_9). The partition of release 1.4 is release 1.3's.

The RTL changes pass the locked testbench, mutants (30 of 30, control 20 of
20, with mutants 20 and 22 set aside as idle-pin and reset changes) and
coverage (1,149 of 1,149 lines, 491 of 491 branches). An earlier version of
this record called the two set-aside mutants SRAM-gate mutants. They are
the partition rail sender's gate enable held at 1 and a broadcast
register's phase never reset, and the draw held no SRAM-gate mutant
(run sooke_fgd_55). The slots' read mux and clock gates
add 10,500 um2 of top cells, which grew the FIR band by five rows (die
4,587,650 um2), so the band now stops at release 1.3's height.

3 Layouts
=========

Each layout below was built from release 1.3's partition (channel_group_8,
byte for byte) and judged by sign-off's power and, from layout D on, by
sign-off's timing and electrical checks on the routed and extracted
database.

A. The first layout failed equivalence at ``u_fir.u_lane.oldest_sum[5]``,
   and its workload missed by one LSB in nine words of gate simulation::

       BENCH FAIL workload: frame 10 word 11: 0xd2351a4a, expected 0xd2351a4b
       fail registers: 1 of 5888 registers' next states differ from the synthesised netlist: u_fir.u_lane.oldest_sum[5]

   The placed netlist was equal to synthesis and the clock stage's was not.
   The clock stage's scan reorder reconnected the input of the buffer next
   to the old last flop of chain 8, and placement had shared that buffer
   between ``scan_out[8]`` and the slot's read mux, so the new last flop
   (``u_phase_regs.u_stage.wdata[4]``) drove the mux. The reorder now
   reconnects the deepest buffer input whose path to the port has no other
   load and no inversion.

B. With that fix, sign-off's power was 63.015 mW. The route stage ended at
   +0.039 ns and the ECO at -1.739 ns (TNS -45.84 ns) at ss_100C_1v60, with
   slews up to 1.99 ns. The slots had taken the FIR band's east end, the
   register blocks had moved west, the nets that cross the south row through
   its gaps had risen from 54 to 91 (48 to 65 at the west gap), and 29 nets
   had been routed over 1 mm round the full west gap (net16858: 3,226 um
   between pins 478 um apart).

C. A region holding the stream output at the band's east end sent the slots
   to the west end and put 141 nets across the gaps: setup -0.632 ns at the
   route stage's global route. Taken back.

D. The top's leaf trees and tap delay stages took ``clkbuf_4`` and
   ``clkbuf_8`` (layout B's placement): the ECO ended at +0.226 ns, power
   62.37 mW. Sign-off failed its slew check on ten pins, on five nets still
   routed round the west gap (worst ``antbuf19442/A`` 1.637 ns at ss).

E. A global route held to the tracks' own pitch left 564 gcell edges short
   and the detailed route 1,054 shorts, so extraction stopped. Taken back.

F. The ECO routes again, alone, a net whose driver is already the strongest
   cell: no net then runs over 1 mm round a gap. A clock gate held to 0.45 ns
   in the ECO, which sign-off had read at 0.525 ns (the rail 17 gate of the
   FIR results), drives its tree through a buffer. This layout closes
   sign-off's timing and electrical checks and is main's layout.

G. Moving the two gates that stood across the south row from their trees,
   keeping every gate at the strong cell, and buffering every gate whose
   net spans over 350 um routed clean (+0.750 ns at the route stage), but
   the ECO's first drive pass changed 27 drivers and left 11 pin-access
   opens west of the west gap, and extraction stopped. Moving every gate
   over 200 um from its registers (35 gates) had left the register read path
   from the trims to the bridge at -0.397 ns after the ECO. Moving only bank
   5's SRAM gate in the ECO left one short on the tap leaf that it joined.
   All taken back.

H. On layout F's routed database, the ECO gave three weak gates the strong
   cell again, moved bank 5's SRAM gate and the rail 23 gate with its tree
   root to their registers' side, clocked them from the nearest tap leaf
   there, buffered three gates whose net spanned over 400 um and repaired
   hold (86 buffers). The gated-tree check passed (119 gates, no finding)
   and setup was +0.567 ns and hold +0.083 ns in sign-off, but the moved
   gate's scan enable pin read 1.238 ns at ss in shift mode (23 pins over
   0.5 ns), and the clock report read 6.814 ns of insertion and 1.856 ns of
   skew at ss. Taken back.

4 Result
========

Layout F's figures come from sign-off (``--only`` electrical, slack, clocks,
power, antenna, routing and equivalence on layout F, and a whole run on
layout D, which differs from F only by the ECO's routes again and one gate
buffer), and from the own checks on layout F. The table below gives them
beside release 1.3.

============================================= ================== ==================
Figure                                        Release 1.3        Run 54 (F)
============================================= ================== ==================
Power, workload, top with partitions (mW)     81.30              62.37
Top's own cells (mW)                          34.86              15.92
SRAM macros (mW)                              13.93              1.75
Top clock network (mW)                        10.17              6.17
FIR lane (mW)                                 5.60               2.48
Setup at ss, func, sign-off (ns)              +0.571             +0.579
Hold at ff, sign-off (ns)                     +0.094             +0.086
Flat setup at ss / hold at ff (ns)            +0.046/+0.084      +0.046/+0.094
Insertion ss / tt / ff, clock report (ns)     5.187/2.869/1.908  5.381/2.954/1.941
Skew ss / tt / ff, clock report (ns)          0.420/0.238/0.173  0.407/0.233/0.152
Worst clock slew at tt (ps)                   115.6              134.9
Hold buffers, share of cell area              1.68%              0.66%
Static IR drop per rail                       0.03%              0.02%
Cell area (um2)                               314,031            330,159
Router, DRC, LVS, antenna                     0, 0, clean, 0     0, 0, clean, 0
============================================= ================== ==================

Every own check passed on layout F but two. The top floorplan check fails on
the start (34.8% of the free area) and the die area, as in release 1.3. The
gated-tree check fails on seven findings::

    FAIL u_fir.u_bank2.u_sram_gate.u_cell: no slew load for sky130_fd_sc_hd__sdlclkp_1 on _00712_
    FAIL u_fir.u_bank5.u_sram_gate.u_cell: 1 nets cross the south SRAM row
    FAIL u_fir.u_bank5.u_sram_gate.u_cell: _00715_ carries 486 um, limit 452 um for sky130_fd_sc_hd__sdlclkp_4
    FAIL u_fir.u_results.g_rail\[15\].u_gate.u_cell: _00630_ carries 454 um, limit 431 um for sky130_fd_sc_hd__sdlclkp_4
    FAIL u_fir.u_results.g_rail\[23\].u_gate.u_cell: 1 nets cross the south SRAM row
    FAIL gated trees: 119 gates, 7 findings

Repair took three SRAM gates back to ``sdlclkp_1``, whose drive the check
does not hold, bank 5's SRAM gate and rail 23's gate of the FIR results stand
in the partition band with their trees in the FIR band, and two gates drive
their first wire past the check's limit. The attempts on them (layout G)
broke routing, and the ECO fix (layout H) broke the scan enable's slew and
the clock's insertion and skew, so release 1.4 is not released and release
1.3 stays the release. No clean-checkout ``make signoff`` was run on this flow, and the
hand-off views were not rebuilt. The partition was not changed (run
channel_group_9).
