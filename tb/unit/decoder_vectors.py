#!/usr/bin/env python3
"""Decoder unit vectors

The file holds one 128-bit hex word a line:
  word 0                 number of decodes
  per decode             header: [1:0] context, [15:8] hypothesis mask,
                         [16] SFN[0] known, [17] SFN[0], [18] half-frame
                         known, [19] half-frame bit, [27:20] load gap
                         permille, [39:32] first-word delay
                         c(0) to c(115) of the context
  per hypothesis         64 bank words in word order, then the result:
                         [31:0] bits, [63:32] scrambling, [79:64] metric,
                         [80] CRC passed, [83:81] slot, [87:84] paths,
                         [111:96] decode cycles without load gaps
"""

import argparse
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from decoder import ListDecoder, known_bits  # noqa: E402
from encoder import Mib, encode, payload_scrambling, payload_sequence  # noqa: E402
from tables import CODE_N, INFO_POSITIONS, LLR_MAX  # noqa: E402

# Decoder latencies in cycles
LOAD_CYCLES = 66        # first bank word to the first step
SRAM_STEP_GAP = 3       # after a step that reads SRAM
FLOP_STEP_GAP = 1       # after a step among flip-flops
SELECTION_GAP = 4       # after a leaf that selects survivors
FINAL_CYCLES = 8        # last leaf to the result, with the first path passing


def decode_cycles(list_size, known, checked):
    """Cycles of one hypothesis as the RTL schedules it.

    checked is the number of paths whose CRC the final choice looked at.
    """
    selecting = {position for k, position in enumerate(INFO_POSITIONS) if k not in known}
    steps = []
    active = 1

    def step(level):
        if level >= 6:
            steps.append((active << (level - 3), SRAM_STEP_GAP))
        else:
            steps.append((1 << (level - 1), FLOP_STEP_GAP))

    def leaf(position):
        nonlocal active
        if position in selecting:
            steps.append((1, SELECTION_GAP))
            active = min(list_size, 2 * active)
        else:
            steps.append((1, 0))

    def node(level, first):
        if level == 1:
            leaf(first)
            leaf(first + 1)
            return
        step(level)
        node(level - 1, first)
        step(level)
        node(level - 1, first + (1 << (level - 1)))

    node(9, 0)
    last_issue = sum(issues + gap for issues, gap in steps) - steps[-1][1] - 1
    return LOAD_CYCLES + last_issue + FINAL_CYCLES + checked - 1


def clamp(value):
    return max(-LLR_MAX, min(LLR_MAX, value))


def noisy_channel(codeword, amplitude, sigma, rng):
    return [clamp(round(amplitude * (1 - 2 * bit) + rng.gauss(0.0, sigma))) for bit in codeword]


