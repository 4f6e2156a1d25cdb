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
review (Sooke-FGD design review) that each covers.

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
resets         random start, each reset alone at minimum length in   DR-2, DR-6
               traffic, replay from an empty history
reset_sweep    random start, the whole reset state after each reset  DR-6, R2-3, R2-4
               at minimum length, resets in every cycle of a
               crossing, accesses counted from the core's release
registers      reset values from a random start, every ERROR case,
               read-back, W1C
loop           loop latency, trim writes around an adapter step      DR-7, R2-5
============== ==================================================== ====================

The runs resets, reset_sweep and registers start with every register and
memory of both levels random, each from a seed of its own, and apply both
resets together at their minimum length of 16 cycles before anything is
judged. The resets run then applies each reset alone at its minimum length
in traffic and compares the codes, frames and FIR outputs after it with the
model. The reset_sweep run loads every RW register and every loop away from
its reset state before ``core_rst_n`` alone, ``hresetn`` alone and both
together, and reads every register, the loop state, the outputs and the AHB
responses after each against the specification. The sign-off bench takes at
most twelve entries, so the random start is given to these runs rather than
to runs of their own.

The extra bench ``fabric_reset_tb`` of the top level's sign-off
configuration cuts group register writes with ``hresetn`` at its minimum
length, 0 to 60 ``hclk`` edges after the address phase. Its two entries
drive address phases in even and in odd core cycles. Window trials start at
every phase of the window, and burst trials just after the adapter has
stepped all twelve trims, so that the write waits behind twelve trim pushes
and outlasts the reset. A read of ``ID`` or ``EXC_STEP`` in the first
``hclk`` cycle after the release must return its own value with OKAY. The
written register must hold its old or new value, and no other register may
change (specification, sections 9.2 and 9.3). On a register bridge that
raises the acknowledge of an access whose request fell while the access was
on the bus, the even entry fails at every burst offset from 2 to 16 and
the odd one at all but 15, where the read returns the old value of the cut
write's register (review R5-1). The sign-off runs it with coverage and
mutants, not with the bench check.

3 Own checks
============

The checks below are the project's own. Each is run by make and is seen to
fail once on a bad input. The table gives the state of each.

======================================================= ============================== ==============================
Check                                                   Covers                         State
======================================================= ============================== ==============================
Model self-test and vector regeneration                 model, tests/cases             built, in CI
Floorplan and scan targets of the placed partition      DR-1, DR-10                    built, in CI
Equivalence of the placed partition with the RTL        logic                          built, in CI
SRAM input gate area against the transistor netlist     antenna judgement of SRAMs     built, in CI, passes
SRAM clock gating: edges per access and in shift        DR-14, SRAM-gate mutants       built, in CI, passes
Four-state reset simulation                             no unknown control output      built, passes
Phase broadcast latency on RTL and netlists             exactly 2 cycles               built, passes
Scan shift through every chain                          scan stitching and order       built, passes
Flat timing across both levels, every mode and corner   setup, hold, insertion, skew   built, passes (run 55)
Clock report: insertion per partition and macro         insertion and skew             built, passes (run 55)
Slew at every pin of both clock trees, every corner     clock slew, DR-21              built, passes (run 55)
Gated-tree check's loads against the generator          DR-21                          built, passes
Gated clock trees by band and wire length               clock slew, DR-20 to DR-22     built, passes (run 55)
Hold buffers as a share of cell area                    8% limit                       built, passes (run 55)
Floorplan and scan targets of the top                   floorplan, top chains 8-11     built, fails on the 45% start
Adapter limit cases, release and patched RTL            R8-1, R8-2, R8-4, DR-23        built, in CI, passes
Adapter limit cases, release and ECO netlists           R8-1, R8-2, R8-4               built, passes (run 56)
Limit cases against a fresh generation by the model     tests/cases/limit_*            built, in CI, passes
ECO change list against release and patched netlists      functional ECO                 built, passes (run 56)
======================================================= ============================== ==============================

The clock report times ``core_clk`` to every top register, every SRAM clock
pin and every partition's flops at each corner in a session of its own, on
the finished top's extracted wires. A partition's flops follow its pin by
the two insertion arcs of its timing view. On run sooke_fgd_55 the latest
sink is a top register at 5.295 ns at ss_100C_1v60, against the limit of
6.0 ns, with a skew of 0.364 ns against 0.7 ns, while the typical and fast
corners give 2.879 and 1.908 ns with 0.196 and 0.146 ns of skew. On
run 31 the skew of 1.007 ns failed.

