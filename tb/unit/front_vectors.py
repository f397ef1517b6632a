#!/usr/bin/env python3
"""Front-end unit test vectors

Writes, for each test of front_tb.sv, a script, the beats expected at the
mask generator's output and the words expected from the loads. The expected
values come from the model's input unit, mask generator and banks.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from combiner import Banks  # noqa: E402
from encoder import Mib, channel, encode, ssb_nu  # noqa: E402
from gold import gold  # noqa: E402
from input_unit import ContextConfig, InputUnit, period_step, take_mask  # noqa: E402
from mask import MaskGenerator  # noqa: E402
from tables import CONTEXTS, LANES, RATE_MATCHED_E, SSB_BEATS  # noqa: E402

BEAT = 0x01
CONFIG = 0x02
START = 0x03
PERIOD = 0x04
LOAD = 0x05
WAIT = 0x07
SETTLE = 0x08
STATE = 0x09
EVENTS = 0x0A
RESET = 0x0B
END = 0xFF

# Cycles the script waits after a command given between SSBs, so that the
# stream is held before the next beat is offered.
COMMAND_WAIT = 8


def pack_lanes(lanes):
    value = 0
    for lane, llr in enumerate(lanes):
        value |= (llr & 0xFF) << (8 * lane)
    return value


class Front:
    """Script writer that keeps the model in step with the testbench."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.script = []
        self.beats = []
        self.loads = []
        self.banks = Banks()
        self.reset_model()
        self.stale = set(range(CONTEXTS))

    def reset_model(self):
        self.configs = [ContextConfig() for _ in range(CONTEXTS)]
        self.unit = InputUnit(CONTEXTS)
        self.mask = MaskGenerator()
        self.take = 0
        self.stream_open = False
        self.stream_count = 0
        self.deferred = []
        self.counts = {name: [0] * CONTEXTS for name in ("mismatch", "out_of_range", "cut_short", "start", "clip")}
        self.stray = 0
        self.clipped = [False] * CONTEXTS
        self.after_command = False
        self.next_gap = None
        self.period_after_header = None

    def record(self, opcode, body=0):
        self.script.append(opcode << 248 | body)

    # Commands

    def config(self, context, period_code, lmax8):
        self.configs[context] = ContextConfig(period_code=period_code, lmax8=lmax8)
        self.record(CONFIG, context << 246 | period_code << 244 | int(lmax8) << 243)

    def start(self, context, race_gap=None, wait=COMMAND_WAIT):
        self.record(START, context << 246)
        self.command(("start", context), race_gap, wait)

    def period(self, context, value, race_gap=None):
        """A race gap of 0 lets the next header take the old index before the write lands."""
        self.record(PERIOD, context << 246 | value << 240)
        if race_gap is None:
            self.unit.write_period(context, value)
            if not self.stream_open:
                self.wait(COMMAND_WAIT)
            return
        self.next_gap = race_gap
        if race_gap == 0:
            self.period_after_header = (context, value)
        else:
            self.unit.write_period(context, value)

    def load(self, context, hypothesis, race_gap=None, early_drop=False):
        if context in self.stale:
            raise ValueError(f"context {context} is loaded before a start has cleared it")
        self.record(LOAD, context << 246 | hypothesis << 243 | int(early_drop) << 242)
        self.command(("load", context, hypothesis), race_gap)

    def command(self, operation, race_gap=None, wait=COMMAND_WAIT):
        """A race gap offers the next beat that many cycles after the command.

        Up to two cycles, the next SSB starts before the stream is held and
        the command waits for its end. From three on, the command runs first.
        """
        if race_gap is not None:
            self.next_gap = race_gap
            if self.stream_open or race_gap <= 2:
                self.deferred.append(operation)
            else:
                self.run(operation)
            return
        self.after_command = True
        if self.stream_open:
            self.deferred.append(operation)
        else:
            self.run(operation)
            self.wait(wait)

    def run(self, operation):
        if operation[0] == "start":
            context = operation[1]
            self.banks.clear(context)
            self.unit.start(context)
            self.stale.discard(context)
        else:
            _, context, hypothesis = operation
            for word, lanes in self.banks.load(context, hypothesis):
                self.loads.append(pack_lanes(lanes))

    def run_deferred(self):
        # A start waiting at the end of an SSB is granted before a load.
        ordered = [op for op in self.deferred if op[0] == "start"] + [op for op in self.deferred if op[0] == "load"]
        self.deferred = []
        for operation in ordered:
            self.run(operation)

    def wait(self, cycles):
        self.record(WAIT, cycles << 232)

    def settle(self):
        self.record(SETTLE)

    def check_state(self, context):
        state = self.unit.contexts[context]
        step = period_step(self.configs[context].period_code)
        self.record(STATE, context << 246 | int(state.captured) << 245 | int(state.invalid) << 244
                    | int(state.in_progress) << 243 | state.period_index << 236 | state.cell_id << 224
                    | state.ssb_index << 220 | take_mask(state.period_index, step) << 212)

    def check_events(self):
        body = 0
        for index, count in enumerate(self.counts["mismatch"] + self.counts["out_of_range"]
                                      + self.counts["cut_short"] + self.counts["start"] + [self.stray]):
            body |= (count & 0xFF) << (8 * index)
        for context, count in enumerate(self.counts["clip"]):
            body |= (count & 0xFFFF) << (136 + 16 * context)
            body |= int(self.clipped[context]) << (200 + context)
        self.record(EVENTS, body)

    def reset(self, cycles, in_flight=False):
        self.record(RESET, cycles << 232 | len(self.beats) << 208)
        self.reset_model()
        if in_flight:
            self.stale = set(range(CONTEXTS))

    def end(self):
        self.record(END, len(self.loads) << 24 | len(self.beats))

    # Stream

    def beat(self, first, context, cell_id, ssb_index, lanes, gap=0, jitter=False):
        if self.next_gap is not None:
            gap = self.next_gap
            self.next_gap = None
            self.after_command = False
            if self.deferred and not self.stream_open and not first:
                raise ValueError("a racing command must be followed by the first beat of an SSB")
        if self.after_command:
            gap = max(gap, COMMAND_WAIT)
            self.after_command = False
        self.record(BEAT, int(first) << 247 | context << 245 | ssb_index << 242 | cell_id << 232
                    | gap << 224 | int(jitter) << 223 | pack_lanes(lanes))

        if first:
            outcome = self.unit.header(context, cell_id, ssb_index, self.configs[context])
            if outcome.cut_short_context >= 0:
                self.counts["cut_short"][outcome.cut_short_context] += 1
            if outcome.mismatch:
                self.counts["mismatch"][context] += 1
            if outcome.out_of_range:
                self.counts["out_of_range"][context] += 1
            if self.period_after_header:
                self.unit.write_period(*self.period_after_header)
                self.period_after_header = None
            if outcome.accepted:
                self.counts["start"][context] += 1
                self.clipped[context] = False
                step = period_step(self.configs[context].period_code)
                self.mask.prepare(self.unit.contexts[context].pseq, outcome.period_index, step)
                self.take = outcome.take
            self.stream_open = True
            self.stream_count = 0
        elif not self.stream_open:
            self.stray += 1
            return

        if self.unit.current is not None:
            accepted_context = self.unit.current
            word, values = self.unit.beat(lanes)
            flips = self.mask.flip_bits(word)
            if self.banks.accumulate_beat(accepted_context, word, values, flips, self.take):
                self.counts["clip"][accepted_context] += 1
                self.clipped[accepted_context] = True
            self.beats.append(self.take << 136 | accepted_context << 134 | word << 128
                              | pack_lanes(values) << 64 | flips)

        self.stream_count += 1
        if self.stream_count == SSB_BEATS:
            self.stream_open = False
            self.run_deferred()

    def ssb(self, context, cell_id, ssb_index, lanes, beats=SSB_BEATS, gaps=(0, 0), jitter=False, commands=None):
        """Send an SSB; commands maps a beat number to a function run before that beat."""
        for n in range(beats):
            if commands and n in commands:
                commands[n]()
            self.beat(n == 0, context, cell_id, ssb_index, lanes[LANES * n:LANES * n + LANES],
                      self.rng.randint(*gaps), jitter)

    def coded_llrs(self, cell_id, ssb_index, lmax, sfn, amplitude, sigma):
        bits = encode(Mib(sfn=sfn, message=self.rng.getrandbits(17)), cell_id, ssb_index, lmax).bits
        return channel(bits, amplitude, sigma, self.rng)

    def saturating_llrs(self, cell_id, ssb_index, lmax):
        """LLRs that descramble to +127, so that every repeat beat clips."""
        sequence = gold(cell_id, ssb_nu(ssb_index, lmax) * RATE_MATCHED_E, RATE_MATCHED_E)
        return [-127 if bit else 127 for bit in sequence]

    def random_llrs(self):
        return [self.rng.randint(-128, 127) for _ in range(LANES * SSB_BEATS)]

    def load_all(self, context):
        for h in range(8):
            self.load(context, h)
            self.settle()

    def write(self, folder, name):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / f"{name}_script.hex", "w") as handle:
            for value in self.script:
                handle.write(f"{value:064x}\n")
        with open(folder / f"{name}_beats.hex", "w") as handle:
            for value in self.beats:
                handle.write(f"{value:064x}\n")
        with open(folder / f"{name}_loads.hex", "w") as handle:
            for value in self.loads:
                handle.write(f"{value:016x}\n")
        print(f"{name}: {len(self.script)} script records, {len(self.beats)} expected beats, "
              f"{len(self.loads) // 64} loads")


