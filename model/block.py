"""Transaction-level model of the block

Decodes run to completion when their command is written, so a case must not
stream an SSB into a context while that context decodes, must wait for the
decoder to go idle before the next DECODE, and must leave the stream idle
after a START until the clear has run. STATUS.decoder_busy and clear_busy
read 0 here, and DECODE_CYCLES has no model value.

The A1 saturation flags (STATUS[27:24]) are modelled only when
saturation_flags is set. Otherwise they read 0, as in A0.
"""

from collections import namedtuple

import casefile
from combiner import Banks
from decoder import decode, known_bits
from encoder import payload_scrambling
from input_unit import ContextConfig, InputUnit, period_step
from mask import MaskGenerator
from results import payload
from tables import CONTEXTS, HYPOTHESES, SSB_BEATS

ADDR_CAPABILITY = 0x000
ADDR_COMMAND = 0x004
ADDR_STATUS = 0x008
ADDR_DECODE_CYCLES = 0x00C


def addr_ctx_config(context):
    return 0x010 + 16 * context


def addr_ctx_period(context):
    return 0x014 + 16 * context


def addr_ctx_state(context):
    return 0x018 + 16 * context


# STATUS fields
STATUS_DECODER_BUSY = 1 << 0
STATUS_CLEAR_BUSY = 1 << 1
STATUS_DECODE_REJECTED = 1 << 2
STATUS_COMMAND_ERROR = 1 << 3
STATUS_STRAY_BEAT = 1 << 4
STATUS_MISMATCH_SHIFT = 8
STATUS_OUT_OF_RANGE_SHIFT = 12
STATUS_CUT_SHORT_SHIFT = 16
STATUS_CLIPPED_SHIFT = 20
STATUS_SATURATED_SHIFT = 24
STATUS_W1C = 0x000FFF1C
STATUS_CLIPPED = 0xF << STATUS_CLIPPED_SHIFT
STATUS_SATURATED = 0xF << STATUS_SATURATED_SHIFT

# COMMAND fields
COMMAND_START = 1 << 2
COMMAND_DECODE = 1 << 3

Result = namedtuple("Result", "context hypothesis crc_ok metric payload")


def command(context, start=False, decode_mask=None):
    value = context & 3
    if start:
        value |= COMMAND_START
    if decode_mask is not None:
        value |= COMMAND_DECODE | (decode_mask & 0xFF) << 8
    return value


