#!/usr/bin/env python3
# ============================================================================
# make_cases.py : generates the closed-loop test scenarios
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sooke_model as sm  # noqa: E402
from environment import Environment, SensorAxis  # noqa: E402
from fir_design import design  # noqa: E402

# ============================================================================
# Common settings
# ============================================================================

KP_NOMINAL = 300
KI_NOMINAL = 9000

WRITES_PER_WINDOW = 3
FIRST_CONFIG_WINDOW = 1
EXTRA_LINES = 32

TONE_AMPLITUDE = 1500.0
CALIBRATION_START_FRAME = 10
ADAPT_SETTLE = 5

# Ambient field of the workload, head by head, in DAC code units
AMBIENT = [
    [21000.0, -12000.0, 5000.0],
    [21150.0, -11920.0, 4940.0],
    [21300.0, -11840.0, 4880.0],
    [21450.0, -11760.0, 4820.0],
]


def frames_to_windows(frames):
    return frames * sm.WINDOWS_PER_FRAME


def trim_of_gain(gain):
    return round(sm.TRIM_UNITY / gain)


# ============================================================================
# Scenario description
# ============================================================================

class Scenario:
    def __init__(self, name, frames, axes, drive_phase=0, setup=(), timed=None, **environment):
        self.name = name
        self.frames = frames
        self.axes = axes
        self.drive_phase = drive_phase
        self.setup = list(setup)
        self.timed = dict(timed or {})
        self.environment = environment

    def writes(self):
        # Setup writes go three to a window from window 1, then the timed writes
        schedule = {}
        for index, write in enumerate(self.setup):
            window = FIRST_CONFIG_WINDOW + index // WRITES_PER_WINDOW
            schedule.setdefault(window, []).append(write)
        for window, writes in self.timed.items():
            schedule.setdefault(window, []).extend(writes)
        for window, writes in schedule.items():
            if len(writes) > WRITES_PER_WINDOW:
                raise ValueError(f"{self.name}: {len(writes)} writes in window {window}")
            if window % sm.WINDOWS_PER_FRAME >= sm.RESULT_WINDOW and window >= sm.WINDOWS_PER_FRAME:
                raise ValueError(f"{self.name}: write in window {window} may meet an adapter step")
        return dict(sorted(schedule.items()))


class Result:
    def __init__(self, scenario, model, lines, codes):
        self.scenario = scenario
        self.model = model
        self.lines = lines
        self.codes = codes


# ============================================================================
# Closed-loop run
# ============================================================================

def run(scenario, coefficients, cic_order):
    windows = frames_to_windows(scenario.frames)
    model = sm.SookeFgd(coefficients, cic_order)
    excitation_line = 0
    schedule = scenario.writes()
    for window, writes in schedule.items():
        if any(address == sm.EXC_ENABLE for address, _ in writes):
            excitation_line = sm.BITS_PER_WINDOW * (window + 1)
            break
    environment = Environment(scenario.axes, drive_phase=scenario.drive_phase,
                              tone_amplitude=TONE_AMPLITUDE, excitation_line=excitation_line,
                              **scenario.environment)

    lines = np.zeros((sm.BITS_PER_WINDOW * windows + EXTRA_LINES, sm.AXES), dtype=np.uint8)
    codes = [[0] * sm.AXES, [0] * sm.AXES]
    for window in range(windows):
        drive = model.next_drive()
        start = sm.BITS_PER_WINDOW * window
        lines[start:start + sm.BITS_PER_WINDOW] = environment.window_lines(
            window, codes[-2], codes[-1], drive)
        codes.append(model.run_window(lines, scenario.drive_phase, schedule.get(window, ())))

    # Pin values up to the last code sample
    drive = model.next_drive()
    start = sm.BITS_PER_WINDOW * windows
    lines[start:] = environment.window_lines(windows, codes[-2], codes[-1], drive, count=EXTRA_LINES)

    if lines[:2].any():
        raise AssertionError("the first two lines must be 0")
    return Result(scenario, model, lines, codes[2:])


