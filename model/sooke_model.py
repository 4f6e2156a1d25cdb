#!/usr/bin/env python3
# ============================================================================
# sooke_model.py : bit-exact reference model of the back end
# ============================================================================

import math

import numpy as np

# ============================================================================
# Sizes
# ============================================================================

HEADS = 4
AXES_PER_HEAD = 3
AXES = HEADS * AXES_PER_HEAD
RAILS = 2 * AXES
GRADIENTS = (HEADS - 1) * AXES_PER_HEAD

CYCLES_PER_BIT = 4
BITS_PER_WINDOW = 64
CYCLES_PER_WINDOW = CYCLES_PER_BIT * BITS_PER_WINDOW
WINDOWS_PER_FRAME = 16
FIR_TAPS = 128
FIR_HISTORY_OFFSET = FIR_TAPS - WINDOWS_PER_FRAME

# Window of a frame in which the results of the previous frame reach the adapter
RESULT_WINDOW = 12

RESET_SETTLE_EXTRA = 8
TRIM_UNITY = 0x4000

# ============================================================================
# Register map
# ============================================================================

ID = 0x000
CONTROL = 0x004
EXC_ENABLE = 0x008
EXC_STEP = 0x00C
REF_OFFSET = 0x010
TONE_PERIOD = 0x014
TONE_DELAY = 0x018
ADAPT_PERIODS = 0x01C
ADAPT_TARGET = 0x020
ADAPT_DEADBAND = 0x024
ADAPT_FLOOR = 0x028
ADAPT_STEP = 0x02C
ADAPT_SETTLE = 0x030
TRIM_MIN = 0x034
TRIM_MAX = 0x038
LOOP_STATUS = 0x03C
CLAMP_STATUS = 0x040
FREEZE_STATUS = 0x044
GRAD_STATUS = 0x048
ROUND_STATUS = 0x04C
DROP_COUNT = 0x050
FRAME_COUNT = 0x054
TRIM_BASE = 0x080
FIR_OUT_BASE = 0x100
CORRELATION_BASE = 0x180
GROUP_BASE = 0x800

ID_VALUE = 0x5F6D0001

CONTROL_TONE_EN = 1 << 0
CONTROL_ADAPT_EN = 1 << 1
CONTROL_STREAM_EN = 1 << 3

# Group register offsets, axis a at 16a + offset
ALIGN_DELAY = 0
KP = 1
KI = 2
ICLAMP = 3
TRIM_COPY = 4
STATUS = 5
DAC_CODE = 6
INTEGRATOR = 7
FIELD = 8
GROUP_CONTROL = 48

STATUS_SAT = 1 << 0
STATUS_SAT_STICKY = 1 << 1
STATUS_CLAMP = 1 << 2
STATUS_CLAMP_STICKY = 1 << 3


def trim_address(axis):
    return TRIM_BASE + 4 * axis


def group_address(group, register, axis=0):
    offset = register if register == GROUP_CONTROL else 16 * axis + register
    return GROUP_BASE + 0x100 * group + 4 * offset


class RegisterError(ValueError):
    pass


# ============================================================================
# Two's complement arithmetic
# ============================================================================

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sine_table():
    table = []
    for phase in range(256):
        value = 127.0 * math.sin(2.0 * math.pi * phase / 256.0)
        magnitude = int(math.floor(abs(value) + 0.5))
        table.append(magnitude if value >= 0 else -magnitude)
    return table


SIN = np.array(sine_table(), dtype=np.int64)


# ============================================================================
# Phase generator
# ============================================================================

