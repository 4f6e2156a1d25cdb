.. ===========================================================================
.. spec.rst : Sooke-FGD specification
.. ===========================================================================

=====================================
Sooke-FGD demodulator and null engine
=====================================

1 Design
========

Sooke-FGD is the digital back end of a four-head fluxgate gradiometer front
end. It is built in sky130hd (sky130_fd_sc_hd) and runs at 83.33 MHz. Each
head has three axes, and the sigma-delta modulator of each axis delivers one
bit every 4 core cycles. For each axis the design aligns the bitstream,
demodulates it against in-phase and quadrature references at twice the
excitation frequency, decimates it by 64 in a CIC filter and closes a nulling
loop that updates a 16-bit feedback DAC code every 256 cycles. The results of
all twelve axes pass through one shared 128-tap FIR filter that decimates by
16. The filtered fields, the gain trims that equalize the four heads, and the
adjacent-head gradients leave on a 32-bit valid/ready stream, one frame every
4,096 cycles. A 32-bit AHB-Lite slave on the fabric clock gives access to
every register.

The rates follow from the bit period, as the table below shows.

=========================== =============== ==================
Quantity                    Core cycles     Rate
=========================== =============== ==================
Core clock                  1               83.33 MHz
Bit period                  4               20.83 MHz
Decimation window (CIC)     256             325.5 kHz
Frame (FIR output)          4,096           20.35 kHz
Excitation period (reset)   1,024           81.38 kHz
=========================== =============== ==================

The excitation period of 1,024 cycles places the fourth harmonic of the
excitation on the first zero of the CIC response, so the 2f demodulator
rejects it.

2 Levels and units
==================

The design has two levels. The partition ``channel_group`` serves one head,
is hardened once and is placed four times as ``u_group0`` to ``u_group3``,
west to east. ``u_group0`` serves head 0. The top level is ``sooke_fgd``.
Each unit is one module in one file. SRAMs, clock gates and synchronizers are
reached only through the wrappers ``fir_sram``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``.

The channel group contains the units below. Each holds one datapath per axis
unless the table says otherwise.

====================== ===================== ===========================================
Unit                   Module                Function
====================== ===================== ===========================================
Bitstream alignment    ``bitstream_align``   delay of 0 to 255 cycles, as a bit delay and a sub-bit phase
Demodulator            ``demodulator``       bit times the in-phase and quadrature reference
CIC decimator          ``cic_decimator``     order ``CIC_ORDER``, decimation 64, six rails
Nulling loop           ``nulling_loop``      PI filter, trim product and saturation; one pipeline shared by the three axes
Group registers        ``group_registers``   configuration and status behind the ``cfg_`` bus
Rail sender            ``rail_sender``       six rail samples per window on the ``rail_`` bus
====================== ===================== ===========================================

The top level contains the units below.

====================== ===================== ===========================================
Unit                   Module                Function
====================== ===================== ===========================================
Phase generator        ``phase_generator``   cycle count, bit and window strobes, excitation and reference phase, tone
Phase broadcast        ``phase_broadcast``   one register stage per partition, placed beside it
AFE input              ``afe_input``         the 12 bitstream input registers
AHB slave              ``ahb_slave``         AHB-Lite in the fabric domain, request half of the handshake
Register bridge        ``register_bridge``   acknowledge half of the handshake, access decode, head of the register bus
Register bus stage     ``register_stage``    request and reply register of the register bus in each block
Phase registers        ``phase_registers``   identifier, ``CONTROL`` and the phase generator's registers
Frame registers        ``frame_registers``   FIR outputs, frame status flags, frame count
Trim registers         ``trim_registers``    the 12 trims, their limits, step and clamp, partition register access
``cfg_`` master        ``cfg_master``        master of the ``cfg_`` bus, trim pushes
Adapter registers      ``adapter_registers`` adapter settings, freeze flags, correlations
Stream registers       ``stream_registers``  access to the drop counter
FIR engine             ``fir_engine``        rail collection, SRAM banks, schedule, MAC lane, 24 accumulators, rounding
Gain adapter           ``gain_adapter``      tone correlation and trim steps
Gradient former        ``gradient_former``   adjacent-head differences with saturation
Stream output          ``stream_output``     frame buffer, valid/ready stream, drop counter
====================== ===================== ===========================================

