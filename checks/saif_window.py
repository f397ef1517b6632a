#!/usr/bin/env python3
"""Activity of a time window"""

import re
import sys

FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")
DURATION = re.compile(r"^(\s*)\(DURATION\s+(\d+)\)\s*$")


def name_of(line):
    return FIELD.sub("", line).strip()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: saif_window.py BEFORE.saif UNTIL_END.saif WINDOW.saif")
    before_path, until_path, window_path = sys.argv[1:]
    nets = 0
    duration = None

    # Subtract line by line, since both files come from the same netlist and writer
    with open(before_path) as before, open(until_path) as until, open(window_path, "w") as window:
        for number, (early, late) in enumerate(zip(before, until), start=1):
            early_duration = DURATION.match(early)
            late_duration = DURATION.match(late)
            if early_duration and late_duration:
                duration = int(late_duration.group(2)) - int(early_duration.group(2))
                if duration <= 0:
                    sys.exit(f"activity window: duration {duration} is not positive")
                window.write(f"{late_duration.group(1)}(DURATION {duration})\n")
                continue
            early_fields = FIELD.findall(early)
            late_fields = FIELD.findall(late)
            if not late_fields:
                if early.strip() != late.strip():
                    sys.exit(f"activity window: line {number} differs between the files: {late.strip()}")
                window.write(late)
                continue
            if name_of(early) != name_of(late) or [key for key, _ in early_fields] != [key for key, _ in late_fields]:
                sys.exit(f"activity window: line {number} names different nets: {name_of(late)}")
            values = {key: int(value) for key, value in late_fields}
            for key, value in early_fields:
                values[key] -= int(value)
                if values[key] < 0:
                    sys.exit(f"activity window: {key} of {name_of(late)} falls by {-values[key]}; the runs differ")
            window.write(FIELD.sub(lambda match: f"({match.group(1)} {values[match.group(1)]})", late))
            nets += 1

    # Refuse files of different lengths or without a duration
    with open(before_path) as before, open(until_path) as until:
        if sum(1 for _ in before) != sum(1 for _ in until):
            sys.exit("activity window: the files have different lengths")
    if duration is None:
        sys.exit("activity window: no DURATION line")
    print(f"activity window: {nets} nets over {duration} time units written to {window_path}")


if __name__ == "__main__":
    main()