CELLS = (17, 300, 1007, 512)
SSB_INDICES = (1, 5, 3, 6)
CODES = (0, 1, 2, 3)
LMAX8 = (False, True, False, True)


def setup(front, contexts=range(CONTEXTS)):
    for context in contexts:
        front.config(context, CODES[context], LMAX8[context])
        front.start(context)
    front.settle()


def test_combine(front):
    """Every period of every context up to out of range, checked in every bank."""
    setup(front)
    frames = [2, 4, 8, 8]
    periods = [9, 5, 3, 3]
    amplitudes = [30, 40, 90, 110]
    first_sfn = [6, 0, 8, 16]
    schedule = [(c, k) for k in range(9) for c in range(CONTEXTS) if k < periods[c]]
    for context, k in schedule:
        lmax = 8 if LMAX8[context] else 4
        llrs = front.coded_llrs(CELLS[context], SSB_INDICES[context], lmax,
                                first_sfn[context] + k * frames[context], amplitudes[context], 25)
        front.ssb(context, CELLS[context], SSB_INDICES[context], llrs, gaps=(0, 2), jitter=(k % 2 == 1))
    front.settle()
    front.check_events()
    for context in range(CONTEXTS):
        front.check_state(context)
        front.load_all(context)


def test_status(front):
    """Drops, cuts, stray beats and period writes."""
    setup(front)
    llrs = front.random_llrs()

    # Mismatch on the cell ID and on the SSB index
    front.ssb(0, 5, 0, llrs)
    front.ssb(0, 6, 0, llrs)
    front.ssb(0, 5, 2, llrs)
    front.settle()
    front.check_events()
    front.check_state(0)

    # Skipped occasion, the last period and beyond
    front.period(0, 7)
    front.ssb(0, 5, 0, llrs, gaps=(0, 1))
    front.ssb(0, 5, 0, llrs)
    front.period(0, 15)
    front.ssb(0, 6, 0, llrs)
    front.settle()
    front.check_events()
    front.check_state(0)

    # A period write during an SSB applies to the next one
    front.ssb(1, 40, 4, llrs, commands={50: lambda: front.period(1, 3)})
    front.ssb(1, 40, 4, llrs)
    front.settle()
    front.check_state(1)

    # Cut short by another context, then by its own
    front.ssb(2, 77, 3, llrs, beats=40)
    front.ssb(3, 88, 2, llrs)
    front.ssb(2, 77, 3, llrs)
    front.settle()
    front.check_state(2)
    front.ssb(3, 88, 2, llrs, beats=10)
    front.ssb(3, 88, 2, llrs)
    front.settle()
    front.check_events()
    front.check_state(3)

    # Stray beats after a whole SSB
    front.ssb(1, 40, 4, llrs)
    for _ in range(3):
        front.beat(False, 1, 40, 4, llrs[:LANES], gap=1)
    front.settle()
    front.check_events()

    # A start clears the invalid context
    front.start(2)
    front.start(3)
    front.settle()
    front.check_state(2)
    front.check_state(3)
    front.ssb(2, 78, 1, llrs)
    front.settle()
    front.check_state(2)
    front.check_events()

    # An SSB that stops after two beats still reports its start, and the next one cuts it
    front.ssb(2, 78, 1, llrs, beats=2)
    front.settle()
    front.check_events()
    front.check_state(2)
    front.ssb(3, 88, 2, llrs)
    front.settle()
    front.check_events()
    for context in range(CONTEXTS):
        front.load_all(context)