``CIC_ORDER`` is the sizing parameter of the partition. It may be 3, 4 or 5,
and its default is the value that trial synthesis brought nearest 17,000
cells per partition. The top instantiates the partition without a parameter
override.

3 Timing reference
==================

All timing is counted from the top's cycle count *c*, a 12-bit counter that
is 0 in the first cycle after the top's core reset is released and advances
every core cycle. The port ``afe_modulator_strobe`` is high in every cycle
with *c* mod 4 = 3. The pulses after a core reset number the bit periods
*k* = 0, 1, 2 and so on, so bit period *k* ends at the rising edge that
closes the cycle *c* = 4\ *k* + 3. This edge is the sample edge of period
*k*.

At zero alignment delay, the bit of period *k* for an axis is the value of
its ``afe_bitstream`` pin captured by the top's input register at the sample
edge of period *k*. With an alignment delay of *D* cycles the bit is the
value captured *D* rising edges earlier. A modulator that changes its output
just after each sample edge therefore delivers at delay 0 the bit that it
produced after the previous sample edge.

Registered strobes carry in cycle *c* the value that belongs to *c*. The
phase generator's register therefore holds the bit strobe in the cycles with
*c* mod 4 = 3, the window strobe in those with *c* mod 256 = 255, the frame
strobe at *c* = 4,095 and the reference phase of cycle *c* during *c* itself.

Decimation window *n* holds the bit periods 64\ *n* to 64\ *n* + 63, and
frame *f* holds the windows 16\ *f* to 16\ *f* + 15. Window *n* ends at the
sample edge of bit period 64\ *n* + 63 (*c* mod 256 = 255), and frame *f* ends
with window 16\ *f* + 15 (*c* = 4,095).

Every port budget counts from the mean arrival of the port's clock at all
of that clock's registers, each taken midway between its early and late
arrival. The SDCs of both levels and the sign-off timing set their port
delays against the register whose arrival lies nearest that mean at every
corner, and the clocks of the analog front end, the packetizer and the
fabric must reach their own registers at the same time. Sooke-FGD clock
report gives that arrival at each corner.

Timing the ports from the clock pin cannot hold. The bitstream inputs, whose
early delay is 0.0 ns, would then fail hold at any insertion that the clock
tree can give, and an output delay of 6.0 ns after an insertion of up to
6.0 ns would fill the 12.0 ns period. The core clock's insertion is
therefore bounded only by its limit of 6.0 ns at every corner, and no
insertion budget is derived from the port budgets.

4 Phase generation
==================

4.1 Excitation and reference
----------------------------

The excitation phase is a 16-bit accumulator that starts at 0 after reset and
adds ``EXC_STEP`` in every cycle. Its reset step of 64 gives the period of
1,024 cycles. In cycle *c*, each bit of ``afe_excitation`` carries the top
bit of the accumulator's value in *c* while its head's bit of ``EXC_ENABLE``
is set, and is 0 otherwise. A write of ``EXC_STEP`` or ``REF_OFFSET`` takes
effect from the next window. The new offset applies in that window's first
cycle, whose accumulator value is still the old window's last value plus the
old step, and the new step is added from the edge that ends that cycle.

The 2f reference phase is (2 x excitation phase + ``REF_OFFSET``) mod 2^16.
Its top 8 bits, *p*, are broadcast. The in-phase reference of a bit period is
SIN[*p*] and the quadrature reference SIN[(*p* + 64) mod 256], where *p* is
the broadcast phase taken in the cycle of the period's sample edge and

    SIN[*p*] = round(127 sin(2 pi *p* / 256)), with halves rounded away from zero.

4.2 Broadcast
-------------

