# Reference model self-checks

import bisect
import math
import random
import sys

from model import gen_vectors, images, position, resample, scenarios
from model.tables import COSINE, WEIGHTS, catmull_rom

failures = []

# Timing of the pos_gen RTL, typed in here so that a changed model constant shows
EDGE_DELAY = 2
STEP_WRITE_CYCLES = 21
VSTEP_WRITE_CYCLES = 17
SEARCH_DONE_CYCLES = 272
COLUMN_LIMITS = (-1024, 1023)


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}")


def check_cosine_table():
    expect(len(COSINE) == 257, "cosine table has 257 entries")
    expect((COSINE[0], COSINE[64], COSINE[128], COSINE[192], COSINE[256]) == (65536, 0, -65536, 0, 65536),
           "cosine table quarter points")
    for i, entry in enumerate(COSINE):
        exact = 65536 * math.cos(2 * math.pi * i / 256)
        expect(abs(entry - exact) <= 0.5, f"cosine entry {i} is {entry}, float {exact:.3f}")
        expect(entry == COSINE[256 - i], f"cosine entry {i} not symmetric")

    # Compare the interpolated cosine with the float cosine; linear
    # interpolation over 1/256 turn is at most 4.9 LSB off, plus the floor
    generator = random.Random(1)
    phases = [generator.getrandbits(32) for _ in range(20000)] + [i << 24 for i in range(256)]
    worst = max(abs(position.cosine(p) - 65536 * math.cos(2 * math.pi * p / 2 ** 32)) for p in phases)
    expect(worst <= 6.5, f"interpolated cosine off by {worst:.2f} LSB")
    print(f"  interpolated cosine worst error {worst:.2f} LSB")


def check_weight_table():
    expect(len(WEIGHTS) == 64, "weight table has 64 rows")
    expect(WEIGHTS[0] == (0, 1024, 0, 0), f"weights for n = 0 are {WEIGHTS[0]}")
    for n, row in enumerate(WEIGHTS):
        expect(sum(row) == 1024, f"weights for n = {n} sum to {sum(row)}")
        exact = [1024 * w for w in catmull_rom(n / 64)]
        for k in range(4):
            limit = 1.5 if k == 1 else 0.5
            expect(abs(row[k] - exact[k]) <= limit, f"weight {n},{k} is {row[k]}, float {exact[k]:.3f}")
            expect(-2048 <= row[k] < 2048, f"weight {n},{k} exceeds 12 bits")


def check_constant_image():
    generator = random.Random(2)
    for level in (0, 1, 77, 128, 254, 255):
        image = images.constant(level)
        for _ in range(300):
            column = generator.randint(-3, 850)
            row = generator.randint(-3, 482)
            tx = generator.randint(0, 63)
            ty = generator.randint(0, 63)
            codes = resample.sample_codes(image, column, tx, row, ty)
            expect(codes == (4 * level,) * 3, f"constant {level} at {column},{tx},{row},{ty} gives {codes}")


def check_registers():
    expect(position.register_value("AMPLITUDE", 1000) == 572, "AMPLITUDE clamps high")
    expect(position.register_value("AMPLITUDE", 3) == 426, "AMPLITUDE clamps low")
    expect(position.register_value("CENTRE", 0x4FF) == 279, "CENTRE uses bits [9:0] then clamps")
    expect(position.register_value("FRAME_LAG", 10) == 32, "FRAME_LAG clamps low")
    expect(position.register_value("PHASE_OFFSET", 0x1E890) == 0xE890, "PHASE_OFFSET keeps 16 bits")
    expect(position.PHASE_OFFSET_DEFAULT == 11621, f"PHASE_OFFSET default {position.PHASE_OFFSET_DEFAULT}")
    expect(position.offset_phase(0xE890) == (-6000 << 10) & position.PHASE_MASK, "offset sign extension")
    expect(position.joint_centre(426, 569) == 424, "joint rule at A = 426")
    expect(position.joint_centre(427, 279) == 424, "joint rule at A = 427")
    expect(position.joint_centre(572, 279) == 279, "joint rule low end at A = 572")
    expect(position.joint_centre(572, 569) == 569, "joint rule high end at A = 572")
    expect(position.joint_centre(500, 300) == 351, "joint rule at A = 500")


