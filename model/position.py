# Position generator model

import functools
from collections import deque
from dataclasses import dataclass

from model.images import IMAGE_WIDTH
from model.tables import COSINE, round_half_away

# Cycle c is the clk cycle that ends at rising edge c. Sample starts end the
# even cycles, in which pulse_phase is 0. Inputs given for cycle c are seen
# by the flops at edge c.

# Pipeline stages, in edges after the phase_q load
WINDOW_STAGE = 1
AMPLITUDE_STAGE = 4
CENTRE_STAGE = 6
XY_STAGE = 7
LATENCY = 18

# Phase arithmetic
PHASE_MASK = (1 << 32) - 1
HALF_TURN = 1 << 31
OFFSET_SHIFT = 10

# Period history and step divider
COUNTER_MAX = (1 << 16) - 1
HISTORY_LENGTH = 16
PERIOD_STEP_LIMIT = 64
STEP_BITS = 20
STEP_DIVIDEND_BITS = 37
STEP_CYCLES = 21

# Lock limits
LOCK_GOOD_LIMIT = 1 << 22
LOCK_BAD_LIMIT = 1 << 24

# Window search, one probe per four sample starts, 17 probes per line end
PROBE_SHIFT = 14
PROBE_BITS = 17
SEARCH_CYCLES = 2 * PROBE_BITS * 4 * 2 - 2

# Column saturation of xy_column
COLUMN_MIN = -1024
COLUMN_MAX = 1023

# Slow axis, v in rows with 22 fraction bits
ROW_SHIFT = 22
LAST_ROW = 479
LINE_INDEX_MASK = 511
ROW_START = -(1 << 21)
ROW_END = (LAST_ROW << ROW_SHIFT) + (1 << 21)
VSTEP_BITS = 16
VSTEP_DIVIDEND_BITS = 23
VSTEP_CYCLES = 17

# Phase offset default, covering the pipeline, the capture edge (2), the pad
# (0.55) and the synchronizer with its edge detection (3.5)
NOMINAL_PERIOD = 8680.56
OUTPUT_DELAY = 6.05
PHASE_OFFSET_DEFAULT = round_half_away((LATENCY + OUTPUT_DELAY) / NOMINAL_PERIOD * (1 << 22))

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
    return (signed << OFFSET_SHIFT) & PHASE_MASK


def to_signed(value):
    value &= PHASE_MASK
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
    # Bisect for the smallest probe phase k << 14 in [0, 2^31) with x16 >= target
    low = 0
    high = (1 << PROBE_BITS) - 1
    if x_position(high << PROBE_SHIFT, amplitude, centre) < target:
        raise ValueError("line end not reached")
    while low < high:
        middle = (low + high) >> 1
        if x_position(middle << PROBE_SHIFT, amplitude, centre) >= target:
            high = middle
        else:
            low = middle + 1
    return low << PROBE_SHIFT


@functools.lru_cache(maxsize=None)
def line_window(amplitude, centre):
    left = first_phase_reaching(0, amplitude, centre)
    right = first_phase_reaching(IMAGE_WIDTH << 16, amplitude, centre)
    return left, right


def in_window(phase, left, right):
    if phase < HALF_TURN:
        return left <= phase < right
    return (1 << 32) - right < phase <= (1 << 32) - left


def past_window(phase, left, right):
    # Return whether phase has passed the end of its line's window
    if phase & HALF_TURN:
        return phase > (1 << 32) - left
    return phase >= right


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


def reciprocal(dividend_bits, quotient_bits, divisor):
    # Restoring division of 2^dividend_bits, one quotient bit per cycle, saturating
    remainder = 1 << (dividend_bits - quotient_bits)
    if divisor <= remainder:
        return (1 << quotient_bits) - 1
    quotient = 0
    for _ in range(quotient_bits):
        remainder <<= 1
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def divide_step(period16):
    return reciprocal(STEP_DIVIDEND_BITS, STEP_BITS, period16)


def divide_vstep(line_period):
    return reciprocal(VSTEP_DIVIDEND_BITS, VSTEP_BITS, line_period)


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
class MirrorEdge:
    cycle: int
    measured: int
    kind: str
    period16: int


@dataclass(frozen=True)
class Correction:
    cycle: int
    error: int
    realign: bool
    locked: bool


