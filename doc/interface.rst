.. ===========================================================================
.. interface.rst : ports, buses and registers of Sooke-FGD
.. ===========================================================================

===================
Sooke-FGD interface
===================

1 Top-level ports
=================

The top level ``sooke_fgd`` has the ports below, listed by die edge. Every
input is read but ``htrans[0]``, since the slave answers SEQ and NONSEQ
alike and treats BUSY as IDLE. Outputs are driven from registers unless
noted. Each timing is the port's input or output delay in ``func``, counted
from the mean arrival of its clock at the port registers (the specification,
section 3).

======================== === ===== ==== ============================================== ========================
Port                     Dir Width Edge Function                                       Timing
======================== === ===== ==== ============================================== ========================
``core_clk``             in  1     N    core clock, 83.33 MHz
``core_rst_n``           in  1     N    core reset, active low, asynchronous assert    at most 12.0 ns to its synchronizer
``afe_bitstream``        in  12    S    modulator bits, axis 3h+a at bit 3h+a          in 5.4 ns, ``core_clk``
``afe_dac_code``         out 192   S    DAC codes, axis i at [16i+15:16i]              out 6.0 ns, ``core_clk``
``afe_excitation``       out 4     S    excitation drive, head h at bit h              out 6.0 ns, ``core_clk``
``afe_modulator_strobe`` out 1     S    high in cycles with c mod 4 = 3                out 6.0 ns, ``core_clk``
``afe_refcoil_drive``    out 1     S    reference-coil tone                            out 6.0 ns, ``core_clk``
``hclk``                 in  1     W    fabric clock, 41.67 MHz
``hresetn``              in  1     W    fabric reset, active low, released on ``hclk`` in 9.6 ns, ``hclk``
``hsel``                 in  1     W    AHB-Lite slave select                          in 9.6 ns, ``hclk``
``haddr``                in  12    W    byte address                                   in 9.6 ns, ``hclk``
``htrans``               in  2     W    transfer type                                  in 9.6 ns, ``hclk``
``hwrite``               in  1     W    write                                          in 9.6 ns, ``hclk``
``hsize``                in  3     W    transfer size, word only                       in 9.6 ns, ``hclk``
``hwdata``               in  32    W    write data                                     in 9.6 ns, ``hclk``
``hready``               in  1     W    previous transfer done                         in 9.6 ns, ``hclk``
``hreadyout``            out 1     W    transfer done                                  out 9.6 ns, ``hclk``
``hresp``                out 1     W    0 OKAY, 1 ERROR                                out 9.6 ns, ``hclk``
``hrdata``               out 32    W    read data                                      out 9.6 ns, ``hclk``
``scan_en``              in  1     W    scan shift enable
``test_mode``            in  1     W    holds internal resets inactive
``scan_in``              in  12    W    scan chain inputs                              in 3.6 ns, ``core_clk``; bit 11 7.2 ns, ``hclk``
``scan_out``             out 12    W    scan chain outputs                             out 3.6 ns, ``core_clk``; bit 11 7.2 ns, ``hclk``
``pkt_ready``            in  1     N    packetizer ready                               in 4.2 ns, ``core_clk``
``pkt_data``             out 32    N    frame word                                     out 4.2 ns, ``core_clk``
``pkt_valid``            out 1     N    word valid                                     out 4.2 ns, ``core_clk``
``pkt_last``             out 1     N    last word of a frame                           out 4.2 ns, ``core_clk``
======================== === ===== ==== ============================================== ========================

``afe_dac_code`` is driven by the partitions' output registers through the
top's wires and buffers. Scan chains 0 to 10 are clocked by ``core_clk`` and
chain 11 by ``hclk``. In ``shift`` every port takes 15.0 ns, 30% of the
50 ns period, in and out.

2 Partition ports
=================

The partition ``channel_group`` has the ports below. Head *h* is served by
``u_group``\ *h*, whose ``bitstream[a]`` is ``afe_bitstream[3h+a]``.

================== === ===== ==================================================================
Port               Dir Width Function
================== === ===== ==================================================================
``core_clk``       in  1     core clock
``core_rst_n``     in  1     the top's synchronized core reset, synchronized again inside
``scan_en``        in  1     scan shift enable
``test_mode``      in  1     holds internal resets inactive
``scan_in``        in  2     scan chain inputs
``scan_out``       out 2     scan chain outputs
``phase_ref``      in  8     broadcast 2f reference phase
``phase_bit``      in  1     broadcast bit strobe, high at each sample cycle
``phase_window``   in  1     broadcast window strobe, high with the last bit strobe of a window
``bitstream``      in  3     the top's registered bitstream of the three axes
``cfg_valid``      in  1     register access, one cycle
``cfg_write``      in  1     write
``cfg_addr``       in  6     register address
``cfg_wdata``      in  16    write data
``cfg_ready``      out 1     partition out of reset
``cfg_ack``        out 1     access done, one cycle, 3 cycles after ``cfg_valid``
``cfg_rdata``      out 16    read data, with ``cfg_ack``
``rail_valid``     out 1     rail word valid
``rail_index``     out 3     0 to 2 field of axis 0 to 2, 3 to 5 quadrature of axis 0 to 2
``rail_data``      out 32    rail word
``rail_saturated`` out 3     saturation of each axis's update in the previous window, with ``rail_valid``
``dac_code``       out 48    DAC codes, axis a at [16a+15:16a]
================== === ===== ==================================================================

