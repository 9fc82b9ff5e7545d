#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

LAYOUT_CHECKS = [
    "macros_outside_die",
    "macros_off_grid",
    "macro_overlaps",
    "macros_not_fixed",
    "supply_pins_off_net",
    "supply_grid VDD",
    "supply_grid VSS",
    "nets_unrouted",
    "nets_open",
]
MODE_CHECKS = ["sdc_not_found", "unconstrained_endpoints"]


class InputFault(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputFault(f"{path}: {error.strerror}") from None


def read_report(path):
    counts = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        value = fields[-1]
        if len(fields) < 2 or not (value.isdigit() or value == "error"):
            raise InputFault(f"{path}:{number}: can't read '{line}'")
        item = " ".join(fields[:-1])
        if item in counts:
            raise InputFault(f"{path}:{number}: '{item}' appears twice")
        counts[item] = value
    return counts


def read_figures(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            value = float(fields[1]) if len(fields) == 2 else math.nan
        except ValueError:
            value = math.nan
        if math.isnan(value):
            raise InputFault(f"{path}:{number}: can't read '{line}'")
        figures[fields[0]] = value
    return figures


# text in a router report that holds no marker is not understood
def count_markers(path, pattern):
    text = read_text(path)
    count = len(re.findall(pattern, text, re.MULTILINE))
    if text.strip() and count == 0:
        raise InputFault(f"{path}: holds text but no marker that it can count")
    return count


def read_pending(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, *reason = line.split(None, 1)
        reason = reason[0] if reason else ""
        # a key without a colon names an item of another of the project's scripts
        if ":" not in key:
            continue
        parts = key.split(":", 2)
        if len(parts) < 2 or not all(parts) or not reason.strip():
            raise InputFault(f"{path}:{number}: can't read '{line}'")
        rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, reason.strip()))
    return rows


# Negative slack is excused by a row NAME:slack, which covers all of a design's slack, or by
# NAME:slack:ITEM with ITEM named as in sign-off (setup/MODE/CORNER or hold/MODE/CORNER). Both
# take * in NAME and ITEM, and no other row excuses anything here.
def excuse(rows, design, item):
    for name, check, pattern, reason in rows:
        if check == "slack" and fnmatch.fnmatchcase(design, name) and (
            pattern is None or fnmatch.fnmatchcase(item, pattern)
        ):
            return f"{name}:{check}" + (f":{pattern}" if pattern else "") + f"  {reason}"
    return None


class Tally:
    def __init__(self):
        self.passed = self.pending = self.failed = self.unread = 0

    def judge(self, design, item, value, failed, note=""):
        status = "FAIL" if failed else "PASS"
        self.failed += failed
        self.passed += not failed
        print(f"{status} {design} {item} {value}{note}")

    def excused(self, design, item, value, row):
        self.pending += 1
        print(f"OPEN {design} {item} {value} (pending: {row})")

    def fault(self, design, message):
        self.unread += 1
        print(f"ERROR {design} {message}")


def judge_level(folder, modes, corners, pending, tally):
    design = folder.name

    try:
        counts = read_report(folder / "checks" / "layout_checks.rpt")
    except InputFault as fault:
        tally.fault(design, fault)
        counts = None
    if counts is not None:
        expected = LAYOUT_CHECKS + [f"{check} {mode}" for mode in modes for check in MODE_CHECKS]
        for item in expected:
            if item not in counts:
                tally.fault(design, f"{item}: missing from the check report")
            elif counts[item] == "error":
                tally.judge(design, item, "error", True, " (the check could not run; see layout_checks.log)")
            else:
                tally.judge(design, item, counts[item], int(counts[item]) > 0)
        for item in counts:
            if item not in expected:
                tally.judge(design, item, counts[item], counts[item] == "error" or int(counts[item]) > 0)

    used = set()
    for mode in modes:
        for corner in corners:
            path = folder / "timing" / mode / f"{corner}.figures"
            try:
                figures = read_figures(path)
                for kind in ("setup", "hold"):
                    name = f"{kind}_wns_{corner}"
                    if name not in figures:
                        raise InputFault(f"{path}: no {name}")
            except InputFault as fault:
                tally.fault(design, fault)
                continue
            for kind in ("setup", "hold"):
                item = f"{kind}/{mode}/{corner}"
                slack = figures[f"{kind}_wns_{corner}"]
                row = excuse(pending, design, item) if slack < 0 else None
                if row:
                    used.add(row)
                    tally.excused(design, f"slack {item}", f"{slack:.3f}", row)
                else:
                    tally.judge(design, f"slack {item}", f"{slack:.3f}", slack < 0)

    for item, name, pattern in (
        ("router_drc", "drc.rpt", r"^violation type:"),
        ("router_antennas", "antennas.rpt", r"^Net\b"),
    ):
        try:
            count = count_markers(folder / "route" / name, pattern)
        except InputFault as fault:
            tally.fault(design, fault)
            continue
        tally.judge(design, item, count, count > 0)
    return used


def main():
    parser = argparse.ArgumentParser(
        description="Judges the routed levels; exit 1 on a failure, 2 when an input is missing or unreadable."
    )
    parser.add_argument("levels", nargs="+", type=Path, help="a level's build folder, named after its design")
    parser.add_argument("--modes", required=True, help="timing modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="timing corners, separated by spaces")
    parser.add_argument("--pending", required=True, type=Path, help="the list of open items")
    arguments = parser.parse_args()

    tally = Tally()
    try:
        pending = read_pending(arguments.pending)
    except InputFault as fault:
        tally.fault("-", fault)
        pending = []
    used = set()
    for folder in arguments.levels:
        used |= judge_level(folder, arguments.modes.split(), arguments.corners.split(), pending, tally)

    designs = [folder.name for folder in arguments.levels]
    for name, check, pattern, reason in pending:
        row = f"{name}:{check}" + (f":{pattern}" if pattern else "") + f"  {reason}"
        if check == "slack" and row not in used and any(fnmatch.fnmatchcase(design, name) for design in designs):
            print(f"NOTE pending row excuses nothing here: {row}")

    print(
        f"layout checks: {tally.passed} passed, {tally.pending} pending, {tally.failed} failed,"
        f" {tally.unread} inputs unread"
    )
    if tally.unread:
        return 2
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
