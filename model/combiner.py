"""Combiner and banks

Banks start at zero here. The RTL's banks are undefined until a START has
cleared the context.
"""

from tables import HYPOTHESES, LANES, LLR_MAX, WORDS_PER_HYPOTHESIS

BANKS = 16
BANK_WORDS = 128
LOAD_ORDER = [word for pair in range(32) for word in (pair, pair + 32)]


def bank_address(context, hypothesis, word):
    return 2 * hypothesis + (context >> 1), ((context & 1) << 6) | word


def accumulate(stored, llr, flip):
    total = stored + (-llr if flip else llr)
    clipped = total > LLR_MAX or total < -LLR_MAX
    return max(-LLR_MAX, min(LLR_MAX, total)), clipped


class Banks:
    def __init__(self):
        self.words = [[[0] * LANES for _ in range(BANK_WORDS)] for _ in range(BANKS)]

    def clear(self, context):
        for h in range(HYPOTHESES):
            for word in range(WORDS_PER_HYPOTHESIS):
                bank, address = bank_address(context, h, word)
                self.words[bank][address] = [0] * LANES

    def accumulate_beat(self, context, word, lanes, flips, take):
        """Add one beat into every hypothesis that takes it; True where any lane clipped."""
        clipped = False
        for h in range(HYPOTHESES):
            if not take >> h & 1:
                continue
            bank, address = bank_address(context, h, word)
            stored = self.words[bank][address]
            summed = []
            for lane, llr in enumerate(lanes):
                value, lane_clipped = accumulate(stored[lane], llr, flips >> (LANES * h + lane) & 1)
                summed.append(value)
                clipped |= lane_clipped
            self.words[bank][address] = summed
        return clipped

    def load(self, context, hypothesis):
        """Words of one hypothesis in load order, as (word, lanes)."""
        loaded = []
        for word in LOAD_ORDER:
            bank, address = bank_address(context, hypothesis, word)
            loaded.append((word, list(self.words[bank][address])))
        return loaded

    def channel(self, context, hypothesis):
        llrs = [0] * (LANES * WORDS_PER_HYPOTHESIS)
        for word, lanes in self.load(context, hypothesis):
            llrs[LANES * word:LANES * word + LANES] = lanes
        return llrs