The phase generator registers the reference phase, the bit strobe (*c* mod 4
= 3) and the window strobe (*c* mod 256 = 255) at edge *n*. One broadcast
register beside each partition holds them at edge *n* + 1, and the
partition's own input register at edge *n* + 2. The broadcast latency is
exactly 2 cycles. The bitstream takes the same 2 cycles (top input register,
partition input register), so phase and bit stay aligned.

4.3 Reference-coil tone
-----------------------

A tone counter counts frames modulo ``TONE_PERIOD`` (*P*, 2 to 64). It is 0
in the first frame after reset, and a write of ``TONE_PERIOD`` makes the
frame in progress count 0.
``afe_refcoil_drive`` is high in the frames whose count is below floor(*P*/2)
while ``CONTROL.TONE_EN`` is set, and low otherwise. It changes only at the
first cycle of a frame, so it follows ``TONE_EN`` from the first frame that
starts after the write. The delayed tone of frame *f* is +1 when the count
of frame *f* - ``TONE_DELAY`` would be below floor(*P*/2) and -1 otherwise.
It is taken when frame *f*'s result arrives, as (count - 1 - ``TONE_DELAY``)
mod *P* with the count of that moment, and is defined for every frame. A
write of ``TONE_PERIOD`` or ``TONE_DELAY`` reaches it within 20 cycles.

5 Channel group datapath
========================

5.1 Alignment and demodulator
-----------------------------

``ALIGN_DELAY`` (0 to 255) is split as *D* = 4\ *B* + *S*. A cycle delay line
gives the sub-bit phase *S* and a shift register of 4-bit words, advanced at
each bit strobe, holds the last 256 cycles of the bitstream, so that a new
delay, sub-bit phase included, applies exactly from the first bit period of
the next window. The demodulator maps the aligned bit to
*b* = +1 for 1 and -1 for 0 and forms the in-phase and quadrature inputs
*x*\ :sub:`I` = *b* SIN[*p*] and *x*\ :sub:`Q` = *b* SIN[(*p* + 64) mod 256],
each an 8-bit signed value.

``ALIGN_DELAY`` is copied into the active delay at each window end, so a new
value applies from the next window. Bits from before reset read as 0, and
the first bit that counts is the pin's value in *c* = 0.

5.2 CIC decimator
-----------------

Each of the six rails (I and Q of three axes) runs a CIC filter of order *N* =
``CIC_ORDER``, decimation 64 and differential delay 1. Integrators and combs
are *W* = 8 + 6\ *N* bits wide and wrap in two's complement. All state is 0
after reset. Integrator stage *i* updates one cycle after stage *i* - 1
within the bit period, so each adder has a whole cycle. At the end of each
window the last integrator is sampled and passes the *N* comb stages, one per
cycle. The CIC output *y* of window *n* is the exact decimated response

    *y*\ [*n*] = sum over *j* of *h*\ :sub:`CIC`\ [*j*] *x*\ [64\ *n* + 63 - *j*], *h*\ :sub:`CIC` the coefficients of (1 - z^-64)^N / (1 - z^-1)^N,

with *x*\ [*k*] = 0 for bit periods before reset. The rail value is *y* scaled
to 32 bits: *y* shifted left by 6 for order 3, *y* itself for order 4, and *y*
shifted right arithmetically by 6 for order 5. Full scale is then about
+/-2^31 at every order.

5.3 Nulling loop
----------------

The loop of each axis updates once per window from its in-phase rail value
*e*. The registers ``KP``, ``KI``, ``ICLAMP`` and ``TRIM`` are unsigned, and
the arithmetic is exact two's complement with the widths given.

1. Proportional term: *p* = (``KP`` x *e*) >> 12 (arithmetic shift, 36 bits).
2. Increment: *d* = (``KI`` x *e*) >> 16 (32 bits).
3. Integrator *v* (32 bits, 0 after reset). The increment is skipped when the
   previous update saturated positive and *d* > 0, or saturated negative and
   *d* < 0. Otherwise *v* becomes *v* + *d*, clamped to [-*L*, *L*] with *L* =
   ``ICLAMP`` x 2^16 + 65,535.