A fall of ``core_rst_n`` acts at once, without a clock edge. From then until
``cfg_ready`` rises every output is 0, and an access in progress is abandoned
without ``cfg_ack``.

3 Register map
==============

All registers are 32 bits wide on AHB, word-aligned, and in the core domain.
Unused bits read 0 and are ignored on write. Addresses not listed give ERROR.
RW registers can be read back; RO registers give ERROR on write; W1C bits
clear where 1 is written.

Each top register lies in one register block of the top register bus (the
specification, section 9.5). A write takes effect a fixed number of core
cycles after the edge at which the synchronized request rises, and a read
returns the value held in the cycle before that edge. The table below gives
that number for each block.

===== ===================== ================================================ ======
Block Module                Addresses                                        Cycles
===== ===================== ================================================ ======
1     ``phase_registers``   0x000 to 0x018                                   2
2     ``frame_registers``   0x03C, 0x048, 0x04C, 0x054, 0x100 to 0x15C       3
3     ``trim_registers``    0x02C, 0x034, 0x038, 0x040, 0x080 to 0x0AC       4
4     ``adapter_registers`` 0x01C to 0x028, 0x030, 0x044, 0x180 to 0x1AC     5
5     ``stream_registers``  0x050                                            6
===== ===================== ================================================ ======

Partition registers pass the trim registers and the ``cfg_`` master, so
their writes follow the specification, sections 9.4 and 9.5.

3.1 Top registers
-----------------

The top registers are listed below with their reset values.

=========== ================== ====== =========== ================================================================
Address     Name               Access Reset       Fields
=========== ================== ====== =========== ================================================================
0x000       ``ID``             RO     0x5F6D_0001 design identifier
0x004       ``CONTROL``        RW     0x0000_0008 [0] TONE_EN, [1] ADAPT_EN, [3] STREAM_EN
0x008       ``EXC_ENABLE``     RW     0x0000_0000 [3:0] excitation drive enable, head h at bit h
0x00C       ``EXC_STEP``       RW     0x0000_0040 [15:0] excitation phase step per cycle
0x010       ``REF_OFFSET``     RW     0x0000_0000 [15:0] 2f reference phase offset
0x014       ``TONE_PERIOD``    RW     0x0000_0008 [6:0] tone period in frames, 2 to 64
0x018       ``TONE_DELAY``     RW     0x0000_0004 [3:0] tone path delay in frames
0x01C       ``ADAPT_PERIODS``  RW     0x0000_0002 [2:0] tone periods per correlation window, 1 to 4
0x020       ``ADAPT_TARGET``   RW     0x0000_0000 [31:0] target correlation, signed
0x024       ``ADAPT_DEADBAND`` RW     0x0000_0000 [31:0] dead band, unsigned
0x028       ``ADAPT_FLOOR``    RW     0x0000_0000 [31:0] least correlation magnitude, unsigned
0x02C       ``ADAPT_STEP``     RW     0x0000_0004 [11:0] trim step
0x030       ``ADAPT_SETTLE``   RW     0x0000_000A [7:0] frames discarded after a trim change
0x034       ``TRIM_MIN``       RW     0x0000_3000 [15:0] lowest trim the adapter sets
0x038       ``TRIM_MAX``       RW     0x0000_5000 [15:0] highest trim the adapter sets
0x03C       ``LOOP_STATUS``    W1C    0           [11:0] loop saturated in a sent or dropped frame, per axis
0x040       ``CLAMP_STATUS``   W1C    0           [11:0] adapter clamped the trim, per axis
0x044       ``FREEZE_STATUS``  RO     0           [11:0] axis frozen at its last window end
0x048       ``GRAD_STATUS``    W1C    0           [8:0] gradient saturated
0x04C       ``ROUND_STATUS``   W1C    0           [23:0] FIR output saturated in rounding, per rail
0x050       ``DROP_COUNT``     RW     0           [15:0] dropped frames, saturating; a write clears it
0x054       ``FRAME_COUNT``    RO     0           [31:0] frames completed by the FIR
0x080+4i    ``TRIM[i]``        RW     0x0000_4000 [15:0] gain trim of axis i (0 to 11), 1.0 = 0x4000
0x100+4q    ``FIR_OUT[q]``     RO     0           [31:0] latest FIR output, q = 2a + r (r = 0 field, 1 quadrature)
0x180+4i    ``CORRELATION[i]`` RO     0           [31:0] last completed correlation of axis i
0x800-0xBFC ``GROUP``          3.2    3.2         partition *g* (0 to 3) register *x* at 0x800 + 0x100\ *g* + 4\ *x*
=========== ================== ====== =========== ================================================================

``TONE_PERIOD`` and ``ADAPT_PERIODS`` store a value outside their range as
the nearest value within it.

3.2 Group registers
-------------------

