.. ===========================================================================
.. sooke_fgd_55.rst : gated trees placed by the clock stage (release 1.4)
.. ===========================================================================

=====================================================================
sooke_fgd run 55: gated trees placed by the clock stage (release 1.4)
=====================================================================

1 Causes on layout F
====================

Layout F of run sooke_fgd_54 met the workload power target and sign-off's
timing and electrical checks, and failed the gated-tree check on seven
findings. Each was read from layout F's databases of each stage. The table
below names the stage that put each one there.

============================================ ============================== ==================================================
Finding                                      Stage                          Figure on layout F
============================================ ============================== ==================================================
Bank 5's SRAM gate across the south row      global placement               gate at (1494.4, 967.2) um, its ``clk0`` pin at
                                                                            (1517.2, 1366.7) um, 430.6 um away
Bank 5's first wire over its limit           global placement               486 um routed against 452 um (``sdlclkp_4``)
Rail 23 results gate across the south row    global placement               gate at (880.7, 974.9) um, its 33 registers'
                                                                            mean at (1122.4, 1532.3) um, 805.8 um away
Rail 15's first wire over its limit          clock stage's tree builder     425 um at global route and 454 um routed against
                                                                            431 um, gate 138 um from its registers' mean
SRAM gates of banks 2, 3 and 4 on sdlclkp_1  clock stage's timing repair    ``sdlclkp_4`` after the swap at the stage's start,
                                                                            ``sdlclkp_1`` in its database (688 cells sized down)
============================================ ============================== ==================================================

Global placement left each gate beside its enable logic. Bank 5's gate had
its enable driver (``nand2`` at 1499.6, 972.4 um, the bank select made from
the read schedule and the rail write in the partition band) 5 um away and
its scan enable's spine leaf in the same band, while its clock net was one
pin 400 um across the row and the clock source the port's net of 927 pins,
which weighs nothing in placement. The rail 23 gate likewise sat beside its
enable gate (``nand2`` at 874.5, 969.7 um) and a scan enable leaf of six
other loads, with its registers in the FIR band. The clock stage moved only
the gates that it split into twins, so both stayed.

Rail 15's gate stood among its registers, but those span 890 um of the
FIR band, and the tree builder put the tree's root buffer at their middle
(``clkbuf_0__00630_`` at 837.2, 1583.0 um), so the gate drove 425 um to it.
The same cause gave 17 gates 0.15 to 0.25 ns of slew at their outputs at
tt_025C_1v80, which sign-off's limit of 150 ps at the registers' clock pins
does not judge.

The clock stage swapped all 114 gates to ``sdlclkp_4`` at its start, and its
setup repair, which sizes every cell for slack and area, took the three
SRAM gates back to ``sdlclkp_1``, since each drove one buffer with slack to
spare. The check had no load figure for ``sdlclkp_1`` and failed them as
unknown. The reason that the clock stage gave for leaving gates in place,
the lane's six ring gates of run 32, went with the ring; the reason that
stands is layout G's -0.397 ns on the trims-to-bridge read path (DR-20).

2 Fixes
=======

The clock stage now places the gates that the rules name before any tree
is built, and chooses each gate's cell once the gated trees stand (Sooke-FGD
top-level floorplan, section 9):

* A gate whose registers all lie across the south row from it goes to their
  mean, and each SRAM gate to the FIR band beside its ``clk0`` pin, where it
  joins the nearest tap.
* After the gated trees are built, a gate whose first wire at 1.4 times its
  half-perimeter exceeds what ``sdlclkp_4`` drives within 150 ps at tt (and
  0.5 ns at ss) goes beside its tree's root and joins the nearest tap.
* A moved gate takes its scan enable from the nearest scan flop, and the
  enable and scan enable nets are repaired and their slack logged before the
  taps' trees.
