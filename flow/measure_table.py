#!/usr/bin/env python3
"""Step table"""

import argparse
import csv
import sys


def minutes(seconds):
    seconds = int(float(seconds))
    return f"{seconds // 60}:{seconds % 60:02d}"


def largest(at_peak):
    # Keep the largest process: its name, Pss and the last part of its folder.
    first = at_peak.split("; ")[0].split(" ")
    if len(first) < 3:
        return at_peak
    return f"{first[0]} in {first[2].split('/')[-1]}"


def main():
    parser = argparse.ArgumentParser(description="Write a measured step table as reStructuredText.")
    parser.add_argument("tables", nargs="+", help="tables written by flow/measure.py")
    parser.add_argument("--match", default="", help="keep only steps whose name contains this")
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        with open(path, newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                if args.match in row["stage"]:
                    rows.append(row)
    if not rows:
        sys.exit("measure_table: no steps found")
    rows.sort(key=lambda row: row["start"])

    header = ("step", "start", "wall", "exit", "peak Pss GiB", "peak RSS GiB", "machine GiB", "largest at peak")
    body = [(row["stage"], row["start"][11:19], minutes(row["wall_s"]), row["exit"], row["peak_pss_gib"],
             row["peak_rss_gib"], row["machine_at_peak_gib"], largest(row["at_peak"])) for row in rows]
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    print(rule)
    for line in body:
        print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
