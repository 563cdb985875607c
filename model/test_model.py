# Reference model self-checks

import bisect
import math
import random
import sys

from model import gen_vectors, images, position, resample, scenarios
from model.tables import COSINE, WEIGHTS, catmull_rom

failures = []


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
    expect(position.PHASE_OFFSET_DEFAULT == 10896, f"PHASE_OFFSET default {position.PHASE_OFFSET_DEFAULT}")
    expect(position.offset_phase(0xE890) == (-6000 << 10) & position.PHASE_MASK, "offset sign extension")
    expect(position.joint_centre(426, 569) == 424, "joint rule at A = 426")
    expect(position.joint_centre(427, 279) == 424, "joint rule at A = 427")
    expect(position.joint_centre(572, 279) == 279, "joint rule low end at A = 572")
    expect(position.joint_centre(572, 569) == 569, "joint rule high end at A = 572")
    expect(position.joint_centre(500, 300) == 351, "joint rule at A = 500")


def check_divider():
    divisors = list(range(131073, 131200)) + list(range(138000, 140000, 7)) + [(1 << 20) - 1]
    for divisor in divisors:
        expect(position.divide_step(divisor) == (1 << 37) // divisor, f"divider wrong for {divisor}")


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


def steady_run(registers, periods=scenarios.NOMINAL_PERIODS, last_edge=120000):
    mirror = position.MirrorSync(scenarios.FIRST_RISE, periods)
    generator = position.PositionGenerator()
    writes = [(0, name, value) for name, value in registers.items()]
    generator.run(mirror, last_edge, writes, [0])
    return mirror, generator


def check_lock():
    mirror, generator = steady_run({})
    expect(generator.lock_changes[1:] == [(generator.mirror_edges[4].edge, True)], "LOCKED at the fifth edge only")
    expect(generator.mirror_edges[-1].average >> 4 == 8680, "MIRROR_PERIOD reads 8680")

    # Stop the mirror after ten edges and expect LOCKED to drop two periods later
    mirror = position.MirrorSync(scenarios.FIRST_RISE, scenarios.NOMINAL_PERIODS, count=10)
    generator = position.PositionGenerator()
    generator.run(mirror, 140000)
    last = generator.mirror_edges[-1]
    expected = last.edge + 2 * (last.average >> 4)
    expect(generator.lock_changes[-1] == (expected, False), f"timeout at {generator.lock_changes[-1]}, not {expected}")


def check_columns_positions():
    image = images.IMAGES["columns"]
    cases = ({}, {"AMPLITUDE": 426, "CENTRE": 560}, {"AMPLITUDE": 572, "CENTRE": 279},
             {"AMPLITUDE": 572, "CENTRE": 569})
    for registers in cases:
        mirror, generator = steady_run(registers)
        checked = 0
        worst_code = 0.0
        for sample in generator.samples[50000 // 2:]:
            where = position.decode(sample)
            if not (where.active and generator.sample_locked(sample)):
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
        expect(checked > 1000, f"only {checked} samples decoded for {registers}")
        expect(worst_code <= 0.1, f"decoded position off by {worst_code:.3f} px for {registers}")
        print(f"  {registers or 'default'}: {checked} samples decoded, worst {worst_code:.3f} px")


def check_phase_tracking():
    # Compare phase_q with the time since the last mir_sync rise, in clocks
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
            worst = max(worst, abs(lag - position.SYNC_FLOPS))
        expect(worst <= 10, f"phase tracking off by {worst:.1f} clocks for periods {periods}")
        print(f"  periods {periods}: phase within {worst:.1f} clocks of the synchronized edge")


def check_slow_axis():
    # Drive one frame of regular lines, then one with line 10 late by 8000 clocks
    line_period = 4340
    delay = 8000
    frame = 528 * line_period
    first_frame = [1001 + line_period * k for k in range(480)]
    second_frame = [1001 + frame + line_period * k + (delay if k >= 10 else 0) for k in range(480)]
    events = [(edge, k) for k, edge in enumerate(first_frame)] + [(edge, k) for k, edge in enumerate(second_frame)]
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
    ("LOCKED", check_lock),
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
