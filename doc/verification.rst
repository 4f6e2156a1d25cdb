.. ===========================================================================
.. verification.rst : Sooke-FGD verification plan and status
.. ===========================================================================

=============================
Sooke-FGD verification plan
=============================

1 Approach
==========

The specification and a bit-exact reference model (model/) come before the
RTL. The model runs the back end against its plant of heads, modulators,
reference coil and feedback DACs, closed at window level, and writes each
scenario's bitstream and expected outputs to tests/cases/. The top-level
testbench (tb/) is written from the specification alone and drives the design
through its ports. It replays the scenarios bit for bit and adds directed runs
for resets, errors, collisions and stalls. The sign-off command runs it on the
RTL and on both netlists, measures coverage and draws mutants. The checks that
the command does not make are the project's own scripts.

2 Testbench runs
================

The runs below are those of tb/README.rst, with the cases of the design
review (doc/design_review.rst) that each covers.

============== ==================================================== ====================
Run            Checks                                               Review cases
============== ==================================================== ====================
workload       codes and frames bit-exact, frame throughput          DR-9, R2-2
alignment      every alignment delay and sub-bit phase
saturation     code never wraps, recovers, sticky status             DR-3
gradient       gradient saturation flags                             DR-8
adapter8       convergence at a tone period of 8 frames              DR-4
adapter16      convergence at a tone period of 16 frames             DR-4
stuck          stuck modulator frozen, other trims in range          DR-5
stalls         frames whole under stalls, drops counted
resets         each reset alone in traffic, access after it          DR-2, DR-6
reset_sweep    minimum-length resets in every cycle of a crossing    DR-6, R2-3, R2-4
registers      reset values, every ERROR case, read-back, W1C
loop           loop latency, trim writes around an adapter step      DR-7, R2-5
============== ==================================================== ====================

3 Own checks
============

The checks below are the project's own. Each is run by make and is seen to
fail once on a bad input. The table gives the state of each.

=================================================== ============================= ==============================
Check                                               Covers                        State
=================================================== ============================= ==============================
Model self-test and vector regeneration             model, tests/cases            built, in CI
Floorplan and scan targets of the placed partition  DR-1, DR-10                   built, in CI
Equivalence of the placed partition with the RTL    logic                         built, in CI
Four-state reset simulation                         no unknown control output     built, passes
Phase broadcast latency on RTL and netlists         exactly 2 cycles              built, passes
Scan shift through every chain                      scan stitching                built, passes
Flat timing across both levels, every mode/corner   setup, hold, insertion, skew  built, passes (run 14)
Clock report: insertion per partition and macro     insertion and skew            built, passes, 5.93 ns (ss)
Hold buffers as a share of cell area                8% limit                      built, 1.9% top, 0.005% group
Floorplan and scan targets of the top               floorplan, top chains 8-11    built, fails on the 45% start
=================================================== ============================= ==============================

The clock report times ``core_clk`` to every top register, every SRAM clock
pin and every partition's flops at each corner in a session of its own, on
the finished top's extracted wires. A partition's flops follow its pin by
the two insertion arcs of its timing view. On run sooke_fgd_14 the latest
sink is a top register at 5.93 ns at ss_100C_1v60, against the limit of 6.0
ns, with 0.50 ns of skew, and the typical and fast corners give 3.26 and
2.15 ns. Flat timing links both levels from their netlists, reads each
partition's SPEF under its instance and the top's own, and times both modes
at ss_100C_1v60 and ff_n40C_1v95, one corner a session. It fails on negative
setup, hold, recovery or removal slack, on an insertion over 6.0 ns, a skew
over 0.7 ns, and on any net with wire but no parasitics. Hold buffers are the
cells that the hold repair names ``hold``\ *n*, whatever their master, and
the share counts them against every cell but taps, decaps, diodes and fill.
The top floorplan check reads the start utilization from the floorplan stage
and the scan chains from the placed stage, and fails on the start of 35%.

The design review's case R2-1 asks that the ``afe_dac_code`` outputs meet
their 6.0 ns budget counted from the ``core_clk`` pin, which holds while the
insertion at the slow corner stays within about 4.4 ns. At 5.93 ns it does
not, and review R3-2 found that the bitstream inputs cannot be timed from the
pin at all, so the ports are timed from the mean clock arrival and the case
stays open.

4 Surviving mutants
===================

The mutant checks pass at both levels, but the mutants below survived the
testbench in the whole sign-off runs channel_group_7 and sooke_fgd_14. Each
still needs a better test, and none is written yet. The table gives each
mutant as the sign-off run printed it, with the test that would catch it.

============= ========== ======================================================= ==============================================
Run           Mutant     Change                                                  Missing test
============= ========== ======================================================= ==============================================
sooke_fgd     28         ``u_group0.u_reset_sync.stage1`` stuck at 1             release of a partition's reset counted in cycles
sooke_fgd     31         ``g_axis[0].kp_value`` never reset                      KP read back after a reset from a random state
channel_group 12         ``g_integrator[0].at_limit_value`` never reset          loop status read after a reset from a random state
channel_group 16         ``offset[2]`` stuck at 0 in the KI gate's enable        KI written through every group register offset
channel_group 92 (ctrl)  ``phase_window_q`` never reset                          first decimation window after a reset
channel_group 97 (ctrl)  ``response_valid`` never reset                          ``cfg_`` read in the first cycle after a reset
channel_group 100 (ctrl) ``rst_n`` stuck at 0 in the rail sender's gate enable   rail output held during a partition reset
channel_group 102 (ctrl) ``cfg_ack`` never reset                                 ``cfg_`` handshake from a random start state
============= ========== ======================================================= ==============================================
