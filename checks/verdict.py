#!/usr/bin/env python3
"""Check verdict from run logs"""

import re
import sys


def judge(name, path):
    try:
        with open(path) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        return [f"no log {path} ({error.strerror})"]
    faults = []
    statuses = [line for line in lines if line.startswith(f"{name}: exit status ")]
    if not statuses:
        faults.append(f"{path} has no exit status, so the run was cut short")
    elif statuses[-1] != f"{name}: exit status 0":
        faults.append(f"{path} ends with {statuses[-1].split(': ', 1)[1]}")
    verdicts = [line for line in lines if re.match(rf"{re.escape(name)}: .*: (PASS|FAIL)$", line)]
    if not verdicts:
        faults.append(f"{path} has no verdict line")
    faults.extend(f"{path}: {line}" for line in verdicts if line.endswith(": FAIL"))
    return faults


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: verdict.py CHECK LOG...")
    name = sys.argv[1]
    faults = []
    for path in sys.argv[2:]:
        faults.extend(judge(name, path))
    for fault in faults:
        print(f"{name}: {fault}")
    print(f"{name}: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