* Each gate takes the weakest cell whose loads cover its first wire at that
  factor, with its buffer loads counted at ``buf_16``'s input, and is held
  (don't-touch) so that no repair weakens it.

The gated-tree check gained a load for every gate cell of the library and a
``weak`` fault mode, and ``make clock-slew-loads`` holds its table to the
generator (Sooke-FGD top-level floorplan, section 9). The ECO keeps its
0.45 ns clock-path margin and its strengthen-or-buffer step for gates, and
moves no gate. No gate step of run 54 was taken out, since the ECO buffered
no gate on layout D and the step costs nothing where no gate is over.

3 Layouts
=========

Each layout was built from release 1.3's partition and run 54's RTL and
placement, which did not change, and judged at the route stage's global
route before it was routed.

A. Cells chosen on their buffer loads as built: 27 gates beside their roots,
   74 gates on ``sdlclkp_1``. Global route +1.132 ns, ECO +1.085 ns, and in
   sign-off setup +1.268 ns, hold +0.092 ns and 62.468 mW, with the
   gated-tree check clear. The repairs then sized the roots up to
   ``buf_16``, and 65 gate outputs read over 150 ps at tt (the trims' upper
   limit gate 0.220 ns), while the insertion rose to 5.473 ns and the skew
   to 0.543 ns at ss behind the weak gates.
B. The buffer loads counted at ``buf_16`` in the move rule too: 35 gates
   moved, 9,751 tracks over the adjusted capacity at global route against
   5,304, setup +0.323 ns there (``u_cfg.pending[1]`` to ``cfg_wdata``), and
   +0.091 ns at the route stage. The ECO stopped on two pins over their
   antenna ratio. Taken back.
C. Layout A with the roots held at the tree builder's ``clkbuf_8``: the roots
   broke their own nets' limits at the clock stage (the adapter's
   correlation gates among them, correlation 0's root net 637 um against
   596 um) and setup was
   -0.403 ns at global route on the register read path from
   ``u_frame_regs`` to the bridge. Taken back.
D. Layout A's moves, with the cells chosen on buffer loads counted at
   ``buf_16``: 86 gates on ``sdlclkp_2`` and 33 on ``sdlclkp_4``. Global
   route +1.303 ns, route stage +1.353 ns. The ECO stopped on one pin: a
   1.1 mm net into a ``buf_4`` (``load_slew16500``), which the router could
   not repair, read 6,710 against 5,582 after six diodes. The ECO now gives
   such a load the strongest cell of its kind, and ended at +1.365 ns and
   +0.099 ns.

Layout D is the flow of the release. The table below gives its figures
beside layout F of run 54, from sign-off (``--only`` slack, clocks,
electrical, power, routing, antenna, equivalence and parasitics), the
clock report and the gated-tree check on the routed layout.

============================================= ================== ==================
Figure                                        Run 54 (F)         Run 55 (D)
============================================= ================== ==================
Gated-tree findings                           7                  0
Worst gate output at tt_025C_1v80 (ns)        0.247              0.126
Setup at ss, func, sign-off (ns)              +0.579             +1.665
Trims-to-bridge read path at ss (ns)          +1.263             +2.369
Hold at ff, sign-off (ns)                     +0.086             +0.093
Insertion ss / tt / ff, clock report (ns)     5.381/2.954/1.941  5.295/2.879/1.908
Skew ss / tt / ff, clock report (ns)          0.407/0.233/0.152  0.364/0.196/0.146
Power, workload, top with partitions (mW)     62.37              62.59
============================================= ================== ==================

4 Release run
=============

Release 1.4 is commit 3a5bf65. One ``make signoff`` on a fresh clone of it,
with an empty build folder and 8 threads, rebuilt
both levels from synthesis, ran both sign-offs and the own checks in
60 minutes, beside ``make ci`` on a second fresh clone on the other seven
cores, which passed in 27.4 minutes. A first such run on commit 14678a3,
before the clock slew check was added, gave the same layouts and verdicts
in 51 minutes. The final DEF and
GDS of the top are byte for byte those of layout D, and the partition's GDS
that of run channel_group_8 (release 1.3).