The clock slew check (``make check-clock-slews``) walks both clocks' trees
from their ports through buffers and gates to the registers, SRAM clock
pins and partition clock pins, and reads the slew at every pin on the
finished top's extracted wires, one corner a session. It fails on any pin
over 0.5 ns, and at tt_025C_1v80 on a register's clock pin or a gate's
output over 150 ps, and lists every gate's output. On run sooke_fgd_55 it
reads 8,878 pins, the worst 0.452 ns at ss (the inputs of the leaf buffers
of the FIR lane's slot 5 gate) and 0.289 ns at tt, with the gates' outputs
at most 0.222 ns at ss and 0.126 ns at tt and the sinks at most 0.110 ns at
tt. With every limit held to a tenth (``FLOW_FAULT=limit``,
``make check-clock-slews-fault``) it fails on 8,073 pins. The report also gives the port
budgets' reference, the mean arrival of each clock at its registers, and
writes its tables into
Sooke-FGD clock report. Flat timing links both levels from their netlists, reads each
partition's SPEF under its instance and the top's own, and times both modes
at ss_100C_1v60 and ff_n40C_1v95, one corner a session. It fails on negative
setup, hold, recovery or removal slack, on an insertion over 6.0 ns, a skew
over 0.7 ns, and on any net with wire but no parasitics. It also reports
the worst setup and hold slack of the paths through each group of the
partition's ports (Channel group port budgets, section 7). Hold buffers are
the cells that the hold repair names ``hold``\ *n*, whatever their master, and
the share counts them against every cell but taps, decaps, diodes and fill.
The check also lists them by the unit of the registers that they feed and
by band, and counts every such cell where a stage's log reports fewer.

The SRAM gate-area check sums, for each input pin class of the SRAM, the
width times length of every transistor whose gate lies on the pin's net in
the macro's transistor netlist, through the subcircuit hierarchy, and fails
where the run-time LEF's gate area is larger or a pin class is not found
(``make check-sram-gate-area-fault`` asks for ``addr2``). Its figures are
given in the integration notes (section 7).

The gated-tree check reads every clock gate of the top, at the clock stage
on estimated wires (``GATED_STAGE=4_cts``) or on the finished layout. It
fails where a gate's registers lie in both the FIR band and the partition
band, where a net of its tree has pins on both sides of the south SRAM row,
or where a net is longer than the wire that its driver can carry within
0.5 ns of slew at ss_100C_1v60 (Sooke-FGD top-level floorplan, section 9).
It failed run 31's layout with 15 findings on six gates, and fails any
layout with ``FLOW_FAULT=limit``, which holds every wire to a twentieth of
its limit (``make check-gated-trees-fault``). The scan shift check reads the
finished netlists, since the clock stage orders the top's chains again. It
also requires every scan flop of a netlist to lie in exactly one of that
netlist's chains, since a flop dropped from the order, or linked twice,
still leaves a chain that shifts at its traced length. A copy of the
partition's release 1.2 netlist with one flop taken out of its chain failed
with "1 scan flops in no chain".
The top floorplan check reads the start utilization from the floorplan stage
and the scan chains from the placed stage, and fails on the start of 33.3%
of the free area against 45%.

The design review's cases R2-1 and R3-2 are settled by the specification's
port timing reference (section 3). Every port budget counts from the mean
clock arrival at the port registers, which the SDCs and the sign-off timing
use, so the ``afe_dac_code`` outputs are timed there, and the clock report
and flat timing hold the insertion to its limit of 6.0 ns.

4 Surviving mutants
===================

The mutants below survived the testbench in the whole sign-off runs
channel_group_7 and sooke_fgd_14. The table gives each as the sign-off run
printed it, with the run that now catches it or the reason that it still
survives, from the mutant checks of both levels on the runs of section 2.

============= ========== ======================================================= ==============================================
Run           Mutant     Change                                                  State
============= ========== ======================================================= ==============================================
sooke_fgd     28         ``u_group0.u_reset_sync.stage1`` stuck at 1             not drawn on the RTL of release 1.1
sooke_fgd     31         ``g_axis[0].kp_value`` never reset                      not drawn on the RTL of release 1.1
channel_group 12         ``g_integrator[0].at_limit_value`` never reset          caught by reset_sweep
channel_group 16         ``offset[2]`` stuck at 0 in the KI gate's enable        caught by the partition's registers run
channel_group 92 (ctrl)  ``phase_window_q`` never reset                          caught by the partition's resets run
channel_group 97 (ctrl)  ``response_valid`` never reset                          survives, reaches no port while test_mode is low
channel_group 100 (ctrl) ``rst_n`` stuck at 0 in the rail sender's gate enable   caught by the partition's loop run
channel_group 102 (ctrl) ``cfg_ack`` never reset                                 caught by the partition's resets run
============= ========== ======================================================= ==============================================

Mutant 12 is caught after the core reset alone in reset_sweep. Every loop is
held at its clamp before that reset, and the integrator stage still holds
the clamp of axis 2 from the last update. The update gate of each axis is
open during a reset, so a clamp flag without its reset loads that state, and
``STATUS`` of axis 0 reads ``CLAMP`` until the first update.

No test through the top's ports can catch the other seven. Each reset lasts
at least 16 clock edges, and the partition's own reset two more, so a
register that has lost its reset is still cleared wherever its clock runs
during the reset and its input is held at its reset value. ``KP`` of axis 0
(31) loads the request data through its gate, which is open in reset, and the
``cfg_`` master clears that data. The window strobe (92) follows the
broadcast register, which the same reset clears and which stays low for 255
cycles after it. The response flags (97, 102) follow the request flag, which
has its reset. A partition that leaves reset a cycle early (28) differs only
in ``cfg_ready``, since all its inputs still hold their reset values, and the
``cfg_`` master starts no access before cycle 12. A ``cfg_`` write to offset 6
(16) is never sent, because the register bridge answers an AHB write to a
read-only offset with ERROR and the master's own writes go to ``TRIM_COPY``.
The rail sender's registers (100) load zeros between the six words of a
window, and the FIR engine reads them only with ``rail_valid``.

The partition's own testbench (Sooke-FGD testbench, section 7) drives the
partition alone against the rules of Sooke-FGD interface, sections 2 to 4,
and catches four of them. Mutant 16 lets a write to offset 6 load ``KI``,
which the registers run finds by writing every address with its own value
and reading all back. Mutant 92 takes a window strobe that reaches the port
in the last cycle of the partition's reset. The resets run releases the
reset at five positions around a strobe, and the extra rail words after one
of them fail. Mutant 100 clocks the rail registers between words, so the
held word falls to 0 in the cycle after the last word of the first window,
in every run. Mutant 102 keeps ``cfg_ack`` high until the next edge when
``core_rst_n`` falls in the cycle of an acknowledge, and the resets run
checks every output 0.5 ns after that fall.

Mutant 97 changes no port while ``test_mode`` is low. ``response_valid`` is
seen only through ``cfg_ack``, which stays in reset until the partition's
reset synchronizer has taken two clock edges, and at the first of these
``response_valid`` loads ``request_valid``, which is still held at 0. Only
``test_mode``, which releases the internal reset without a clock edge, could
carry the stale value to ``cfg_ack``, and it is held low in ``func``.

The registers run also catches mutant 94, ``!rst_n`` stuck at 0 in the clock
gate enable of the first CIC integrator stage. The check had set it aside as
equivalent while only the top-level testbench ran, and it now takes the place
of mutant 110 in the control draw. It fails only from a random start, where
the simulator clears a flop whose reset starts low at its first clock edge.
The mutant closes that stage's clock gate during reset, so the integrator
keeps its random start value. Silicon, whose reset acts as a level, would not
show it.

The partition's mutant check passes with 30 of 30 mutants caught over all
modules and 19 of 20 in control logic. With the top-level testbench alone,
which is what counts at a release, it catches 29 of 30 and 15 of 20, above
the bars of 26 and 14. The top's RTL changed in release 1.1, so its mutants
were drawn afresh. On run sooke_fgd_31 the check caught 30 of 30 and 20 of
20, after it had set aside mutants 20 and 22 by its own rule (each changes
only a RAM's idle pins, unused reads, the order of words or scan mode) and
drawn others in their place. Mutants 28 and 31 of the earlier draw were not
drawn again, and what is said of them below still holds, since the
partition and its reset are unchanged. On the RTL of release 1.4 (runs
sooke_fgd_54 and 55) the top's check caught 30 of 30 and 20 of 20, with
mutants 20 and 22 set aside by the same rule and redrawn.

5 SRAM clock gating
===================

Each FIR history bank clocks its SRAM through ``u_sram_gate``, a
latch-based gate whose GATE is the bank's ``sram_select`` and whose SCE is
``scan_en``. An edge on an unselected macro changes no port, so the
testbench cannot judge the gate, and the sign-off mutant check sets a gate
held open aside as a change of idle pins. ``make check-sram-clock`` counts
the rising edges at every macro's ``clk0`` pin in two benches (Sooke-FGD
SRAM clock gate benches, section 2). Under the testbench's workload run, a
cycle that selects a bank must carry one edge and any other cycle none, and
every full frame from frame 8 on, once the history holds 128 windows, must
carry 576 edges. In shift mode (``scan_en`` and ``test_mode`` high) every
bank must take an edge in each of 64 cycles.

The top's mutant draws of run sooke_fgd_54 held no SRAM-gate mutant. The
two that the check set aside there were mutant 20, the enable of the
partition rail sender's gate held at 1, and mutant 22, a broadcast
register's phase never reset. Mutants M1 and M2 below are written for the
SRAM gates in the form of mutant 20.

The check passes on the RTL in 5 to 7 s, with no mismatch in the 100,745
cycles of the workload run and 64 edges in 64 shift cycles at every bank.
The table below gives the edges of each frame, which are the same at all
six banks.

========= =============== =============== ======
Frame     Edges           Reads           Writes
========= =============== =============== ======
0         60              0               60
1 to 7    64 + 64\ *f*    64\ *f*         64
8 to 23   576             512             64
========= =============== =============== ======

The reads grow by 64 a frame while the history fills. Frame 0 takes the
words of 15 windows, because a window's rail words arrive in the window
after it.

``make check-sram-clock-mutants`` applies each mutant to a copy of the RTL
and passes only if the named bench prints a fail line. It caught both, as
the table below gives, in about 22 s with the check on the RTL first. The
testbench itself passes the workload run on both copies.

====== ============================ ========= ===================================================
Mutant Change                       Bench     First failure
====== ============================ ========= ===================================================
M1     GATE of ``u_sram_gate`` at 1 workload  first checked cycle, in the core reset, an edge
                                              with the select low at every bank, 88,794 such
                                              cycles and 4,096 edges in every frame
M2     SCE of ``u_sram_gate`` at 0  shift     no edge in any of the 64 shift cycles at any bank
====== ============================ ========= ===================================================

6 Adapter limits and the functional ECO
=======================================

Release 1.4.1 mends three faults of the top's adapter at its register
limits (design review, R8-1, R8-2 and R8-4) by a functional ECO on release
1.4's routed top. The project's test of them (Sooke-FGD adapter limit
cases) replays four cases that the model generates, reads the registers
over AHB and compares them with the model. The table below gives the case
of each fault and what the release's RTL returns.

====================== ====================================== ========================= ==========================
Case                   Setting                                Model and patched RTL     Release 1.4
====================== ====================================== ========================= ==========================
``limit_trim_ceiling`` ``ADAPT_STEP`` 0xFFF, ``TRIM[1]``      ``TRIM[1]`` 0xFFFF,       0x0FEF
                       0xFFF0, ``TRIM_MAX`` 0xFFFF            clamp flag set
``limit_trim_wrap``    ``TRIM[10]`` 0xFFFF, reset limits,     ``TRIM[10]`` 0x5000       0x0003
                       ``ADAPT_STEP`` 4
``limit_floor``        ``ADAPT_FLOOR`` 0xFFFF_FFFF            ``FREEZE_STATUS`` 0xFFF,  0x555, odd trims stepped
                                                              no step                   to 0x4400
``limit_correlation``  window of 256 frames, tone -1 in       ``CORRELATION[4]``        0x8000_0000, trim stepped
                       every frame, field -2^31               0x7FFF_FFFF, trim 0x4004  to 0x3FFC
====================== ====================================== ========================= ==========================

``make check-adapter-limits`` runs every case on the patched RTL, where
each must pass, and ``make check-adapter-limits-release`` on release 1.4's
RTL, where each must fail on its read-backs and on nothing else (a crash, a
time-out or a missing file fails the check). Both run in CI. ``make
check-adapter-limits-netlists`` runs the same on release 1.4's final
netlist and on the ECO's. The three short cases also stand as an extra
bench of the ECO's sign-off configuration, which runs them on the patched
RTL and the ECO's netlists, with coverage and mutants. The correlation case
takes 265 frames (about 20 s in the simulator on RTL), beyond the sign-off
bench's 40 s for all runs together, so it runs only among the own checks.
``make limit-cases`` compares the committed cases with a fresh generation.

The ECO's change list (``eco/adapter_limits.changes``) names each new cell
and the nets that it joins in release 1.4's final netlist.
``scripts/eco_changes.py`` applies it to that netlist and compares every
register's next state, clock gate enable, macro input and output port with
the patched RTL's synthesized netlist on random register and port values,
whose words are drawn uniform, mostly ones or mostly zeros so that sums
reach their carries. It must find the two netlists apart before the list
and equal after it. With one cell left out (``make eco-changes-fault``) it
fails. The random comparison is no proof: sign-off's equivalence proves the
ECO's netlist against the patched netlist, and its RTL check the ECO's
netlist against the patched RTL.