class PhaseLoop:
    # Mirror edge detect, period history, step divider, phase accumulator and LOCKED

    def __init__(self):
        self.synchronizer = [0, 0]
        self.sync_last = 0
        self.edge_last = False
        self.counter = 0
        self.edges_seen = 0
        self.history = deque([0] * HISTORY_LENGTH)
        self.period16 = 0
        self.divider = None
        self.step = 0
        self.step_before = 0
        self.running = False
        self.aligned = False
        self.edge_late = False
        self.good_edges = 0
        self.locked = False
        self.phase_acc = 0
        self.crossed = False
        self.edges = []
        self.corrections = []
        self.lock_changes = [(-1, False)]

    def mirror_period(self):
        return self.period16 >> 4

    def clock(self, cycle, mirror_level):
        sample_start = cycle % 2 == 0
        edge = self.synchronizer[1] == 1 and self.sync_last == 0

        # Classify the cycle
        full = self.edges_seen == 2
        edge_running = edge and self.running and self.edges_seen != 0
        moved = abs(16 * self.counter - self.period16) > PERIOD_STEP_LIMIT
        period_step = edge_running and full and moved
        timeout = full and not edge and self.counter >= 2 * (self.period16 >> 4)

        # Find the error, half a step on for an edge in the sample start cycle
        correct = sample_start and (edge_running or self.edge_late)
        slot_step = self.step_before
        half = 0 if self.edge_last else slot_step >> 1
        error = to_signed(-(self.phase_acc + half))
        realign = not self.aligned or abs(error) >= LOCK_BAD_LIMIT or period_step

        # Advance the accumulator at a sample start
        phase_next = self.phase_acc
        if sample_start:
            if correct and realign:
                phase_next = (slot_step - half) & PHASE_MASK
            elif correct:
                phase_next = (self.phase_acc + slot_step + (error >> 2)) & PHASE_MASK
            else:
                phase_next = (self.phase_acc + slot_step) & PHASE_MASK
        crossed = sample_start and bool((phase_next ^ self.phase_acc) & HALF_TURN)

        # Judge the lock at the correction
        locked = self.locked
        if correct:
            if realign:
                locked = False
                self.good_edges = 0
            elif abs(error) < LOCK_GOOD_LIMIT:
                if self.good_edges:
                    locked = True
                    self.good_edges = 2
                else:
                    self.good_edges = 1
            else:
                self.good_edges = 0
            self.corrections.append(Correction(cycle, error, realign, locked))
        elif timeout:
            locked = False
            self.good_edges = 0
        if locked != self.locked:
            self.lock_changes.append((cycle, locked))
        self.locked = locked

        # Clear the alignment at a timeout or a period step
        if timeout:
            self.aligned = False
        elif correct:
            self.aligned = True
        elif period_step:
            self.aligned = False

        # Write the step of a finished division
        self.step_before = self.step
        if self.divider is not None and self.divider[0] == cycle:
            self.step = self.divider[1]
            self.running = True
            self.divider = None

        # Keep the last sixteen periods, or fill them all with this one
        if edge:
            measured = self.counter
            kind = "restart"
            if self.edges_seen == 1 or period_step:
                kind = "step" if period_step else "fill"
                self.history = deque([measured] * HISTORY_LENGTH)
                self.period16 = HISTORY_LENGTH * measured
            elif full:
                kind = "shift"
                self.period16 += measured - self.history.popleft()
                self.history.append(measured)

            # Restart the divider, which writes the step at the end of cycle + 21
            if self.edges_seen != 0:
                self.divider = (cycle + STEP_CYCLES, divide_step(self.period16))
            self.edges.append(MirrorEdge(cycle, measured, kind, self.period16))

        # Count edges and cycles
        if timeout:
            self.edges_seen = 0
        elif edge and not full:
            self.edges_seen += 1
        self.counter = 1 if edge else min(self.counter + 1, COUNTER_MAX)

        # Update the registers
        self.edge_late = edge_running and not sample_start
        self.edge_last = edge
        self.phase_acc = phase_next
        self.crossed = crossed
        self.sync_last = self.synchronizer[1]
        self.synchronizer = [mirror_level, self.synchronizer[0]]