def test_hold(front):
    """Starts and loads that meet the stream."""
    setup(front)
    llrs = [front.random_llrs() for _ in range(4)]

    # A start during an SSB of its own context runs after that SSB
    front.ssb(0, 100, 1, llrs[0])
    front.ssb(0, 100, 1, llrs[1], gaps=(0, 3), commands={50: lambda: front.start(0)})
    front.ssb(1, 200, 2, llrs[2], gaps=(0, 0))
    front.settle()
    front.check_state(0)
    front.load(0, 0)
    front.settle()

    # A load during an SSB waits for its last beat
    front.ssb(1, 200, 2, llrs[3], gaps=(0, 3), commands={30: lambda: front.load(1, 0)})
    front.ssb(1, 200, 2, llrs[0], gaps=(0, 2), commands={100: lambda: front.load(1, 1)})
    front.settle()

    # A start while the load of that context runs waits for the load
    front.load(1, 2)
    front.wait(20)
    front.start(1)
    front.settle()
    front.load(1, 2)
    front.settle()

    # A start and a load both waiting at the end of an SSB
    front.ssb(2, 300, 3, llrs[1])
    front.ssb(3, 400, 4, llrs[2], gaps=(0, 3),
              commands={20: lambda: front.load(2, 0), 21: lambda: front.start(2)})
    front.settle()
    front.load(2, 0)
    front.settle()

    # A slow stream with a start and a load waiting for the end of the SSB
    front.ssb(1, 200, 2, llrs[1], gaps=(6, 14), commands={60: lambda: front.start(1), 61: lambda: front.load(0, 3)})
    front.ssb(1, 201, 3, llrs[2], gaps=(0, 12))
    front.settle()
    front.check_state(1)

    # Back to back SSBs with valid dropped while ready is low
    for n in range(4):
        front.ssb(n % 2 + 2, 300 if n % 2 == 0 else 400, 3 if n % 2 == 0 else 4, llrs[n], jitter=True,
                  commands={60: lambda: front.load(3, 1)} if n == 1 else None)
    front.settle()
    front.check_events()
    for context in range(CONTEXTS):
        front.check_state(context)
        front.load_all(context)


