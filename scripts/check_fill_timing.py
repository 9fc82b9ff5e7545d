#!/usr/bin/env python3
"""Holds the timing with fill counted to setup and hold of at least 0 in every mode and corner."""

import argparse
import sys

VARIANTS = ("unfilled", "filled")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
COLUMNS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="fill_timing/summary.rpt of each level")
    args = parser.parse_args()

    failures = 0
    for path in args.summaries:
        rows = {}
        with open(path) as summary:
            for number, line in enumerate(summary, 1):
                fields = line.split()
                if len(fields) != 4 + len(COLUMNS):
                    print(f"FAIL {path}:{number}: line not understood: {line.rstrip()}")
                    failures += 1
                    continue
                level, variant, mode, corner = fields[:4]
                try:
                    values = dict(zip(COLUMNS, (float(value) for value in fields[4:])))
                except ValueError:
                    print(f"FAIL {path}:{number}: a figure is not a number: {line.rstrip()}")
                    failures += 1
                    continue
                rows[(variant, mode, corner)] = (level, values)

        for variant in VARIANTS:
            for mode in MODES:
                for corner in CORNERS:
                    key = (variant, mode, corner)
                    if key not in rows:
                        print(f"FAIL {path}: no row for {variant} {mode} {corner}")
                        failures += 1
                        continue
                    level, values = rows[key]
                    worst = min(values["setup_wns"], values["hold_wns"])
                    verdict = "PASS" if worst >= 0 else "FAIL"
                    failures += verdict == "FAIL"
                    print(f"{verdict} {level} {variant} {mode} {corner}: setup {values['setup_wns']:+.3f} ns, "
                          f"hold {values['hold_wns']:+.3f} ns")
    print(f"fill timing: {'failed' if failures else 'passed'}, {failures} fault(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