4. PI output *u* = sat32(*p* + *v*), using the new *v*. This is the axis's
   field rail.
5. Code: *t* = (``TRIM`` x *u*) >> 30. The DAC code is *t* saturated to
   [-32,768, 32,767]. The update is saturated positive when *t* > 32,767 and
   negative when *t* < -32,768. Note that with ``TRIM`` at 0x4000 or below the
   code cannot pass its limits, so only the integrator clamp bounds *v*.

``KP``, ``KI``, ``ICLAMP``, ``LOOP_EN`` and ``TRIM_COPY`` are read when a
window's update enters the loop pipeline, at most 28 cycles after the
window's last sample edge, so a write that lands earlier in the window
applies to that window's update.

While the axis's bit of ``GROUP_CONTROL.LOOP_EN`` is clear, *v* is held at 0
and the code is 0; the CIC, *p* and *u* still run. Clearing ``LOOP_EN`` clears
*v* and the saturation state. The three axes share one pipeline and enter it
in axis order in consecutive cycles.

A positive code drives the feedback coil against a positive field, so the
loop nulls when the code tracks the field. The saturation of an update is
held in ``STATUS.SAT`` until the next update, and latched in the sticky
``STATUS.SAT_STICKY`` until it is written with 1. The clamp keeps *v* from
wrapping, and conditional integration stops it from growing behind a
saturated code. The update that first saturates keeps its whole increment,
however, so *v* can end far beyond the point at which the code saturates.
Small errors of the other sign then leave the code saturated until they have
taken *v* back.

5.4 Rail sender
---------------

After each window's loop update the rail sender sends six 32-bit words on the
``rail_`` bus in consecutive cycles, in the order field of axis 0, 1, 2, then
quadrature of axis 0, 1, 2. The quadrature rail is the CIC Q output. The
first word is at the ``rail_`` port at most 17 cycles after the cycle in
which the window strobe is at the partition's port.

6 FIR engine
============

6.1 Storage
-----------

The 24 rails are field and quadrature of axes 0 to 11. Rail *r* of axis *a*
(*r* = 0 field, 1 quadrature) lives in SRAM *m* = floor(*a*/2) at address
{2(*a* mod 2) + *r*, *i*}, where *i* = *n* mod 128 is the sample index of
window *n*. Each SRAM (sky130_sram_2kbyte_1rw1r_32x512_8, port 0 only) holds
four rails of 128 samples.

6.2 Schedule
------------

A pass computes one frame. It starts 32 cycles after the frame's last window
strobe (*c* = 31 of the next frame) and issues 3,072 reads, one per cycle.
Read *t* takes tap *j* = floor(*t*/24), the *j*-th oldest of the 128 samples,
and slot *s* = *t* mod 24, which selects SRAM *s* mod 6 and rail
floor(*s*/6) of it. Each SRAM is therefore read once in every six cycles, and
the rail writes (24 in each window, all done within 31 cycles of the top's
window strobe) use its idle cycles, so the lane never stalls. Sample *j* of a
rail is read at most 56 + 24\ *j* cycles after the pass starts and is
overwritten no earlier than 225 + 256\ *j* cycles after the pass starts.

Read data is valid after the falling edge. It is captured in 32 registers
beside each SRAM, then passes a registered 2:1 stage at each SRAM column and
a registered 3:1 stage at the lane. Column *c* holds SRAMs 2\ *c* (north
row) and 2\ *c* + 1 (south row), which are read in consecutive cycles, so
that each partition writes only the one or two columns above it.

Each SRAM's clock runs only in the cycles that access it. A latch-based
clock gate in front of ``clk0``, enabled by the bank's own select, passes the
edge of each read and write cycle, 576 of the 4,096 cycles of a frame (512
reads and 64 writes). The macro's view draws its clock energy on every edge
whatever ``csb0`` holds, so the gate removes about 86% of the macros' own
power. Nothing changes at the macro's pins in an access cycle, and an edge
that selects nothing does nothing in the macro.

