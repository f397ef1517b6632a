#!/usr/bin/env python3
"""Decoder cycle count

A step reads its parent node and writes one child. A parent of 64 LLRs or
more sits in SRAM, so the step runs path after path at four outputs a cycle
a path; this includes the step from the 64-stage into flip-flops. A smaller
parent sits in flip-flops, and each LLR update unit serves one path at one
output a cycle, so all active paths step together and a step costs one cycle
per output of a path. A step from a parent of two into a leaf takes one cycle
with no gap after it.
Partial-sum updates overlap the steps and cost nothing here. The number of
active paths doubles at each information leaf up to the list size, whatever
the data.
"""

import argparse
import sys

from tables import CODE_N, INFO_HALF_FRAME, INFO_POSITIONS, INFO_SFN0, INFO_SFN1, INFO_SFN2, INFO_SFN3

# Latencies in cycles, as the RTL has them
SRAM_STEP_OVERHEAD = 3
FLOP_STEP_OVERHEAD = 1
LEAF_STEP_OVERHEAD = 0
FROZEN_LEAF = 0
SELECTION = 4
LOAD = 66
FINAL_CHOICE = 7

# Throughput
SRAM_OUTPUTS_PER_PATH = 4
FLOP_OUTPUTS_PER_PATH = 1
SMALLEST_SRAM_NODE = 64

LIMIT = 12000
ALWAYS_KNOWN = (INFO_SFN3, INFO_SFN2, INFO_SFN1)


def ceil_div(a, b):
    return -(-a // b)


def count(list_size, known=ALWAYS_KNOWN):
    totals = {
        "load": LOAD,
        "sram steps": 0,
        "flip-flop steps": 0,
        "step overhead": 0,
        "leaves": 0,
        "selections": 0,
        "final choice": FINAL_CHOICE,
    }
    known_positions = {INFO_POSITIONS[k] for k in known}
    info_positions = set(INFO_POSITIONS)
    active = 1

    def step(parent):
        child = parent // 2
        if parent >= SMALLEST_SRAM_NODE:
            totals["sram steps"] += active * ceil_div(child, SRAM_OUTPUTS_PER_PATH)
            totals["step overhead"] += SRAM_STEP_OVERHEAD
        elif parent > 2:
            totals["flip-flop steps"] += ceil_div(child, FLOP_OUTPUTS_PER_PATH)
            totals["step overhead"] += FLOP_STEP_OVERHEAD
        else:
            totals["flip-flop steps"] += 1
            totals["step overhead"] += LEAF_STEP_OVERHEAD

    def node(size, first_leaf):
        nonlocal active
        if size == 1:
            if first_leaf in info_positions and first_leaf not in known_positions:
                totals["selections"] += SELECTION
                active = min(list_size, 2 * active)
            else:
                totals["leaves"] += FROZEN_LEAF
            return
        step(size)
        node(size // 2, first_leaf)
        step(size)
        node(size // 2, first_leaf + size // 2)

    node(CODE_N, 0)

    # The final choice takes the place of the last selection's gap
    if INFO_POSITIONS[-1] not in known_positions:
        totals["selections"] -= SELECTION
    return totals


def main():
    parser = argparse.ArgumentParser(description="Count decoder cycles for one hypothesis.")
    parser.add_argument("--all-known", action="store_true",
                        help="freeze SFN[0] and the half-frame bit as well")
    args = parser.parse_args()
    known = ALWAYS_KNOWN + ((INFO_SFN0, INFO_HALF_FRAME) if args.all_known else ())

    # Print the breakdown at the planned list size
    totals = count(8, known)
    print("cycles of one hypothesis at L = 8")
    for item, cycles in totals.items():
        print(f"  {item:<16} {cycles:>6}")
    total = sum(totals.values())
    print(f"  {'total':<16} {total:>6}  (limit {LIMIT})")

    # Print the total for every list size
    print("total by list size")
    worst = 0
    for list_size in range(4, 9):
        cycles = sum(count(list_size, known).values())
        worst = max(worst, cycles)
        print(f"  L = {list_size}  {cycles:>6}")

    if worst >= LIMIT:
        print("FAIL: over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
