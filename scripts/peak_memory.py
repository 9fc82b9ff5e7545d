#!/usr/bin/env python3
"""Runs a command once its share of memory is free, and records the peak of the resident memory
of it and all its descendants."""

import argparse
import fcntl
import os
import subprocess
import sys
import time


def children_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                resident_pages = int(statm.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), resident_pages)
    return table


def tree_resident(root):
    table = children_table()
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][1]
        stack.extend(children.get(pid, []))
    return total * os.sysconf("SC_PAGE_SIZE")


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


# Every run that shares the machine holds a file in the pool with the memory that it may take.
# A run starts once its share fits the budget beside the others, or when nothing else runs.
def reserve(pool, share, budget):
    os.makedirs(pool, exist_ok=True)
    own = os.path.join(pool, f"{os.getpid()}.gib")
    waited = 0.0
    while True:
        with open(os.path.join(pool, "lock"), "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            held = 0.0
            for name in os.listdir(pool):
                if not name.endswith(".gib"):
                    continue
                path = os.path.join(pool, name)
                if not alive(int(name.split(".")[0])):
                    os.remove(path)
                    continue
                with open(path) as entry:
                    held += float(entry.read())
            if held == 0 or held + share <= budget:
                with open(own, "w") as entry:
                    entry.write(f"{share}\n")
                return own, waited, held
        time.sleep(10)
        waited += 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="file for the peak, in GiB")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--share-gib", type=float, default=0.0, help="memory that the run may take")
    parser.add_argument("--budget-gib", type=float, default=0.0, help="memory that all runs in the pool may take")
    parser.add_argument("--pool", default="", help="folder shared by the runs on this machine")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    reservation = None
    waited = 0.0
    if args.pool:
        if args.share_gib <= 0 or args.budget_gib <= 0:
            parser.error("--pool needs --share-gib and --budget-gib")
        reservation, waited, held = reserve(args.pool, args.share_gib, args.budget_gib)
        print(f"started after {waited:.0f} s, beside {held:.1f} GiB held, with {args.share_gib:.1f} GiB: "
              f"{' '.join(command)}", file=sys.stderr)

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_resident(process.pid))
        time.sleep(args.interval)
    status = process.returncode
    if reservation:
        os.remove(reservation)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(f"peak_resident_gib {peak / 2**30:.2f}\n")
        output.write(f"wall_s {time.time() - start:.0f}\n")
        output.write(f"waited_s {waited:.0f}\n")
        output.write(f"share_gib {args.share_gib:.1f}\n")
        output.write(f"exit {status}\n")
        output.write(f"command {' '.join(command)}\n")
    print(f"peak memory {peak / 2**30:.2f} GiB, exit {status}: {' '.join(command)}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