The 24 results load one per cycle in cycles 3,085 to 3,108 of the next
frame, and the result valid pulse follows in cycle 3,109 (window 12). The
loop saturation of each axis over the updates of frame *f*'s 16 windows is
collected at *c* = 511 of the next frame, once the rail words of window
16\ *f* + 16 have brought the last of them, and presented with the results.

6.3 Arithmetic
--------------

The FIR output of rail *q* for frame *f* is

    *Y*\ :sub:`q`\ [*f*] = sat32((sum over *j* = 0..127 of *h*\ [*j*] *x*\ :sub:`q`\ [16\ *f* + *j* - 112] + 2^14) >> 15),

where *x*\ :sub:`q`\ [*n*] is the rail value of window *n*, taken as 0 for
windows before the last reset, and *h* is the symmetric coefficient table
``fir_coefficients_pkg`` (16-bit signed, sum 32,768). The sum is exact. The
engine counts the windows ended since reset, up to 128, and feeds 0 for
older taps. An output whose rounded value lies outside the 32-bit range sets
that rail's rounding flag for the frame.

The lane keeps the 24 partial sums in 24 slots, one per rail of the rotation.
Each lane cycle reads the slot written 24 lane cycles earlier and writes it
back, and only that slot is clocked, through a clock gate of its own. The
slot to be read is loaded into a register one lane cycle ahead, so the adder
starts from a register, as it did from the last stage of the shift ring of
releases 1.0 to 1.3, which clocked and moved all 24 sums in every lane
cycle. The slot pointers are cleared by ``core_rst_n``. The results are the
same in every cycle.

7 Gain adapter
==============

The adapter equalizes the heads' response to the common reference-coil tone.
For each axis *a* it sums *C* = sum of *Y*\ :sub:`a`\ [*f*] times the delayed
tone of frame *f* over a window of ``ADAPT_PERIODS`` x ``TONE_PERIOD``
frames, summed and then saturated to 32 bits. A window ends with
the first result at which its frame count reaches ``ADAPT_PERIODS`` x
``TONE_PERIOD`` as they stand then. At the end of the
window the axis is frozen when any frame of the window carried its axis flag
(section 8) or when \|\ *C*\ \| < ``ADAPT_FLOOR``. Otherwise, with *E* =
*C* - ``ADAPT_TARGET``, the adapter requests a trim step up when *E* >
``ADAPT_DEADBAND`` and a step down when *E* < -``ADAPT_DEADBAND``. While
``CONTROL.ADAPT_EN`` is clear the adapter still correlates and sets
``FREEZE_STATUS`` but requests no step.

The field rail is taken before the trim, so a larger trim lowers the
response. The trim therefore rises when the response is above target. The
trim register block registers the adapter's request and, in the next cycle,
applies a step of ``ADAPT_STEP`` and the clamp to [``TRIM_MIN``,
``TRIM_MAX``] (``TRIM_MAX`` when ``TRIM_MIN`` is above it), and sets the
axis's clamp flag when the clamp acts.

After every AHB write of its trim and every step applied to it, even one that
leaves the value as it was, an axis discards the next ``ADAPT_SETTLE`` frame
results that it receives and opens a new window with the result after them.
After a core reset the results of frames 0 to 7 are not used and the next
``ADAPT_SETTLE`` are discarded, so the first window sees only samples taken
after reset. In both cases the discarded results are counted against
``ADAPT_SETTLE`` as it stands at each result. The results of frame *f* arrive
during frame *f* + 1, and a step taken then reaches the loop from the update
of window 16(*f* + 1) + 12. The adapter never holds a copy of a trim. An AHB
write and a step that reach the trim register block in the same cycle leave
the AHB value, and the step is dropped.

8 Gradients and stream
======================

The gradient of axis *a* between heads *h* and *h* + 1 is
*G* = sat32(*Y*\ [3(*h* + 1) + *a*] - *Y*\ [3\ *h* + *a*]), formed in 33 bits,
for *h* = 0..2 and *a* = 0..2. A gradient that saturates sets its flag.

