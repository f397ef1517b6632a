"""Input unit and context state

Decisions taken here where the specification is silent:

* An SSB for an invalid context is dropped before the other checks, so it
  sets no status bit. Otherwise mismatch and out_of_range are checked
  independently, and one SSB can set both.
* A new ``llr_first`` first ends the SSB in progress (cut_short, context
  invalid) and then checks its own header, so an SSB that cuts short one of
  its own context is dropped.
* A dropped SSB never shows as in progress in CTX_STATE, and its beats are
  taken and discarded.
* The period index wraps from 15 to 0.
* START keeps the captured cell ID and SSB index fields, which read back
  until the next capture.
"""

from dataclasses import dataclass, field

from encoder import payload_sequence, ssb_nu
from gold import gold
from tables import (
    CODE_N, FIRST_REPEAT_BEAT, HYPOTHESES, LANES, LLR_MAX, RATE_MATCHED_E,
    SSB_BEATS, SUBBLOCK_PATTERN,
)

PERIOD_FRAMES = {0: 2, 1: 4, 2: 8, 3: 8}


def clamp_input(llr):
    return max(-LLR_MAX, min(LLR_MAX, llr))


def beat_word(beat):
    y = (LANES * beat) % CODE_N
    return 2 * SUBBLOCK_PATTERN[y // 16] + (y % 16) // LANES


def is_repeat(beat):
    return beat >= FIRST_REPEAT_BEAT


def period_step(period_code):
    """f, the step of SFN[3:1] from one period to the next."""
    return PERIOD_FRAMES[period_code & 3] // 2


def takes(hypothesis, period_index, step):
    return hypothesis + period_index * step <= 7


def take_mask(period_index, step):
    return sum(1 << h for h in range(HYPOTHESES) if takes(h, period_index, step))


@dataclass
class ContextConfig:
    period_code: int = 0
    lmax8: bool = False
    sfn0_known: bool = False
    sfn0: int = 0
    half_frame_known: bool = False
    half_frame: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(
            period_code=value & 3,
            lmax8=bool(value >> 2 & 1),
            sfn0_known=bool(value >> 3 & 1),
            sfn0=value >> 4 & 1,
            half_frame_known=bool(value >> 5 & 1),
            half_frame=value >> 6 & 1,
        )

    def register(self):
        return (
            (self.period_code & 3)
            | int(self.lmax8) << 2
            | int(self.sfn0_known) << 3
            | (self.sfn0 & 1) << 4
            | int(self.half_frame_known) << 5
            | (self.half_frame & 1) << 6
        )

    @property
    def lmax(self):
        return 8 if self.lmax8 else 4


@dataclass
class ContextState:
    cell_id: int = 0
    ssb_index: int = 0
    captured: bool = False
    invalid: bool = False
    in_progress: bool = False
    period_index: int = 0
    pseq: list = field(default_factory=list)

    def state_register(self, step):
        return (
            (self.cell_id & 0x3FF)
            | (self.ssb_index & 7) << 10
            | int(self.captured) << 16
            | int(self.invalid) << 17
            | int(self.in_progress) << 18
            | take_mask(self.period_index, step) << 24
        )


@dataclass
class HeaderOutcome:
    accepted: bool
    period_index: int = 0
    take: int = 0
    mismatch: bool = False
    out_of_range: bool = False
    cut_short_context: int = -1


class InputUnit:
    def __init__(self, contexts=4):
        self.contexts = [ContextState() for _ in range(contexts)]
        self.current = None
        self.beats_done = 0
        self.sequence = []

    def start(self, context):
        state = self.contexts[context]
        state.captured = False
        state.invalid = False
        state.period_index = 0

    def write_period(self, context, value):
        self.contexts[context].period_index = value & 15

    def header(self, context, cell_id, ssb_index, config):
        outcome = HeaderOutcome(accepted=False)

        # End an SSB that was cut short
        if self.current is not None:
            cut = self.contexts[self.current]
            cut.invalid = True
            cut.in_progress = False
            outcome.cut_short_context = self.current
            self.current = None

        # Check the header against the context
        state = self.contexts[context]
        if state.invalid:
            return outcome
        step = period_step(config.period_code)
        outcome.mismatch = state.captured and (
            cell_id != state.cell_id or ssb_index != state.ssb_index)
        outcome.out_of_range = take_mask(state.period_index, step) == 0
        if outcome.mismatch or outcome.out_of_range:
            return outcome

        # Capture on the first SSB after a start
        if not state.captured:
            state.captured = True
            state.cell_id = cell_id
            state.ssb_index = ssb_index
            state.pseq = payload_sequence(cell_id)

        # Take the period index and step it
        outcome.accepted = True
        outcome.period_index = state.period_index
        outcome.take = take_mask(state.period_index, step)
        state.period_index = (state.period_index + 1) & 15
        state.in_progress = True
        self.current = context
        self.beats_done = 0
        nu = ssb_nu(ssb_index, config.lmax)
        self.sequence = gold(cell_id, nu * RATE_MATCHED_E, RATE_MATCHED_E)
        return outcome

    def beat(self, lanes):
        """Descrambled LLRs and bank word of the next beat of the current SSB."""
        beat = self.beats_done
        values = []
        for lane, llr in enumerate(lanes):
            value = clamp_input(llr)
            if self.sequence[LANES * beat + lane]:
                value = -value
            values.append(value)
        self.beats_done += 1
        if self.beats_done == SSB_BEATS:
            self.contexts[self.current].in_progress = False
            self.current = None
        return beat_word(beat), values
