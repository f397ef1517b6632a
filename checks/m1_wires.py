#!/usr/bin/env python3
"""Signal wiring on M1"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: m1_wires.py DEF")
    path = sys.argv[1]
    print(f"signal-layers: reading the routing of {path}")

    # Walk the regular nets and sort every M1 entry into vias and wires
    # A via entry names one point and a via (VIA12 puts an enclosure on M1 inside the pin); a
    # wire names two points or a patch. A metal-only respin can leave M1 untouched only if
    # no signal wire runs there.
    in_nets = False
    net = ""
    routed = 0
    vias = 0
    wires = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*?)(?=\s+NEW\s|;|$)", line):
                if match.group(1) == "M1":
                    points = re.findall(r"\(([^)]*)\)", match.group(2))
                    if len(points) == 1 and "RECT" not in match.group(2):
                        vias += 1
                    else:
                        wires.append(net)
                routed += 1
    if not in_nets or routed == 0:
        print("signal-layers: no routed regular net found: FAIL")
        sys.exit(1)

    # Report
    print(f"signal-layers: {routed} routed entries, {vias} VIA12 landings on M1")
    for name in sorted(set(wires))[:10]:
        print(f"signal-layers: net {name} has wiring on M1")
    verdict = "PASS" if not wires else "FAIL"
    print(f"signal-layers: signal wires and patches on M1 {len(wires)}, limit 0: {verdict}")
    sys.exit(0 if not wires else 1)


if __name__ == "__main__":
    main()