Each partition's registers lie at 0x800 + 0x100\ *g* + 4\ *x*, where *x* is
the ``cfg_addr``. Axis *a* (0 to 2) uses *x* = 16\ *a* + offset. All are 16
bits, read zero-extended on AHB.

===== ================= ====== ====== ==============================================================
x     Name              Access Reset  Fields
===== ================= ====== ====== ==============================================================
16a+0 ``ALIGN_DELAY``   RW     0x0000 [7:0] alignment delay in cycles
16a+1 ``KP``            RW     0x0000 [15:0] proportional gain, 1.0 = 0x1000
16a+2 ``KI``            RW     0x0000 [15:0] integral gain, 1.0 = 0x10000
16a+3 ``ICLAMP``        RW     0x7FFF [14:0] integrator clamp, L = ICLAMP x 2^16 + 65,535
16a+4 ``TRIM_COPY``     RO     0x4000 [15:0] trim in use, written by the top only
16a+5 ``STATUS``        W1C    0x0000 [0] SAT (RO), [1] SAT_STICKY, [2] CLAMP (RO), [3] CLAMP_STICKY
16a+6 ``DAC_CODE``      RO     0x0000 [15:0] code in use
16a+7 ``INTEGRATOR``    RO     0x0000 [15:0] integrator bits [31:16]
16a+8 ``FIELD``         RO     0x0000 [15:0] field rail bits [31:16]
48    ``GROUP_CONTROL`` RW     0x0000 [2:0] LOOP_EN, axis a at bit a
===== ================= ====== ====== ==============================================================

``CLAMP`` is set when the integrator was at a clamp limit after the last
update. An update loads ``CLAMP`` first and ``SAT`` 3 cycles later, and each
sticky bit is set a cycle after its own bit, so a read in those cycles can
show part of the update.

The top writes ``TRIM_COPY`` over the ``cfg_`` bus; the partition accepts
that write from ``cfg_``, and AHB writes to it end in ERROR at the top. An
AHB access to a group address that the table does not list ends in ERROR.
A ``cfg_`` write to ``DAC_CODE``, ``INTEGRATOR``, ``FIELD`` or an address
that the table does not list changes no register, and a read of an unlisted
address returns 0.

4 Internal buses
================

4.1 Phase broadcast
-------------------

``phase_ref``, ``phase_bit`` and ``phase_window`` leave the phase generator's
register at edge *n*, pass the broadcast register beside each partition at
*n* + 1 and reach the partition's input register at *n* + 2.

After a reset the partition takes the broadcast from the last cycle in which
``cfg_ready`` is low, the third cycle with ``core_rst_n`` high. A strobe at its
port in an earlier cycle has no effect, so the first rail words after a reset
follow the first window strobe of that cycle or later.

4.2 Rail bus
------------

Each window the partition sends six words on consecutive cycles with
``rail_valid`` high, in ``rail_index`` order 0 to 5. ``rail_saturated`` is
constant over the six words and gives the saturation of the previous window's
updates, because the first word leaves before the current update is done.
Between words ``rail_index``, ``rail_data`` and ``rail_saturated`` hold the
values of the last word, and from a reset until the first word every ``rail_``
output is 0. The top's collector writes each word into its
SRAM (section 6.1 of the specification gives the address) within
31 cycles of the top's window strobe. The four partitions send in the same
cycles, and in each cycle their four words go to four different SRAMs.

4.3 Partition register bus
--------------------------

See the specification, section 9.4.

4.4 Top register bus
--------------------

See the specification, section 9.5.

5 Collisions and ordering
=========================

The cases below are those in which two requests meet on one register,
address or resource, with their outcome.

================================================== ====================================================================
Case                                               Outcome
================================================== ====================================================================
AHB write and adapter step to one trim, same cycle AHB value stands, step dropped, axis restarts its settle wait
AHB write to a trim between adapter windows        value stands; the adapter's next step applies to it
Rail write and FIR read on one SRAM, same cycle    read wins; the write waits for the SRAM's next idle cycle (within 6)
Two partitions' rail words to one SRAM             cannot happen: in each cycle the four words go to four SRAMs
Trim push and AHB group access on ``cfg_``         push first, then the AHB access
AHB access while the core domain is in reset       ERROR, no effect
AHB access when ``hresetn`` falls during its wait  transfer abandoned; the core performs the access if it has seen it
``core_rst_n`` during an AHB wait                  ERROR once the fabric sees the reset
Stream stall longer than one frame                 next completed frame dropped whole and counted
Core reset during a frame transfer                 ``pkt_valid`` low at once, frame abandoned without ``pkt_last``
W1C write and a new status event, same cycle       status bit set
Group ``STATUS`` clear and a new event, same cycle sticky bit set
``DROP_COUNT`` write and a drop, same cycle        count cleared, then 1
Trim changes of several axes waiting               pushed one at a time, lowest axis first
Trim changed again while its push is under way     pushed again after the first push
Group register access and a window's update        access waits; none starts in cycles with c mod 256 = 255 to 11
Register read in the cycle that the register loads value before the load
================================================== ====================================================================

