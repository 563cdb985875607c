# Vector scenarios

from dataclasses import dataclass, field

NOMINAL_PERIODS = (8680, 8681)
FAST_PERIODS = (8672, 8672, 8672, 8672, 8671)
SLOW_PERIODS = (8689, 8689, 8689, 8689, 8690)
FIRST_RISE = 1000

# Frame starts tried by the generator, which requires identical codes for
# each; the bench may place the frame start anywhere in this range
FRAME_START_EARLIEST = 0
FRAME_START_LATEST = 40000
SECOND_FRAME_EARLIEST = 100000
SECOND_FRAME_LATEST = 180000


@dataclass(frozen=True)
class Window:
    periods: tuple
    writes: tuple = ()


@dataclass(frozen=True)
class Scenario:
    name: str
    writes: tuple
    periods: tuple
    windows: tuple
    image: str = "columns"
    first: int = FIRST_RISE
    notes: str = ""


SCENARIOS = (
    Scenario("steady_default", (), NOMINAL_PERIODS, (Window((8, 9)),)),
    Scenario("steady_a426", (("AMPLITUDE", 426), ("CENTRE", 560)), NOMINAL_PERIODS, (Window((8, 9)),),
             notes="CENTRE shadow forced to 424 by the joint rule"),
    Scenario("steady_a572_c279", (("AMPLITUDE", 572), ("CENTRE", 279), ("FRAME_LAG", 32)), NOMINAL_PERIODS,
             (Window((8, 9)),)),
    Scenario("steady_a572_c569", (("AMPLITUDE", 572), ("CENTRE", 569), ("FRAME_LAG", 96)), NOMINAL_PERIODS,
             (Window((8, 9)),)),
    Scenario("mirror_fast", (), FAST_PERIODS, (Window((8, 9)),), notes="mirror 0.1% fast"),
    Scenario("mirror_slow", (), SLOW_PERIODS, (Window((8, 9)),), notes="mirror 0.1% slow"),
    Scenario("offset_change", (), NOMINAL_PERIODS,
             (Window((8, 9)), Window((24, 25), (("PHASE_OFFSET", 0xE890),))),
             notes="PHASE_OFFSET written between the windows, loaded by a second frame start"),
)
