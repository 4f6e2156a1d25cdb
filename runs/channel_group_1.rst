.. ===========================================================================
.. channel_group_1.rst : first full-size placement of the partition
.. ===========================================================================

=================================
channel_group run 1: placement
=================================

1 Result
========

The partition at ``CIC_ORDER`` 5 synthesized to 17,426 cells (4,372 flops,
201,515 um2). At 50% start utilization the core is 234 rows of 1,381 sites
(635 x 637 um). After the scan swap, placement, the scan-enable tree and
setup repair, 23,803 cells fill 60.1% of the core, and placed timing at
ss_100C_1v60 meets in both modes.

::

    3_place    func_ss_100C_1v60  WNS    0.852  TNS       0.00
    3_place    shift_ss_100C_1v60 WNS   30.059  TNS       0.00

The worst ``func`` path runs through the integral product of the nulling
loop, from ``u_loop.s1_ki_low[0]`` to ``u_loop.s2_d[31]``, and arrives at
10.30 ns. Hold before the clock tree (-0.49 ns) is not judged here.

2 Cause and fix
===============

The first run left all 48 DAC output registers away from the south edge,
although the floorplan had put them into the ``dac_band`` region. The scan
swap replaces each flop by a new instance of its scan twin, and the new
instances did not belong to the region's group. The floorplan check found
it:

::

    FAIL dac_registers: 48 DAC registers beyond 20.0 um of the south edge
    FAIL scan_enable_tree: 270 buffers, widest net 64 loads, limit 40

The swap now carries each flop's group over to its twin, and the region is
made after the swap. The scan-enable limit of 40 loads was a guess below
what repair builds for the slew limit. It is now 64, which the tree meets
with 50.

============================= ============ ===========
Check                         Before       After
============================= ============ ===========
DAC registers beyond 20 um    48           0
Widest scan-enable net        64           50
Floorplan check               9 of 11      11 of 11
============================= ============ ===========

3 Checks
========

The placed netlist, with ``scan_en`` held at 0 and the scan outputs taken
off, was proved equal to the RTL (``Verdict: EQUIVALENT (exit 0)``). A copy
with one NAND2 turned into a NOR2 was refused (``NOT-EQUIVALENT (exit 1)``,
first difference at ``rail_data[10]``). The floorplan check, run with the
DAC pins' edge set to north, failed as it should:

::

    FAIL pin_sides: 48 misplaced {dac_code[0] on south at 0.10} ...
    check_floorplan: 10 passed, 1 failed

The wrong utilization limit, top layer and chain count failed the check in
the same way. The stage checks were each seen to stop a run on the placed
database: an output delay taken off ``dac_code[0]`` (``check_setup: func:
There is 1 unconstrained endpoint``), an SDC line naming a missing port
(``STA-0366``), a cell's VPWR pin taken off its net (``1 supply pins are
unconnected``) and a cell moved off its row (``DPL-0033``). Routing was not
run.