class PhaseGenerator:
    def __init__(self):
        self.exc_step = 0x0040
        self.ref_offset = 0x0000
        self.pending = None
        self.accumulator = 0
        self.tone_enable = False
        self.tone_period = 8
        self.tone_delay = 4
        self.tone_origin = 0
        self.drive = False

    def start_frame(self, frame):
        # The drive is fixed at the first cycle of the frame, before any write of the frame
        count = (frame - self.tone_origin) % self.tone_period
        self.drive = self.tone_enable and count < self.tone_period // 2

    def restart_tone(self, frame, period):
        self.tone_period = period
        self.tone_origin = frame

    def delayed_tone(self, frame):
        count = (frame - self.tone_delay - self.tone_origin) % self.tone_period
        return 1 if count < self.tone_period // 2 else -1

    def set_phase_registers(self, exc_step=None, ref_offset=None):
        # A phase register write takes effect from the next window
        pending_step, pending_offset = self.pending or (self.exc_step, self.ref_offset)
        self.pending = (pending_step if exc_step is None else exc_step,
                        pending_offset if ref_offset is None else ref_offset)

    def window_phases(self):
        sample_cycles = CYCLES_PER_BIT * np.arange(BITS_PER_WINDOW, dtype=np.int64) + CYCLES_PER_BIT - 1
        excitation = (self.accumulator + self.exc_step * sample_cycles) & 0xFFFF
        reference = ((2 * excitation + self.ref_offset) & 0xFFFF) >> 8
        self.accumulator = (self.accumulator + self.exc_step * CYCLES_PER_WINDOW) & 0xFFFF
        return reference

    def end_window(self):
        if self.pending is not None:
            self.exc_step, self.ref_offset = self.pending
            self.pending = None


# ============================================================================
# Channel group units
# ============================================================================