class WindowSearch:
    # Background bisection of the line window for the pending geometry

    def __init__(self):
        self.pending = (RESET_REGISTERS["AMPLITUDE"], RESET_REGISTERS["CENTRE"])
        self.operands = self.pending
        self.result = line_window(*self.operands)
        self.finish = None
        self.done = True
        self.restarts = []

    def clock(self, cycle, amplitude, centre):
        changed = self.pending != self.operands
        busy = self.finish is not None

        # Restart on a change, with the first probe at the next sample start
        if changed:
            self.operands = self.pending
            first_probe = cycle + 1 if (cycle + 1) % 2 == 0 else cycle + 2
            self.finish = first_probe + SEARCH_CYCLES
            self.restarts.append(cycle)
        elif busy and cycle == self.finish:
            self.result = line_window(*self.operands)
            self.finish = None

        # Report done a cycle after the search ends
        self.done = not busy and not changed
        self.pending = (amplitude, joint_centre(amplitude, centre))


class SlowAxis:
    # Source row ramp restarted by line_done events, advanced at each sample start

    def __init__(self):
        self.v = ROW_END
        self.line = LAST_ROW
        self.line_seen = False
        self.count = 0
        self.line_period = 0
        self.divider = None
        self.vstep = 0
        self.frame_over = True

    def y_active(self):
        return not self.frame_over and ROW_START <= self.v < ROW_END

    def row(self):
        return self.v >> ROW_SHIFT

    def fraction(self):
        return (self.v >> 16) & 63

    def clock(self, cycle, sample_start, line_done, frame_lag):
        # Set the frame flag, line 0 first
        if line_done == 0:
            self.frame_over = False
        elif self.v >= ROW_END:
            self.frame_over = True

        # Restart the ramp at a line event, else advance it below the next unfinished row
        if line_done is not None:
            v_next = ((line_done - 2) << ROW_SHIFT) - (frame_lag << 16)
        elif sample_start and self.v < ROW_END:
            v_next = self.v + self.vstep
            if self.line != LAST_ROW:
                v_next = min(v_next, ((self.line - 1) << ROW_SHIFT) - 1)
        else:
            v_next = self.v

        # Write the step of a finished division
        if self.divider is not None and self.divider[0] == cycle:
            self.vstep = self.divider[1]
            self.divider = None

        # Measure consecutive lines and restart the divider
        if line_done is not None:
            if self.line_seen and line_done == (self.line + 1) & LINE_INDEX_MASK:
                self.line_period = self.count
                self.divider = (cycle + VSTEP_CYCLES, divide_vstep(self.count))
            self.line = line_done
            self.line_seen = True
        self.count = 1 if line_done is not None else min(self.count + 1, COUNTER_MAX)
        self.v = v_next


@dataclass
class Sample:
    edge: int
    phase_q: int
    phase_offset: int
    frame_lag: int
    theta_left: int = 0
    theta_right: int = 0
    x_active: bool = False
    line_end: bool = False
    amplitude: int = 0
    centre: int = 0
    x16: int = 0
    column: int = 0
    tx: int = 0
    y_active: bool = False
    row: int = 0
    ty: int = 0
    locked: bool = False

    @property
    def reverse(self):
        return bool(self.phase_q & HALF_TURN)

    @property
    def active(self):
        return self.x_active and self.y_active and self.locked

    @property
    def geometry(self):
        return Geometry(self.amplitude, self.centre, self.phase_offset, self.frame_lag,
                        self.theta_left, self.theta_right)


