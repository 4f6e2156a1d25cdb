#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-test of the reference model's arithmetic
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sooke_model as sm  # noqa: E402
from fir_design import design  # noqa: E402

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


def plain(value):
    if isinstance(value, np.ndarray):
        return plain(value.tolist())
    if isinstance(value, (list, tuple)):
        return [plain(item) for item in value]
    if isinstance(value, (np.integer, np.bool_)):
        return value.item()
    return value


class Checker:
    def __init__(self, perturb=False):
        self.perturb = perturb
        self.passed = 0
        self.failed = 0

    def expect(self, name, actual, expected):
        if plain(actual) == plain(expected):
            self.passed += 1
            print(f"PASS {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}: got {actual}, expected {expected}")


# ============================================================================
# CIC against direct convolution
# ============================================================================

def cic_reference(samples, order):
    response = np.ones(1, dtype=object)
    for _ in range(order):
        response = np.convolve(response, np.ones(sm.BITS_PER_WINDOW, dtype=object))
    outputs = []
    for window in range(len(samples) // sm.BITS_PER_WINDOW):
        last = sm.BITS_PER_WINDOW * window + sm.BITS_PER_WINDOW - 1
        total = 0
        for tap, weight in enumerate(response):
            if last - tap >= 0:
                total += int(weight) * int(samples[last - tap])
        outputs.append(total)
    return outputs


def check_cic(checker):
    random = np.random.RandomState(7)
    windows = 12
    patterns = {
        "random": random.randint(-127, 128, windows * sm.BITS_PER_WINDOW),
        "positive full scale": np.full(windows * sm.BITS_PER_WINDOW, 127),
        "negative full scale": np.full(windows * sm.BITS_PER_WINDOW, -127),
        "sign flip": np.where(np.arange(windows * sm.BITS_PER_WINDOW) < 5 * sm.BITS_PER_WINDOW, 127, -127),
    }
    for order in (3, 4, 5):
        for name, samples in patterns.items():
            cic = sm.CicDecimator(order)
            actual = [cic.window(samples[index:index + sm.BITS_PER_WINDOW])
                      for index in range(0, len(samples), sm.BITS_PER_WINDOW)]
            expected = [cic.rail_value(value) for value in cic_reference(samples, order)]
            if checker.perturb and order == 4 and name == "random":
                expected[7] += 1
            checker.expect(f"CIC order {order}, {name}", actual, expected)

    # Full scale sits near 2^31 at every order
    for order in (3, 4, 5):
        cic = sm.CicDecimator(order)
        for _ in range(order + 1):
            value = cic.window(np.full(sm.BITS_PER_WINDOW, 127))
        checker.expect(f"CIC order {order} full scale", value, 127 << 24)


# ============================================================================
# FIR
# ============================================================================

def fir_reference(coefficients, samples, frame):
    total = 0
    for tap in range(sm.FIR_TAPS):
        window = sm.WINDOWS_PER_FRAME * frame + tap - sm.FIR_HISTORY_OFFSET
        if window >= 0:
            total += coefficients[tap] * samples[window]
    value = (total + (1 << 14)) >> 15
    return sm.saturate(value, 32), value != sm.saturate(value, 32)


def feed(fir, rails_by_window):
    for rails in rails_by_window:
        fir.store([(rails[2 * axis], rails[2 * axis + 1]) for axis in range(sm.AXES)])


def check_fir(checker):
    coefficients = design()
    checker.expect("FIR table sum", sum(coefficients), 1 << 15)

    # Zero feed
    fir = sm.FirEngine(coefficients)
    feed(fir, [[0] * sm.RAILS] * 48)
    checker.expect("FIR zero feed", [fir.output(frame) for frame in range(3)],
                   [([0] * sm.RAILS, [False] * sm.RAILS)] * 3)

    # Random rails, including the empty history of the first frames
    random = np.random.RandomState(3)
    frames = 10
    data = random.randint(INT32_MIN, INT32_MAX, size=(frames * sm.WINDOWS_PER_FRAME, sm.RAILS), dtype=np.int64)
    fir = sm.FirEngine(coefficients)
    feed(fir, data.tolist())
    for frame in (0, 3, 7, 9):
        for rail in (0, 13, 23):
            value, _ = fir.output(frame)
            expected, _ = fir_reference(coefficients, data[:, rail].tolist(), frame)
            checker.expect(f"FIR frame {frame} rail {rail}", value[rail], expected)

    # Impulse on one rail returns the rounded taps
    fir = sm.FirEngine(coefficients)
    impulse = [[0] * sm.RAILS for _ in range(8 * sm.WINDOWS_PER_FRAME)]
    impulse[20][5] = 1 << 15
    feed(fir, impulse)
    actual = [fir.output(frame)[0][5] for frame in range(8)]
    expected = [coefficients[20 + sm.FIR_HISTORY_OFFSET - sm.WINDOWS_PER_FRAME * frame]
                if 0 <= 20 + sm.FIR_HISTORY_OFFSET - sm.WINDOWS_PER_FRAME * frame < sm.FIR_TAPS else 0
                for frame in range(8)]
    checker.expect("FIR impulse", actual, expected)

    # Constant full scale passes, a worst-case pattern saturates in rounding
    fir = sm.FirEngine(coefficients)
    feed(fir, [[INT32_MAX] * sm.RAILS] * 128)
    checker.expect("FIR full scale", fir.output(7), ([INT32_MAX] * sm.RAILS, [False] * sm.RAILS))
    fir = sm.FirEngine(coefficients)
    worst = [[INT32_MAX if coefficients[tap] > 0 else INT32_MIN] * sm.RAILS for tap in range(sm.FIR_TAPS)]
    feed(fir, worst)
    checker.expect("FIR rounding saturation", fir.output(7), ([INT32_MAX] * sm.RAILS, [True] * sm.RAILS))


# ============================================================================
# Nulling loop
# ============================================================================

def check_loop(checker):
    # Disabled loop: code 0, field rail is the proportional term
    loop = sm.NullingLoop()
    code = loop.update(1 << 20, 0x1000, 0x1000, 0x7FFF, sm.TRIM_UNITY, False)
    checker.expect("loop disabled", (code, loop.field, loop.integrator), (0, 1 << 20, 0))

    # Proportional extremes
    loop = sm.NullingLoop()
    code = loop.update(INT32_MIN, 0xFFFF, 0, 0x7FFF, 0xFFFF, True)
    checker.expect("loop most negative", (code, loop.field, loop.saturation), (-32768, INT32_MIN, -1))
    loop = sm.NullingLoop()
    code = loop.update(INT32_MAX, 0xFFFF, 0, 0x7FFF, sm.TRIM_UNITY, True)
    checker.expect("loop unity trim cannot flag", (code, loop.field, loop.saturation), (32767, INT32_MAX, 0))

    # Code boundary: t = 32767 is in range, 32768 saturates
    loop = sm.NullingLoop()
    code = loop.update(32767 << 16, 0x1000, 0, 0x7FFF, sm.TRIM_UNITY, True)
    checker.expect("code 32767", (code, loop.saturation), (32767, 0))
    loop = sm.NullingLoop()
    code = loop.update(INT32_MAX, 0x1000, 0, 0x7FFF, sm.TRIM_UNITY + 1, True)
    checker.expect("code 32768 saturates", (code, loop.saturation), (32767, 1))
    loop = sm.NullingLoop()
    code = loop.update(INT32_MIN, 0x1000, 0, 0x7FFF, sm.TRIM_UNITY, True)
    checker.expect("code -32768 is in range", (code, loop.saturation), (-32768, 0))
    loop = sm.NullingLoop()
    code = loop.update(INT32_MIN, 0x1000, 0, 0x7FFF, sm.TRIM_UNITY + 1, True)
    checker.expect("code -32770 saturates", (code, loop.saturation), (-32768, -1))

    # Conditional integration after a positive saturation
    loop = sm.NullingLoop()
    loop.update(1 << 30, 0x4000, 0x10000 - 1, 0x7FFF, 0x8000, True)
    held = loop.integrator
    checker.expect("saturated first update", loop.saturation, 1)
    loop.update(1 << 20, 0x4000, 0xFFFF, 0x7FFF, 0x8000, True)
    checker.expect("increment held while saturated", loop.integrator, held)
    loop.update(-(1 << 20), 0, 0xFFFF, 0x7FFF, 0x8000, True)
    checker.expect("decrement taken while saturated", loop.integrator, held + ((0xFFFF * -(1 << 20)) >> 16))

    # Integrator clamp
    loop = sm.NullingLoop()
    for _ in range(40):
        loop.update(1 << 28, 0, 0xFFFF, 0x0100, sm.TRIM_UNITY, True)
    checker.expect("integrator clamp", (loop.integrator, loop.clamped), (0x0100 * 65536 + 65535, True))
    loop = sm.NullingLoop()
    for _ in range(40):
        loop.update(INT32_MIN, 0, 0xFFFF, 0x7FFF, sm.TRIM_UNITY, True)
    checker.expect("integrator never wraps", loop.integrator, -INT32_MAX)

    # Clearing LOOP_EN clears the integrator and the saturation state
    loop.update(INT32_MIN, 0, 0xFFFF, 0x7FFF, sm.TRIM_UNITY, False)
    checker.expect("loop cleared", (loop.integrator, loop.saturation, loop.code), (0, 0, 0))


# ============================================================================
# Gradients, phase and alignment
# ============================================================================

def check_gradient(checker):
    fields = [0x60000000, -0x60000000, 0x60000000, -0x60000000] * 3
    fields = [fields[head] for head in range(4) for _ in range(3)]
    gradients, flags = sm.GradientFormer.form(fields)
    checker.expect("gradient saturation", (gradients[:3], gradients[3:6], flags),
                   ([INT32_MIN] * 3, [INT32_MAX] * 3, 0x1FF))
    fields = [0, 0, 0, INT32_MAX, -1, 0] + [0] * 6
    gradients, flags = sm.GradientFormer.form(fields)
    checker.expect("gradient limits", (gradients[:3], flags & 0x7), ([INT32_MAX, -1, 0], 0))
    fields = [-1, 0, 0, INT32_MAX, 0, 0] + [0] * 6
    gradients, flags = sm.GradientFormer.form(fields)
    checker.expect("gradient one past the limit", (gradients[0], flags & 0x7), (INT32_MAX, 1))


def check_phase(checker):
    checker.expect("SIN samples", [int(sm.SIN[p]) for p in (0, 1, 32, 64, 128, 192, 255)],
                   [0, 3, 90, 127, 0, -127, -3])
    phase = sm.PhaseGenerator()
    checker.expect("reference phase of the first window", phase.window_phases()[:4].tolist(), [1, 3, 5, 7])
    checker.expect("delayed tone, period 8, delay 4", [phase.delayed_tone(frame) for frame in range(10)],
                   [-1, -1, -1, -1, 1, 1, 1, 1, -1, -1])


def check_alignment(checker):
    lines = np.zeros((64 * 4, 1), dtype=np.uint8)
    lines[:, 0] = np.arange(64 * 4) % 2
    lines[:2] = 0
    align = sm.BitstreamAlign()
    cases = []
    for delay, drive_phase in ((0, 0), (3, 0), (4, 0), (1, 2), (2, 2), (255, 3)):
        align.end_window(delay)
        bits = align.window_bits(lines, 0, 1, drive_phase)
        periods = 64 + np.arange(64)
        rows = (4 * periods + 3 - delay - drive_phase) // 4
        expected = np.where(4 * periods + 3 - delay >= 0, lines[np.maximum(rows, 0), 0], 0)
        cases.append(np.array_equal(bits, expected))
    checker.expect("alignment rows", cases, [True] * 6)
    align.end_window(5)
    checker.expect("alignment delay 5, phase 2, period 64 uses line 63",
                   int(align.window_bits(np.arange(256, dtype=np.int64)[:, None], 0, 1, 2)[0]), 63)


# ============================================================================
# Gain adapter
# ============================================================================

def check_adapter(checker):
    model = sm.SookeFgd(design())
    registers, phase = model.registers, model.phase
    registers.control |= sm.CONTROL_ADAPT_EN
    registers.adapt_settle = 2
    registers.adapt_periods = 1
    registers.adapt_target = 1000
    registers.adapt_deadband = 10
    registers.adapt_floor = 500
    fields = [0] * sm.AXES
    steps = []
    for frame in range(40):
        fields[0] = 100 * phase.delayed_tone(frame)
        for axis, direction in model.adapter.frame_results(frame, fields, 0, registers, phase):
            steps.append((frame, axis, direction))
            model.adapter.trim_changed(axis)
    # Windows 10..17, 20..27 and 30..37 after the reset wait of 10 and a settle of 2
    checker.expect("adapter step frames", steps, [(17, 0, -1), (27, 0, -1), (37, 0, -1)])
    checker.expect("adapter correlation", registers.correlation[0], 800)
    checker.expect("adapter freeze below floor", registers.freeze_status, 0xFFE)

    # A trim written before the results of frame 11 arrive discards frames 11 and 12
    model = sm.SookeFgd(design())
    registers, phase = model.registers, model.phase
    registers.control |= sm.CONTROL_ADAPT_EN
    registers.adapt_settle = 2
    registers.adapt_periods = 1
    registers.adapt_target = 1000
    registers.adapt_floor = 500
    steps = []
    for frame in range(31):
        if frame == 11:
            model.adapter.trim_changed(0)
        fields[0] = 100 * phase.delayed_tone(frame)
        for axis, direction in model.adapter.frame_results(frame, fields, 0, registers, phase):
            steps.append((frame, axis, direction))
            model.adapter.trim_changed(axis)
    checker.expect("adapter restart after a trim write", steps, [(20, 0, -1), (30, 0, -1)])


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--self-test-bad", action="store_true",
                        help="perturb one expected value; the run must then fail")
    args = parser.parse_args()

    checker = Checker(args.self_test_bad)
    check_cic(checker)
    check_fir(checker)
    check_loop(checker)
    check_gradient(checker)
    check_phase(checker)
    check_alignment(checker)
    check_adapter(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