Each frame leaves as 22 words, and the last carries ``pkt_last``. The table
below gives the order.

======== ==========================================================
Word     Content
======== ==========================================================
0        status: [31:24] frame number *f* mod 256, [20:12] gradient flags (bit 12 + *k* for word 13 + *k*), [11:0] axis flags
1 to 12  field *Y* of axis 0 to 11
13 to 21 gradients, *h* = 0..2 outer, *a* = 0..2 inner
======== ==========================================================

An axis flag is set when the loop of that axis saturated in any window of the
frame or its field output set its rounding flag. The frame number counts
every frame the FIR completes, sent or dropped, and is 0 for the first frame
after reset. A word transfers in a cycle
with ``pkt_valid`` and ``pkt_ready`` high, and once ``pkt_valid`` is high the
word holds until it transfers.

The stream holds one frame. A frame is dropped whole and counted in
``DROP_COUNT`` when the last word of the previous frame has not transferred by
cycle 3,110 of the frame in which the new results complete (the cycle after
their valid pulse), and the frame in progress continues. While
``CONTROL.STREAM_EN`` is clear, completed frames are neither sent nor counted.
A core reset abandons a frame in progress without ``pkt_last``.

9 Register access
=================

9.1 AHB slave
-------------

The slave takes transfers with ``hsel``, ``hready`` and ``htrans`` NONSEQ or
SEQ. IDLE and BUSY transfers get a zero-wait OKAY. Every register lies in the
core domain, so a transfer raises a request across the clocks, holds
``hreadyout`` low and completes when the core acknowledges. The two-cycle
ERROR response is given for: ``hsize`` other than word, ``haddr[1:0]`` not
zero, an unmapped address, a write to a read-only register or to a group's
trim copy, and any transfer while the core domain is seen in reset.

9.2 Handshake between the clocks
--------------------------------

The fabric half raises a request level with address, write flag and write
data in registers that have no reset and load only while the handshake is
idle. The core half synchronizes the request in two stages, performs the
access over the top register bus (section 9.5), loads its read-data register
(which has no reset) and raises the acknowledge. The fabric half
synchronizes the acknowledge, completes the transfer and lowers the request;
the core half then lowers the acknowledge.
The fabric half raises no request until it sees the acknowledge low. Each
reset clears only its own half. The core's reset state is synchronized into
the fabric domain from the core's internal reset, so the fabric sees the core
out of reset only after its logic is.

The longest core access is a partition register over the ``cfg_`` bus. It
takes at most 15 core cycles from the synchronized request to the
acknowledge, plus up to 13 cycles while a window's update enters the
partitions and 5 cycles for each waiting trim push. The ``cfg_`` master starts
no access in the cycles with *c* mod 256 = 255 to 11, so a register write
never lands while a window's update takes its registers, and its effect falls
on a known window.

9.3 Resets
----------

``core_rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, and each partition synchronizes the top's internal reset again
in two stages. Partition timing comes only from the broadcast strobes, so a
partition leaving reset later still decimates in step. ``hresetn`` is
released synchronously to ``hclk``, as AHB-Lite specifies, and the fabric
domain uses it directly.

The table below gives each reset's minimum length and its effect alone.

=============== ============================== ==========================================================
Reset           Minimum length                 Effect when asserted alone
=============== ============================== ==========================================================
``core_rst_n``  16 core cycles (192 ns)         core domain and partitions to reset state, histories emptied, ``pkt_valid`` low; AHB transfers end in ERROR
``hresetn``     16 ``hclk`` cycles (384 ns)     AHB slave idle, request low; the core completes an access it has already seen
=============== ============================== ==========================================================

The core half withholds the acknowledge of an access whose request fell while
it was on the register bus, and it takes the next request as a new access once
that access has completed in the core. An access that a fabric reset cuts
therefore completes in the core domain without a reply, and a transfer that
starts after the reset never takes its read data, however long the access
waits for the ``cfg_`` bus. The fabric reset must only last until the core has
seen the request low (3 core cycles) and, where the acknowledge was already
high, until it has fallen and its fall has been synchronized back (3 core
cycles and 2 ``hclk`` cycles), about 120 ns in all, which the minimum length
covers. The core reset must last until the fabric has seen it (3 ``hclk``
cycles) and has withdrawn its request. A transfer that starts within 4
``hclk`` cycles after ``core_rst_n`` rises may end in ERROR or complete, and
one that starts later completes. A transfer in the first cycle after
``hresetn`` rises completes.

