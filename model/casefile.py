"""Case file words"""

END = 0x00
WRITE = 0x01
READ = 0x02
SSB = 0x03
BEAT = 0x04
EXPECT = 0x05
WAIT = 0x06
IDLE = 0x07


def word(opcode, body=0):
    return opcode << 120 | body


def write_word(address, data):
    return word(WRITE, (address & 0xFFFF) << 96 | (data & 0xFFFFFFFF))


def read_word(address, mask, value):
    return word(READ, (address & 0xFFFF) << 96 | (mask & 0xFFFFFFFF) << 32 | (value & mask & 0xFFFFFFFF))


def ssb_word(context, ssb_index, cell_id, beats):
    return word(SSB, (context & 3) << 40 | (ssb_index & 7) << 32 | (cell_id & 0x3FF) << 16 | (beats & 0xFF))


def beat_word(lanes):
    data = 0
    for lane, llr in enumerate(lanes):
        data |= (llr & 0xFF) << (8 * lane)
    return word(BEAT, data)


def expect_word(result):
    return word(EXPECT, (result.context & 3) << 96 | (result.hypothesis & 7) << 88
                | int(result.crc_ok) << 80 | (result.metric & 0xFFFF) << 64
                | (result.payload & 0xFFFFFFFF))


def wait_word():
    return word(WAIT)


def idle_word(cycles):
    return word(IDLE, cycles & 0xFFFFFFFF)


def field(value, high, low):
    return value >> low & ((1 << (high - low + 1)) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


def beat_lanes(value):
    return [signed8(field(value, 8 * lane + 7, 8 * lane)) for lane in range(8)]


def parse(text):
    """Words of a case file, comments dropped."""
    words = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        words.append(int(line, 16))
    return words


def format_word(value):
    return f"{value:032x}"