class BitstreamAlign:
    def __init__(self):
        self.active_delay = 0

    def window_bits(self, lines, column, window, drive_phase):
        periods = window * BITS_PER_WINDOW + np.arange(BITS_PER_WINDOW, dtype=np.int64)
        edges = CYCLES_PER_BIT * periods + CYCLES_PER_BIT - 1 - self.active_delay
        rows = np.maximum((edges - drive_phase) // CYCLES_PER_BIT, 0)
        bits = lines[rows, column].astype(np.int64)
        bits[edges < 0] = 0
        return bits

    def end_window(self, delay):
        self.active_delay = delay


class Demodulator:
    @staticmethod
    def products(bits, phases):
        sign = 2 * bits - 1
        return sign * SIN[phases], sign * SIN[(phases + 64) & 0xFF]


class CicDecimator:
    def __init__(self, order):
        if order not in (3, 4, 5):
            raise ValueError("CIC order must be 3, 4 or 5")
        self.order = order
        self.width = 8 + 6 * order
        self.integrators = [0] * order
        self.combs = [0] * order

    def window(self, samples):
        mask = (1 << self.width) - 1

        # Integrators, one sample per bit period
        stage = np.asarray(samples, dtype=np.int64)
        for index in range(self.order):
            stage = (np.cumsum(stage) + self.integrators[index]) & mask
            self.integrators[index] = int(stage[-1])

        # Window sample and combs
        value = self.integrators[-1]
        for index in range(self.order):
            value, self.combs[index] = (value - self.combs[index]) & mask, value
        output = wrap(value, self.width)
        return self.rail_value(output)

    def rail_value(self, output):
        if self.order == 3:
            return output << 6
        if self.order == 5:
            return output >> 6
        return output


class NullingLoop:
    def __init__(self):
        self.integrator = 0
        self.saturation = 0
        self.code = 0
        self.field = 0
        self.clamped = False

    def update(self, error, kp, ki, iclamp, trim, enabled):
        proportional = (kp * error) >> 12
        increment = (ki * error) >> 16
        limit = iclamp * 65536 + 65535

        if not enabled:
            self.integrator = 0
            self.saturation = 0
            self.field = saturate(proportional, 32)
            self.code = 0
            self.clamped = False
            return self.code

        # Conditional integration
        held = (self.saturation > 0 and increment > 0) or (self.saturation < 0 and increment < 0)
        if not held:
            self.integrator = min(max(self.integrator + increment, -limit), limit)
        self.clamped = abs(self.integrator) == limit

        # Field rail and trimmed code
        self.field = saturate(proportional + self.integrator, 32)
        scaled = (trim * self.field) >> 30
        if scaled > 32767:
            self.saturation = 1
        elif scaled < -32768:
            self.saturation = -1
        else:
            self.saturation = 0
        self.code = saturate(scaled, 16)
        return self.code


class GroupRegisters:
    def __init__(self):
        self.align_delay = [0] * AXES_PER_HEAD
        self.kp = [0] * AXES_PER_HEAD
        self.ki = [0] * AXES_PER_HEAD
        self.iclamp = [0x7FFF] * AXES_PER_HEAD
        self.trim_copy = [TRIM_UNITY] * AXES_PER_HEAD
        self.status = [0] * AXES_PER_HEAD
        self.loop_enable = 0

    def write(self, register, value, from_top=False):
        if register == GROUP_CONTROL:
            self.loop_enable = value & 0x7
            return
        axis, offset = divmod(register, 16)
        if axis >= AXES_PER_HEAD or offset > FIELD:
            raise RegisterError(f"unmapped group register {register}")
        if offset == ALIGN_DELAY:
            self.align_delay[axis] = value & 0xFF
        elif offset == KP:
            self.kp[axis] = value & 0xFFFF
        elif offset == KI:
            self.ki[axis] = value & 0xFFFF
        elif offset == ICLAMP:
            self.iclamp[axis] = value & 0x7FFF
        elif offset == TRIM_COPY and from_top:
            self.trim_copy[axis] = value & 0xFFFF
        elif offset == STATUS:
            self.status[axis] &= ~(value & (STATUS_SAT_STICKY | STATUS_CLAMP_STICKY))
        else:
            raise RegisterError(f"group register {register} is read-only")

    def record(self, axis, saturated, clamped):
        status = self.status[axis] & (STATUS_SAT_STICKY | STATUS_CLAMP_STICKY)
        if saturated:
            status |= STATUS_SAT | STATUS_SAT_STICKY
        if clamped:
            status |= STATUS_CLAMP | STATUS_CLAMP_STICKY
        self.status[axis] = status


class RailSender:
    @staticmethod
    def words(fields, quadratures):
        return list(fields) + list(quadratures)


class ChannelGroup:
    def __init__(self, index, cic_order=4):
        self.index = index
        self.registers = GroupRegisters()
        self.align = [BitstreamAlign() for _ in range(AXES_PER_HEAD)]
        self.demodulator = Demodulator()
        self.cic_in_phase = [CicDecimator(cic_order) for _ in range(AXES_PER_HEAD)]
        self.cic_quadrature = [CicDecimator(cic_order) for _ in range(AXES_PER_HEAD)]
        self.loops = [NullingLoop() for _ in range(AXES_PER_HEAD)]
        self.sender = RailSender()

    def run_window(self, window, lines, drive_phase, phases):
        registers = self.registers
        codes, fields, quadratures, saturated = [], [], [], []

        for axis in range(AXES_PER_HEAD):
            column = AXES_PER_HEAD * self.index + axis
            bits = self.align[axis].window_bits(lines, column, window, drive_phase)
            in_phase, quadrature = self.demodulator.products(bits, phases)
            error = self.cic_in_phase[axis].window(in_phase)
            quadratures.append(self.cic_quadrature[axis].window(quadrature))

            loop = self.loops[axis]
            enabled = (registers.loop_enable >> axis) & 1
            codes.append(loop.update(error, registers.kp[axis], registers.ki[axis],
                                     registers.iclamp[axis], registers.trim_copy[axis], enabled))
            fields.append(loop.field)
            saturated.append(loop.saturation != 0)
            registers.record(axis, loop.saturation != 0, loop.clamped)

        # The delay written during this window applies from the next
        for axis in range(AXES_PER_HEAD):
            self.align[axis].end_window(registers.align_delay[axis])

        return codes, self.sender.words(fields, quadratures), saturated


# ============================================================================
# Top units
# ============================================================================

class TopRegisters:
    def __init__(self):
        self.control = CONTROL_STREAM_EN
        self.exc_enable = 0
        self.adapt_periods = 2
        self.adapt_target = 0
        self.adapt_deadband = 0
        self.adapt_floor = 0
        self.adapt_step = 4
        self.adapt_settle = 10
        self.trim_min = 0x3000
        self.trim_max = 0x5000
        self.trims = [TRIM_UNITY] * AXES
        self.loop_status = 0
        self.clamp_status = 0
        self.freeze_status = 0
        self.grad_status = 0
        self.round_status = 0
        self.drop_count = 0
        self.frame_count = 0
        self.fir_out = [0] * RAILS
        self.correlation = [0] * AXES


class FirEngine:
    def __init__(self, coefficients):
        if len(coefficients) != FIR_TAPS:
            raise ValueError("FIR table must hold 128 taps")
        self.coefficients = [int(value) for value in coefficients]
        self.history = [[] for _ in range(RAILS)]

    def store(self, words_by_axis):
        for axis, (field, quadrature) in enumerate(words_by_axis):
            self.history[2 * axis].append(field)
            self.history[2 * axis + 1].append(quadrature)

    def output(self, frame):
        newest = WINDOWS_PER_FRAME * frame + WINDOWS_PER_FRAME - 1
        outputs, rounded = [], []
        for rail in range(RAILS):
            samples = self.history[rail]
            total = 0
            for tap, coefficient in enumerate(self.coefficients):
                window = newest - (FIR_TAPS - 1) + tap
                if window >= 0:
                    total += coefficient * samples[window]
            value = (total + (1 << 14)) >> 15
            outputs.append(saturate(value, 32))
            rounded.append(value != outputs[-1])
        return outputs, rounded


class GradientFormer:
    @staticmethod
    def form(fields):
        gradients, flags = [], 0
        for head in range(HEADS - 1):
            for axis in range(AXES_PER_HEAD):
                difference = fields[AXES_PER_HEAD * (head + 1) + axis] - fields[AXES_PER_HEAD * head + axis]
                value = saturate(difference, 32)
                if value != difference:
                    flags |= 1 << (AXES_PER_HEAD * head + axis)
                gradients.append(value)
        return gradients, flags


class StreamOutput:
    def __init__(self):
        self.frames = []

    def send(self, frame, axis_flags, gradient_flags, fields, gradients):
        status = ((frame & 0xFF) << 24) | (gradient_flags << 12) | axis_flags
        words = [status] + [value & 0xFFFFFFFF for value in fields + gradients]
        self.frames.append(words)
        return words


class AdapterAxis:
    def __init__(self):
        self.discarded = 0
        self.active = False
        self.count = 0
        self.total = 0
        self.saturated = False


class GainAdapter:
    def __init__(self):
        self.axes = [AdapterAxis() for _ in range(AXES)]
        self.events = []

    def trim_changed(self, axis):
        state = self.axes[axis]
        state.discarded = 0
        state.active = False

    def frame_results(self, frame, fields, axis_flags, registers, phase):
        tone = phase.delayed_tone(frame)
        length = registers.adapt_periods * phase.tone_period
        steps = []

        # The results of the first frames after reset are never used
        if frame < RESET_SETTLE_EXTRA:
            return steps

        for axis, state in enumerate(self.axes):
            if not state.active:
                if state.discarded < registers.adapt_settle:
                    state.discarded += 1
                    continue
                state.active = True
                state.count = 0
                state.total = 0
                state.saturated = False

            state.total += tone * fields[axis]
            state.count += 1
            state.saturated |= bool((axis_flags >> axis) & 1)
            if state.count < length:
                continue

            # Window end
            state.active = False
            correlation = saturate(state.total, 32)
            registers.correlation[axis] = correlation
            frozen = state.saturated or abs(correlation) < registers.adapt_floor
            if frozen:
                registers.freeze_status |= 1 << axis
            else:
                registers.freeze_status &= ~(1 << axis)

            direction = 0
            difference = correlation - registers.adapt_target
            if not frozen and registers.control & CONTROL_ADAPT_EN:
                if difference > registers.adapt_deadband:
                    direction = 1
                elif difference < -registers.adapt_deadband:
                    direction = -1
            self.events.append((frame, axis, correlation, difference, frozen, direction))
            if direction:
                steps.append((axis, direction))
        return steps


# ============================================================================
# Top level
# ============================================================================

class SookeFgd:
    def __init__(self, coefficients, cic_order=4):
        self.phase = PhaseGenerator()
        self.registers = TopRegisters()
        self.groups = [ChannelGroup(index, cic_order) for index in range(HEADS)]
        self.fir = FirEngine(coefficients)
        self.adapter = GainAdapter()
        self.gradient_former = GradientFormer()
        self.stream = StreamOutput()
        self.loop_saturation = {}
        self.fir_outputs = {}
        self.trim_log = []
        self.window = 0

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------

    def write(self, address, value):
        frame = self.window // WINDOWS_PER_FRAME
        registers = self.registers
        value &= 0xFFFFFFFF

        if address >= GROUP_BASE:
            group, offset = divmod(address - GROUP_BASE, 0x100)
            if group >= HEADS or offset % 4:
                raise RegisterError(f"unmapped address {address:#05x}")
            if (offset // 4) % 16 == TRIM_COPY and offset // 4 < GROUP_CONTROL:
                raise RegisterError("TRIM_COPY is written by the top only")
            self.groups[group].registers.write(offset // 4, value & 0xFFFF)
            return

        if TRIM_BASE <= address < TRIM_BASE + 4 * AXES and address % 4 == 0:
            axis = (address - TRIM_BASE) // 4
            self.set_trim(axis, value & 0xFFFF)
            return

        if address == CONTROL:
            registers.control = value & (CONTROL_TONE_EN | CONTROL_ADAPT_EN | CONTROL_STREAM_EN)
            self.phase.tone_enable = bool(registers.control & CONTROL_TONE_EN)
        elif address == EXC_ENABLE:
            registers.exc_enable = value & 0xF
        elif address == EXC_STEP:
            self.phase.set_phase_registers(exc_step=value & 0xFFFF)
        elif address == REF_OFFSET:
            self.phase.set_phase_registers(ref_offset=value & 0xFFFF)
        elif address == TONE_PERIOD:
            self.phase.restart_tone(frame, min(max(value & 0x7F, 2), 64))
        elif address == TONE_DELAY:
            self.phase.tone_delay = value & 0xF
        elif address == ADAPT_PERIODS:
            registers.adapt_periods = min(max(value & 0x7, 1), 4)
        elif address == ADAPT_TARGET:
            registers.adapt_target = wrap(value, 32)
        elif address == ADAPT_DEADBAND:
            registers.adapt_deadband = value
        elif address == ADAPT_FLOOR:
            registers.adapt_floor = value
        elif address == ADAPT_STEP:
            registers.adapt_step = value & 0xFFF
        elif address == ADAPT_SETTLE:
            registers.adapt_settle = value & 0xFF
        elif address == TRIM_MIN:
            registers.trim_min = value & 0xFFFF
        elif address == TRIM_MAX:
            registers.trim_max = value & 0xFFFF
        elif address == LOOP_STATUS:
            registers.loop_status &= ~value
        elif address == CLAMP_STATUS:
            registers.clamp_status &= ~value
        elif address == GRAD_STATUS:
            registers.grad_status &= ~value
        elif address == ROUND_STATUS:
            registers.round_status &= ~value
        elif address == DROP_COUNT:
            registers.drop_count = 0
        else:
            raise RegisterError(f"address {address:#05x} is unmapped or read-only")

    def set_trim(self, axis, value):
        self.registers.trims[axis] = value
        group, member = divmod(axis, AXES_PER_HEAD)
        self.groups[group].registers.write(16 * member + TRIM_COPY, value, from_top=True)
        self.adapter.trim_changed(axis)
        self.trim_log.append((self.window, axis, value))

    def read(self, address):
        registers = self.registers
        if address >= GROUP_BASE:
            group, offset = divmod(address - GROUP_BASE, 0x100)
            group_registers = self.groups[group].registers
            register = offset // 4
            if register == GROUP_CONTROL:
                return group_registers.loop_enable
            axis, offset = divmod(register, 16)
            loop = self.groups[group].loops[axis]
            return {
                ALIGN_DELAY: group_registers.align_delay[axis],
                KP: group_registers.kp[axis],
                KI: group_registers.ki[axis],
                ICLAMP: group_registers.iclamp[axis],
                TRIM_COPY: group_registers.trim_copy[axis],
                STATUS: group_registers.status[axis],
                DAC_CODE: loop.code & 0xFFFF,
                INTEGRATOR: (loop.integrator >> 16) & 0xFFFF,
                FIELD: (loop.field >> 16) & 0xFFFF,
            }[offset]
        if TRIM_BASE <= address < TRIM_BASE + 4 * AXES:
            return registers.trims[(address - TRIM_BASE) // 4]
        if FIR_OUT_BASE <= address < FIR_OUT_BASE + 4 * RAILS:
            return registers.fir_out[(address - FIR_OUT_BASE) // 4] & 0xFFFFFFFF
        if CORRELATION_BASE <= address < CORRELATION_BASE + 4 * AXES:
            return registers.correlation[(address - CORRELATION_BASE) // 4] & 0xFFFFFFFF
        return {
            ID: ID_VALUE,
            CONTROL: registers.control,
            EXC_ENABLE: registers.exc_enable,
            EXC_STEP: self.phase.exc_step,
            REF_OFFSET: self.phase.ref_offset,
            TONE_PERIOD: self.phase.tone_period,
            TONE_DELAY: self.phase.tone_delay,
            ADAPT_PERIODS: registers.adapt_periods,
            ADAPT_TARGET: registers.adapt_target & 0xFFFFFFFF,
            ADAPT_DEADBAND: registers.adapt_deadband,
            ADAPT_FLOOR: registers.adapt_floor,
            ADAPT_STEP: registers.adapt_step,
            ADAPT_SETTLE: registers.adapt_settle,
            TRIM_MIN: registers.trim_min,
            TRIM_MAX: registers.trim_max,
            LOOP_STATUS: registers.loop_status,
            CLAMP_STATUS: registers.clamp_status,
            FREEZE_STATUS: registers.freeze_status,
            GRAD_STATUS: registers.grad_status,
            ROUND_STATUS: registers.round_status,
            DROP_COUNT: registers.drop_count,
            FRAME_COUNT: registers.frame_count,
        }[address]

    # ------------------------------------------------------------------------
    # Frame results
    # ------------------------------------------------------------------------

    def finish_frame(self, frame):
        registers = self.registers
        outputs, rounded = self.fir.output(frame)
        self.fir_outputs[frame] = outputs
        registers.fir_out = list(outputs)
        registers.frame_count = (registers.frame_count + 1) & 0xFFFFFFFF

        fields = [outputs[2 * axis] for axis in range(AXES)]
        loop_flags = self.loop_saturation.get(frame, 0)
        round_flags = sum(1 << rail for rail in range(RAILS) if rounded[rail])
        axis_flags = loop_flags
        for axis in range(AXES):
            if rounded[2 * axis]:
                axis_flags |= 1 << axis
        gradients, gradient_flags = self.gradient_former.form(fields)

        registers.round_status |= round_flags
        registers.grad_status |= gradient_flags
        if registers.control & CONTROL_STREAM_EN:
            registers.loop_status |= loop_flags
            self.stream.send(frame, axis_flags, gradient_flags, fields, gradients)

        # Trim steps land in this window, ahead of its loop update
        for axis, direction in self.adapter.frame_results(frame, fields, axis_flags, registers, self.phase):
            stepped = registers.trims[axis] + direction * registers.adapt_step
            clamped = min(max(stepped, registers.trim_min), registers.trim_max)
            if clamped != stepped:
                registers.clamp_status |= 1 << axis
            self.set_trim(axis, clamped)

    # ------------------------------------------------------------------------
    # One decimation window
    # ------------------------------------------------------------------------

    def run_window(self, lines, drive_phase, writes=()):
        window = self.window
        frame, position = divmod(window, WINDOWS_PER_FRAME)
        if position == 0:
            self.phase.start_frame(frame)

        for address, value in writes:
            self.write(address, value)

        if position == RESULT_WINDOW and frame >= 1:
            self.finish_frame(frame - 1)

        phases = self.phase.window_phases()
        codes, words_by_axis, flags = [], [], 0
        for group in self.groups:
            group_codes, words, saturated = group.run_window(window, lines, drive_phase, phases)
            codes += group_codes
            for axis in range(AXES_PER_HEAD):
                words_by_axis.append((words[axis], words[AXES_PER_HEAD + axis]))
                if saturated[axis]:
                    flags |= 1 << (AXES_PER_HEAD * group.index + axis)

        self.fir.store(words_by_axis)
        self.loop_saturation[frame] = self.loop_saturation.get(frame, 0) | flags
        self.phase.end_window()
        self.window += 1
        return codes

    def next_drive(self):
        frame, position = divmod(self.window, WINDOWS_PER_FRAME)
        if position == 0:
            self.phase.start_frame(frame)
        return self.phase.drive
