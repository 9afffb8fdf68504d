#!/usr/bin/env python3
"""Runs a command, or watches a running process, and writes the peak resident memory of its whole process tree."""
import argparse
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def process_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        # after the name: state, ppid, ... and rss is field 24 of the whole line
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE)
    return table


def tree_rss(root, table):
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    count = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][1]
            count += 1
        stack.extend(children.get(pid, []))
    return total, count


def alive(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return stat.read().rsplit(")", 1)[1].split()[0] != "Z"
    except OSError:
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file that receives the peak")
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--pid", type=int, help="watch this running process until it ends or a SIGTERM comes")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if bool(command) == bool(args.pid):
        parser.error("give either a command or --pid")

    stopped = []
    signal.signal(signal.SIGTERM, lambda *_: stopped.append(True))
    start = time.monotonic()
    if command:
        child = subprocess.Popen(command)
        root = child.pid
        running = lambda: child.poll() is None
    else:
        root = args.pid
        running = lambda: alive(root)
    peak = 0
    peak_at = 0.0
    samples = 0
    while running() and not stopped:
        total, count = tree_rss(root, process_table())
        if count:
            samples += 1
            if total > peak:
                peak = total
                peak_at = time.monotonic() - start
        time.sleep(args.interval)
    status = child.wait() if command else 0
    seconds = time.monotonic() - start

    # Sums RSS over the tree, so pages that processes share are counted once for each.
    with open(args.out, "w") as out:
        if samples == 0 and seconds > 2 * args.interval:
            out.write("peak_mib unread\n")
        else:
            out.write(f"peak_mib {peak / 2**20:.0f}\n")
        out.write(f"peak_at_s {peak_at:.0f}\n")
        out.write(f"samples {samples}\n")
        out.write(f"interval_s {args.interval}\n")
        out.write(f"wall_s {seconds:.0f}\n")
        out.write(f"status {status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
