#!/usr/bin/env python3
"""Stitched scan chain lengths"""

import re
import sys

CHAINS = 8


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_lengths.py STITCH_LOG NETLIST PLUSARG_FILE")
    log_path, netlist_path, plusarg_path = sys.argv[1:]

    # Read the length of each chain from the stitching log
    lengths = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"scan: chain (\d+) has (\d+) flip-flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        print(f"scan_shift: the stitching log names chains {sorted(lengths)}, not 0 to {CHAINS - 1}: FAIL")
        sys.exit(1)

    # Count the scan flip-flops of the netlist
    with open(netlist_path) as netlist:
        flops = sum(1 for line in netlist if re.match(r"\s*SDFHx\d+_ASAP7_75t_\w+\s", line))
    stitched = sum(lengths.values())
    print(f"scan_shift: {flops} scan flip-flops in {netlist_path}, {stitched} on the stitched chains")
    if flops != stitched:
        print(f"scan_shift: scan flip-flops not on a stitched chain {flops - stitched}, limit 0: FAIL")
        sys.exit(1)

    with open(plusarg_path, "w") as plusargs:
        plusargs.write(" ".join(f"+chain_{chain}={lengths[chain]}" for chain in range(CHAINS)) + "\n")


if __name__ == "__main__":
    main()