9.4 Partition register bus
--------------------------

The top's ``cfg_`` master sends one access at a time: a one-cycle
``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The
partition answers with a one-cycle ``cfg_ack`` and ``cfg_rdata``, 3 cycles
after ``cfg_valid`` at its port. The master starts an access only while the
partition's ``cfg_ready`` is high, which it is from the cycle after its
local reset is released. The master sends every trim change to its partition, lowest axis
first, ahead of a waiting AHB access.

9.5 Top register bus
--------------------

Every top register lies in one of five register blocks, each beside the
unit that uses its registers. The blocks form a chain from the bridge at the
west end to the stream output at the east end. The bridge decodes every
access, and an unmapped address or a write to a read-only register ends in
ERROR at once. Any other access is sent once on the bus as a one-cycle
request with write flag, word address and write data. Each block registers
the request, which then holds until the next access, decodes its own copy
and passes it on to the next block. Exactly one block answers, in the
cycle after its valid pulse, with a reply flag and its read data. The
replies of all blocks merge by OR on their way west, and the bridge
registers the result and raises the acknowledge at the same edge. The
bridge sends no new access before that, so each block's copy stays valid
while the block works on it. The cycles that an access spends on the bus show
at AHB as wait states.

The table below gives the blocks in chain order, with edges of the core
clock counted from the edge at which the synchronized request rises. A write
takes effect at the write edge, a read returns the value held in the cycle
before that edge, and the acknowledge rises at the edge in the last column.

===== ===================== ============================================================ ====== ===========
Block Module                Registers                                                    Write  Acknowledge
===== ===================== ============================================================ ====== ===========
1     ``phase_registers``   ``ID``, ``CONTROL``, ``EXC_ENABLE``, ``EXC_STEP``,           2      2
                            ``REF_OFFSET``, ``TONE_PERIOD``, ``TONE_DELAY``
2     ``frame_registers``   ``FIR_OUT``, ``LOOP_STATUS``, ``GRAD_STATUS``,               3      3
                            ``ROUND_STATUS``, ``FRAME_COUNT``
3     ``trim_registers``    ``TRIM``, ``TRIM_MIN``, ``TRIM_MAX``, ``ADAPT_STEP``,        4      4
                            ``CLAMP_STATUS``
4     ``adapter_registers`` ``ADAPT_PERIODS``, ``ADAPT_TARGET``, ``ADAPT_DEADBAND``,     5      5
                            ``ADAPT_FLOOR``, ``ADAPT_SETTLE``, ``FREEZE_STATUS``,
                            ``CORRELATION``
5     ``stream_registers``  ``DROP_COUNT``                                               6      6
===== ===================== ============================================================ ====== ===========

The trim registers also take the partition registers. Such an access is
offered to the ``cfg_`` master in the cycle after edge 3 and follows
section 9.4 from there. Its acknowledge rises at the edge that ends the
cycle in which the master completes it.

The enables of ``CONTROL``, ``TONE_PERIOD`` and ``TONE_DELAY`` leave the
phase registers as plain wires to the units that use them. Each block keeps
the same-cycle rules of its own registers (Sooke-FGD interface, section 5).
A core reset clears every valid bit of the bus together with the bridge.

10 Latencies
============

The phase broadcast reaches every partition's input register exactly 2
cycles after the generator register (section 4.2).

The nulling loop latency runs from the sample edge of the last bit period of
a window to the edge at which ``afe_dac_code`` changes with that window's
update. At zero alignment delay it is at most 28 cycles, for each axis. The
budget below is the plan's.

