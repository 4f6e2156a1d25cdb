.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

==========================
Sooke-FGD design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, in passes
on ordinary operation, on limits, errors and mode changes, and on budgets.
Each finding below was shown with a concrete failing case. A second review of
the plan added findings R2-1 to R2-5, and a review of the changed floorplan
and clock distribution (SRAM rows as routing channels, a taller FIR band, the
clock spine and taps, and the crossings' hold exception) added R3-1 to R3-4.
A review of the rows over the whole core, the faster clock distribution, the
strong clock gates and the ECO's order of repairs added R4-1 to R4-5. A
review of the three changes aimed at the band wire (SRAM columns by
partition, the register bus with registers beside their units, and anchored
FIR datapath registers) added R5-1 to R5-3. It was made after the trial
placement of the column map (run sooke_fgd_21) and before any of the changes
was taken beyond a trial placement. The later settings taken from the wire
table (the partition band's height, the met4 strap pitch and the start of
33%), the payload copy in every register block and the registered trim step
(runs 26 to 31) had no review of their own, and neither had the clock and
ECO stage changes of release 1.2 (clock gate twins, scan order by clock
leaf, split leaves, the ECO's drive pass and the SRAM nets without antenna
loads; runs 32 to 38) until the review below.
A fresh review of the shared rail write path of the fourth attempt at the
45% start (runs sooke_fgd_39 to 45), since taken back, and of those clock
and ECO stage changes added R6-1 to R6-4. It worked a window's words, the
clash of two axes on one SRAM, a word held while a pass reads, resets, scan
shift and partitions leaving reset apart through that RTL, and read the
stage scripts against the layout of release 1.2.
A fresh review of the one-band arrangement that the floorplan study named
to take forward (runs sooke_fgd_48 to 51) worked the placed layout of its
seed 4, the study's floorplan, grid and placement scripts and the release's
clock stage and checks against that arrangement, without a clock tree,
routing or extraction, and added R7-1 to R7-7. The plan's review of the
arrangement as the release 2.0 floorplan added DR-11 to DR-13. The
arrangement was built in the release flow and not taken forward (run
sooke_fgd_52). The plan's review of release 1.4's workload power (plan
section 9.1) against release 1.3's files and the sign-off command's power
rules added DR-14 to DR-19, and its review of the gated trees (plan
section 9.2) against run sooke_fgd_54 added DR-20 to DR-22. A functional
review of release 1.4's RTL against the specification and the model added
R8-1 to R8-3, and a search of every RTL file for the same two forms (a
limit test on part of a sum whose carry can be set, and a signed sum kept
too narrow) added R8-4. Sign-off's mutant check on the patched RTL, whose
run with no mutant failed the testbench's resets run, added R8-5. The
plan's review of the functional ECO of release 1.4.1 (plan section 11)
added DR-23 to DR-25.
The table gives each case, its severity, the fix now in the specification,
and the testbench run or flow run that covers it. The run names are those of
the top-level testbench (tb/README.rst) and of the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Six SRAMs in one row gave a 4.6 x 0.95 mm die with 20 to 32% top
       utilization, and at 45% the band between SRAMs and partitions held 53
       to 162 met3 tracks against 147 long SRAM wires.
     - serious
     - Two SRAM rows facing an FIR band, a partition band, outline from the
       45% rule, registered bank mux, one bus per SRAM column, narrow
       ``cfg_`` and ``rail_`` buses, track count before the outline is locked.
     - CI floorplan check, global-route overflow of the placed top, track
       count in the floorplan document
   * - DR-2
     - After a core reset the first seven frames used FIR taps written before
       the reset (X in four-state simulation, random in gate simulation).
     - serious
     - Windows written since reset are counted and older taps fed as zero;
       the adapter waits 8 frames more after reset.
     - run ``resets`` (from a random start, frames after a minimum-length
       core reset in traffic equal the model from an empty history), gate
       simulation, four-state reset simulation
   * - DR-3
     - A field beyond the feedback range held the code at full scale while the
       integrator grew, with a slow recovery or a wrap to -32,768.
     - serious
     - Conditional integration, integrator clamp, sticky saturation bit,
       flag in the frame, no adaptation on a saturated axis.
     - run ``saturation``
   * - DR-4
     - The field output lags the tone by about 4.1 frames, so a tone of 8
       frames inverted the correlation and a weak head's trim ran to its
       limit.
     - serious
     - Correlation against the tone delayed by ``TONE_DELAY``; tone period,
       delay and update sign stated.
     - runs ``adapter8`` and ``adapter16``
   * - DR-5
     - Adapting towards the four-head mean had no anchor: a stuck head pulled
       the others to their limits, and rounding drifted the common level.
     - serious
     - Programmed target, exclusion of saturated or silent axes, trim clamp
       with status.
     - run ``stuck``
   * - DR-6
     - An ``hresetn`` released through a synchronizer lost the first AHB
       transfer, and a short fabric reset could leave the acknowledge high.
     - serious
     - The fabric domain uses ``hresetn`` directly; each reset clears its
       half; no request before the acknowledge is low.
     - runs ``resets``, ``reset_sweep`` and ``registers``, each from a random
       start of every register of both levels (seeds 11, 7 and 13), with both
       resets together, ``core_rst_n`` alone and ``hresetn`` alone at their
       minimum length, checked against the model and register by register
   * - DR-7
     - An adapter read-modify-write over ``cfg_`` could drop a host write to a
       trim.
     - moderate
     - One trim register per axis at the top, AHB wins in the same cycle,
       copies pushed to the partitions.
     - run ``ahb`` (trim write swept across an adapter step)
   * - DR-8
     - Fields of +0x6000_0000 and -0x6000_0000 gave a wrapped, negative
       gradient.
     - moderate
     - 33-bit difference saturated to 32 bits with a flag; FIR rounding
       saturates.
     - run ``gradient``
   * - DR-9
     - A pass started on the window strobe read a new sample as the oldest.
     - moderate
     - The pass starts 32 cycles after the strobe, after the last rail write.
     - RTL assertion in the FIR engine, run ``workload``
   * - DR-10
     - Port 1's north-edge pins cannot be reached with the SRAM row on the die
       edge.
     - moderate
     - A 10 um cell-free strip north of the north row and tie-offs in the
       wrapper.
     - routing of the first routed top, CI floorplan check
   * - R2-1
     - With 4.8 ns of clock insertion an ``afe_dac_code`` output launched at
       5.04 ns (with 5% OCV) had 0.60 ns left for the register, buffer and
       wire against the 6.0 ns output budget. Ideal clocks hid it.
     - serious
     - Every port budget counts from the mean clock arrival at the port
       registers, as the SDCs and sign-off time it, and the front end's clock
       is given that arrival; the insertion is held to its 6.0 ns limit (the
       specification, section 3). DAC output registers in a 20 um band at the
       partition's south edge.
     - flat timing with propagated clocks after the clock trees (clock report
       and the flat timing script)
   * - R2-2
     - With an ambient field 50 times the tone, a 1% trim step shifted the
       field output by 0.5 tone amplitudes, spread over 8 frames by the FIR,
       which put a 12% error into the next correlation.
     - serious
     - After any trim change, by adapter or AHB, the axis discards
       ``ADAPT_SETTLE`` frames and starts a new window over whole tone
       periods.
     - runs ``workload`` and ``adapter8`` (ambient fields with the tone)
   * - R2-3
     - After a short fabric reset during a slow partition read, the old
       access's acknowledge completed a new access with the old data.
     - serious
     - Minimum reset lengths: ``hresetn`` 16 ``hclk`` cycles, longer than the
       longest core access and the acknowledge's return; ``core_rst_n`` 16
       core cycles.
     - run ``reset_sweep`` (minimum-length resets in each cycle of a transfer)
   * - R2-4
     - A fabric reset cleared the address and data of a write that the core
       had already seen, so the core wrote 0 to address 0.
     - serious
     - Crossing payload registers have no reset and load only with the
       handshake idle, so the core performs the original write or none.
     - run ``reset_sweep``
   * - R2-5
     - A pipelined adapter update read a trim, an AHB write followed, and the
       adapter's write-back undid it without a same-cycle collision.
     - serious
     - The adapter holds no copy of a trim: it requests a step, which the trim
       register applies and clamps in the cycle it takes it, and an AHB write
       in that cycle wins.
     - run ``ahb``
   * - R3-1
     - At 34.9% of the rows the top starts at 30.0% of the free area as the
       specification defines it (225,180 of 750,793 um2), against 45%. At 45%
       the FIR band would be about 120 um tall, shorter than the 177.56 um
       band of run 9, which left 75,083 router violations.
     - serious
     - None found. Three attempts at 45% (rows in the gaps without kept
       placement buffers, room for routes, units by data flow) and starts
       down to 33.3% did not route: the bands' horizontal demand exceeds
       their tracks. The miss and the die area goal are listed in
       signoff/pending, and the floorplan check keeps the 45% target on the
       free area.
     - check ``check-top-floorplan``; runs sooke_fgd_9, 11, 12 and 15 to 18
   * - R3-2
     - The 4.4 ns insertion that the specification derives from the DAC
       output budget is missed (5.2 to 5.6 ns placed), and it rests on
       timing the ports from the clock pin, under which the 5.4 ns bitstream
       input budget fails whatever the insertion.
     - moderate
     - Settled in the specification, section 3: every port budget counts
       from the mean clock arrival at the port registers, no insertion budget
       is derived from the clock pin, and the 6.0 ns limit stands.
     - checks ``check-clock-report`` and ``check-flat-timing`` (5.30 ns at
       ss, run sooke_fgd_19)
   * - R3-3
     - Sinks were given to taps by instance centre, so the south-row SRAMs'
       clock pins, 41 um from the FIR band, went to partition band taps up to
       851 um away, and each SRAM read path shared its clock only up to the
       trunk (about 0.48 ns of derate against 0.15 ns).
     - moderate
     - Sinks go to the tap nearest their clock pin (commit 1577230).
     - run sooke_fgd_12 clock log
   * - R3-4
     - The skew read only the partition view's latest arc (5.73 ns) and not
       its earliest (5.58 ns), and a tap driving only clock gates was never
       balanced and came 2.4 ns early.
     - minor
     - Both arcs are read, and each tap is balanced on every register below
       it through its gates (commit 1577230).
     - check ``check-clock-report``, ``check-flat-timing``

   * - R4-1
     - The ECO's slew round, run last, left two tie cells abutting an antenna
       load (the npc.2 case of run 13) and an SRAM address net at 1.63 times
       its antenna ratio in the layout tool's check; run ahead of the diodes
       instead, the diodes' reroutes took SRAM address pins to 0.57 ns
       against 0.5 ns.
     - moderate
     - The slew round comes ahead of the diodes, a crowded-cell pass follows
       every route, the diode pass repeats while the check names pins, and
       the repairs hold the SRAM address and mask pins to 0.35 ns.
     - run sooke_fgd_19 ECO log; sign-off ``drc``, ``antenna``,
       ``electrical``
   * - R4-2
     - A tap delay stage adds 0.209 ns at ss, more than the 0.15 ns window,
       so band tap 0 ended 0.233 ns below the partitions' flop mean, and the
       phase broadcast into ``u_group0`` had the least top-to-partition hold
       at ff (+0.146 ns).
     - moderate
     - The window is stated as one stage below the mean (specification,
       section 13); hold at ff is held by sign-off and flat timing.
     - sign-off ``slack``; ``check-flat-timing`` port groups (``phase_``
       +0.183 ns at ff, run sooke_fgd_19)
   * - R4-3
     - The specification said no tap comes above the partitions' mean, but
       the ECO leaves taps up to 0.075 ns above it, and the 5.3 ns budget and
       the partition's 2.2 ns share had 3 and 7 ps of margin.
     - minor
     - Window stated as one stage below to 0.075 ns above, and the budget
       set at 3.1 + 2.3 = 5.4 ns with a total skew share of 0.69 ns.
     - ``check-clock-report`` (5.301 ns, 0.313 ns at ss)
   * - R4-4
     - The integration notes gave port-register arrivals of run 14, up to
       0.48 ns later than the reference that the SDCs take (the mean arrival
       at all of a clock's registers), so a packetizer clocked by them lost
       0.13 ns of output hold at ff.
     - moderate
     - The specification defines the reference as the mean arrival at all of
       the clock's registers, and the clock report gives it at each corner
       for the integration notes.
     - ``check-clock-report``; Sooke-FGD clock report, section 3
   * - R4-5
     - Runs 15 to 19 and the partition's run with strong gates had no row in
       the table of runs, and runs 19 and channel_group_8 no record.
     - minor
     - Rows and records added.
     - runs/README.rst
   * - R5-1
     - A fabric reset of the minimum 16 ``hclk`` cycles (384 ns) that cuts a
       partition register access waiting for a window's update (13 cycles)
       and for trim pushes (5 cycles each) ends before the core raises the
       old acknowledge, so a read started in the first cycle after the reset
       completes with the old access's data. The plan's 240 ns left out the
       waits, and the register bus adds cycles.
     - serious
     - The core half withholds the acknowledge of an access whose request
       fell while it was on the bus and takes the next request as a new
       access (specification, section 9.3), so the reset length no longer
       depends on the access.
     - bench ``fabric_reset_tb``, seen to fail on the bridge without the
       withheld acknowledge; top bench ``resets``, ``reset_sweep``
   * - R5-2
     - A register bus of 77 wires staged in every block and running the
       band's full 2.1 mm would take about 162 mm of FIR band wire, about
       as much as the register path there before.
     - moderate
     - The replies merge by OR into one register at the bridge, which
       saves 132 flops, and the 16-bit beats were not taken. The bus's wire
       is measured instead: the register path took 414 to 433 mm of band
       wire in runs 23 to 25, against 517 mm in run 20. A payload held in
       the first block alone (run 25) made the path from it through the
       farthest block's read data back to the bridge miss setup by 0.84 ns
       on the route stage's wires (run 28), so every block keeps its own
       copy of the payload.
     - runs sooke_fgd_23 to 25 and 28, wire table
   * - R5-3
     - The proposal quoted run 15's table (1,056 mm) as the base, while run
       20 on the release flow gave 1,123 mm, so a change's saving could not
       be read from the two tables.
     - moderate
     - Run 20 is the one base, every attempt is judged by the busiest cuts
       and the short gcell edges as well as the wire, and only a change's
       own group is credited to it.
     - runs sooke_fgd_20 to 28
   * - R6-1
     - Two SRAM address nets of release 1.2 (``net4024`` into
       ``u_fir.u_bank0`` ``addr0[5]``, about 700 um on met4 and met5, and
       ``net7652`` into ``addr0[3]``) end with six diodes each at ratios of
       4,765 against 3,643 on met4 and 27,901 against 5,069 on met5. A
       further diode at the same pin does not lower the ratio, the ECO
       passed with "2 pins over their antenna ratio at the end", and
       sign-off did not judge them, because the kit's SRAM LEF gives its
       inputs no gate area and the router's antenna loads, the only gates
       that it judged there, had been taken off.
     - serious
     - Sign-off reads the layout's run-time copy of the SRAM LEF, which
       gives every input a gate area; its antenna check then fails release
       1.2 on exactly these two nets. The ECO feeds an SRAM input that the
       diodes leave over its ratio through a buffer beside the pin, so
       that the long wire ends at the buffer's gate, and the ECO stage
       fails if any pin is still over its ratio at its end.
     - sign-off antenna check on run sooke_fgd_38 (2 nets, fails) and on
       run sooke_fgd_46, the present ECO on run 38's routed layout
   * - R6-2
     - The leaf split measured a leaf's span with its driver, so a leaf
       whose three sinks span 122 um (``clknet_leaf_3__00684_``, driver
       100 um west of them) read 217 um and was split, adding a buffer and
       a second arrival inside one adapter ring group.
     - moderate
     - None in the present flow. The span over the sinks alone was used in
       runs sooke_fgd_44 and 45 and taken back with the write path, because
       it changes the clock stage and every later stage of the released
       layout. The extra split costs one buffer, and the gated-tree check
       passes with it.
     - open, listed in the integration notes
   * - R6-3
     - The flow has no clock-slew check at tt_025C_1v80, and the ECO's
       drive pass takes up the clock leaf of every resized register, after
       the ECO's clock balance (a bank 3 capture register was resized in
       release 1.2). Run 34 passed the flow's own checks and failed
       sign-off at 154 ps against 150 ps.
     - moderate
     - None in the flow: keeping the leaf's wire on a resized register can
       leave it short of the new pin. Sign-off's clock check judges every
       clock pin at tt_025C_1v80, and the project's clock report reads the
       slew at each corner.
     - sign-off clocks check of run sooke_fgd_46
   * - R6-4
     - The specification said that the holding register beside an SRAM is
       never needed twice in a row, while a word that meets a read at
       *w* + 22 is written at *w* + 23 as the next word takes its place, and
       the last word of SRAM 2 or 5 can land at *w* + 31, the bound itself.
     - minor
     - The wording was corrected in the attempt's specification, and the
       write path was taken back with it (run sooke_fgd_45).
     - assertions ``hold_no_overflow`` and ``window_writes_in_time`` in
       every bench run of the attempt (run sooke_fgd_40)

   * - R7-1
     - In seed 4 the write hold gate of bank 1 (``u_fir.u_bank1.u_hold_gate``)
       stands in the strip at (40.0, 1506.9) um while its 32 ``hold_data``
       flops stand in the band, so its gated net must cross at least 437 um
       of blocked rows, over its driver's limit of 431 um, and seed 2 splits
       the same gate. The clock stage finds the south row by its mirrored
       macros, so with both rows in R0 it twins no gate, and the gated-tree
       and top floorplan checks stop on the missing mirrored row.
     - moderate
     - The clock stage and both checks find the rows by height, gates are
       twinned across the south row, each bank is held under its macro's
       port 0 pins, and the checks fail on a layout changed to break each
       rule.
     - run sooke_fgd_52 (90 gates, no twin needed, gated-tree check
       passing on its first clock tree); ``make check-top-floorplan-fault``
       and ``check-gated-trees-fault``
   * - R7-2
     - The band's busiest cut holds 471 to 540 nets on 475.7 tracks in all
       six seeds (99% to 114%), so the project's band wire rule fails, and
       the study's trial-route bar leaves that cut out.
     - moderate
     - Holding the register blocks in the bus's order moved the cut
       without lowering it. In the release flow the trims in bit slices,
       spines for the scan enable and the reset and the AHB slave beside
       its pins took the cut from 520 to 476 nets, which stays over the
       rule, and the arrangement was not taken forward.
     - runs sooke_fgd_51 (``one_band_ordered``) and sooke_fgd_52
   * - R7-3
     - The four rows above the north row's east end column hold 170.2 um2,
       and five of six seeds put 160 to 165 um2 of cells there before the
       clock stage fixes its 25 um2 pin buffer in the same rows, which pushes
       stream port buffers 430 um down the blocked column. The release's
       arrangement at 45% is as full there (162.7 um2).
     - minor
     - The stream's output buffers stand at the strip's east end in buf_6,
       and the top floorplan check fails where the corner rows keep less
       than twice the pin buffer's area free.
     - run sooke_fgd_52 (``corner_rows`` passing); not released
   * - R7-4
     - The arrangement's risks named a clock branch through a south gap to
       the north row, while the trunk from the northeast corner reaches the
       strip's height before it crosses the south row, so a strip spine off
       the trunk reaches the north row's clock pins without crossing it and
       without 437 um of wire that no buffer can stand on.
     - minor
     - The trunk's first buffer stands at the strip's height, and the
       strip's spine taps its net there, with a tap under each north bank.
     - run sooke_fgd_52 (clock stage); not released
   * - R7-5
     - The study's figures for the one-band arrangement used another
       variant's cell area (227,228 um2): the blocked variant starts at
       44.5% (226,838 um2 on 509,261 um2), and its die at exactly 45% is
       4,370,056 um2. The clock pin's distances were read from another
       pin's place; the core clock pin lies 3,005 um from ``u_group0``'s
       clock pin in both the one-band and the release's arrangement at 45%.
       With the SRAM edges on their 6.9 um step, the next outline down
       starts at 46.0%, so no outline of the arrangement gives both a 45%
       start and the die area goal.
     - minor
     - Figures corrected in the floorplan document, the run records and
       the open items.
     - runs sooke_fgd_48 to 51
   * - R7-6
     - In seed 4 bank 1's ``addr0[5]`` is a 1,622 um net on one
       clkbuf_16 from (1472.9, 1058.1) um, twice the net that R6-1 had to
       mend; the other seeds stay at or under 471 um.
     - minor
     - Each bank's cells, its address select among them, are held by
       region under its own macro's port 0 pins.
     - run sooke_fgd_52 (``south_bank_cells`` and ``north_bank_cells``
       passing); not released

   * - R7-7
     - The plan captures SRAM read data beside the ``dout0`` pins, while in
       seed 4 bank 0's ``dout0[1]`` capture flop stands 337 um from its pin
       behind a buffer, since the strip's region spans the port's pins but
       holds no flop at its own pin.
     - minor
     - Each capture flop is placed at its dout0 pin after global placement,
       and the buffers that the placer put before it are removed.
     - run sooke_fgd_52 (192 flops at their pins); not released

   * - DR-11
     - The first one-band outline inside the goal on the SRAM rows' 6.9 um
       step has a band of 147.00 um, whose cut holds 452.1 tracks instead of
       475.7, and every seed measured at that height left 13 to 7,696
       gcell edges short.
     - serious
     - The band keeps 153.90 um and starts at 44.5%, and one site less of
       east margin brings the die within the goal (2230.54 x 1961.12 um,
       4,374,357 um2).
     - run sooke_fgd_52 (top floorplan check's start and die area passing
       on that outline); not released
   * - DR-12
     - The cure that the plan named for the band's cut, the register blocks
       held in the bus's order, was already measured to fail, and the clock
       trunk and H-tree arms take met5 tracks at the same cuts.
     - serious
     - The cut's nets were read by unit and cause and removed at the cause
       where a measure did so; the cut stayed at 99% to 104% in three seeds
       and the global route with the clock tree left 165 edges short, since
       the band's rows are 78.5% full after placement at a 45% start, so
       the arrangement is not taken forward.
     - run sooke_fgd_52
   * - DR-13
     - The four rows above the north row's east end column hold 170.2 um2,
       and the study placed 160 to 165 um2 of stream port buffers there
       before the clock pin buffer.
     - moderate
     - The stream's output buffers stand at the strip's east end in a cell
       that drives the 450 um to the pins without repair (150.1 um2 of
       repair buffers had filled the corner with the ports' own cell).
     - run sooke_fgd_52 (``corner_rows`` passing); the ``pkt_*`` port
       slacks were not read, since the layout was not routed
   * - DR-14
     - Sign-off adds 3.0 mW to each SRAM's own Liberty power, whose
       ``clk0`` draws 13.81 pJ on each edge whatever ``csb0`` and ``web0``
       hold, so the six macros drew 13.8 mW more from a clock that ran in
       every cycle, against 576 accesses a bank in 4,096 cycles.
     - serious
     - A latch-based gate on each bank's ``clk0``, opened by the bank's
       select, as a sink of its tap, and the target set against the
       corrected breakdown (at most 65.03 mW).
     - breakdown of run sooke_fgd_53 (power breakdown document); sign-off
       power, the macros' setup and hold and flat timing of run
       sooke_fgd_54
   * - DR-15
     - The figure recorded for release 1.3 is 81.2992 mW, and a bar between
       the exact fifth and the rounded figure would pass a layout less than
       20% below it.
     - moderate
     - The bar is the recorded figure less 20%, rounded down (65.03 mW), a
       goal of the top's sign-off configuration.
     - sign-off ``goals`` (``power_mw``) of the release run
   * - DR-16
     - A placed layout has no trunk, tree, gate fan-out or hold buffer, so a
       clock or buffer cut judged there shows only as added cells.
     - moderate
     - Logic cuts may be judged on a placed layout, clock and buffer cuts
       only by sign-off's power on a routed and extracted one.
     - runs sooke_fgd_54 (each cut's ``power_mw``) and channel_group_9
   * - DR-17
     - The partition's flat setup margin of +0.046 ns lies on its CIC
       integrator paths, and moving a gated tree's split point had cost it
       0.21 ns before.
     - moderate
     - Setup at ss at both levels and flat guards every cut, and no new
       partition gate goes on the integrator fan-in without flat timing.
     - flat timing and both levels' slack in run sooke_fgd_54; the
       partition is unchanged
   * - DR-18
     - The partition's core is sized in whole rows of 1,429 um2, and release
       1.3's scan cells stand 194 um2 below a 322nd row, which would put the
       die at 475,601 um2 against its goal of 474,150 um2.
     - moderate
     - No partition cut may add scan cell area into a 322nd row, and the
       top follows a shorter outline if a row drops.
     - partition floorplan check and ``die_area_um2`` of the partition's
       sign-off; the partition is unchanged
   * - DR-19
     - The FIR lane's operands are held behind its own gates while it does
       not accumulate, so an idle-datapath cut lowers nothing.
     - moderate
     - That cut is dropped. The lane's breakdown line (5.60 mW) is held by
       its shift ring of 24 sums, which clocked and moved 1,152 flops in
       every lane cycle, and the sums move to slots clocked one at a time.
     - breakdown of runs sooke_fgd_53 and 54, the locked testbench,
       mutants, coverage and equivalence on the new RTL
   * - DR-20
     - Moving every gate to its registers' mean repeats the setup loss of
       layout G of run sooke_fgd_54 (35 gates moved, the register read path
       from the trims to the bridge at -0.397 ns after the ECO), which a
       verdict at global route would not show.
     - serious
     - Only the gates that a rule names move: across the south row, a
       first wire over the strong cell's limit less a routed-wire margin,
       and the SRAM gates to their ``clk0`` pins. Setup is judged by
       sign-off after the ECO, with that path named.
     - run sooke_fgd_55 (layouts A to D and the release run): 27 gates
       beside their roots, 6 SRAM gates and 1 across the row moved, the
       trims-to-bridge path at +2.369 ns in sign-off after the ECO
   * - DR-21
     - A gate cell fixed at the clock stage could not meet its routed slew,
       since sign-off read a gate at 0.525 ns where the flow's extraction
       had it under 0.5 ns, and 150 ps at tt binds harder than 0.5 ns at ss.
     - serious
     - Each gate takes the weakest cell that its first wire allows at both
       corners, with a routed-wire margin and its buffer loads at the
       largest buffer's input, and is held against repair, while the ECO
       may still strengthen or buffer it within its 0.45 ns margin.
     - run sooke_fgd_55: every gate's output at tt listed (at most 0.126
       ns on layout D, against 0.220 ns on layout A, whose cells counted
       the buffers as built), sign-off's clock slew and electrical checks
   * - DR-22
     - At global route the check reads half-perimeters, and the router has
       laid a net several times its span, so a gate that meets its limit
       there can fail routed.
     - serious
     - The clock stage sizes each first wire at 1.4 times its half-perimeter,
       the most seen over a gate's first wire on layout F of run 54, and
       the check's verdict is taken from the routed layout after the ECO.
     - ``make check-gated-trees`` on the clock stage and on the final
       layout of run sooke_fgd_55, both with 119 gates and no finding
   * - R8-1
     - Trim 0xFFFF written over AHB, ``ADAPT_STEP`` 4, a step up and the
       reset ``TRIM_MAX`` of 0x5000 store 0x0003, and ``ADAPT_STEP`` 0xFFF
       from 0xFFF0 with ``TRIM_MAX`` 0xFFFF stores 0x0FEF, where the
       specification gives ``TRIM_MAX``; the ceiling test read only bits
       15:0 of the step sum.
     - serious
     - The ceiling test also takes bit 16 of the sum, in the functional
       ECO of release 1.4.1 (one cell).
     - ``make check-adapter-limits`` (cases ``limit_trim_ceiling`` and
       ``limit_trim_wrap``), failing on release 1.4's RTL and netlist and
       passing on the patched RTL and the ECO's netlist (run sooke_fgd_56)
   * - R8-2
     - ``ADAPT_FLOOR`` 0xFFFF_FFFF and a correlation of +5e7: *C* +
       ``ADAPT_FLOOR`` wraps negative in 33 signed bits, so the axis is not
       frozen and steps.
     - moderate
     - The negative side of the floor test also passes for every *C* of 0
       or more, in the same ECO (one cell).
     - ``make check-adapter-limits`` (case ``limit_floor``), as for R8-1
   * - R8-3
     - A field beyond the feedback range at a trim of 0x4000 or less clips
       *u* at full scale while the code stays within its rail, so no
       saturation flag is raised, the adapter is not frozen and the
       integrator winds up to its clamp.
     - serious
     - Open. The clip of *u* must also saturate the update, which changes
       the specification, the model and the locked scenarios and adds 2 to
       4 flops inside the partition, so it waits for a base-layer release.
     - nothing yet
   * - R8-4
     - ``ADAPT_PERIODS`` 4 and ``TONE_PERIOD`` 64 written in every frame,
       so that the tone is -1 in every frame, with the field held at
       -2^31: the window's sum of 256 terms of +2^31 reaches 2^39, one past
       the 40-bit sum, wraps to -2^39, reads 0x8000_0000 and steps the trim
       down where the model, summing exactly, steps it up.
     - moderate
     - A sum of two terms of 0 or more that reaches the sign bit saturates,
       in the same ECO (46 cells: one for each of the sum's 40 bits and six
       that form the overflow and carry it across the south SRAM row), and
       the specification's sum is exact.
     - ``make check-adapter-limits`` (case ``limit_correlation``, on RTL
       and both netlists; too long for the sign-off bench)
   * - R8-5
     - The testbench's resets run from a random start, with the reset held
       from time zero: the FIR lane's clock gate stays closed during reset,
       so in a two-state simulator its slot counters keep their start values
       (write slot 20 and read slot 26 in one start), every rail's sum goes
       to the wrong slot and frame 0 reads 0x8766_B93D where 0x0003_8275 is
       due. It failed 2 of 100 random starts on release 1.4's RTL. In silicon
       the asynchronous reset clears the counters without a clock edge.
     - moderate
     - The lane's gate opens during reset, as every other gate in front of
       registers with a reset does, in the same ECO (one cell).
     - the resets run on 100 random starts (0 of 100 fail on the patched
       RTL), sign-off's mutant check on the ECO's configuration
   * - DR-23
     - The cases as scenarios of the locked bench would never run, since
       its scenario player reads only the locked scenarios and it already
       has the twelve runs that sign-off allows.
     - serious
     - The cases are a project test of their own, which must fail on the
       release's RTL and netlist and pass on the patched RTL and the ECO's
       netlist, in CI on both RTLs. The three short cases also stand as an
       extra bench of the ECO's sign-off configuration.
     - ``make ci-limits`` and ``make check-adapter-limits-netlists``
   * - DR-24
     - *C* = 0 with ``ADAPT_FLOOR`` 0: a 34-bit sum loads 0 into the
       negative side's register where the gate form loads 1, so a patch in
       one form and an ECO in the other fail equivalence.
     - serious
     - The patch is written in the form that the ECO builds, and so is the
       correlation's saturation (a sum of two terms of 0 or more that sets
       the sign bit).
     - sign-off's equivalence on the ECO's configuration
   * - DR-25
     - A new configuration includes the locked limits of its own name, and
       the top's die area row covers only the top's name, so the ECO's
       configuration would fail the lock check and give SIGNOFF FAIL on the
       die area.
     - serious
     - The limits are locked as ``sooke_fgd_eco.limits.toml``; the ECO's
       configuration has its own design file, output folder, rows in
       ``runs/signoff.csv`` and die area row in ``signoff/pending``.
     - ``signoff lock`` and the ECO's sign-off run

2 Cases that held
=================

These cases were worked through the plan and held: the rates, the nulling
loop budget (20 cycles, 22 at order 5, and 22 with the shared loop pipeline),
the 2-cycle broadcast, the FIR pass of 3,072 cycles, the SRAM read capture
(data at 6.58 ns with 4.2 ns of slack and about 6 fF on ``dout0``), the
partition area at 50%, the pins per edge, the skew shares, the hold-buffer
area (about 5% of the top), the static IR drop (about 0.5% on met5 straps),
and partitions leaving reset a cycle apart. The 40 ps slew limit on the SRAMs'
``addr0`` and ``wmask0`` pins is met by no cell, so those pins are listed as
macro pins held to the SDC's limit.

The review of the changed floorplan also worked these cases, which held: the
outline arithmetic, the vertical tracks through each 59.8 um gap (about 189
after the straps) against about 255 nets that cross between the bands, the
east end column's tracks for the stream pins and the trunk, the trunk
buffers' places (all in band rows), the H-tree's balance, and the crossings'
hold exception. Every payload use is gated by the synchronized request or
acknowledge at least two destination edges after launch, so no payload path
needs a hold check.

The review of the faster clock distribution worked these cases on run
sooke_fgd_19, which held: top-to-partition hold at ff (``phase_window``
+0.146, ``scan_in`` +0.175, ``cfg_valid`` +0.253, ``bitstream`` +0.317 ns),
partition-to-top hold at ff (+0.500 ns), the ECO's removal of delay stages
(no dangling net, no tap below the clock stage's floor), the gate swap
(same pins, the scan enable still on ``scan_en``, equivalence and LVS pass),
the 15 um tap rule (worst 14.03 um), the trunk rule's widths and buffer
spacing (at most 686 um), the diodes at the 168 partition inputs, and the
insertion and skew at every corner.

The review of the band-wire changes worked these cases, which held: the
column selects (read *t* is captured at pass start + *t* + 1, the column
register loads at + *t* + 2 and the lane at + *t* + 3, and each value is
taken before the next load), the rail words of each index going to four
different banks, every top address decoding to exactly one block, the core
reset of 192 ns against the 72 ns that the fabric needs to see it, a bus hop
of at most 2,220 um within the 12.0 ns cycle, and the anchors clear of the
gap mouths.

The review of the write path worked these cases, which held: each group's
six words in 24 writes a window, all by *w* + 31; SRAMs 1 and 4 written at
*w* + 21, 24, 25 and 28, never twice in a cycle; a held word against a read
of its own row (tap *k* is read by *c* = 54 + 24\ *k*, and its index is
written from *c* = 274 + 256\ *k*); a core reset clearing the path at once,
with the partitions released at *c* = 2 and taps 0 to 111 of frame 0 fed as
zero; no path from a fabric reset; a scan shift followed by the required
core reset; partitions leaving reset a cycle apart, whose words still come
in step; the last window of a frame written by *c* = 29 against the pass's
first read at *c* = 31; and each gate twin on the same clock, enable and
test enable as its gate. The top's scan chains reordered by clock leaf were
not checked against the placed order: the equivalence check holds
``scan_en`` at 0, and the scan check takes each chain's length from the
finished netlist, so a dropped or repeated flop would pass both. That
weakness is closed: the scan check now requires every scan flop of a
finished netlist to lie in exactly one of its chains.

The review of the one-band arrangement worked these cases on seed 4, which
held: the outline from the stated heights (a strip of 18.86 um between
halos and a tie-off strip of 11.8 um, every SRAM top edge on its step), the
crossing counts, the first wire of each north ``dout0`` pin (at most 94.3
um, about 22 fF with the pin against 27.6 fF), ``wmask0`` tied and the north
``addr0`` drivers within 223 um, every port 1 tie cell placed with none in
a halo, the head registers in their regions, met4 straps every 81.6 um and
met5 straps over the strip on both nets, and all 223 strip flops on one core
chain that leaves the strip once. It did not build a clock tree, route,
extract or time with propagated clocks, so insertion, skew and the setup
and hold of the north banks' buses across the row rest on the release's
figures by analogy, and it did not judge IR drop, antennas or the clock
stage's reordering of the scan chains.

The review of the workload power section worked these cases, which held:
the release figure's arithmetic, each partition copy counted at its own
run's figure, clock slew with smaller trunk buffers (115.6 ps at tt against
150 ps), room in the insertion (5.249 ns flat against 6.0 ns), gates open in
shift with ``scan_en`` as test enable, IR drop and the hold-buffer share,
which can only fall, the workload and its plusargs unchanged, and the phase
broadcast's two cycles with gates that follow its strobes.

The review of the gated trees worked these cases, which held: each of the
seven findings of run sooke_fgd_54 against its fix, moved gates joining the
nearest tap before the taps' trees are built (so that layout H's insertion
and skew do not recur), the scan enable of a moved gate, the hold-buffer
share, the power room for a few clones, clones equivalent as the twins are,
gates open through reset by their enables, the partition and its flat
margin unchanged, and the gated ``clk0`` test's 576 edges per frame (512
reads, 64 writes).

The functional review of release 1.4's RTL read these and held: the AHB
slave and its ERROR cases, the handshake and both resets, the address
decode, the ``cfg_`` master's quiet window, the loop's widths and clamps,
the CIC, alignment, phase and tone, the FIR's zero fill, slots, rounding
and saturation, the gradients, the stream's drop and hold rules and every
counter's wrap. The search for the two forms found every other sum either
tested over all its bits or bounded within its width by the legal register
values. The review of the functional ECO worked these cases, which held:
both first faults' arithmetic against the RTL lines and the model, crossed
limits and steps down from above ``TRIM_MAX``, the changes off the clock and
off scan, shift mode and reset unaffected, the worst setup path against the
added cells, hold on the floor test's short path, die, utilization and
power, fill excepted from the kept placement, and release 1.4 rebuilt byte
for byte.
