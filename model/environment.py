#!/usr/bin/env python3
# ============================================================================
# environment.py : fluxgate heads, coils and modulators for the model
# ============================================================================

import math

import numpy as np

from sooke_model import AXES, BITS_PER_WINDOW, CYCLES_PER_BIT

# ============================================================================
# Plant constants
# ============================================================================

# Field and feedback are counted in DAC code units of a nominal coil
PICKUP_GAIN = 0.5 / 4096.0
AFE_LIMIT = 0.8
INPUT_NOISE = 0.02

MODULATOR_SCALE = 1 << 15
MODULATOR_LIMIT = 4 * MODULATOR_SCALE

# Line at which the modulators leave reset. Earlier lines are driven low, so
# every capture in the first cycles after reset reads 0 whatever the bench does.
MODULATOR_START_LINE = 2

DAC_SWITCH_BIT = 16


class SensorAxis:
    def __init__(self, ambient=0.0, dac_gain=1.0, pickup_lag=0, phase_error=0.0,
                 tone_coupling=1.0, stuck=None):
        self.ambient = ambient
        self.dac_gain = dac_gain
        self.pickup_lag = pickup_lag
        self.phase_error = phase_error
        self.tone_coupling = tone_coupling
        self.stuck = stuck

    def field(self, lines):
        if callable(self.ambient):
            return np.asarray(self.ambient(lines), dtype=float)
        return np.full(len(lines), float(self.ambient))


class Environment:
    def __init__(self, axes, drive_phase=0, exc_step=0x40, tone_amplitude=1500.0,
                 excitation_line=0, noise=INPUT_NOISE, seed=1):
        if len(axes) != AXES:
            raise ValueError("the plant has twelve axes")
        self.axes = axes
        self.drive_phase = drive_phase
        self.exc_step = exc_step
        self.tone_amplitude = tone_amplitude
        self.excitation_line = excitation_line
        self.noise = noise
        self.random = np.random.RandomState(seed)

        self.dac_gain = np.array([axis.dac_gain for axis in axes])
        self.lag = np.array([axis.pickup_lag for axis in axes], dtype=np.int64)
        self.phase_error = np.array([axis.phase_error for axis in axes])
        self.tone_coupling = np.array([axis.tone_coupling for axis in axes])

        self.first = [0] * AXES
        self.second = [0] * AXES

    # ------------------------------------------------------------------------
    # Analog input of the modulators
    # ------------------------------------------------------------------------

    def modulator_inputs(self, lines, codes, drive):
        cycles = CYCLES_PER_BIT * lines + self.drive_phase
        field = np.stack([axis.field(lines) for axis in self.axes], axis=1)
        field += self.tone_amplitude * self.tone_coupling * float(drive)
        error = field - self.dac_gain * codes

        # 2f pickup, in phase with the reference at zero lag
        turns = (2 * self.exc_step * (cycles[:, None] - self.lag[None, :])) / 65536.0
        carrier = np.sin(2.0 * math.pi * turns + self.phase_error)
        carrier[lines < self.excitation_line, :] = 0.0

        noise = self.noise * self.random.standard_normal((len(lines), AXES))
        signal = np.clip(PICKUP_GAIN * error * carrier + noise, -AFE_LIMIT, AFE_LIMIT)
        return np.rint(signal * MODULATOR_SCALE).astype(np.int64)

    # ------------------------------------------------------------------------
    # Second-order sigma-delta modulators, integer arithmetic
    # ------------------------------------------------------------------------

    def modulate(self, lines, inputs):
        bits = np.zeros((len(lines), AXES), dtype=np.uint8)
        first, second = self.first, self.second
        stuck = [axis.stuck for axis in self.axes]
        values = inputs.tolist()
        for row, line in enumerate(lines.tolist()):
            if line < MODULATOR_START_LINE:
                continue
            sample = values[row]
            for axis in range(AXES):
                if stuck[axis] is not None:
                    bits[row, axis] = stuck[axis]
                    continue
                high = second[axis] >= 0
                feedback = MODULATOR_SCALE if high else -MODULATOR_SCALE
                second[axis] = min(max(second[axis] + ((first[axis] - feedback) >> 1),
                                       -MODULATOR_LIMIT), MODULATOR_LIMIT)
                first[axis] = min(max(first[axis] + ((sample[axis] - feedback) >> 1),
                                      -MODULATOR_LIMIT), MODULATOR_LIMIT)
                bits[row, axis] = high
        return bits

    # ------------------------------------------------------------------------
    # One window of pin values
    # ------------------------------------------------------------------------

    def window_lines(self, window, earlier_codes, later_codes, drive, count=BITS_PER_WINDOW):
        # The code of update n - 1 acts from bit 16 of window n, the one before until then
        lines = window * BITS_PER_WINDOW + np.arange(count, dtype=np.int64)
        late = (lines - window * BITS_PER_WINDOW) >= DAC_SWITCH_BIT
        codes = np.where(late[:, None], np.array(later_codes, dtype=float)[None, :],
                         np.array(earlier_codes, dtype=float)[None, :])
        inputs = self.modulator_inputs(lines, codes, drive)
        return self.modulate(lines, inputs)