class Block:
    def __init__(self, list_size=8, tie_agree_first=False, saturation_flags=False):
        self.list_size = list_size
        self.tie_agree_first = tie_agree_first
        self.saturation_flags = saturation_flags
        self.w1c = STATUS_W1C | (STATUS_SATURATED if saturation_flags else 0)
        self.banks = Banks()
        self.reset()

    def reset(self):
        """Core reset: bank contents stay, everything else returns to reset values."""
        self.configs = [ContextConfig() for _ in range(CONTEXTS)]
        self.input = InputUnit(CONTEXTS)
        self.mask = MaskGenerator()
        self.status = 0
        self.ssb_context = None
        self.ssb_take = 0

    # Register port

    def write(self, address, data):
        """Apply a register write; returns the results of a DECODE."""
        address &= 0xFFFC
        if address == ADDR_COMMAND:
            return self._command(data)
        if address == ADDR_STATUS:
            self.status &= ~(data & self.w1c)
            return []
        for context in range(CONTEXTS):
            if address == addr_ctx_config(context):
                self.configs[context] = ContextConfig.from_register(data)
            elif address == addr_ctx_period(context):
                self.input.write_period(context, data & 15)
        return []

    def read(self, address):
        """Register value, or None where the model does not know it."""
        address &= 0xFFFC
        if address == ADDR_CAPABILITY:
            return (self.list_size & 0xF) | CONTEXTS << 4 | HYPOTHESES << 8
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_DECODE_CYCLES:
            return None
        for context in range(CONTEXTS):
            config = self.configs[context]
            state = self.input.contexts[context]
            if address == addr_ctx_config(context):
                return config.register()
            if address == addr_ctx_period(context):
                return state.period_index
            if address == addr_ctx_state(context):
                return state.state_register(period_step(config.period_code))
        return 0

    def _command(self, data):
        context = data & 3
        start = bool(data & COMMAND_START)
        decode_request = bool(data & COMMAND_DECODE)
        if start and decode_request:
            self.status |= STATUS_COMMAND_ERROR
            return []
        if start:
            self.banks.clear(context)
            self.input.start(context)
            return []
        if decode_request:
            return self.decode(context, data >> 8 & 0xFF)
        return []

    # Decoder and results

    def decode(self, context, hypothesis_mask):
        config = self.configs[context]
        pseq = self.input.contexts[context].pseq
        if not pseq:
            raise ValueError(f"context {context} has never captured a cell, so its scrambling bits are undefined")
        results = []
        for h in range(HYPOTHESES):
            if not hypothesis_mask >> h & 1:
                continue
            scramble = payload_scrambling(pseq, h % 4)
            known = known_bits(h, scramble, config.sfn0_known, config.sfn0,
                               config.half_frame_known, config.half_frame)
            channel = self.banks.channel(context, h)
            decoded = decode(channel, known, self.list_size, self.tie_agree_first)
            results.append(Result(context, h, decoded.crc_ok, decoded.metric,
                                  payload(decoded.message, scramble)))
        return results

    # LLR stream

    def ssb(self, context, ssb_index, cell_id, beats):
        """One SSB header and its beats (up to 108 lists of eight LLRs)."""
        config = self.configs[context]
        outcome = self.input.header(context, cell_id, ssb_index, config)
        if outcome.cut_short_context >= 0:
            self.status |= 1 << (STATUS_CUT_SHORT_SHIFT + outcome.cut_short_context)
        if outcome.mismatch:
            self.status |= 1 << (STATUS_MISMATCH_SHIFT + context)
        if outcome.out_of_range:
            self.status |= 1 << (STATUS_OUT_OF_RANGE_SHIFT + context)
        if not outcome.accepted:
            return False

        # Clear the clip flag at the start of every accepted SSB
        self.status &= ~(1 << (STATUS_CLIPPED_SHIFT + context))
        state = self.input.contexts[context]
        self.mask.prepare(state.pseq, outcome.period_index, period_step(config.period_code))

        # Accumulate the beats
        for lanes in beats[:SSB_BEATS]:
            word, values = self.input.beat(lanes)
            flips = self.mask.flip_bits(word)
            if self.banks.accumulate_beat(context, word, values, flips, outcome.take):
                self.status |= 1 << (STATUS_CLIPPED_SHIFT + context)
                if self.saturation_flags:
                    self.status |= 1 << (STATUS_SATURATED_SHIFT + context)
        return True

    @property
    def ssb_in_progress(self):
        return self.input.current is not None


def execute(words, list_size=8, tie_agree_first=False, saturation_flags=False):
    """Run case words; returns the expected results and the values of every READ."""
    block = Block(list_size, tie_agree_first, saturation_flags)
    results = []
    reads = []
    position = 0
    while position < len(words):
        value = words[position]
        opcode = value >> 120
        position += 1
        if opcode == casefile.END:
            break
        if opcode == casefile.WRITE:
            results += block.write(casefile.field(value, 111, 96), casefile.field(value, 31, 0))
        elif opcode == casefile.READ:
            address = casefile.field(value, 111, 96)
            reads.append((address, casefile.field(value, 63, 32), block.read(address)))
        elif opcode == casefile.SSB:
            count = casefile.field(value, 7, 0)
            beats = [casefile.beat_lanes(words[position + n]) for n in range(count)]
            position += count
            block.ssb(casefile.field(value, 41, 40), casefile.field(value, 34, 32),
                      casefile.field(value, 25, 16), beats)
    return results, reads