def bank_words(channel):
    words = []
    for word in range(CODE_N // 8):
        value = 0
        for lane in range(8):
            value |= (channel[8 * word + lane] & 0xFF) << (8 * lane)
        words.append(value)
    return words


def random_mib(rng):
    return Mib(sfn=rng.randrange(1024), half_frame=rng.randrange(2), message=rng.randrange(1 << 17),
               k_ssb_msb=rng.randrange(2), reserved=rng.randrange(4), choice=rng.randrange(2))


class Writer:
    def __init__(self, list_size, tie_agree_first, rng):
        self.list_size = list_size
        self.tie_agree_first = tie_agree_first
        self.rng = rng
        self.words = []
        self.decodes = 0
        self.hypotheses = 0
        self.passed = 0

    def decode(self, context, mask, channels, flags, pseq, gap=0, delay=0):
        """channels maps hypothesis to 512 LLRs; flags are the known flags and values."""
        sfn0_known, sfn0, half_frame_known, half_frame = flags
        header = (context | mask << 8 | sfn0_known << 16 | sfn0 << 17 | half_frame_known << 18
                  | half_frame << 19 | gap << 20 | delay << 32)
        self.words.append(header)
        self.words.append(sum(bit << n for n, bit in enumerate(pseq)))
        self.decodes += 1
        for hypothesis in range(8):
            if not mask >> hypothesis & 1:
                continue
            scramble = payload_scrambling(pseq, hypothesis % 4)
            known = known_bits(hypothesis, scramble, sfn0_known, sfn0, half_frame_known, half_frame)
            decoder = ListDecoder(self.list_size, self.tie_agree_first)
            result = decoder.decode(channels[hypothesis], known)
            order = sorted(decoder._slots(), key=lambda slot: (decoder.metric[slot], slot))
            checked = order.index(result.slot) + 1 if result.crc_ok else len(order)
            cycles = decode_cycles(self.list_size, known, checked)
            self.words += bank_words(channels[hypothesis])
            bits = sum(bit << i for i, bit in enumerate(result.message[:32]))
            scramble_value = sum(bit << i for i, bit in enumerate(scramble))
            self.words.append(bits | scramble_value << 32 | result.metric << 64 | int(result.crc_ok) << 80
                              | result.slot << 81 | result.paths << 84 | cycles << 96)
            self.hypotheses += 1
            self.passed += int(result.crc_ok)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(f"{self.decodes:032x}\n")
            for word in self.words:
                handle.write(f"{word:032x}\n")


def transmitted(rng, cell_id, lmax=8):
    """A codeword and the hypothesis that matches its SFN."""
    mib = random_mib(rng)
    stages = encode(mib, cell_id, rng.randrange(8), lmax)
    return stages.d, (mib.sfn >> 1) & 7, mib


def build(list_size, tie_agree_first, seed, scale):
    rng = random.Random(seed)
    writer = Writer(list_size, tie_agree_first, rng)
    started = time.time()

    def report(name):
        print(f"decoder_vectors: L={list_size} {name}: {writer.decodes} decodes, "
              f"{writer.hypotheses} hypotheses, {writer.passed} pass CRC "
              f"({time.time() - started:.1f} s)", flush=True)

    # Decode noisy codewords under their own hypothesis, every flag setting
    for case in range(8 * scale):
        cell_id = rng.randrange(1008)
        codeword, true_hypothesis, mib = transmitted(rng, cell_id)
        sfn0_known = case & 1
        half_frame_known = case >> 1 & 1
        sfn0 = (mib.sfn & 1) ^ int(case % 8 >= 6)
        flags = (sfn0_known, sfn0, half_frame_known, mib.half_frame)
        amplitude = rng.choice((6, 10, 16, 24))
        channel = noisy_channel(codeword, amplitude, rng.choice((8.0, 14.0, 20.0)), rng)
        writer.decode(rng.randrange(4), 1 << true_hypothesis, {true_hypothesis: channel}, flags,
                      payload_sequence(cell_id), gap=rng.choice((0, 0, 100)), delay=rng.randrange(40))
    report("noisy codewords")

    # Decode every hypothesis of one context, the true one among them
    for case in range(2 * scale):
        cell_id = rng.randrange(1008)
        codeword, true_hypothesis, mib = transmitted(rng, cell_id)
        channels = {}
        for hypothesis in range(8):
            amplitude = 20 if hypothesis == true_hypothesis else rng.choice((4, 12))
            channels[hypothesis] = noisy_channel(codeword, amplitude, 12.0, rng)
        flags = (rng.randrange(2), mib.sfn & 1, rng.randrange(2), mib.half_frame)
        writer.decode(rng.randrange(4), 0xFF, channels, flags, payload_sequence(cell_id),
                      gap=rng.choice((0, 50)), delay=rng.randrange(8))
    report("every hypothesis")

    # Fill the metrics with ties: small LLRs with many zeros, and all zeros
    for case in range(4 * scale):
        cell_id = rng.randrange(1008)
        codeword, true_hypothesis, mib = transmitted(rng, cell_id)
        if case % 4 == 3:
            channel = [0] * CODE_N
        else:
            channel = noisy_channel(codeword, rng.choice((0, 1, 2)), rng.choice((0.6, 1.2, 2.0)), rng)
        hypothesis = rng.randrange(8) if case % 2 else true_hypothesis
        flags = (rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(2))
        writer.decode(rng.randrange(4), 1 << hypothesis, {hypothesis: channel}, flags,
                      payload_sequence(cell_id), delay=rng.randrange(4))
    report("metric ties")

    # Saturate the channel and the g outputs
    for case in range(2 * scale):
        cell_id = rng.randrange(1008)
        codeword, true_hypothesis, mib = transmitted(rng, cell_id)
        channel = noisy_channel(codeword, 120, 60.0, rng)
        flags = (1, mib.sfn & 1, 1, mib.half_frame)
        writer.decode(rng.randrange(4), 1 << true_hypothesis, {true_hypothesis: channel}, flags,
                      payload_sequence(cell_id))
    report("saturated channels")

    # Decode random LLRs, which leave the CRC to chance
    for case in range(scale):
        cell_id = rng.randrange(1008)
        mask = rng.randrange(1, 256)
        channels = {h: [rng.randrange(-LLR_MAX, LLR_MAX + 1) for _ in range(CODE_N)] for h in range(8)}
        flags = (rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(2))
        writer.decode(rng.randrange(4), mask, channels, flags, payload_sequence(cell_id))
    report("random channels")

    # Accept an empty mask
    writer.decode(rng.randrange(4), 0, {}, (0, 0, 0, 0), payload_sequence(0))
    report("empty mask")
    return writer


def main():
    parser = argparse.ArgumentParser(description="Write decoder unit vectors from the model.")
    parser.add_argument("--list-size", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=2, help="cases per group, in units")
    parser.add_argument("--tie-agree-first", action="store_true",
                        help="expect the A1 tie rule: an agreeing candidate wins a metric tie")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    writer = build(args.list_size, args.tie_agree_first, args.seed, args.scale)
    writer.write(args.output)
    print(f"decoder_vectors: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
