#!/usr/bin/env python3
"""Model self-test"""

import random
import re
import sys
import time
from pathlib import Path

import casefile
import cycles
import tables
from block import Block, command, execute, ADDR_COMMAND, addr_ctx_config
from combiner import LOAD_ORDER, bank_address
from decoder import decode, known_bits
from encoder import (
    Mib, channel, encode, kronecker_rows, payload_bits, payload_scrambling,
    payload_sequence, payload_value, polar_matrix_product, polar_transform,
)
from gold import gold
from input_unit import ContextConfig, PERIOD_FRAMES, beat_word, is_repeat, takes
from mask import codeword_difference, message_difference

REPOSITORY = Path(__file__).resolve().parent.parent

failures = []
skipped = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"    FAIL {text}", flush=True)
    return condition


def section(title):
    print(f"{title} ...", flush=True)


def ssb_beats(llrs):
    return [llrs[8 * beat:8 * beat + 8] for beat in range(tables.SSB_BEATS)]


# Tables

def test_tables():
    section("tables")
    for fault in tables.check():
        check(False, fault)

    # Compare with the RTL package
    package = REPOSITORY / "rtl" / "pbch_pkg.sv"
    if not package.exists():
        skipped.append("tables against rtl/pbch_pkg.sv (file missing)")
        print("    skipped: rtl/pbch_pkg.sv not found")
        return
    text = package.read_text()
    before = len(failures)
    pairs = {
        "SUBBLOCK_P": tables.SUBBLOCK_PATTERN,
        "PAYLOAD_G": tables.PAYLOAD_INTERLEAVER,
        "CODE_INTERLEAVER": tables.CODE_INTERLEAVER,
        "INFO_POSITION": tables.INFO_POSITIONS,
    }
    for name, values in pairs.items():
        match = re.search(rf"{name}\s*\[\d+\]\s*=\s*'\{{([^}}]*)\}}", text)
        if check(match is not None, f"{name} not found in the RTL package"):
            typed = tuple(int(value) for value in re.findall(r"\d+", match.group(1)))
            check(typed == tuple(values), f"{name} differs between model and RTL package")
    match = re.search(r"CRC24C_POLY\s*=\s*24'h([0-9A-Fa-f]+)", text)
    if check(match is not None, "CRC24C_POLY not found in the RTL package"):
        check(int(match.group(1), 16) == tables.CRC24C_POLY, "CRC24C_POLY differs from the RTL package")
    if len(failures) == before:
        print("    model tables agree with the RTL package")


# Gold sequence

