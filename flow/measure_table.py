#!/usr/bin/env python3
"""Step table"""

import argparse
import csv
import sys


def minutes(seconds):
    seconds = int(float(seconds))
    return f"{seconds // 60}:{seconds % 60:02d}"


def largest(at_peak, names):
    # Name the two largest processes with their Pss and, inside a build, the end of their folder.
    named = []
    for entry in at_peak.split("; ")[:2]:
        fields = entry.split(" ")
        if len(fields) < 3:
            named.append(entry)
            continue
        process = names.get(fields[0], fields[0])
        where = "" if fields[2].startswith("/") else f" in {fields[2]}"
        named.append(f"{process} {fields[1]}{where}")
    return ", ".join(named)


def main():
    parser = argparse.ArgumentParser(description="Write a measured step table as reStructuredText.")
    parser.add_argument("tables", nargs="+", help="tables written by flow/measure.py")
    parser.add_argument("--match", default="", help="keep only steps whose name contains this")
    parser.add_argument("--names", default="tools/process_names.tsv",
                        help="process names and the step kind to show for each")
    args = parser.parse_args()

    # Show each tool by the kind of step it runs.
    names = {}
    with open(args.names) as table:
        for line in table:
            if line.strip():
                process, kind = line.rstrip("\n").split("\t")
                names[process] = kind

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
             row["peak_rss_gib"], row["machine_at_peak_gib"], largest(row["at_peak"], names)) for row in rows]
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
