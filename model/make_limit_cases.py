#!/usr/bin/env python3
# ============================================================================
# make_limit_cases.py : generates the adapter limit cases
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sooke_model as sm  # noqa: E402
from environment import PICKUP_GAIN, Environment, SensorAxis  # noqa: E402
from fir_design import design  # noqa: E402
from make_cases import EXCITATION_ON, EXTRA_LINES, Scenario, frames_to_windows  # noqa: E402

# ============================================================================
# Common settings
# ============================================================================

CIC_ORDER = 5
TONE_PERIOD = 2
KP_HALF = 0x800
TONE_ADAPT_STREAM = sm.CONTROL_TONE_EN | sm.CONTROL_ADAPT_EN | sm.CONTROL_STREAM_EN
ADAPT_STREAM = sm.CONTROL_ADAPT_EN | sm.CONTROL_STREAM_EN

# Reads start in window 14 of a frame, after that frame's adapter steps, and
# in window 11, before them
AFTER_STEP = 14
BEFORE_STEP = 11

TRIMS = [sm.trim_address(axis) for axis in range(sm.AXES)]
TRIM_COPIES = [sm.group_address(axis // sm.AXES_PER_HEAD, sm.TRIM_COPY, axis % sm.AXES_PER_HEAD)
               for axis in range(sm.AXES)]
CORRELATIONS = [sm.CORRELATION_BASE + 4 * axis for axis in range(sm.AXES)]
FLAGS = [sm.CLAMP_STATUS, sm.FREEZE_STATUS]


def window_of(frame, position):
    return frames_to_windows(frame) + position


def tone_axes(levels):
    # The field of an axis is +level of full scale on the 2f reference while
    # the reference-coil drive is high, and -level while it is low
    axes = []
    for level in levels:
        units = level / PICKUP_GAIN
        axes.append(SensorAxis(ambient=-units, tone_coupling=2.0 * units))
    return axes


def steady_axes(levels):
    # A field fixed at the given fraction of full scale, whatever the drive
    return [SensorAxis(ambient=level / PICKUP_GAIN, tone_coupling=0.0) for level in levels]


def adapter_writes(step=None, floor=None, limits=None, trims=(), tone_period=TONE_PERIOD, periods=1,
                   kp=KP_HALF, control=TONE_ADAPT_STREAM):
    writes = list(EXCITATION_ON)
    writes += [(sm.TONE_PERIOD, tone_period), (sm.ADAPT_PERIODS, periods), (sm.ADAPT_SETTLE, 0)]
    if step is not None:
        writes.append((sm.ADAPT_STEP, step))
    writes.append((sm.ADAPT_TARGET, 0))
    if floor is not None:
        writes.append((sm.ADAPT_FLOOR, floor))
    if limits is not None:
        writes += [(sm.TRIM_MIN, limits[0]), (sm.TRIM_MAX, limits[1])]
    for axis in range(sm.AXES):
        group, member = divmod(axis, sm.AXES_PER_HEAD)
        writes.append((sm.group_address(group, sm.KP, member), kp))
    writes += [(sm.trim_address(axis), value) for axis, value in trims]
    writes.append((sm.CONTROL, control))
    return writes


# ============================================================================
# Cases
# ============================================================================

class Case:
    def __init__(self, name, axes, writes, reads, seed, timed=None):
        self.name = name
        self.axes = axes
        self.reads = reads
        self.seed = seed
        self.frames = max(window for window, _ in reads) // sm.WINDOWS_PER_FRAME + 1
        self.scenario = Scenario(name, self.frames, axes, setup=writes, timed=timed)


CEILING_AXIS = 1
WRAP_AXIS = 10

# Correlation case
CORRELATION_AXIS = 4
CORRELATION_LEVEL = -0.3
LONGEST_PERIOD = 64
MOST_PERIODS = 4
KP_FULL = 0xFFFF
TONE_WRITE_WINDOW = 1
WINDOW_END_FRAME = sm.RESET_SETTLE_EXTRA + MOST_PERIODS * LONGEST_PERIOD


def trim_ceiling():
    levels = [0.0] * sm.AXES
    levels[CEILING_AXIS] = 0.7
    writes = adapter_writes(step=0xFFF, limits=(0x0000, 0xFFFF), trims=[(CEILING_AXIS, 0xFFF0)])
    reads = [
        (window_of(10, BEFORE_STEP), [TRIMS[CEILING_AXIS]] + FLAGS),
        (window_of(10, AFTER_STEP), TRIMS + FLAGS + [TRIM_COPIES[CEILING_AXIS]] + CORRELATIONS),
    ]
    return Case("limit_trim_ceiling", tone_axes(levels), writes, reads, seed=21)


def trim_wrap():
    levels = [0.0] * sm.AXES
    levels[WRAP_AXIS] = 0.7
    writes = adapter_writes(trims=[(WRAP_AXIS, 0xFFFF)])
    reads = [
        (window_of(10, BEFORE_STEP), [TRIMS[WRAP_AXIS]] + FLAGS),
        (window_of(10, AFTER_STEP), TRIMS + FLAGS + [TRIM_COPIES[WRAP_AXIS]] + CORRELATIONS),
    ]
    return Case("limit_trim_wrap", tone_axes(levels), writes, reads, seed=22)


def adapter_floor():
    levels = [0.5 if axis % 2 else -0.5 for axis in range(sm.AXES)]
    writes = adapter_writes(step=0x100, floor=0xFFFFFFFF)
    reads = [(window_of(10, BEFORE_STEP), FLAGS)]
    for frame in (10, 12, 14):
        reads.append((window_of(frame, AFTER_STEP), FLAGS + TRIMS))
    reads.append((window_of(16, AFTER_STEP), FLAGS + TRIMS + TRIM_COPIES + CORRELATIONS))
    return Case("limit_floor", tone_axes(levels), writes, reads, seed=23)


def correlation_range():
    levels = [0.0] * sm.AXES
    levels[CORRELATION_AXIS] = CORRELATION_LEVEL
    writes = adapter_writes(tone_period=LONGEST_PERIOD, periods=MOST_PERIODS, kp=KP_FULL,
                            control=ADAPT_STREAM)

    # A TONE_PERIOD write makes the frame in progress count 0, so rewriting
    # it in every frame holds the delayed tone at -1 for the whole window
    timed = {window_of(frame, TONE_WRITE_WINDOW): [(sm.TONE_PERIOD, LONGEST_PERIOD)]
             for frame in range(1, WINDOW_END_FRAME + 1)}

    reads = [
        (window_of(WINDOW_END_FRAME, BEFORE_STEP),
         [TRIMS[CORRELATION_AXIS], CORRELATIONS[CORRELATION_AXIS]] + FLAGS),
        (window_of(WINDOW_END_FRAME, AFTER_STEP),
         TRIMS + FLAGS + [TRIM_COPIES[CORRELATION_AXIS]] + CORRELATIONS),
    ]
    return Case("limit_correlation", steady_axes(levels), writes, reads, seed=24, timed=timed)


# ============================================================================
# Run
# ============================================================================

class Result:
    def __init__(self, case, model, lines, codes, readings):
        self.case = case
        self.model = model
        self.lines = lines
        self.codes = codes
        self.readings = readings


def stable_until(window):
    # Reads of a window must end before the next results load, in window 12
    # of the same frame or of the next one
    frame, position = divmod(window, sm.WINDOWS_PER_FRAME)
    if position == sm.RESULT_WINDOW:
        raise ValueError(f"read in window {window}, where the results load")
    if position > sm.RESULT_WINDOW:
        frame += 1
    return window_of(frame, sm.RESULT_WINDOW)


def run(case, coefficients):
    windows = frames_to_windows(case.frames)
    schedule = case.scenario.writes()
    excitation_line = 0
    for window, writes in schedule.items():
        if any(address == sm.EXC_ENABLE for address, _ in writes):
            excitation_line = sm.BITS_PER_WINDOW * (window + 1)
            break
    model = sm.SookeFgd(coefficients, CIC_ORDER)
    environment = Environment(case.axes, tone_amplitude=1.0, excitation_line=excitation_line,
                              seed=case.seed)
    addresses = sorted({address for _, group in case.reads for address in group})

    lines = np.zeros((sm.BITS_PER_WINDOW * windows + EXTRA_LINES, sm.AXES), dtype=np.uint8)
    codes = [[0] * sm.AXES, [0] * sm.AXES]
    states = []
    for window in range(windows):
        drive = model.next_drive()
        start = sm.BITS_PER_WINDOW * window
        lines[start:start + sm.BITS_PER_WINDOW] = environment.window_lines(
            window, codes[-2], codes[-1], drive)
        codes.append(model.run_window(lines, 0, schedule.get(window, ())))
        states.append({address: model.read(address) for address in addresses})

    drive = model.next_drive()
    start = sm.BITS_PER_WINDOW * windows
    lines[start:] = environment.window_lines(windows, codes[-2], codes[-1], drive, count=EXTRA_LINES)
    if lines[:2].any():
        raise AssertionError("the first two lines must be 0")

    # Each read sees the state after its window's update, held until its deadline
    readings = []
    for window, group in case.reads:
        last = min(stable_until(window), windows)
        for address in group:
            values = {states[index][address] for index in range(window, last)}
            if len(values) != 1:
                raise ValueError(f"{case.name}: 0x{address:03x} changes between windows {window} and {last}")
            readings.append((window, address, states[window][address]))
    return Result(case, model, lines, codes[2:], readings)


# ============================================================================
# Output files
# ============================================================================

def write_case(result, root):
    folder = os.path.join(root, result.case.name)
    os.makedirs(folder, exist_ok=True)

    weights = (1 << np.arange(sm.AXES)).astype(np.int64)
    packed = result.lines.astype(np.int64) @ weights
    with open(os.path.join(folder, "bits.hex"), "w") as handle:
        handle.write("".join(f"{value:03x}\n" for value in packed.tolist()))

    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for window, writes in result.case.scenario.writes().items():
            for address, value in writes:
                handle.write(f"{window:04x}{address:03x}{value & 0xFFFFFFFF:08x}\n")

    with open(os.path.join(folder, "codes.hex"), "w") as handle:
        for codes in result.codes:
            handle.write("".join(f"{code & 0xFFFF:04x}" for code in reversed(codes)) + "\n")

    with open(os.path.join(folder, "reads.hex"), "w") as handle:
        for window, address, value in result.readings:
            handle.write(f"{window:04x}{address:03x}{value & 0xFFFFFFFF:08x}\n")


# ============================================================================
# Summaries and checks
# ============================================================================

def summarize(result):
    lines = [f"{result.case.name}: {result.case.frames} frames, {len(result.codes)} windows, "
             f"{len(result.readings)} reads, {len(result.lines)} bit lines"]
    for window, address, value in result.readings:
        frame, position = divmod(window, sm.WINDOWS_PER_FRAME)
        lines.append(f"  frame {frame:2d} window {position:2d}  0x{address:03x} = 0x{value:08x}")
    for frame, axis, value, difference, frozen, direction in result.model.adapter.events:
        action = "frozen" if frozen else {1: "step up", -1: "step down", 0: "hold"}[direction]
        lines.append(f"  adapter frame {frame:3d} axis {axis:2d} C {value:11d} {action}")
    return "\n".join(lines)


def check(condition, message, failures):
    if not condition:
        failures.append(message)


def decisions(result, axis):
    return [(frame, frozen, direction) for frame, event_axis, _, _, frozen, direction
            in result.model.adapter.events if event_axis == axis]


# A trim one step below the ceiling must step up once, on frame 9, and end
# clamped at TRIM_MAX
def check_ceiling(result, axis, start, failures):
    name = result.case.name
    registers = result.model.registers
    check(decisions(result, axis) == [(9, False, 1)], f"{name}: axis {axis} does not step up on frame 9",
          failures)
    check(start + registers.adapt_step > 0xFFFF, f"{name}: the step does not pass 0xFFFF", failures)
    check(registers.trims[axis] == registers.trim_max, f"{name}: axis {axis} not at TRIM_MAX", failures)
    check(registers.clamp_status == 1 << axis, f"{name}: CLAMP_STATUS 0x{registers.clamp_status:03x}",
          failures)


# Every axis must freeze at every window end, the odd axes on a positive
# correlation and the even ones on a negative one
def check_floor(result, failures):
    name = result.case.name
    registers = result.model.registers
    for axis in range(sm.AXES):
        events = [event for event in result.model.adapter.events if event[1] == axis]
        check([event[0] for event in events] == [9, 11, 13, 15], f"{name}: axis {axis} windows", failures)
        check(all(event[4] for event in events), f"{name}: axis {axis} not frozen", failures)
        sign = 1 if axis % 2 else -1
        check(all(sign * event[2] > 0 for event in events), f"{name}: axis {axis} correlation sign",
              failures)
        check(registers.trims[axis] == sm.TRIM_UNITY, f"{name}: axis {axis} stepped", failures)
    check(registers.freeze_status == 0xFFF, f"{name}: FREEZE_STATUS 0x{registers.freeze_status:03x}",
          failures)


# The driven axis must sum exactly 2^39, which needs Y = -2^31 and a tone
# of -1 in every frame of the window, and then step up once on the
# saturated correlation
def check_correlation(result, failures):
    name = result.case.name
    registers = result.model.registers
    axis = CORRELATION_AXIS
    last_frame = WINDOW_END_FRAME - 1
    check(result.model.adapter.axes[axis].total == 1 << 39, f"{name}: axis {axis} sum is not 2^39",
          failures)
    check(decisions(result, axis) == [(last_frame, False, 1)],
          f"{name}: axis {axis} does not step up on frame {last_frame}", failures)
    check(registers.correlation[axis] == (1 << 31) - 1, f"{name}: axis {axis} correlation not saturated",
          failures)
    check(registers.trims[axis] == sm.TRIM_UNITY + registers.adapt_step, f"{name}: axis {axis} trim",
          failures)
    check(registers.freeze_status == 0, f"{name}: FREEZE_STATUS 0x{registers.freeze_status:03x}", failures)
    check(registers.clamp_status == 0, f"{name}: CLAMP_STATUS 0x{registers.clamp_status:03x}", failures)


def main():
    parser = argparse.ArgumentParser(description="Writes the adapter limit cases.")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    args = parser.parse_args()

    started = time.time()
    coefficients = design()
    cases = [
        (trim_ceiling(), lambda result, failures: check_ceiling(result, CEILING_AXIS, 0xFFF0, failures)),
        (trim_wrap(), lambda result, failures: check_ceiling(result, WRAP_AXIS, 0xFFFF, failures)),
        (adapter_floor(), check_floor),
        (correlation_range(), check_correlation),
    ]

    failures = []
    for case, checker in cases:
        result = run(case, coefficients)
        write_case(result, args.out)
        print(summarize(result))
        checker(result, failures)

    print(f"generated in {time.time() - started:.1f} s")
    for failure in failures:
        print("EXPECTATION NOT MET:", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