def test_reset(front):
    """Core reset between SSBs, during an SSB, during a clear and in mid-traffic."""
    setup(front)
    llrs = front.random_llrs()

    # Reset during an SSB whose beats have settled; its remaining beats are stray
    front.ssb(0, 9, 1, llrs)
    front.ssb(0, 9, 1, llrs, beats=50)
    front.settle()
    front.reset(5)
    for n in range(50, 54):
        front.beat(False, 0, 9, 1, llrs[LANES * n:LANES * n + LANES])
    front.settle()
    front.check_events()
    for context in range(CONTEXTS):
        front.check_state(context)

    # Reset during a clear, then start again
    setup(front, [0, 1])
    front.start(1)
    front.wait(30)
    front.reset(3, in_flight=True)
    setup(front)

    # Reset in mid-traffic, and a beat offered in the first cycle after it
    front.ssb(1, 22, 0, llrs, beats=70)
    front.reset(2, in_flight=True)
    setup(front, [0, 1, 2, 3])
    front.ssb(2, 33, 1, llrs)
    front.ssb(2, 33, 1, llrs)
    front.settle()
    front.reset(1)
    front.ssb(3, 44, 2, llrs)
    front.settle()
    front.check_events()
    front.check_state(3)
    setup(front, [2])
    front.ssb(2, 33, 1, llrs)
    front.settle()
    front.check_events()
    front.load_all(2)