==================================================== =========
Stage                                                Cycles
==================================================== =========
Top input register, partition input register         2
Alignment at zero delay, demodulator                 1
Integrators (skewed)                                 4
Window sample and combs                              5
PI products and sum                                  4
Trim product, saturation, output register            4
Axis sharing of the loop pipeline                    2
Total (limit 28)                                     22
==================================================== =========

11 Modes and scan
=================

Two modes are signed off: ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1). Both levels have full scan.
Each partition has two chains. The top has three core chains and one fabric
chain, and joins each partition chain to its own pin pair, as the table
below gives. No chain mixes clocks or ends on a synchronizer's first stage.

============== ==========================================
Pin bit        Chain
============== ==========================================
0 to 7         partition *g* chain *k* at bit 2\ *g* + *k*
8 to 10        top core chains
11             fabric chain
============== ==========================================

Clock gates are sky130_fd_sc_hd__sdlclkp with the test enable on ``scan_en``.
In shift mode every internal reset is held inactive through ``test_mode``.

12 Floorplan
============

The four partitions stand in a row along the south edge with 25 um plain
channels between them. Above them lies a partition band, then the south row
of three SRAMs (MX), the FIR band, and the north row of three SRAMs (R0), so
that every SRAM's port 0 faces the FIR band. SRAM columns are numbered west
to east, and column *c* holds SRAM 2\ *c* in the north row and 2\ *c* + 1 in
the south row. A 10 um strip north of the north
row is kept free of cells for port 1's tie-offs. The AHB slave sits at the
FIR band's west end and the stream output at its east end. The AFE pins lie
on the south edge below their partition, with the bitstream, excitation and
strobe pins at the channel mouths. The outline, halos and track counts are
derived in the floorplan document.

13 Clock distribution
=====================

The core clock enters at the northeast corner, where a buffer right at the
pin keeps the port's driver off the trunk. A placed trunk runs down the east
end column. Where it crosses the FIR band, a spine with a root buffer of its
own branches west along the band, with a buffer at most every 900 um, and
eight taps hang on it at even steps. Each tap drives a leaf tree for the
registers and SRAMs of its eighth of the band. The trunk goes on to the
partition band, where an H-tree with its centre at the mean of the four
partition clock pins drives those pins at the centres of the partitions'
north edges. Each of its four leaves also drives a tap for the band's own
registers. Trunk, spine and H-tree nets have double width and spacing on met4
and met5.

A partition's flops follow its clock pin by the partition's own insertion,
which its timing views give. Each top tap is delayed by placed buffers at its
input, one stage of about 0.21 ns at the slow corner at a time, while the mean
arrival of its registers and SRAMs stays at or below the partitions' flop
mean, because the latest sink of either level sets the insertion. Each tap
thus ends within one stage below that mean. The scripted ECO on the routed
database removes a stage again from a tap that comes later than the mean by
more than 0.075 ns on the extracted wires, so a tap may end that much above
it. Clock gates of both levels use the strong latch-based gate cell. The
table below gives the budget at the slow corner, with the margin above the
measured figures that the clock report gives. Skew holds at every corner.

================================================ =========== =================
Segment                                          Insertion   Skew share
================================================ =========== =================
Trunk to partition clock pins                    3.1 ns      0.10 ns
Partition tree, pin to flops                     2.3 ns      0.30 ns
Top taps against the partitions' flop mean                   -0.21 to +0.075 ns
Total (limits 6.0 ns and 0.7 ns)                 5.4 ns      0.69 ns
================================================ =========== =================

Port budgets count from the mean clock arrival at the clock's registers
(section 3), so the insertion is bounded by its own limit alone. The DAC
output registers are placed at the partition's south edge.

14 Power
========

The partition has met1 rails and met4 straps, with its supply pins on met4.
The top has met4 straps in its bands and met5 straps over the whole die,
which join the partitions' met4 pins and the SRAMs' met4 rings. The block is
fed at the ends of its met5 straps on the west and east edges. The static
drop limit of 3% per rail is shared as 2.0% at the top and 1.0% in each
partition, with 3 mW per SRAM.
