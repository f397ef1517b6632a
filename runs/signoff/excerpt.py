#!/usr/bin/env python3
"""Sign-off run excerpt"""

import json
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "cell_area_um2", "core_area_um2", "die_area_um2", "power_mw",
           "bench_decode_cycles", "lines_percent", "branches_percent", "mutants_percent",
           "control_mutants_percent", "cells_added", "cells_removed", "cells_resized",
           "cells_moved", "nets_rerouted"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: excerpt.py REPORT_JSON LABEL")
    report_path, label = sys.argv[1], sys.argv[2]
    with open(report_path) as report_file:
        report = json.load(report_file)

    # Give each check's status, then the verdict and the main figures
    print(f"Excerpt of the whole sign-off run {label}, written by runs/signoff/excerpt.py from its report.json")
    print(f"design {report['name']}, signoff {report['version']}")
    for name, check in report["checks"].items():
        print(f"{name:<12} {check['status']}")
    print(f"release bars: {'yes' if report.get('release') else 'no'}")
    print(f"verdict: SIGNOFF {report['verdict']}")
    figures = dict(report.get("figures", {}))
    for check in report["checks"].values():
        for name, figure in (check.get("figures") or {}).items():
            figures.setdefault(name, figure["value"] if isinstance(figure, dict) else figure)
    for name in FIGURES:
        if name in figures:
            print(f"{name:<24} {figures[name]:.6g}")


if __name__ == "__main__":
    main()
