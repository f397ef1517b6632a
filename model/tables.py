"""PBCH coding tables

Only the entries that the block needs are typed in. rtl/pbch_pkg.sv holds
the same values and the two must agree.
"""

CODE_N = 512
CODE_K = 56
PAYLOAD_BITS = 32
CRC_BITS = 24
RATE_MATCHED_E = 864
LANES = 8
SSB_BEATS = 108
FIRST_REPEAT_BEAT = 64
WORDS_PER_HYPOTHESIS = 64
CONTEXTS = 4
HYPOTHESES = 8
LLR_MAX = 127
METRIC_BITS = 16
GOLD_NC = 1600

# Sub-block interleaver pattern P(i), TS 38.212 section 5.4.1.1, Table 5.4.1.1-1
SUBBLOCK_PATTERN = (
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31,
)

# Payload interleaver pattern G(j), TS 38.212 section 7.1.1, Table 7.1.1-1
PAYLOAD_INTERLEAVER = (
    16, 23, 18, 17, 8, 30, 10, 6, 24, 7, 0, 5, 3, 2, 1, 4,
    9, 11, 12, 13, 14, 15, 19, 20, 21, 22, 25, 26, 27, 28, 29, 31,
)

# Input bit interleaver Pi(k) for K = 56, TS 38.212 section 5.3.1.1. These are
# the entries of Table 5.3.1.1-1 that are at least 164 - 56, in table order,
# less 108.
CODE_INTERLEAVER = (
    0, 2, 3, 5, 7, 10, 11, 12, 14, 15, 18, 19, 21, 24, 26, 30,
    31, 32, 1, 4, 6, 8, 13, 16, 20, 22, 25, 27, 33, 9, 17, 23,
    28, 34, 29, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47,
    48, 49, 50, 51, 52, 53, 54, 55,
)

# Information positions for N = 512 and K = 56 in ascending order, TS 38.212
# section 5.3.1.2. They are the last 56 entries below 512 of the polar
# sequence of Table 5.3.1.2-1, sorted; the PBCH has no parity-check bits.
INFO_POSITIONS = (
    247, 253, 254, 255, 367, 375, 379, 381, 382, 383, 415, 431, 439, 441, 443, 444,
    445, 446, 447, 463, 469, 470, 471, 473, 474, 475, 476, 477, 478, 479, 483, 485,
    486, 487, 489, 490, 491, 492, 493, 494, 495, 497, 498, 499, 500, 501, 502, 503,
    504, 505, 506, 507, 508, 509, 510, 511,
)

# CRC24C generator without the x^24 term, TS 38.212 section 5.1
CRC24C_POLY = 0xB2B117

# Generation-order bit a_bar_i goes to a'_{G(j)} with this j, TS 38.212
# section 7.1.1: the choice bit, SFN[9:4], the rest of the MIB, SFN[3:0], the
# half-frame bit, the k_SSB MSB and two reserved bits.
PAYLOAD_ORDER_J = (
    (14,) + tuple(range(0, 6)) + tuple(range(15, 32))
    + (6, 7, 8, 9) + (10,) + (11, 12, 13)
)

# Interleaved payload positions and information indices of the timing bits
POS_SFN3 = PAYLOAD_INTERLEAVER[6]
POS_SFN2 = PAYLOAD_INTERLEAVER[7]
POS_SFN1 = PAYLOAD_INTERLEAVER[8]
POS_SFN0 = PAYLOAD_INTERLEAVER[9]
POS_HALF_FRAME = PAYLOAD_INTERLEAVER[10]

INFO_SFN3 = CODE_INTERLEAVER.index(POS_SFN3)
INFO_SFN2 = CODE_INTERLEAVER.index(POS_SFN2)
INFO_SFN1 = CODE_INTERLEAVER.index(POS_SFN1)
INFO_SFN0 = CODE_INTERLEAVER.index(POS_SFN0)
INFO_HALF_FRAME = CODE_INTERLEAVER.index(POS_HALF_FRAME)

# Payload positions left unscrambled for Lmax 4 and 8, TS 38.212 section 7.1.2
UNSCRAMBLED_POSITIONS = (POS_HALF_FRAME, POS_SFN2, POS_SFN1)
SCRAMBLED_POSITIONS = tuple(i for i in range(PAYLOAD_BITS) if i not in UNSCRAMBLED_POSITIONS)
PAYLOAD_SCRAMBLED_BITS = len(SCRAMBLED_POSITIONS)

IS_INFO = tuple(position in INFO_POSITIONS for position in range(CODE_N))


def check():
    """Return a list of faults found in the tables' own structure."""
    faults = []
    if sorted(SUBBLOCK_PATTERN) != list(range(32)):
        faults.append("SUBBLOCK_PATTERN is not a permutation of 0..31")
    if sorted(PAYLOAD_INTERLEAVER) != list(range(32)):
        faults.append("PAYLOAD_INTERLEAVER is not a permutation of 0..31")
    if sorted(CODE_INTERLEAVER) != list(range(CODE_K)):
        faults.append("CODE_INTERLEAVER is not a permutation of 0..55")
    if sorted(PAYLOAD_ORDER_J) != list(range(32)):
        faults.append("PAYLOAD_ORDER_J is not a permutation of 0..31")
    if list(INFO_POSITIONS) != sorted(set(INFO_POSITIONS)) or len(INFO_POSITIONS) != CODE_K:
        faults.append("INFO_POSITIONS is not 56 ascending distinct entries")
    if (INFO_SFN3, INFO_SFN2, INFO_SFN1, INFO_SFN0, INFO_HALF_FRAME) != (5, 20, 13, 4, 0):
        faults.append("information indices of the timing bits differ from the specification")
    if PAYLOAD_SCRAMBLED_BITS != 29:
        faults.append("scrambled payload bit count is not 29")
    return faults