.. code-block:: text

   SIGNOFF PASS channel_group: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN sooke_fgd (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   goals: die_area_um2 4.5573e+06 (at most 4.3751e+06), power_mw 62.586 (at most 65.03)
   flat_timing: ss_100C_1v60 PASS setup 0.046 ns, hold 0.442 ns, insertion 5.295 ns, skew 0.364 ns
   flat_timing: ff_n40C_1v95 PASS setup 4.595 ns, hold 0.098 ns, insertion 1.948 ns, skew 0.185 ns
   PASS gated trees: 119 gates, 0 findings
   PASS clock slews at tt_025C_1v80: 8878 pins, worst 0.289 ns, 0 over
   FAIL start_utilization: 240238 um2 of cells over 690410 um2 of free area, 34.80% (...)
   FAIL die_area: die 2231.00 x 2042.72 um, 4557308 um2, goal at most 4375100 um2 (+182208 um2)

The table below gives sign-off's worst slacks of each level and mode, in ns.
TNS is 0.00 everywhere.

============== ===== ============== ============= ============== =============
Level          Mode  Setup, ss      Hold, ss      Setup, ff      Hold, ff
============== ===== ============== ============= ============== =============
channel_group  func  +0.347         +0.194        +4.502         +0.109
channel_group  shift +29.542        +0.194        +30.983        +0.106
sooke_fgd      func  +1.665         +0.442        +4.568         +0.093
sooke_fgd      shift +7.564         +0.442        +10.370        +0.093
============== ===== ============== ============= ============== =============

The top's worst setup path writes a trim (``u_trim_regs.request_axis[0]``
to ``g_trim[10].value``, +1.665 ns), and the trims-to-bridge read path
(``u_trim_regs.u_stage.address`` to ``u_bridge.response_rdata``) has
+2.369 ns. Every own check passed but the top floorplan check: four-state
reset, broadcast latency on RTL and netlists, scan (twelve chains, every
flop in one), the clock report (5.295, 2.879 and 1.908 ns of insertion and
0.364, 0.196 and 0.146 ns of skew at ss, tt and ff), the clock slews (worst
0.452 ns at ss, 0.289 ns at tt and 0.216 ns at ff, the gates' outputs at
most 0.222, 0.126 and 0.090 ns), the gated trees (119 gates, 5 twins, no
clone, no finding, the nearest net 837.9 um against 908.0 um below the FIR
lane's slot 5 gate), hold buffers (1.00% of the top's cell area, 0.002% of
the partition's), flat timing, the SRAM gate area and the gated SRAM clocks
(576 edges a frame at every bank, both SRAM-gate mutants caught). The
gated-tree check's fault modes each failed on the clock stage's database
(limit 117 findings, crossing 2, weak 14). Sign-off read 0.019% of drop on
``VSS`` and 0.019% on ``VDD`` at the top and 0.009% in the partition, no
router, DRC or antenna fault and a clean LVS at both levels, mutants 30 of
30 and control 20 of 20 at the top (mutants 20 and 22 set aside again) and
30 of 30 and 19 of 20 in the partition, and 100% of lines and branches at
both levels. The top's cells take 327,822 um2 and start at 34.8% of the
free area; the partition's take 244,027 um2 at 50%.

The gated-tree check's table and the clock slew check's report at tt, with
every gate's output pin, stand beside this record as written by the checks
(``sooke_fgd_55.gated_trees.txt`` and ``sooke_fgd_55.clock_slews_tt.txt``).

``make handoff`` then wrote every view of both levels from the release
run's build, and the read-back of the top's views at ss and ff gave +1.365
and +4.488 ns of setup and +0.442 and +0.099 ns of hold in ``func``. The
clock report document, the pin list, the power breakdown and the layout
picture were written from the same build.

5 Not run
=========

No LVS was run on the hand-off LVS netlists, and no simulation on the
hand-off simulation netlists. The gated-tree check's fault modes ran on
layout D's clock stage, not on the release run's, whose databases are the
same byte for byte.