def test_clipped(front):
    """The clipped flag follows the last SSB, also back to back in one context."""
    setup(front, [0, 1])
    strong = front.saturating_llrs(61, 0, 4)
    silent = [0] * (LANES * SSB_BEATS)

    # Interleaved with another context
    for llrs in (strong, silent, strong, strong, silent):
        front.ssb(0, 61, 0, llrs)
        front.ssb(1, 62, 1, front.random_llrs())
        front.settle()
        front.check_events()

    # Back to back in one context: the first SSB clips up to its last beat,
    # and the last pair clips on its first beat only
    first_beat_only = strong[:LANES] + [0] * (LANES * (SSB_BEATS - 1))
    for first, second in ((strong, silent), (silent, strong), (strong, strong), (strong, silent),
                          (strong, first_beat_only)):
        front.start(0)
        front.ssb(0, 61, 0, first)
        front.ssb(0, 61, 0, second)
        front.settle()
        front.check_events()
    front.load_all(0)


def test_race(front):
    """Commands that meet the stream or each other in one cycle."""
    setup(front)
    llrs = [front.random_llrs() for _ in range(3)]

    # A start one cycle too late to hold the stream waits for the SSB it let in
    front.ssb(0, 11, 1, llrs[0])
    front.start(0, race_gap=2)
    front.ssb(0, 11, 1, llrs[1])
    front.settle()
    front.check_state(0)
    front.ssb(0, 11, 1, llrs[2])
    front.start(0, race_gap=3)
    front.ssb(0, 11, 1, llrs[0])
    front.settle()
    front.check_state(0)
    front.load_all(0)

    # The same for a load
    front.ssb(1, 12, 2, llrs[0])
    front.load(1, 0, race_gap=2)
    front.ssb(1, 12, 2, llrs[1])
    front.settle()
    front.load(1, 1, race_gap=3)
    front.ssb(1, 12, 2, llrs[2])
    front.settle()

    # A period write in the cycle of a header lands after it, one cycle earlier before it
    front.period(2, 3, race_gap=0)
    front.ssb(2, 13, 3, llrs[0])
    front.settle()
    front.check_state(2)
    front.period(2, 0, race_gap=1)
    front.ssb(2, 13, 3, llrs[1])
    front.settle()
    front.check_state(2)

    # A period write that meets a start's reset wins
    front.ssb(3, 14, 4, llrs[0])
    front.settle()
    front.start(3, wait=3)
    front.period(3, 1)
    front.settle()
    front.check_state(3)

    # A decoder that drops its request after the first word still holds the stream
    front.ssb(1, 12, 2, llrs[0], commands={50: lambda: front.load(1, 2, early_drop=True)})
    front.ssb(1, 12, 2, llrs[1])
    front.ssb(1, 12, 2, llrs[2], gaps=(0, 0))
    front.settle()
    front.check_events()
    front.load_all(1)


TESTS = {
    "combine": test_combine,
    "status": test_status,
    "hold": test_hold,
    "reset": test_reset,
    "clipped": test_clipped,
    "race": test_race,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "front_unit" / "vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("tests", nargs="*", default=list(TESTS))
    args = parser.parse_args()
    for name in args.tests:
        front = Front(args.seed)
        TESTS[name](front)
        front.end()
        front.write(args.out, name)


if __name__ == "__main__":
    main()