# ============================================================================
# Output files
# ============================================================================

def write_case(result, root):
    scenario = result.scenario
    folder = os.path.join(root, scenario.name)
    os.makedirs(folder, exist_ok=True)

    weights = (1 << np.arange(sm.AXES)).astype(np.int64)
    packed = result.lines.astype(np.int64) @ weights
    with open(os.path.join(folder, "bits.hex"), "w") as handle:
        handle.write("".join(f"{value:03x}\n" for value in packed.tolist()))

    with open(os.path.join(folder, "drive_phase.hex"), "w") as handle:
        handle.write(f"{scenario.drive_phase:x}\n")

    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for window, writes in scenario.writes().items():
            for address, value in writes:
                handle.write(f"{window:04x}{address:03x}{value & 0xFFFFFFFF:08x}\n")

    with open(os.path.join(folder, "codes.hex"), "w") as handle:
        for codes in result.codes:
            handle.write("".join(f"{code & 0xFFFF:04x}" for code in reversed(codes)) + "\n")

    with open(os.path.join(folder, "frames.hex"), "w") as handle:
        for words in result.model.stream.frames:
            handle.write("".join(f"{word:08x}\n" for word in words))

    with open(os.path.join(folder, "fields.hex"), "w") as handle:
        for frame in sorted(result.model.fir_outputs):
            outputs = result.model.fir_outputs[frame]
            handle.write("".join(f"{value & 0xFFFFFFFF:08x}" for value in reversed(outputs)) + "\n")

    with open(os.path.join(folder, "registers.hex"), "w") as handle:
        for address in final_register_addresses():
            handle.write(f"{address:03x}{result.model.read(address) & 0xFFFFFFFF:08x}\n")