def test_gold():
    section("Gold sequence against a state-register form")
    for c_init in (0, 1, 17, 300, 1007):
        x1 = 1
        x2 = c_init
        bits = []
        for n in range(tables.GOLD_NC + 2000):
            if n >= tables.GOLD_NC:
                bits.append((x1 ^ x2) & 1)
            x1 = (x1 >> 1) | (((x1 >> 3) ^ x1) & 1) << 30
            x2 = (x2 >> 1) | (((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30
        check(gold(c_init, 0, 2000) == bits, f"Gold sequence differs for c_init {c_init}")
        check(gold(c_init, 1728, 200) == bits[1728:1928], f"Gold offset read differs for c_init {c_init}")


# Encoder

def test_polar_transform():
    section("fast polar transform against the matrix product")
    rng = random.Random(1)
    rows = kronecker_rows(tables.CODE_N)
    for trial in range(6):
        u = [rng.getrandbits(1) for _ in range(tables.CODE_N)]
        check(polar_transform(u) == polar_matrix_product(u, rows), f"polar transform differs, trial {trial}")
    unit = [0] * tables.CODE_N
    unit[tables.CODE_N - 1] = 1
    check(polar_transform(unit) == [1] * tables.CODE_N, "last row of G_N is not all ones")


def test_input_mapping():
    section("beat to bank word mapping and bank map")
    words = [beat_word(beat) for beat in range(tables.SSB_BEATS)]
    check(sorted(words[:64]) == list(range(64)), "beats 0 to 63 do not cover the 64 words")
    repeats = [beat for beat in range(tables.SSB_BEATS) if is_repeat(beat)]
    check(repeats == list(range(64, 108)), "repeat marking is not beats 64 to 107")
    check([words[beat] for beat in repeats] == words[:44], "repeat beats do not land on the words of beats 0 to 43")
    check(sorted(LOAD_ORDER) == list(range(64)), "load order does not cover the 64 words")
    places = {bank_address(c, h, w) for c in range(4) for h in range(8) for w in range(64)}
    check(len(places) == 16 * 128, "bank map is not one to one")


def noiseless_case(cell_id, ssb_index, lmax, sfn, half_frame, message, list_size,
                   sfn0_known=False, half_frame_known=False):
    block = Block(list_size)
    config = ContextConfig(lmax8=lmax == 8, sfn0_known=sfn0_known, sfn0=sfn & 1,
                           half_frame_known=half_frame_known, half_frame=half_frame)
    block.write(addr_ctx_config(0), config.register())
    block.write(ADDR_COMMAND, command(0, start=True))
    mib = Mib(sfn=sfn, half_frame=half_frame, message=message, k_ssb_msb=message & 1)
    stages = encode(mib, cell_id, ssb_index, lmax)
    llrs = [40 if bit == 0 else -40 for bit in stages.bits]
    block.ssb(0, ssb_index, cell_id, ssb_beats(llrs))

    # The banks must hold the codeword's signs after descrambling and folding
    channel_llrs = block.banks.channel(0, (sfn >> 1) & 7)
    check([0 if llr > 0 else 1 for llr in channel_llrs] == stages.d,
          f"bank contents differ from the codeword, cell {cell_id}")
    results = block.write(ADDR_COMMAND, command(0, decode_mask=1 << ((sfn >> 1) & 7)))
    return results[0], payload_value(stages.a_bar)


def test_noiseless():
    section("noiseless encode and decode, every hypothesis position")
    rng = random.Random(2)
    count = 0
    for cell_id, ssb_index, lmax, list_size in ((17, 0, 4, 8), (300, 3, 4, 8), (1007, 7, 8, 8),
                                                (511, 5, 8, 4), (0, 6, 8, 6)):
        for position in range(8):
            sfn = rng.getrandbits(6) << 4 | position << 1 | rng.getrandbits(1)
            half_frame = rng.getrandbits(1) if lmax == 8 else 0
            message = rng.getrandbits(17)
            flags = dict(sfn0_known=position % 2 == 0, half_frame_known=position % 3 == 0)
            result, expected = noiseless_case(cell_id, ssb_index, lmax, sfn, half_frame,
                                              message, list_size, **flags)
            check(result.crc_ok and result.payload == expected and result.metric == 0,
                  f"cell {cell_id} Lmax {lmax} L {list_size} SFN 0x{sfn:03x}: got "
                  f"crc_ok {result.crc_ok} payload 0x{result.payload:08x}, wanted 0x{expected:08x}")
            count += 1
    print(f"    {count} SSBs decoded")


# Mask generator

def test_mask():
    section("mask against two directly encoded periods")
    count = 0
    for cell_id, half_frame, low in ((17, 0, 0), (700, 1, 1)):
        pseq = payload_sequence(cell_id)
        for period_code in (0, 1, 2):
            frames = PERIOD_FRAMES[period_code]
            step = frames // 2
            for h in range(8):
                first_sfn = 0x2C0 | h << 1 | low
                first = encode(Mib(sfn=first_sfn, half_frame=half_frame, message=0x0F0F0),
                               cell_id, 0, 4).d
                for period in range(1, 16):
                    if not takes(h, period, step):
                        break
                    later = encode(Mib(sfn=first_sfn + period * frames, half_frame=half_frame,
                                       message=0x0F0F0), cell_id, 0, 4).d
                    predicted = codeword_difference(message_difference(pseq, h, period, step))
                    check(predicted == [x ^ y for x, y in zip(first, later)],
                          f"mask differs: cell {cell_id} period code {period_code} h {h} k {period}")
                    count += 1
    print(f"    {count} period pairs compared")


# Soft combining

def test_combining():
    section("soft combining of four periods at low SNR")
    trials = 12
    amplitude, sigma = 10, 30
    single = 0
    combined = 0
    for trial in range(trials):
        rng = random.Random(1000 + trial)
        cell_id = rng.randrange(1008)
        first_sfn = rng.getrandbits(6) << 4 | 1 << 1
        message = rng.getrandbits(17)
        block = Block(8)
        block.write(ADDR_COMMAND, command(0, start=True))
        wanted = payload_value(payload_bits(Mib(sfn=first_sfn, message=message)))
        hypothesis = (first_sfn >> 1) & 7
        for period in range(4):
            mib = Mib(sfn=first_sfn + 2 * period, message=message)
            llrs = channel(encode(mib, cell_id, 0, 4).bits, amplitude, sigma, rng)
            block.ssb(0, 0, cell_id, ssb_beats(llrs))
            if period == 0:
                result = block.decode(0, 1 << hypothesis)[0]
                single += result.crc_ok and result.payload == wanted
        result = block.decode(0, 1 << hypothesis)[0]
        combined += result.crc_ok and result.payload == wanted
    print(f"    amplitude {amplitude}, sigma {sigma}: one period {single}/{trials} pass, "
          f"four periods {combined}/{trials} pass")
    check(single <= trials // 4, "one period alone passes too often to show combining")
    check(combined >= trials - 1, "four combined periods fail too often")


def test_tie_rule():
    section("A1 tie rule on a noiseless SSB and on zero LLRs")
    scramble = payload_scrambling(payload_sequence(17), 0)
    known = known_bits(0, scramble)
    for tie_agree_first in (False, True):
        stages = encode(Mib(sfn=0x100, message=0x12345), 17, 0, 4)
        result = decode([30 if bit == 0 else -30 for bit in stages.d], known, 8, tie_agree_first)
        check(result.crc_ok and result.message == stages.c, f"noiseless decode fails with tie_agree_first {tie_agree_first}")
    zero_a0 = decode([0] * tables.CODE_N, known, 8, False)
    zero_a1 = decode([0] * tables.CODE_N, known, 8, True)
    check(zero_a0.metric == 0 and zero_a1.metric == 0, "zero LLRs give a nonzero metric")


# Cases and cycle count

def test_cases():
    section("written cases replay against the model")
    folder = REPOSITORY / "tests" / "cases"
    files = sorted(folder.glob("*.hex"))
    if not files:
        skipped.append("case replay (no tests/cases/*.hex)")
        print("    skipped: no cases written yet")
        return
    for path in files:
        words = casefile.parse(path.read_text())

        # Take the list size from the case's CAPABILITY read
        list_size = 8
        for word in words:
            if word >> 120 == casefile.READ and casefile.field(word, 111, 96) == 0:
                list_size = casefile.field(word, 3, 0)
                break
        results, reads = execute(words, list_size)
        expects = [w for w in words if w >> 120 == casefile.EXPECT]
        check(len(expects) == len(results), f"{path.name}: {len(expects)} EXPECT words, model gives {len(results)}")
        for word, result in zip(expects, results):
            check(word == casefile.expect_word(result), f"{path.name}: EXPECT differs for {result}")
        read_words = [w for w in words if w >> 120 == casefile.READ]
        for word, (address, mask, value) in zip(read_words, reads):
            if value is not None:
                check((value & mask) == casefile.field(word, 31, 0),
                      f"{path.name}: READ of 0x{address:03x} differs")
        print(f"    {path.name}: {len(results)} results, {len(reads)} reads")


def test_cycles():
    section("cycle count")
    totals = cycles.count(8)
    total = sum(totals.values())
    print(f"    {total} cycles at L = 8")
    check(total < cycles.LIMIT, f"{total} cycles is over {cycles.LIMIT}")


def main():
    began = time.time()
    for test in (test_tables, test_gold, test_polar_transform, test_input_mapping, test_noiseless,
                 test_mask, test_combining, test_tie_rule, test_cases, test_cycles):
        test()
    print(f"{time.time() - began:.1f} s")
    for item in skipped:
        print(f"not run: {item}")
    if failures:
        print(f"FAIL ({len(failures)} checks)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
