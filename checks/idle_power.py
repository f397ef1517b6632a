#!/usr/bin/env python3
"""Idle power share"""

import json
import sys

LIMIT_PERCENT = 15.0
LEAST_ANNOTATED_PERCENT = 95.0


def standard_cell_mw(path, label):
    with open(path) as file:
        result = json.load(file)
    groups = result["groups"]
    cells = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * 1e3
    macros = groups["Macro"]["total"] * 1e3
    annotated = 100.0 * result["annotated_pins"] / result["pins"]
    print(f"idle_power: {label}: standard cells {cells:.3f} mW "
          f"(sequential {groups['Sequential']['total'] * 1e3:.3f}, "
          f"combinational {groups['Combinational']['total'] * 1e3:.3f}, "
          f"clock {groups['Clock']['total'] * 1e3:.3f}), macros {macros:.3f} mW left out, "
          f"activity on {annotated:.1f}% of pins")
    return cells, annotated, bool(result["routed"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: idle_power.py IDLE.json WORKLOAD.json")
    idle, idle_annotated, idle_routed = standard_cell_mw(sys.argv[1], "idle")
    workload, workload_annotated, workload_routed = standard_cell_mw(sys.argv[2], "workload")

    # Refuse activity that did not reach the netlist
    verdict = "PASS"
    for label, annotated in (("idle", idle_annotated), ("workload", workload_annotated)):
        if annotated < LEAST_ANNOTATED_PERCENT:
            print(f"idle_power: {label} activity reached {annotated:.1f}% of pins, "
                  f"under {LEAST_ANNOTATED_PERCENT:.0f}%: FAIL")
            verdict = "FAIL"
    if workload <= 0.0:
        print("idle_power: the workload shows no standard-cell power: FAIL")
        sys.exit(1)
    if not (idle_routed and workload_routed):
        print("idle_power: parasitics are placement estimates and the clock tree may be missing, "
              "so the figure is an estimate")

    share = 100.0 * idle / workload
    if share > LIMIT_PERCENT:
        verdict = "FAIL"
    print(f"idle_power: idle standard-cell power {share:.1f}% of the workload's, "
          f"limit {LIMIT_PERCENT:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
