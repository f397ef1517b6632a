#!/usr/bin/env python3
"""Step time and memory"""

import argparse
import datetime
import fcntl
import os
import signal
import subprocess
import sys
import time

GIB = 1024.0 ** 3
HEADER = ("stage", "start", "wall_s", "exit", "peak_pss_gib", "peak_rss_gib",
          "machine_at_peak_gib", "machine_peak_gib", "samples", "at_peak")


def machine_used():
    """Used memory of the machine in bytes: MemTotal less MemAvailable."""
    fields = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"] - fields["MemAvailable"]


def parents():
    """Map of every process to its parent."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except OSError:
            continue
        # The command name sits in parentheses and may hold spaces.
        rest = text[text.rindex(")") + 2:].split()
        table[int(entry)] = int(rest[1])
    return table


def descendants(root, table):
    children = {}
    for pid, ppid in table.items():
        children.setdefault(ppid, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def memory(pid):
    """(Pss, RSS) of one process in bytes, or None once it has gone."""
    pss = rss = None
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    pss = int(line.split()[1]) * 1024
                elif line.startswith("Rss:"):
                    rss = int(line.split()[1]) * 1024
    except OSError:
        return None
    if pss is None or rss is None:
        return None
    return pss, rss


def describe(pid, pss):
    try:
        with open(f"/proc/{pid}/comm") as comm:
            name = comm.read().strip()
        folder = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return None
    tail = "/".join(folder.rstrip("/").split("/")[-3:])
    return f"{name} {pss / GIB:.2f} {tail}"


def append_row(path, row):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "a") as table:
        fcntl.flock(table, fcntl.LOCK_EX)
        table.seek(0, os.SEEK_END)
        if table.tell() == 0:
            table.write("\t".join(HEADER) + "\n")
        table.write("\t".join(str(value) for value in row) + "\n")
        table.flush()
        fcntl.flock(table, fcntl.LOCK_UN)


def main():
    parser = argparse.ArgumentParser(description="Run one build step and table its wall time and peak memory.")
    parser.add_argument("--table", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--trace")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    started = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"measure: {args.stage}: can't start {command[0]}: {error}", file=sys.stderr)
        append_row(args.table, (args.stage, started, 0, 125, "", "", "", "", 0, "not started"))
        return 125

    # Pass an interrupt or a stop on to the step, and go on measuring until it ends.
    def forward(signum, _frame):
        try:
            child.send_signal(signum)
        except OSError:
            pass
    for signum in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(signum, forward)

    trace = open(args.trace, "a") if args.trace else None
    peak_pss = peak_rss = 0
    machine_peak = machine_at_peak = 0
    at_peak = ""
    samples = 0
    while True:
        status = child.poll()
        table = parents()
        tree = descendants(child.pid, table)
        pss_sum = rss_sum = 0
        largest = []
        for pid in tree:
            found = memory(pid)
            if found is None:
                continue
            pss_sum += found[0]
            rss_sum += found[1]
            largest.append((found[0], pid))
        used = machine_used()
        samples += 1
        machine_peak = max(machine_peak, used)
        peak_rss = max(peak_rss, rss_sum)
        if pss_sum > peak_pss:
            peak_pss = pss_sum
            machine_at_peak = used
            named = [describe(pid, pss) for pss, pid in sorted(largest, reverse=True)[:3]]
            at_peak = "; ".join(name for name in named if name)
        if trace:
            trace.write(f"{time.time() - start:.0f}\t{pss_sum / GIB:.2f}\t{used / GIB:.2f}\n")
            trace.flush()
        if status is not None:
            break
        time.sleep(args.interval)

    wall = time.time() - start
    append_row(args.table, (args.stage, started, f"{wall:.0f}", status,
                            f"{peak_pss / GIB:.2f}", f"{peak_rss / GIB:.2f}",
                            f"{machine_at_peak / GIB:.2f}", f"{machine_peak / GIB:.2f}",
                            samples, at_peak or "none"))
    if trace:
        trace.close()
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
