"""Mask generator

Flip bits of a hypothesis that does not take the period are given as 0.
"""

from encoder import crc24c_parity, payload_scrambling
from tables import (
    CODE_INTERLEAVER, CODE_N, HYPOTHESES, INFO_POSITIONS, LANES, PAYLOAD_BITS,
    POS_SFN1, POS_SFN2, POS_SFN3,
)
from input_unit import takes


def message_difference(pseq, hypothesis, period_index, step):
    """56-bit difference between period k's message and period 0's."""
    predicted = hypothesis + period_index * step
    timing = hypothesis ^ predicted

    # Timing bits
    difference = [0] * PAYLOAD_BITS
    difference[POS_SFN3] = timing >> 2 & 1
    difference[POS_SFN2] = timing >> 1 & 1
    difference[POS_SFN1] = timing & 1

    # Payload scrambling segments
    first = payload_scrambling(pseq, hypothesis % 4)
    later = payload_scrambling(pseq, predicted % 4)
    difference = [x ^ a ^ b for x, a, b in zip(difference, first, later)]

    # CRC of the difference
    return difference + crc24c_parity(difference)


def codeword_difference(message):
    u_positions = [position for k, position in enumerate(INFO_POSITIONS)
                   if message[CODE_INTERLEAVER[k]]]
    d = [0] * CODE_N
    for j in range(CODE_N):
        bit = 0
        for i in u_positions:
            if i & j == j:
                bit ^= 1
        d[j] = bit
    return d


class MaskGenerator:
    def __init__(self):
        self.differences = [None] * HYPOTHESES

    def prepare(self, pseq, period_index, step):
        for h in range(HYPOTHESES):
            if period_index == 0 or not takes(h, period_index, step):
                self.differences[h] = None
            else:
                message = message_difference(pseq, h, period_index, step)
                self.differences[h] = codeword_difference(message)

    def flip_bits(self, word):
        """64 flip bits of one bank word, bit 8h + l for lane l of hypothesis h."""
        flips = 0
        for h, difference in enumerate(self.differences):
            if difference is None:
                continue
            for lane in range(LANES):
                if difference[LANES * word + lane]:
                    flips |= 1 << (LANES * h + lane)
        return flips