class PositionGenerator:
    # Clock-by-clock model of pos_gen from its reset state

    def __init__(self):
        self.loop = PhaseLoop()
        self.search = WindowSearch()
        self.ramp = SlowAxis()
        self.registers = dict(RESET_REGISTERS)
        self.shadow = make_geometry(self.registers)
        self.window_use = (self.shadow.theta_left, self.shadow.theta_right)
        self.amplitude_use = self.shadow.amplitude
        self.centre_use = self.shadow.centre
        self.load_armed = False
        self.loads = deque(maxlen=CENTRE_STAGE + 1)
        self.past_last = False
        self.in_flight = deque()
        self.samples = []
        self.shadow_loads = []

    def write(self, name, value):
        self.registers[name] = register_value(name, value)

    def advance_samples(self, cycle):
        # Take each stage's geometry and the xy stage's y and LOCKED as they stand in this cycle
        for sample in self.in_flight:
            stage = cycle - sample.edge
            if stage == WINDOW_STAGE:
                sample.theta_left, sample.theta_right = self.window_use
                sample.x_active = in_window(sample.phase_q, *self.window_use)
                past = past_window(sample.phase_q, *self.window_use)
                sample.line_end = past and not self.past_last
                self.past_last = past
            elif stage == AMPLITUDE_STAGE:
                sample.amplitude = self.amplitude_use
            elif stage == CENTRE_STAGE:
                sample.centre = self.centre_use
            elif stage == XY_STAGE:
                sample.x16 = x_position(sample.phase_q, sample.amplitude, sample.centre)
                column, sample.tx = tap_position(sample.x16)
                sample.column = max(COLUMN_MIN, min(COLUMN_MAX, column))
                sample.y_active = self.ramp.y_active()
                sample.row = self.ramp.row()
                sample.ty = self.ramp.fraction()
                sample.locked = self.loop.locked
        while self.in_flight and cycle - self.in_flight[0].edge >= XY_STAGE:
            self.samples.append(self.in_flight.popleft())

    def clock(self, cycle, mirror_level, frame_start=False, line_done=None):
        sample_start = cycle % 2 == 0
        self.advance_samples(cycle)

        # Load phase_q with the shadow offset
        if sample_start:
            phase_q = (self.loop.phase_acc + offset_phase(self.shadow.phase_offset)) & PHASE_MASK
            self.in_flight.append(Sample(cycle, phase_q, self.shadow.phase_offset, self.shadow.frame_lag))

        # Load the shadows in the cycle after a turnaround, once armed and the window is done
        load = self.loop.crossed and self.load_armed and self.search.done
        self.ramp.clock(cycle, sample_start, line_done, self.shadow.frame_lag)
        self.loop.clock(cycle, mirror_level)

        # Bring each stage's copy up to date a fixed time after a load
        # The sample started at the turnaround edge keeps the old geometry in every stage, because its
        # offset was already taken.
        if cycle - 1 in self.loads:
            self.window_use = (self.shadow.theta_left, self.shadow.theta_right)
        if cycle - AMPLITUDE_STAGE in self.loads:
            self.amplitude_use = self.shadow.amplitude
        if cycle - CENTRE_STAGE in self.loads:
            self.centre_use = self.shadow.centre

        if load:
            amplitude, centre = self.search.operands
            left, right = self.search.result
            self.shadow = Geometry(amplitude, centre, self.registers["PHASE_OFFSET"],
                                   self.registers["FRAME_LAG"], left, right)
            self.loads.append(cycle)
            self.shadow_loads.append((cycle, self.shadow))
        self.load_armed = (self.load_armed and not load) or frame_start
        self.search.clock(cycle, self.registers["AMPLITUDE"], self.registers["CENTRE"])

    def run(self, mirror, last_edge, writes=(), frame_starts=(), line_events=()):
        # Clock cycles 0..last_edge; a write (edge, name, value) holds in the register file from that cycle
        changes = mirror.transitions(last_edge)
        writes = sorted(writes)
        frame_starts = set(frame_starts)
        line_events = dict(line_events)
        level = 0
        change_index = 0
        write_index = 0
        for cycle in range(last_edge + 1):
            while change_index < len(changes) and changes[change_index][0] <= cycle:
                level = changes[change_index][1]
                change_index += 1
            while write_index < len(writes) and writes[write_index][0] <= cycle:
                self.write(writes[write_index][1], writes[write_index][2])
                write_index += 1
            self.clock(cycle, level, cycle in frame_starts, line_events.get(cycle))
        return self.samples

    def locked_during(self, cycle):
        changes = self.loop.lock_changes
        value = False
        for edge, locked in changes:
            if edge >= cycle:
                break
            value = locked
        return value


def slow_axis_samples(line_events, last_edge, frame_lag):
    # Return (edge, y_active, row, ty) after each sample start edge for a fixed lag
    axis = SlowAxis()
    events = dict(line_events)
    results = []
    for cycle in range(last_edge + 1):
        axis.clock(cycle, cycle % 2 == 0, events.get(cycle), frame_lag)
        if cycle % 2 == 0:
            results.append((cycle, axis.y_active(), axis.row(), axis.fraction()))
    return results