def final_register_addresses():
    # Read order: status bits that the next loop update may touch, then the
    # registers that the next frame's results change, then the settings
    axes = range(sm.AXES)
    groups = range(sm.HEADS)

    def axis_register(register):
        return [sm.group_address(axis // sm.AXES_PER_HEAD, register, axis % sm.AXES_PER_HEAD)
                for axis in axes]

    addresses = axis_register(sm.STATUS)
    addresses += [sm.CORRELATION_BASE + 4 * axis for axis in axes]
    addresses += [sm.FREEZE_STATUS, sm.LOOP_STATUS, sm.CLAMP_STATUS, sm.GRAD_STATUS,
                  sm.ROUND_STATUS, sm.FRAME_COUNT, sm.DROP_COUNT]
    addresses += [sm.trim_address(axis) for axis in axes]
    addresses += axis_register(sm.TRIM_COPY)
    addresses += [sm.group_address(group, sm.GROUP_CONTROL) for group in groups]
    for register in (sm.ALIGN_DELAY, sm.KP, sm.KI, sm.ICLAMP):
        addresses += axis_register(register)
    return addresses


# ============================================================================
# Register write lists
# ============================================================================

def loop_writes(kp=KP_NOMINAL, ki=KI_NOMINAL, enable=True, iclamp=None):
    # Per group: KP and KI of each axis, then LOOP_EN for all three
    writes = []
    for group in range(sm.HEADS):
        for axis in range(sm.AXES_PER_HEAD):
            index = sm.AXES_PER_HEAD * group + axis
            gain = kp[index] if isinstance(kp, (list, tuple)) else kp
            writes.append((sm.group_address(group, sm.KP, axis), gain))
            if ki:
                writes.append((sm.group_address(group, sm.KI, axis), ki))
            if iclamp and index in iclamp:
                writes.append((sm.group_address(group, sm.ICLAMP, axis), iclamp[index]))
        if enable:
            writes.append((sm.group_address(group, sm.GROUP_CONTROL), 0x7))
    return writes


def adapter_writes(period, delay, target, deadband, floor, step, settle, periods=1):
    return [
        (sm.TONE_PERIOD, period),
        (sm.TONE_DELAY, delay),
        (sm.ADAPT_PERIODS, periods),
        (sm.ADAPT_TARGET, target & 0xFFFFFFFF),
        (sm.ADAPT_DEADBAND, deadband),
        (sm.ADAPT_FLOOR, floor),
        (sm.ADAPT_STEP, step),
        (sm.ADAPT_SETTLE, settle),
    ]


EXCITATION_ON = [(sm.EXC_ENABLE, 0xF)]
TONE_ADAPT_STREAM = sm.CONTROL_TONE_EN | sm.CONTROL_ADAPT_EN | sm.CONTROL_STREAM_EN


def ambient_axes(table, gains=None):
    axes = []
    for head in range(sm.HEADS):
        for axis in range(sm.AXES_PER_HEAD):
            index = sm.AXES_PER_HEAD * head + axis
            gain = gains[index] if gains else 1.0
            axes.append(SensorAxis(ambient=table[head][axis], dac_gain=gain))
    return axes


# ============================================================================
# Tone calibration
# ============================================================================

def correlation(fields, frames, period, delay):
    return sum(fields[frame] * (1 if (frame - delay) % period < period // 2 else -1) for frame in frames)


def calibrate_tone(period, coefficients, cic_order):
    # Path delay and nominal correlation of one tone period, all gains 1
    windows_of_interest = 2 if period <= 8 else 1
    frames = CALIBRATION_START_FRAME + windows_of_interest * period + 1
    setup = (EXCITATION_ON + [(sm.CONTROL, sm.CONTROL_TONE_EN | sm.CONTROL_STREAM_EN),
                              (sm.TONE_PERIOD, period)] + loop_writes())
    scenario = Scenario(f"calibration{period}", frames, ambient_axes(AMBIENT), setup=setup, seed=101)
    result = run(scenario, coefficients, cic_order)
    model = result.model

    first = CALIBRATION_START_FRAME
    spans = [range(first + index * period, first + (index + 1) * period)
             for index in range(windows_of_interest)]
    by_delay = {}
    for delay in range(16):
        values = []
        for axis in range(sm.AXES):
            fields = {frame: model.fir_outputs[frame][2 * axis] for frame in model.fir_outputs}
            values += [correlation(fields, span, period, delay) for span in spans]
        by_delay[delay] = values
    best = max(by_delay, key=lambda delay: np.mean(by_delay[delay]))
    values = np.array(by_delay[best], dtype=float)
    return {
        "delay": best,
        "target": int(round(values.mean())),
        "spread": float(values.max() - values.min()),
        "by_delay": {delay: float(np.mean(value)) for delay, value in by_delay.items()},
    }


# ============================================================================
# Scenarios
# ============================================================================

def workload(tone):
    gains = [1.008, 0.995, 1.012, 0.990, 1.003, 1.000, 0.993, 1.005, 1.011, 0.998, 1.009, 0.988]
    target = tone["target"]
    step = 32
    setup = (EXCITATION_ON + [(sm.CONTROL, TONE_ADAPT_STREAM)] + loop_writes()
             + adapter_writes(8, tone["delay"], target, deadband=target // 250,
                              floor=target // 4, step=step, settle=ADAPT_SETTLE))
    # A trim written by software restarts that axis's settle wait
    timed = {frames_to_windows(12) + 3: [(sm.trim_address(4), 0x4080)]}
    return Scenario("workload", 24, ambient_axes(AMBIENT, gains), setup=setup, timed=timed, seed=11)


ALIGN_DELAYS = [0, 1, 2, 3, 4, 5, 63, 64, 130, 255, 127, 200]
ALIGN_CHANGE_WINDOW = 100
ALIGN_CHANGES = {4: 7, 8: 127}

# A reference offset written mid-run applies from the next window
OFFSET_WINDOW = 70
OFFSET_VALUE = 0x0C00


def alignment():
    table = [[18000.0, -9000.0, 3000.0], [-15000.0, 7000.0, 26000.0],
             [9000.0, -20000.0, 12000.0], [500.0, 16000.0, -6000.0]]
    axes = ambient_axes(table)
    for index, axis in enumerate(axes):
        # Each axis's pickup leads by its alignment delay, so the aligned bits are in phase
        axis.pickup_lag = (512 - ALIGN_DELAYS[index]) % 512
    setup = list(EXCITATION_ON)
    for index, delay in enumerate(ALIGN_DELAYS):
        group, axis = divmod(index, sm.AXES_PER_HEAD)
        setup.append((sm.group_address(group, sm.ALIGN_DELAY, axis), delay))
    setup += loop_writes()
    changes = [(sm.group_address(index // sm.AXES_PER_HEAD, sm.ALIGN_DELAY, index % sm.AXES_PER_HEAD), delay)
               for index, delay in ALIGN_CHANGES.items()]
    timed = {OFFSET_WINDOW: [(sm.REF_OFFSET, OFFSET_VALUE)], ALIGN_CHANGE_WINDOW: changes}
    return Scenario("alignment", 12, axes, drive_phase=2, setup=setup, timed=timed, seed=12)


SATURATION_AXES = (1, 10)
SATURATION_GAIN = 0.94
SATURATION_WINDOWS = (48, 104)
SATURATION_LEVELS = {1: (22000.0, 36000.0, 24000.0), 10: (-20000.0, -38000.0, -18000.0)}
CLAMPED_AXIS = 5
CLAMPED_ICLAMP = 0x2800


def saturation():
    table = [[12000.0, 0.0, -3000.0], [8000.0, 4000.0, 14000.0],
             [-7000.0, 2500.0, 9000.0], [-11000.0, 0.0, 6000.0]]
    axes = ambient_axes(table)
    start, end = SATURATION_WINDOWS
    for index, (before, during, after) in SATURATION_LEVELS.items():
        def ambient(lines, before=before, during=during, after=after):
            window = lines // sm.BITS_PER_WINDOW
            return np.where(window < start, before, np.where(window < end, during, after))
        axes[index].ambient = ambient
        axes[index].dac_gain = SATURATION_GAIN
    # A trim above 1.0 lets the code reach its limits, so the update reports saturation
    trims = [(sm.trim_address(index), trim_of_gain(SATURATION_GAIN)) for index in SATURATION_AXES]
    setup = EXCITATION_ON + trims + loop_writes(iclamp={CLAMPED_AXIS: CLAMPED_ICLAMP})
    return Scenario("saturation", 12, axes, setup=setup, seed=13)


GRADIENT_TABLE = [[2500.0, 1500.0, 2500.0], [-2500.0, 1540.0, 2500.0],
                  [2500.0, 1580.0, -2500.0], [-2500.0, 1620.0, -2500.0]]
GRADIENT_GOAL = [0x60000000, 0x20000000, 0x60000000]


def gradient(kp):
    setup = EXCITATION_ON + loop_writes(kp=kp, ki=0, enable=False)
    return Scenario("gradient", 12, ambient_axes(GRADIENT_TABLE), setup=setup, seed=14)


def gradient_gains(coefficients, cic_order):
    # KP of each axis that puts its field output at the goal, from an open-loop run with KP 1.0
    setup = EXCITATION_ON + loop_writes(kp=0x1000, ki=0, enable=False)
    scenario = Scenario("gradient_calibration", 10, ambient_axes(GRADIENT_TABLE), setup=setup, seed=14)
    result = run(scenario, coefficients, cic_order)
    gains = []
    for index in range(sm.AXES):
        unit = np.mean([result.model.fir_outputs[frame][2 * index] for frame in range(4, 9)])
        goal = GRADIENT_GOAL[index % sm.AXES_PER_HEAD]
        gains.append(min(int(round(0x1000 * goal / abs(unit))), 0xFFFF))
    return gains


def adapter_deadband(target, step):
    # Six tenths of the correlation change that one step makes
    return int(round(0.6 * target * step / sm.TRIM_UNITY))


def adapter(name, period, tone, gains, frames, seed, step, stuck=None):
    target = tone["target"]
    setup = (EXCITATION_ON + [(sm.CONTROL, TONE_ADAPT_STREAM)] + loop_writes()
             + adapter_writes(period, tone["delay"], target, deadband=adapter_deadband(target, step),
                              floor=target // 4, step=step, settle=ADAPT_SETTLE))
    axes = ambient_axes(AMBIENT, gains)
    if stuck is not None:
        axes[stuck].stuck = 1
    return Scenario(name, frames, axes, setup=setup, seed=seed)


ADAPTER_HEAD = 1
ADAPTER_GAIN = 1.05
STUCK_AXIS = 7
STUCK_HEAD = 3
STUCK_GAIN = 0.976


def head_gains(head, gain):
    return [gain if index // sm.AXES_PER_HEAD == head else 1.0 for index in range(sm.AXES)]


# ============================================================================
# Summaries and checks
# ============================================================================

def final_trims(result):
    return [result.model.read(sm.trim_address(axis)) for axis in range(sm.AXES)]


def group_status(result, axis):
    group, member = divmod(axis, sm.AXES_PER_HEAD)
    return result.model.read(sm.group_address(group, sm.STATUS, member))


def summarize(result):
    model = result.model
    codes = np.array(result.codes)
    registers = "  ".join(f"{name} {model.read(address):#x}" for name, address in (
        ("LOOP_STATUS", sm.LOOP_STATUS), ("CLAMP_STATUS", sm.CLAMP_STATUS),
        ("FREEZE_STATUS", sm.FREEZE_STATUS), ("GRAD_STATUS", sm.GRAD_STATUS),
        ("ROUND_STATUS", sm.ROUND_STATUS), ("FRAME_COUNT", sm.FRAME_COUNT)))
    lines = [
        f"{result.scenario.name}: {result.scenario.frames} frames, {len(result.codes)} windows, "
        f"{len(model.stream.frames)} frames sent, {len(result.lines)} bit lines",
        f"  final codes     {codes[-1].tolist()}",
        f"  trims           {[f'{trim:#06x}' for trim in final_trims(result)]}",
        f"  {registers}",
        f"  group STATUS    {[group_status(result, axis) for axis in range(sm.AXES)]}",
    ]
    for frame, axis, value, difference, frozen, direction in model.adapter.events:
        action = "frozen" if frozen else {1: "step up", -1: "step down", 0: "hold"}[direction]
        lines.append(f"  adapter frame {frame:3d} axis {axis:2d} C {value:11d} E {difference:11d} {action}")
    return "\n".join(lines)


def recovery_updates(result, axis, window, level, tolerance=64):
    codes = np.array(result.codes)[:, axis]
    target = level / result.scenario.axes[axis].dac_gain
    for index in range(window, len(codes)):
        if np.all(np.abs(codes[index:] - target) <= tolerance):
            return index - window + 1
    return None


def check(condition, message, failures):
    if not condition:
        failures.append(message)


def check_saturation(result, failures):
    codes = np.array(result.codes)
    jumps = np.abs(np.diff(codes, axis=0)).max()
    check(jumps < 4096, f"saturation: a code jumped by {jumps}", failures)
    start, end = SATURATION_WINDOWS
    report = []
    for axis in SATURATION_AXES:
        check(group_status(result, axis) & sm.STATUS_SAT_STICKY, f"saturation: axis {axis} SAT_STICKY clear",
              failures)
        count = recovery_updates(result, axis, end, SATURATION_LEVELS[axis][2])
        check(count is not None and count <= 24, f"saturation: axis {axis} recovers after {count}", failures)
        report.append(f"  axis {axis}: saturated from window "
                      f"{int(np.argmax(np.abs(codes[:, axis]) >= 32767))}, recovered within 64 codes "
                      f"after {count} updates")
    check(group_status(result, CLAMPED_AXIS) & sm.STATUS_CLAMP_STICKY, "saturation: clamp not reached", failures)
    return "\n".join(report)


def check_gradient(result, failures):
    flags = result.model.registers.grad_status
    check(flags == 0x069, f"gradient: GRAD_STATUS {flags:#05x}", failures)
    return ""


def check_trims(result, expected, failures, slack):
    trims = final_trims(result)
    for axis, trim in enumerate(trims):
        check(abs(trim - expected[axis]) <= slack,
              f"{result.scenario.name}: axis {axis} trim {trim} expected {expected[axis]}", failures)
        check(result.model.registers.trim_min <= trim <= result.model.registers.trim_max,
              f"{result.scenario.name}: axis {axis} trim out of range", failures)
    return ""


def check_stuck(result, expected, failures):
    check_trims(result, expected, failures, 195)
    check(result.model.registers.freeze_status == 1 << STUCK_AXIS,
          f"stuck: FREEZE_STATUS {result.model.registers.freeze_status:#05x}", failures)
    return ""


def check_quiet(result, failures):
    check(result.model.registers.loop_status == 0, f"{result.scenario.name}: a loop saturated", failures)
    return ""


def check_settled(result, failures):
    codes = np.array(result.codes[-1])
    fields = np.array([axis.field(np.array([len(result.lines) - 1]))[0] for axis in result.scenario.axes])
    error = np.abs(codes * [axis.dac_gain for axis in result.scenario.axes] - fields).max()
    check(error < 100, f"{result.scenario.name}: final code {error:.0f} from the field", failures)
    return check_quiet(result, failures)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Writes the model scenarios.")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--cic-order", type=int, default=5)
    parser.add_argument("--only", nargs="*", help="scenario names to write")
    args = parser.parse_args()

    started = time.time()
    coefficients = design()
    order = args.cic_order

    tone8 = calibrate_tone(8, coefficients, order)
    tone16 = calibrate_tone(16, coefficients, order)
    for period, tone in ((8, tone8), (16, tone16)):
        delays = "  ".join(f"{delay}:{value / 1e6:.0f}M" for delay, value in tone["by_delay"].items())
        print(f"tone period {period}: delay {tone['delay']} target {tone['target']} "
              f"spread {tone['spread']:.0f}\n  mean correlation by delay {delays}")

    kp_gradient = gradient_gains(coefficients, order)
    print(f"gradient KP {kp_gradient}")

    adapter_trims = [trim_of_gain(gain) for gain in head_gains(ADAPTER_HEAD, ADAPTER_GAIN)]
    stuck_trims = [trim_of_gain(gain) for gain in head_gains(STUCK_HEAD, STUCK_GAIN)]
    stuck_trims[STUCK_AXIS] = sm.TRIM_UNITY

    scenarios = [
        (workload(tone8), check_quiet),
        (alignment(), check_settled),
        (saturation(), check_saturation),
        (gradient(kp_gradient), check_gradient),
        (adapter("adapter8", 8, tone8, head_gains(ADAPTER_HEAD, ADAPTER_GAIN), 48, 15, step=390),
         lambda result, failures: check_trims(result, adapter_trims, failures, 195)),
        (adapter("adapter16", 16, tone16, head_gains(ADAPTER_HEAD, ADAPTER_GAIN), 51, 16, step=780),
         lambda result, failures: check_trims(result, adapter_trims, failures, 390)),
        (adapter("stuck", 8, tone8, head_gains(STUCK_HEAD, STUCK_GAIN), 35, 17, step=390,
                 stuck=STUCK_AXIS),
         lambda result, failures: check_stuck(result, stuck_trims, failures)),
    ]

    failures = []
    for scenario, checker in scenarios:
        if args.only and scenario.name not in args.only:
            continue
        result = run(scenario, coefficients, order)
        write_case(result, args.out)
        print(summarize(result))
        if checker:
            report = checker(result, failures)
            if report:
                print(report)

    print(f"generated in {time.time() - started:.1f} s")
    for failure in failures:
        print("EXPECTATION NOT MET:", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
