"""List SC decoder

Each slot holds its own copy of the LLR stages and partial sums, where the
RTL shares them through pointer tables. A copy at a survivor selection copies
the whole state, so the results are identical.

Decisions taken here where the specification is silent:

* The final choice orders paths by (metric, slot index) under both tie rules.
* Known leaves are charged like frozen leaves, with their known value in
  place of 0.
"""

from dataclasses import dataclass

from encoder import crc24c_ok
from tables import (
    CODE_INTERLEAVER, CODE_K, CODE_N, INFO_HALF_FRAME, INFO_POSITIONS,
    INFO_SFN0, INFO_SFN1, INFO_SFN2, INFO_SFN3, LLR_MAX, POS_SFN0, POS_SFN3,
)

DEPTHS = CODE_N.bit_length() - 1
INFO_INDEX = {position: k for k, position in enumerate(INFO_POSITIONS)}


@dataclass
class DecodeResult:
    message: list
    metric: int
    crc_ok: bool
    slot: int
    paths: int


def f_function(a, b):
    magnitude = min(abs(a), abs(b))
    return -magnitude if (a < 0) != (b < 0) else magnitude


def g_function(a, b, u):
    value = b - a if u else b + a
    return max(-LLR_MAX, min(LLR_MAX, value))


def known_bits(hypothesis, scramble, sfn0_known=False, sfn0=0,
               half_frame_known=False, half_frame=0):
    """Information index to value of the bits frozen for this hypothesis.

    scramble holds s_0 to s_31 for v = hypothesis mod 4.
    """
    known = {
        INFO_SFN3: ((hypothesis >> 2) & 1) ^ scramble[POS_SFN3],
        INFO_SFN2: (hypothesis >> 1) & 1,
        INFO_SFN1: hypothesis & 1,
    }
    if sfn0_known:
        known[INFO_SFN0] = (sfn0 & 1) ^ scramble[POS_SFN0]
    if half_frame_known:
        known[INFO_HALF_FRAME] = half_frame & 1
    return known


def candidate_key(metric, agree, slot, bit, tie_agree_first):
    if tie_agree_first:
        return (metric, 0 if agree else 1, slot, bit)
    return (metric, slot, bit)


class ListDecoder:
    def __init__(self, list_size, tie_agree_first=False):
        self.list_size = list_size
        self.tie_agree_first = tie_agree_first

    def decode(self, channel, known):
        size = self.list_size
        self.known = known
        self.active = [False] * size
        self.metric = [0] * size
        self.alpha = [[None] * (DEPTHS + 1) for _ in range(size)]
        self.left = [[None] * (DEPTHS + 1) for _ in range(size)]
        self.beta = [[None] * (DEPTHS + 1) for _ in range(size)]
        self.leaves = [[0] * CODE_N for _ in range(size)]

        # An all-zero channel carries no information, so it never passes
        self.channel_nonzero = any(channel)

        # Start with path 0 alone
        self.active[0] = True
        self.alpha[0][0] = list(channel)
        self._node(0, 0)

        return self._choose()

    def _slots(self):
        return [slot for slot in range(self.list_size) if self.active[slot]]

    def _node(self, depth, first_leaf):
        if depth == DEPTHS:
            self._leaf(first_leaf)
            return
        half = (CODE_N >> depth) // 2

        # Step to the left child
        for slot in self._slots():
            alpha = self.alpha[slot][depth]
            self.alpha[slot][depth + 1] = [f_function(alpha[i], alpha[i + half]) for i in range(half)]
        self._node(depth + 1, first_leaf)

        # Step to the right child
        for slot in self._slots():
            alpha = self.alpha[slot][depth]
            left = self.beta[slot][depth + 1]
            self.left[slot][depth] = left
            self.alpha[slot][depth + 1] = [g_function(alpha[i], alpha[i + half], left[i]) for i in range(half)]
        self._node(depth + 1, first_leaf + half)

        # Combine partial sums
        for slot in self._slots():
            left = self.left[slot][depth]
            right = self.beta[slot][depth + 1]
            self.beta[slot][depth] = [x ^ y for x, y in zip(left, right)] + right

    def _leaf(self, position):
        k = INFO_INDEX.get(position)
        if k is None or k in self.known:
            value = 0 if k is None else self.known[k]
            for slot in self._slots():
                self._take(slot, position, value)
            return
        self._select(position)

    def _take(self, slot, position, value):
        llr = self.alpha[slot][DEPTHS][0]
        decision = 0 if llr >= 0 else 1
        if value != decision:
            self.metric[slot] += abs(llr)
        self.leaves[slot][position] = value
        self.beta[slot][DEPTHS] = [value]

    def _select(self, position):
        size = self.list_size

        # Rank every candidate against every other
        candidates = []
        for slot in range(size):
            if not self.active[slot]:
                continue
            llr = self.alpha[slot][DEPTHS][0]
            decision = 0 if llr >= 0 else 1
            for bit in (0, 1):
                metric = self.metric[slot] + (abs(llr) if bit != decision else 0)
                key = candidate_key(metric, bit == decision, slot, bit, self.tie_agree_first)
                candidates.append((key, slot, bit, metric))
        kept = set()
        for key, slot, bit, _ in candidates:
            ahead = sum(1 for other in candidates if other[0] < key)
            if ahead < size:
                kept.add((slot, bit))

        # Assign survivors to slots
        metrics = {(slot, bit): metric for _, slot, bit, metric in candidates}
        duplicated = []
        free = []
        taken = {}
        for slot in range(size):
            zero = (slot, 0) in kept
            one = (slot, 1) in kept
            if zero:
                taken[slot] = 0
                if one:
                    duplicated.append(slot)
            elif one:
                taken[slot] = 1
            else:
                free.append(slot)
        for source, target in zip(duplicated, free):
            self._copy(source, target)
            taken[target] = 1
            metrics[(target, 1)] = metrics[(source, 1)]

        # Commit the decisions
        for slot in range(size):
            if slot in taken:
                bit = taken[slot]
                self.active[slot] = True
                self.metric[slot] = metrics[(slot, bit)]
                self.leaves[slot][position] = bit
                self.beta[slot][DEPTHS] = [bit]
            else:
                self.active[slot] = False

    def _copy(self, source, target):
        # Stage lists are replaced, never changed in place, so shallow copies suffice.
        self.alpha[target] = list(self.alpha[source])
        self.left[target] = list(self.left[source])
        self.beta[target] = list(self.beta[source])
        self.leaves[target] = list(self.leaves[source])
        self.metric[target] = self.metric[source]

    def message(self, slot):
        message = [0] * CODE_K
        for k, position in enumerate(INFO_POSITIONS):
            message[CODE_INTERLEAVER[k]] = self.leaves[slot][position]
        return message

    def _choose(self):
        order = sorted(self._slots(), key=lambda slot: (self.metric[slot], slot))
        for slot in order:
            message = self.message(slot)
            if crc24c_ok(message):
                return DecodeResult(message, self.metric[slot], self.channel_nonzero, slot, len(order))
        slot = order[0]
        return DecodeResult(self.message(slot), self.metric[slot], False, slot, len(order))


def decode(channel, known, list_size=8, tie_agree_first=False):
    return ListDecoder(list_size, tie_agree_first).decode(channel, known)
