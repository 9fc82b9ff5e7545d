#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

COLUMNS = ["pin", "direction", "setup", "setup_start", "setup_start_arrival", "setup_end", "setup_end_required",
           "hold", "hold_start", "hold_start_arrival", "hold_end", "hold_end_required"]


def read_table(path):
    rows = {}
    heading = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                heading = line[1:].strip()
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"FAIL {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            rows[fields[0]] = dict(zip(COLUMNS, fields))
    if heading is None or not rows:
        raise SystemExit(f"FAIL {path}: no heading or no rows")
    return heading, rows


def constraints(heading, path):
    found = re.search(r"constraints (\S+)$", heading)
    if found is None:
        raise SystemExit(f"FAIL {path}: no constraints in its heading")
    return found.group(1)


def compared(check, model, flat):
    if model[check] == "none" and flat[check] == "none":
        return None, "no path in either timing"
    if model[check] == "none" or flat[check] == "none":
        return None, "path in one timing only"
    difference = float(model[check]) - float(flat[check])
    start = f"{check}_start"
    note = f"starts differ: {model[start]} / {flat[start]}" if model[start] != flat[start] else ""
    return difference, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--known", action="append", default=[], metavar="PINS:MODES",
                        help="a pin pattern and the modes in which its difference is explained elsewhere")
    parser.add_argument("tables", nargs="+", help="pairs of model and flat tables")
    arguments = parser.parse_args()
    if len(arguments.tables) % 2:
        raise SystemExit("FAIL the tables must come in pairs of model and flat")

    known = []
    for entry in arguments.known:
        pins, _, modes = entry.partition(":")
        if not pins or not modes:
            raise SystemExit(f"FAIL --known {entry}: not PINS:MODES")
        known.append((pins, modes.split(",")))

    lines = []
    worst = 0.0
    failures = []
    explained = []
    for model_path, flat_path in zip(arguments.tables[0::2], arguments.tables[1::2]):
        model_heading, model_rows = read_table(model_path)
        flat_heading, flat_rows = read_table(flat_path)
        if set(model_rows) != set(flat_rows):
            failures.append(f"{model_path} and {flat_path} time different pins")
            continue
        lines.append(f"== {model_heading} against {flat_heading}")
        model_constraints = constraints(model_heading, model_path)
        flat_constraints = constraints(flat_heading, flat_path)
        # a port's budget counts from the reference that its constraints name, so both sides must read the same
        if model_constraints != flat_constraints:
            failures.append(f"{model_path} reads {model_constraints} and {flat_path} reads {flat_constraints}")
        mode = re.search(r"\.(\w+)\.sdc$", model_constraints)
        if mode is None:
            raise SystemExit(f"FAIL {model_path}: no mode in its constraints")
        mode = mode.group(1)
        lines.append("pin\tcheck\tmodel\tflat\tdifference_ps\tnote")
        session_worst = 0.0
        for pin in model_rows:
            for check in ("setup", "hold"):
                difference, note = compared(check, model_rows[pin], flat_rows[pin])
                is_known = any(fnmatch.fnmatchcase(pin, pins) and mode in modes for pins, modes in known)
                if difference is None:
                    lines.append(f"{pin}\t{check}\t{model_rows[pin][check]}\t{flat_rows[pin][check]}\t-\t{note}")
                    if note != "no path in either timing":
                        failures.append(f"{model_path}: {pin} {check}: {note}")
                    continue
                if is_known:
                    note = f"known in {mode}; {note}" if note else f"known in {mode}"
                lines.append(f"{pin}\t{check}\t{model_rows[pin][check]}\t{flat_rows[pin][check]}\t"
                             f"{1e3 * difference:.1f}\t{note}")
                if is_known:
                    explained.append(f"{model_path}: {pin} {check} differs by {1e3 * difference:.1f} ps")
                    continue
                session_worst = max(session_worst, abs(1e3 * difference))
                if abs(1e3 * difference) > arguments.limit_ps:
                    failures.append(f"{model_path}: {pin} {check} differs by {1e3 * difference:.1f} ps")
        lines.append(f"worst difference {session_worst:.1f} ps")
        worst = max(worst, session_worst)

    lines.append(f"worst difference over all sessions {worst:.1f} ps, limit {arguments.limit_ps:.1f} ps")
    for entry in explained:
        lines.append(f"KNOWN {entry}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        but = f" but the {len(explained)} known ones" if explained else ""
        lines.append(f"PASS the model agrees with flat timing on every path{but}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("==", "worst", "KNOWN", "FAIL", "PASS"))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