def check_divider():
    divisors = list(range(131073, 131200)) + list(range(138000, 140000, 7)) + [(1 << 20) - 1]
    for divisor in divisors:
        expect(position.divide_step(divisor) == (1 << 37) // divisor, f"step divider wrong for {divisor}")
    expect(position.divide_step(1 << 17) == (1 << 20) - 1, "step divider saturates at P16 = 2^17")
    for divisor in list(range(129, 300)) + list(range(4000, 4700, 3)) + [65535]:
        expect(position.divide_vstep(divisor) == (1 << 23) // divisor, f"line step divider wrong for {divisor}")
    expect(position.divide_vstep(128) == 65535, "line step divider saturates at 128")


def check_line_window():
    for amplitude in (426, 427, 450, 512, 571, 572):
        spread = max(amplitude - 427, 0)
        for centre in sorted({424 - spread, 424, 424 + spread, 424 + spread // 3}):
            left, right = position.line_window(amplitude, centre)

            # Require exactly the first phase at each target
            for theta, target in ((left, 0), (right, 848 << 16)):
                expect(position.x_position(theta, amplitude, centre) >= target, f"window {amplitude},{centre} short")
                expect(theta == 0 or position.x_position(theta - 1, amplitude, centre) < target,
                       f"window {amplitude},{centre} not the first phase")

            # Compare with the float arc cosine; the cosine error moves x by at
            # most 6.5 A / 65536 px, and phase steps are 2^14
            for theta, target in ((left, 0.0), (right, 848.0)):
                exact = math.acos((centre - target) / amplitude) / (2 * math.pi)
                slope = 2 * math.pi * amplitude * math.sin(2 * math.pi * exact)
                limit = (6.5 * amplitude / 65536) / slope + 2 ** 14 / 2 ** 32
                error = abs(theta / 2 ** 32 - exact)
                expect(error <= limit, f"window {amplitude},{centre} at {target} off by {error:.2e} turns")


def steady_run(registers, periods=scenarios.NOMINAL_PERIODS, last_edge=120000, count=None, first=scenarios.FIRST_RISE):
    mirror = position.MirrorSync(first, periods, count)
    generator = position.PositionGenerator()
    writes = [(0, name, value) for name, value in registers.items()]
    generator.run(mirror, last_edge, writes, [0])
    return mirror, generator


def correction_after(loop, cycle):
    return next(correction for correction in loop.corrections if correction.cycle >= cycle)


def check_lock():
    mirror, generator = steady_run({})
    loop = generator.loop
    kinds = [edge.kind for edge in loop.edges[:4]]
    expect(kinds == ["restart", "fill", "shift", "shift"], f"edge sequence from reset {kinds}")

    # Expect the alignment at the third edge and LOCKED at the fifth edge's correction
    third = correction_after(loop, loop.edges[2].cycle)
    expect(third.realign and third.cycle == loop.edges[2].cycle + 1, f"third edge corrected at {third}")
    fifth = correction_after(loop, loop.edges[4].cycle)
    expect(loop.lock_changes[1:] == [(fifth.cycle, True)], f"LOCKED changes {loop.lock_changes[1:]}")
    expect(loop.mirror_period() == 8680, f"MIRROR_PERIOD reads {loop.mirror_period()}")
    periods = [loop.edges[1].measured] * 16 + [edge.measured for edge in loop.edges[2:]]
    expect(loop.period16 == sum(periods[-16:]), f"P16 is {loop.period16}, not the sum of the last 16 periods")

    # Expect the step written at the end of the edge cycle + 21 and used from the slot after it
    # The first slot whose pulse cycle follows the write advances phase_acc, which the next phase_q shows
    for first_rise in (scenarios.FIRST_RISE, scenarios.FIRST_RISE + 1):
        mirror, generator = steady_run({}, last_edge=20000, first=first_rise)
        fill = generator.loop.edges[1].cycle
        samples = generator.samples
        first = next(sample.edge for sample in samples if sample.phase_q != samples[0].phase_q)
        advance = fill + STEP_WRITE_CYCLES + 2
        advance += advance % 2
        expect(first == advance + 2, f"first moving phase_q at edge {first}, not {advance + 2} (fill at {fill})")

    # Stop the mirror after ten edges and expect LOCKED to drop two periods later
    mirror, generator = steady_run({}, last_edge=140000, count=10)
    loop = generator.loop
    last = loop.edges[-1]
    expected = last.cycle + 2 * (last.period16 >> 4)
    expect(loop.lock_changes[-1] == (expected, False), f"timeout at {loop.lock_changes[-1]}, not {expected}")


def mirror_rise(periods, k):
    return scenarios.FIRST_RISE + sum(periods[:k])


def check_period_step():
    # Move the period by 9 clocks after 12 edges and back after 28
    periods = [8680] * 12 + [8689] * 16 + [8680] * 30
    mirror, generator = steady_run({}, periods, mirror_rise(periods, 50))
    loop = generator.loop
    kinds = [edge.kind for edge in loop.edges]
    steps = [i for i, kind in enumerate(kinds) if kind == "step"]
    expect(steps == [13, 29], f"period steps at edges {steps}, not 13 and 29")
    expect(loop.edges[13].period16 == 16 * 8689, f"P16 after the step is {loop.edges[13].period16}")
    step = correction_after(loop, loop.edges[13].cycle)
    expect(step.realign and not step.locked, "period step edge realigns and clears LOCKED")
    relock = correction_after(loop, loop.edges[15].cycle)
    expect(relock.locked and not correction_after(loop, loop.edges[14].cycle).locked,
           "LOCKED again at the second edge after the step")
    print(f"  LOCKED changes {loop.lock_changes[1:]}")

    # A move of 4 clocks is no step
    periods = [8680] * 12 + [8684] * 30
    mirror, generator = steady_run({}, periods, mirror_rise(periods, 40))
    kinds = [edge.kind for edge in generator.loop.edges]
    expect("step" not in kinds, "a 4-clock move is taken as a period step")


def check_timeout_restart():
    # Stop the mirror for two periods after 12 edges
    periods = [8680] * 12 + [3 * 8680] + [8680] * 20
    mirror, generator = steady_run({}, periods, mirror_rise(periods, 30))
    loop = generator.loop
    before = loop.edges[12]
    timeout = before.cycle + 2 * (before.period16 >> 4)
    expect((timeout, False) in loop.lock_changes, f"no timeout at {timeout}")
    expect(loop.edges[13].kind == "restart" and loop.edges[13].period16 == before.period16,
           "first edge after the timeout only restarts the counter")
    expect(loop.edges[14].kind == "fill" and loop.edges[14].period16 == 16 * 8680, "second edge fills the history")
    expect(correction_after(loop, loop.edges[14].cycle).realign, "second edge after the timeout realigns")
    corrected = {correction.cycle for correction in loop.corrections}
    expect(loop.edges[13].cycle not in corrected and loop.edges[13].cycle + 1 not in corrected,
           "first edge after the timeout corrected the phase")
    relock = [change for change in loop.lock_changes if change[0] > timeout]
    expected = correction_after(loop, loop.edges[16].cycle).cycle
    expect(relock == [(expected, True)], f"LOCKED after the timeout {relock}, expected at {expected}")


def check_shadow_load():
    # Find the first two turnarounds after a frame start at 40000 from the accumulator alone
    frame_start = 40000
    registers = {"AMPLITUDE": 572, "CENTRE": 300, "PHASE_OFFSET": 0xE890}
    mirror, generator = steady_run({}, last_edge=60000)
    accumulator = [(sample.edge, (sample.phase_q - position.offset_phase(sample.phase_offset)) & position.PHASE_MASK)
                   for sample in generator.samples]
    crossings = [edge for (edge, acc), (_, after) in zip(accumulator, accumulator[1:])
                 if edge >= frame_start and (acc ^ after) & position.HALF_TURN]

    # Write early, at the last even edge that lets the search finish, one slot later, and in the load cycle
    # A write held from cycle w changes the operands at the end of w + 1, so done is 1 from w + 274.
    new = position.make_geometry(dict(position.RESET_REGISTERS, **registers))
    old = position.make_geometry(position.RESET_REGISTERS)
    mixed = position.Geometry(old.amplitude, old.centre, 0xE890, old.frame_lag, old.theta_left, old.theta_right)
    latest = crossings[0] + 1 - SEARCH_DONE_CYCLES - 2
    latest -= latest % 2
    cases = ((frame_start - 5000, crossings[0], new), (latest, crossings[0], new), (latest + 2, crossings[1], new),
             (crossings[0] + 1, crossings[0], mixed))
    for write_edge, turnaround, loaded in cases:
        mirror = position.MirrorSync(scenarios.FIRST_RISE, scenarios.NOMINAL_PERIODS)
        generator = position.PositionGenerator()
        writes = [(write_edge, name, value) for name, value in registers.items()]
        generator.run(mirror, 60000, writes, [frame_start])

        # Expect the load in the cycle after the turnaround, seen from the next sample in every stage
        loads = [edge for edge, _ in generator.shadow_loads]
        expect(loads == [turnaround + 1], f"write at {write_edge}: loads at {loads}, not {turnaround + 1}")
        samples = {sample.edge: sample for sample in generator.samples}
        expect(samples[turnaround].geometry == old, f"write at {write_edge}: turnaround sample has new shadows")
        expect(samples[turnaround + 2].geometry == loaded,
               f"write at {write_edge}: next sample has {samples[turnaround + 2].geometry}")
    print(f"  turnarounds at edges {crossings[:2]}, latest write for the first at edge {latest}")


def check_columns_positions():
    image = images.IMAGES["columns"]
    cases = ({}, {"AMPLITUDE": 426, "CENTRE": 560}, {"AMPLITUDE": 572, "CENTRE": 279},
             {"AMPLITUDE": 572, "CENTRE": 569})
    for registers in cases:
        mirror, generator = steady_run(registers)
        checked = 0
        worst_code = 0.0
        for sample in generator.samples[50000 // 2:]:
            where = sample
            if not (sample.x_active and sample.locked):
                continue
            geometry = sample.geometry
            theta = sample.phase_q / 2 ** 32
            exact = geometry.centre - geometry.amplitude * math.cos(2 * math.pi * theta)

            # Compare x and the tap position with the float formula
            bound = 6.5 * geometry.amplitude / 65536 + 1 / 65536
            expect(abs(where.x16 / 65536 - exact) <= bound, f"x at phase {sample.phase_q:08X} off")
            tap = where.column + where.tx / 64
            expect(-bound <= (exact - 0.5) - tap < 1 / 64 + bound, f"tap position at phase {sample.phase_q:08X} off")

            # Decode the position from the red code where four taps lie on one ramp of 7x
            taps = [where.column - 1 + k for k in range(4)]
            if taps[0] < 0 or taps[3] > 847 or (7 * taps[0]) >> 8 != (7 * taps[3]) >> 8:
                continue
            red = resample.sample_codes(image, where.column, where.tx, 100, 0)[0]
            decoded = (red / 4 + 256 * ((7 * taps[0]) >> 8)) / 7
            worst_code = max(worst_code, abs(decoded - (exact - 0.5)))
            checked += 1
        # Expect the column range of every sample, saturated to the xy_column limits
        geometry = generator.samples[-1].geometry
        columns = [sample.column for sample in generator.samples[50000 // 2:]]
        low = max(COLUMN_LIMITS[0], geometry.centre - geometry.amplitude - 1)
        high = min(COLUMN_LIMITS[1], geometry.centre + geometry.amplitude - 1)
        expect((min(columns), max(columns)) == (low, high),
               f"columns {min(columns)}..{max(columns)}, not {low}..{high}")

        expect(checked > 1000, f"only {checked} samples decoded for {registers}")
        expect(worst_code <= 0.1, f"decoded position off by {worst_code:.3f} px for {registers}")
        print(f"  {registers or 'default'}: {checked} samples decoded, worst {worst_code:.3f} px")


def check_phase_tracking():
    # Compare phase_q with the time since the last mir_sync rise, in clocks; the edge cycle ends 2 edges after it
    for periods in (scenarios.NOMINAL_PERIODS, scenarios.FAST_PERIODS, scenarios.SLOW_PERIODS):
        mirror, generator = steady_run({}, periods, 200000)
        offset = position.offset_phase(position.PHASE_OFFSET_DEFAULT)
        worst = 0.0
        k = 6
        for sample in generator.samples:
            if sample.edge < mirror.rise(6):
                continue
            while mirror.rise(k + 1) <= sample.edge:
                k += 1
            period = mirror.period(k)
            phase = ((sample.phase_q - offset) & position.PHASE_MASK) / 2 ** 32
            elapsed = sample.edge - mirror.rise(k)
            lag = (elapsed - phase * period) % period
            lag = lag - period if lag > period / 2 else lag
            worst = max(worst, abs(lag - EDGE_DELAY))
        expect(worst <= 2.5, f"phase tracking off by {worst:.1f} clocks for periods {periods}")
        print(f"  periods {periods}: phase within {worst:.1f} clocks of the synchronized edge")


def check_slow_axis():
    # Drive one frame of regular lines, then one with line 10 late by 8000 clocks
    line_period = 4340
    delay = 8000
    frame = 528 * line_period
    first_frame = [1001 + line_period * k for k in range(480)]
    second_frame = [1001 + frame + line_period * k + (delay if k >= 10 else 0) for k in range(480)]
    events = [(edge, k) for k, edge in enumerate(first_frame)] + [(edge, k) for k, edge in enumerate(second_frame)]

    # Expect the line step written at the end of the 17th cycle after the line_done of line 1
    axis = position.SlowAxis()
    lines = dict(events)
    for cycle in range(first_frame[1] + VSTEP_WRITE_CYCLES + 1):
        expect(axis.vstep == 0, f"line step written early, in cycle {cycle}")
        axis.clock(cycle, cycle % 2 == 0, lines.get(cycle), 64)
    expect(axis.vstep == (1 << 23) // line_period, f"line step {axis.vstep} after line 1")
    expect(axis.line_period == line_period, f"LINE_PERIOD {axis.line_period}")

    for lag in (32, 64, 96):
        results = position.slow_axis_samples(events, 1001 + 2 * frame, lag)
        active = [edge for edge, flag, _, _ in results if flag and edge < 1001 + frame]
        start = (active[0] - 1001) / line_period
        end = (active[-1] - 1001) / line_period
        expect(abs(start - (2.5 + (lag - 64) / 64)) < 0.01, f"y active from line {start:.3f} at lag {lag}")
        expect(abs(end - (481.5 + lag / 64)) < 0.01, f"y active until line {end:.3f} at lag {lag}")

        # Compare the row with the float ramp in the first frame
        worst = 0.0
        for edge, flag, row, ty in results:
            if not flag or edge >= 1001 + frame:
                continue
            done = bisect.bisect_right(first_frame, edge) - 1
            exact = done - 2 - lag / 64 + (edge - first_frame[done]) / line_period
            if done < 479:
                exact = min(exact, done - 1)
            worst = max(worst, abs(row + ty / 64 - exact))
        expect(worst <= 1 / 64 + 0.002, f"row off by {worst:.4f} at lag {lag}")

        # Expect the row held just below 8 while line 10 is late
        hold_start = second_frame[9] + (1 + lag / 64) * line_period + 100
        held = {(row, ty) for edge, _, row, ty in results if hold_start <= edge < second_frame[10]}
        expect(held == {(7, 63)}, f"row not held while line 10 is late at lag {lag}: {sorted(held)[:3]}")
        print(f"  lag {lag}: y active from line {start:.3f} to {end:.3f}, row within {worst:.4f}")


def check_vector_files():
    # Regenerate each scenario and compare with the file in tests/cases
    for scenario in scenarios.SCENARIOS:
        words, _ = gen_vectors.vector_words(scenario, gen_vectors.frame_start_choices(scenario)[0])
        path = f"{gen_vectors.OUTPUT_DIRECTORY}/codes_{scenario.name}.hex"
        try:
            with open(path) as handle:
                stored = [line.strip() for line in handle if not line.startswith("//")]
        except OSError:
            stored = []
        expected = [f"{word:016X}" for word in words] + [gen_vectors.END_MARKER]
        expect(stored == expected, f"{path} differs from the model")


CHECKS = (
    ("cosine table", check_cosine_table),
    ("weight table", check_weight_table),
    ("constant image", check_constant_image),
    ("register clamps and joint rule", check_registers),
    ("step divider", check_divider),
    ("arcsine line window", check_line_window),
    ("LOCKED and step timing", check_lock),
    ("period step", check_period_step),
    ("timeout restart", check_timeout_restart),
    ("shadow load and window search timing", check_shadow_load),
    ("columns image positions", check_columns_positions),
    ("phase tracking", check_phase_tracking),
    ("slow axis", check_slow_axis),
    ("vector files", check_vector_files),
)


def main():
    for name, check in CHECKS:
        before = len(failures)
        print(f"check {name}")
        check()
        print(f"  {'ok' if len(failures) == before else 'failed'}")
    if failures:
        print(f"FAIL: {len(failures)} failures")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
