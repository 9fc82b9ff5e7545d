#!/usr/bin/env python3
"""Checks that sign-off's configuration of the top feeds each supply net at the points that the
routed top has (written by flow/power_sources.tcl), within 0.01 um.

usage: check_power_sources.py FRAGMENT.toml CONFIGURATION.toml
Exit 0 when they agree, 1 when they don't, 2 when a file can't be read.
"""
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    found = data.get("power", {}).get("sources")
    if not found:
        raise ValueError(f"{path} has no [power] sources")
    return found


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        routed = sources(argv[1])
        configured = sources(argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        return 2
    faults = []
    for net in sorted(set(routed) | set(configured)):
        want = sorted(routed.get(net, []))
        have = sorted(configured.get(net, []))
        if len(want) != len(have):
            faults.append(f"{net}: {len(have)} points configured, the routed top has {len(want)}")
            continue
        for (layer_a, x_a, y_a), (layer_b, x_b, y_b) in zip(want, have):
            if layer_a != layer_b or abs(x_a - x_b) > 0.01 or abs(y_a - y_b) > 0.01:
                faults.append(f"{net}: configured {layer_b} ({x_b}, {y_b}), routed {layer_a} ({x_a}, {y_a})")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {sum(len(points) for points in routed.values())} feed points agree")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
