"""PBCH transmitter and test channel

The chain follows TS 38.212 sections 7.1.1, 7.1.2, 5.1, 5.3.1 and 5.4.1 and
TS 38.211 section 7.3.3.1 for Lmax 4 and 8. The 17 MIB bits after the SFN are
carried as one number (``Mib.message``, a_bar_7 in its MSB), since the block
never looks inside them.
"""

from dataclasses import dataclass, field

from gold import gold
from tables import (
    CODE_INTERLEAVER, CODE_N, CRC24C_POLY, CRC_BITS, INFO_POSITIONS,
    LLR_MAX, PAYLOAD_BITS, PAYLOAD_INTERLEAVER, PAYLOAD_ORDER_J,
    PAYLOAD_SCRAMBLED_BITS, RATE_MATCHED_E,
    SCRAMBLED_POSITIONS, SUBBLOCK_PATTERN,
)


@dataclass
class Mib:
    sfn: int
    half_frame: int = 0
    message: int = 0
    k_ssb_msb: int = 0
    reserved: int = 0
    choice: int = 0


@dataclass
class Stages:
    a_bar: list = field(default_factory=list)
    a_prime: list = field(default_factory=list)
    a: list = field(default_factory=list)
    c: list = field(default_factory=list)
    u: list = field(default_factory=list)
    d: list = field(default_factory=list)
    e: list = field(default_factory=list)
    bits: list = field(default_factory=list)


def bits_msb_first(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def payload_bits(mib):
    """a_bar_0 to a_bar_31 in generation order."""
    bits = [mib.choice & 1]
    bits += bits_msb_first(mib.sfn >> 4, 6)
    bits += bits_msb_first(mib.message, 17)
    bits += bits_msb_first(mib.sfn & 0xF, 4)
    bits += [mib.half_frame & 1, mib.k_ssb_msb & 1]
    bits += bits_msb_first(mib.reserved, 2)
    return bits


def payload_value(a_bar):
    return sum(bit << i for i, bit in enumerate(a_bar))


def interleave_payload(a_bar):
    a_prime = [0] * PAYLOAD_BITS
    for i, bit in enumerate(a_bar):
        a_prime[PAYLOAD_INTERLEAVER[PAYLOAD_ORDER_J[i]]] = bit
    return a_prime


def payload_scrambling(pseq, v):
    """s_0 to s_31 for payload scrambling segment v, zero where unscrambled."""
    scramble = [0] * PAYLOAD_BITS
    for n, position in enumerate(SCRAMBLED_POSITIONS):
        scramble[position] = pseq[v * PAYLOAD_SCRAMBLED_BITS + n]
    return scramble


def payload_sequence(cell_id):
    """c(0) to c(115), the payload scrambling bits of a cell."""
    return gold(cell_id, 0, 4 * PAYLOAD_SCRAMBLED_BITS)


def crc24c_register(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> (CRC_BITS - 1)) & 1) ^ bit
        register = (register << 1) & ((1 << CRC_BITS) - 1)
        if feedback:
            register ^= CRC24C_POLY
    return register


def crc24c_parity(bits):
    return bits_msb_first(crc24c_register(bits), CRC_BITS)


def crc24c_ok(message):
    # A codeword of a CRC with no initial value leaves a zero register.
    return crc24c_register(message) == 0


def place_message(c):
    u = [0] * CODE_N
    for k, position in enumerate(INFO_POSITIONS):
        u[position] = c[CODE_INTERLEAVER[k]]
    return u


def polar_transform(u):
    """d = u G_N with butterflies."""
    d = list(u)
    span = 1
    while span < len(d):
        for base in range(0, len(d), 2 * span):
            for i in range(base, base + span):
                d[i] ^= d[i + span]
        span *= 2
    return d


def kronecker_rows(size):
    """Rows of G_N built as the Kronecker power of [[1, 0], [1, 1]]."""
    rows = [[1]]
    while len(rows) < size:
        half = len(rows)
        rows = [row + [0] * half for row in rows] + [row + row for row in rows]
    return rows


def polar_matrix_product(u, rows=None):
    rows = rows or kronecker_rows(len(u))
    d = [0] * len(u)
    for i, bit in enumerate(u):
        if bit:
            d = [x ^ y for x, y in zip(d, rows[i])]
    return d


def subblock_interleave(d):
    block = CODE_N // 32
    return [d[SUBBLOCK_PATTERN[n // block] * block + n % block] for n in range(CODE_N)]


def ssb_nu(ssb_index, lmax):
    return ssb_index & (7 if lmax == 8 else 3)


def encode(mib, cell_id, ssb_index, lmax):
    """All stages of one PBCH transmission; Stages.bits are the 864 coded bits."""
    stages = Stages()

    # Payload
    stages.a_bar = payload_bits(mib)
    stages.a_prime = interleave_payload(stages.a_bar)

    # Payload scrambling
    v = (mib.sfn >> 1) & 3
    scramble = payload_scrambling(payload_sequence(cell_id), v)
    stages.a = [x ^ s for x, s in zip(stages.a_prime, scramble)]

    # CRC, polar code and rate matching
    stages.c = stages.a + crc24c_parity(stages.a)
    stages.u = place_message(stages.c)
    stages.d = polar_transform(stages.u)
    y = subblock_interleave(stages.d)
    stages.e = [y[k % CODE_N] for k in range(RATE_MATCHED_E)]

    # Bit scrambling
    nu = ssb_nu(ssb_index, lmax)
    sequence = gold(cell_id, nu * RATE_MATCHED_E, RATE_MATCHED_E)
    stages.bits = [x ^ s for x, s in zip(stages.e, sequence)]
    return stages


def channel(bits, amplitude, sigma, rng):
    """8-bit LLRs: +amplitude for 0, -amplitude for 1, plus Gaussian noise."""
    llrs = []
    for bit in bits:
        value = round(amplitude * (1 - 2 * bit) + rng.gauss(0.0, sigma))
        llrs.append(max(-LLR_MAX - 1, min(LLR_MAX, value)))
    return llrs
