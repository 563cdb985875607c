# Position generator model

import bisect
import functools
from dataclasses import dataclass

from model.images import IMAGE_WIDTH
from model.tables import COSINE, round_half_away

# Choices left to the pos_gen RTL, all in clk edges. SYNC_FLOPS flops lead
# from mir_sync to the detect input, so the edge cycle is the cycle after
# edge n + SYNC_FLOPS - 1 for mir_sync rising before edge n. The period,
# average, error capture, LOCKED update and divider start happen at the end
# of the edge cycle. The divider writes the step register DIVIDER_CYCLES
# edges later, and a sample start edge uses a step written at least
# STEP_USE_DELAY edges before it. xy_active takes LOCKED at edge
# phase_q + XY_STAGE. A shadow load at a sample start edge applies to the
# sample loaded at that edge, except its phase offset.
SYNC_FLOPS = 2
DIVIDER_CYCLES = 21
STEP_USE_DELAY = 1
XY_STAGE = 7
LATENCY = 18

# Phase arithmetic
PHASE_MASK = (1 << 32) - 1
HALF_TURN = 1 << 31
STEP_BITS = 20
STEP_DIVIDEND_BITS = 37
COUNTER_MAX = (1 << 16) - 1
LOCK_GOOD_LIMIT = 1 << 22
LOCK_BAD_LIMIT = 1 << 24
LOCK_GOOD_EDGES = 2

# Phase offset default, covering the pipeline, the capture edge (2), the pad
# (0.55) and the synchronizer (2)
NOMINAL_PERIOD = 8680.56
OUTPUT_DELAY = 4.55
PHASE_OFFSET_DEFAULT = round_half_away((LATENCY + OUTPUT_DELAY) / NOMINAL_PERIOD * (1 << 22))

# Slow axis, v in rows with 22 fraction bits
LAST_ROW = 479
ROW_END = (LAST_ROW << 22) + (1 << 21)

# Geometry registers
REGISTER_LIMITS = {
    "AMPLITUDE": (0x3FF, 426, 572),
    "CENTRE": (0x3FF, 279, 569),
    "PHASE_OFFSET": (0xFFFF, 0, 0xFFFF),
    "FRAME_LAG": (0x7F, 32, 96),
}
RESET_REGISTERS = {
    "AMPLITUDE": 512,
    "CENTRE": 424,
    "PHASE_OFFSET": PHASE_OFFSET_DEFAULT,
    "FRAME_LAG": 64,
}
JOINT_AMPLITUDE = 426
JOINT_CENTRE = 424


def register_value(name, written):
    mask, low, high = REGISTER_LIMITS[name]
    return max(low, min(high, written & mask))


def joint_centre(amplitude, centre):
    spread = max(amplitude - JOINT_AMPLITUDE - 1, 0)
    return max(JOINT_CENTRE - spread, min(JOINT_CENTRE + spread, centre))


def offset_phase(raw):
    # Sign-extend the 16-bit register and scale it to 2^-32 turns
    signed = raw - 0x10000 if raw & 0x8000 else raw
    return (signed << 10) & PHASE_MASK


def to_signed(value):
    return value - (1 << 32) if value & HALF_TURN else value


def cosine(phase):
    index = phase >> 24
    fraction = (phase >> 14) & 1023
    low = COSINE[index]
    high = COSINE[index + 1]
    return low + (((high - low) * fraction) >> 10)


def x_position(phase, amplitude, centre):
    # Return x in Q.16 pixels, pixel edges at integers
    return (centre << 16) - amplitude * cosine(phase)


def tap_position(x16):
    # Return (column, tx) in tap coordinates, pixel centres at integers
    u6 = (x16 - 32768) >> 10
    return u6 >> 6, u6 & 63


def first_phase_reaching(target, amplitude, centre):
    # Bisect for the smallest phase in [0, 2^31) with x16 >= target
    low = 0
    high = HALF_TURN - 1
    if x_position(high, amplitude, centre) < target:
        raise ValueError("line end not reached")
    while low < high:
        middle = (low + high) >> 1
        if x_position(middle, amplitude, centre) >= target:
            high = middle
        else:
            low = middle + 1
    return low


@functools.lru_cache(maxsize=None)
def line_window(amplitude, centre):
    left = first_phase_reaching(0, amplitude, centre)
    right = first_phase_reaching(IMAGE_WIDTH << 16, amplitude, centre)
    return left, right


@dataclass(frozen=True)
class Geometry:
    amplitude: int
    centre: int
    phase_offset: int
    frame_lag: int
    theta_left: int
    theta_right: int


def make_geometry(registers):
    amplitude = registers["AMPLITUDE"]
    centre = joint_centre(amplitude, registers["CENTRE"])
    left, right = line_window(amplitude, centre)
    return Geometry(amplitude, centre, registers["PHASE_OFFSET"], registers["FRAME_LAG"], left, right)


def x_active(phase, geometry):
    if phase < HALF_TURN:
        return geometry.theta_left <= phase < geometry.theta_right
    return (1 << 32) - geometry.theta_right < phase <= (1 << 32) - geometry.theta_left


def divide_step(divisor):
    # Restoring division of 2^37 by P16, one quotient bit per iteration
    if divisor <= 1 << (STEP_DIVIDEND_BITS - STEP_BITS):
        return (1 << STEP_BITS) - 1
    remainder = 1 << (STEP_DIVIDEND_BITS - STEP_BITS)
    quotient = 0
    for _ in range(STEP_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


class MirrorSync:
    # mir_sync rise k before edge first + P0 + ... + P(k-1), fall half a period later

    def __init__(self, first, periods, count=None):
        self.first = first
        self.periods = list(periods)
        self.count = count

    def period(self, k):
        return self.periods[k % len(self.periods)]

    def rise(self, k):
        cycles = len(self.periods)
        whole, part = divmod(k, cycles)
        return self.first + whole * sum(self.periods) + sum(self.periods[:part])

    def transitions(self, last_edge):
        # Return the edges from which mir_sync reads 1 and 0, in order
        changes = []
        k = 0
        while self.rise(k) <= last_edge and (self.count is None or k < self.count):
            changes.append((self.rise(k), 1))
            changes.append((self.rise(k) + self.period(k) // 2, 0))
            k += 1
        return changes


@dataclass(frozen=True)
class Sample:
    edge: int
    phase_q: int
    geometry: Geometry


@dataclass(frozen=True)
class MirrorEdge:
    edge: int
    measured: int
    average: int
    error: int
    correction: int


class PositionGenerator:
    def __init__(self):
        self.sync = [0] * (SYNC_FLOPS + 1)
        self.counter = 0
        self.edges_seen = 0
        self.average = None
        self.divider_done = None
        self.divider_result = None
        self.step_staged = None
        self.step_written = None
        self.step = None
        self.running = False
        self.aligned = False
        self.correction = 0
        self.good_edges = 0
        self.locked = False
        self.phase_acc = 0
        self.pending = dict(RESET_REGISTERS)
        self.shadow = make_geometry(self.pending)
        self.load_armed = False
        self.samples = []
        self.mirror_edges = []
        self.lock_changes = [(-1, False)]
        self.shadow_loads = []

    def write(self, name, value):
        self.pending[name] = register_value(name, value)

    def frame_start(self):
        self.load_armed = True

    def set_locked(self, edge, value):
        if value != self.locked:
            self.locked = value
            self.lock_changes.append((edge, value))

    def mirror_edge(self, edge):
        measured = self.counter
        self.counter = 1
        self.edges_seen += 1

        # Average the period in units of 1/16 clock
        if self.edges_seen == 2:
            self.average = 16 * measured
        elif self.edges_seen > 2:
            self.average += (16 * measured - self.average) >> 3

        # Start the divider
        if self.edges_seen >= 2:
            self.divider_done = edge + DIVIDER_CYCLES
            self.divider_result = divide_step(self.average)

        # Capture the phase error
        error = 0
        if self.running:
            error = to_signed((-self.phase_acc) & PHASE_MASK)
            if self.aligned:
                self.correction = error >> 4
                self.update_lock(edge, error)
            else:
                self.correction = error
                self.aligned = True
        self.mirror_edges.append(MirrorEdge(edge, measured, self.average, error, self.correction))

    def update_lock(self, edge, error):
        if abs(error) < LOCK_GOOD_LIMIT:
            self.good_edges = min(self.good_edges + 1, LOCK_GOOD_EDGES)
            if self.good_edges == LOCK_GOOD_EDGES:
                self.set_locked(edge, True)
        else:
            self.good_edges = 0
            if abs(error) >= LOCK_BAD_LIMIT:
                self.set_locked(edge, False)

    def quiet_cycle(self, edge):
        # Drop LOCKED when no mirror edge came within two periods
        if self.average is not None and self.counter >= 2 * (self.average >> 4):
            self.good_edges = 0
            self.set_locked(edge, False)
        self.counter = min(self.counter + 1, COUNTER_MAX)

    def sample_start(self, edge):
        if self.step_staged is not None and edge >= self.step_written + STEP_USE_DELAY:
            self.step = self.step_staged
            self.step_staged = None
        phase_q = (self.phase_acc + offset_phase(self.shadow.phase_offset)) & PHASE_MASK

        # Advance the accumulator
        if self.step is not None:
            old = self.phase_acc
            self.phase_acc = (old + self.step + self.correction) & PHASE_MASK
            self.correction = 0

            # Load the shadows at a turnaround after frame start
            if self.load_armed and (old ^ self.phase_acc) & HALF_TURN:
                self.shadow = make_geometry(self.pending)
                self.load_armed = False
                self.shadow_loads.append((edge, self.shadow))
        self.samples.append(Sample(edge, phase_q, self.shadow))

    def clock(self, edge, mirror_level):
        edge_cycle = self.sync[SYNC_FLOPS - 1] == 1 and self.sync[SYNC_FLOPS] == 0
        if edge_cycle:
            self.mirror_edge(edge)
        else:
            self.quiet_cycle(edge)

        # Write the step register
        if self.divider_done == edge:
            self.step_staged = self.divider_result
            self.step_written = edge
            self.divider_done = None
            self.running = True

        if edge % 2 == 0:
            self.sample_start(edge)

        # Shift the synchronizer
        self.sync = [mirror_level] + self.sync[:-1]

    def run(self, mirror, last_edge, writes=(), frame_starts=()):
        # Clock edges 0..last_edge; writes are (edge, name, value), applied before that edge
        changes = mirror.transitions(last_edge)
        writes = sorted(writes)
        frame_starts = sorted(frame_starts)
        level = 0
        change_index = 0
        write_index = 0
        frame_index = 0
        for edge in range(last_edge + 1):
            while change_index < len(changes) and changes[change_index][0] <= edge:
                level = changes[change_index][1]
                change_index += 1
            while write_index < len(writes) and writes[write_index][0] <= edge:
                self.write(writes[write_index][1], writes[write_index][2])
                write_index += 1
            while frame_index < len(frame_starts) and frame_starts[frame_index] <= edge:
                self.frame_start()
                frame_index += 1
            self.clock(edge, level)
        return self.samples

    def locked_after(self, edge):
        index = bisect.bisect_right(self.lock_changes, (edge, True)) - 1
        return self.lock_changes[index][1]

    def sample_locked(self, sample):
        return self.locked_after(sample.edge + XY_STAGE - 1)


@dataclass(frozen=True)
class SamplePosition:
    x16: int
    column: int
    tx: int
    reverse: bool
    active: bool


def decode(sample):
    geometry = sample.geometry
    x16 = x_position(sample.phase_q, geometry.amplitude, geometry.centre)
    column, tx = tap_position(x16)
    reverse = bool(sample.phase_q & HALF_TURN)
    return SamplePosition(x16, column, tx, reverse, x_active(sample.phase_q, geometry))


class SlowAxis:
    # Source row ramp driven by line_done events, advanced at each sample start

    def __init__(self):
        self.v = 0
        self.line = None
        self.done_edge = None
        self.step = 0
        self.ended = True

    def line_done(self, edge, line, frame_lag):
        # Measure the input line period between consecutive lines of one frame
        if self.line is not None and line == self.line + 1:
            self.step = (1 << 23) // (edge - self.done_edge)
        if line == 0:
            self.ended = False
        self.line = line
        self.done_edge = edge
        self.v = ((line - 2) << 22) - (frame_lag << 16)

    def sample_start(self):
        if self.line is None:
            return
        self.v += self.step
        if self.line < LAST_ROW:
            self.v = min(self.v, ((self.line - 1) << 22) - 1)
        if self.v >= ROW_END:
            self.ended = True

    def active(self):
        return not self.ended and -(1 << 21) <= self.v < ROW_END

    def row(self):
        return self.v >> 22, (self.v >> 16) & 63


def slow_axis_samples(line_events, last_edge, frame_lag):
    # Return (edge, y_active, row, ty) per sample start; a line_done at a sample start edge replaces the advance
    axis = SlowAxis()
    events = dict(line_events)
    results = []
    for edge in range(last_edge + 1):
        if edge in events:
            axis.line_done(edge, events[edge], frame_lag)
        elif edge % 2 == 0:
            axis.sample_start()
        if edge % 2 == 0:
            results.append((edge, axis.active()) + axis.row())
    return results
