#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

SETTINGS = [
    "logic_utilization",
    "signal_layers",
    "top_signal_layer",
    "scan_exclude",
    "macro_halo",
    "partition_halo",
    "pin_edge",
    "pin_groups",
    "pin_edges",
]

ORIENTATIONS = {"N": "R0", "FS": "MX"}
# the outline is sized from the cells with their scan twins; repair adds buffers and sizes on top
OUTLINE_TOLERANCE = 0.03
REPAIR_HEADROOM = 0.12
FILL_CELLS = ("sg13g2_fill_", "sg13g2_decap_")


def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f'if {{[info exists {name}]}} {{ puts "{name}\\t[string map {{\\n " "}} [set {name}]]" }}\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    result = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{ puts $item }}\n",
                            capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


def read_lefs(paths):
    layers = []
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return layers, sizes


def def_statements(path, section):
    inside = False
    statement = ""
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                yield statement.strip()
                statement = ""


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "wire_layers": set()}
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                fields = line.split()
                design["rows"].append((fields[2], int(fields[3]), int(fields[4]), fields[5],
                                       int(fields[7]), int(fields[9]), int(fields[11])))
            elif line.startswith("COMPONENTS"):
                break
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        })
    for statement in def_statements(path, "PINS"):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        match = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"].append({
            "name": match.group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })
    for statement in def_statements(path, "NETS"):
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def layer_range(text):
    low, _, high = text.partition("-")
    return low, high or low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-def", required=True, help="the level after the scan swap, before any repair")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits, which give its highest signal layer")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as limits:
        top_layer = tomllib.load(limits)["routing"]["top_layer"]
    layers, sizes = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    check = Check()

    if design["die"] is None or not design["components"]:
        check.report("design", False, f"{args.def_file} has no die area or no components")
        return 1

    # cells and macros
    def size(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return int(round(width * units)), int(round(height * units))

    unknown = sorted({component["master"] for component in design["components"] if component["master"] not in sizes})
    check.report("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    if unknown:
        return 1
    macros = [component for component in design["components"] if not component["master"].startswith("sg13g2_")]
    cells = [component for component in design["components"]
             if component["master"].startswith("sg13g2_") and not component["master"].startswith(FILL_CELLS)]
    unplaced = [component["name"] for component in design["components"] if component["status"] == "UNPLACED"]
    check.report("placement", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # utilization of the rows' extent outside the macros, as the outline was sized and as placed
    def utilization(level):
        standard = [component for component in level["components"] if component["master"].startswith("sg13g2_")
                    and not component["master"].startswith(FILL_CELLS)]
        blocks = [component for component in level["components"] if not component["master"].startswith("sg13g2_")]
        row_height = min(sizes[cell["master"]][1] for cell in standard) * units
        core_x = (min(row[1] for row in level["rows"]), max(row[1] + row[4] * row[6] for row in level["rows"]))
        core_y = (min(row[2] for row in level["rows"]), max(row[2] for row in level["rows"]) + row_height)
        core = (core_x[1] - core_x[0]) * (core_y[1] - core_y[0]) / units ** 2
        blocked = sum(size(block)[0] * size(block)[1] for block in blocks) / units ** 2
        area = sum(size(cell)[0] * size(cell)[1] for cell in standard) / units ** 2
        return area / (core - blocked), area, core - blocked

    target = float(settings["logic_utilization"])
    sized, sized_area, free = utilization(read_def(args.scan_def))
    check.report("utilization", abs(sized - target) <= OUTLINE_TOLERANCE,
                 f"{100 * sized:.1f}% of {free:.0f} um2 outside the macros ({sized_area:.0f} um2 of cells "
                 f"with scan flops), target {100 * target:.0f}% within {100 * OUTLINE_TOLERANCE:.0f} points")
    placed, placed_area, free = utilization(design)
    check.report("placed utilization", placed <= target + REPAIR_HEADROOM,
                 f"{100 * placed:.1f}% ({placed_area:.0f} um2 of cells after repair), "
                 f"at most {100 * (target + REPAIR_HEADROOM):.0f}%")

    # macro keep-outs
    halo_setting = float(settings.get("macro_halo") or settings.get("partition_halo") or 0)
    missing = [macro["name"] for macro in macros
               if macro["halo"] is None or min(macro["halo"]) < halo_setting * units]
    check.report("halos", not missing and halo_setting > 0,
                 f"{len(macros)} macros, {len(missing)} without a halo of {halo_setting} um {missing[:3]}")
    keep_outs = []
    for macro in macros:
        width, height = size(macro)
        left, bottom, right, top = macro["halo"] or (0, 0, 0, 0)
        keep_outs.append((macro["name"], macro["x"] - left, macro["y"] - bottom,
                          macro["x"] + width + right, macro["y"] + height + top))
    intruders = []
    for cell in cells:
        width, height = size(cell)
        for name, x1, y1, x2, y2 in keep_outs:
            if cell["x"] < x2 and cell["x"] + width > x1 and cell["y"] < y2 and cell["y"] + height > y1:
                intruders.append(f"{cell['name']} in {name}")
                break
    check.report("keep-outs", not intruders, f"{len(intruders)} cells inside a macro's halo {intruders[:3]}")

    # orientation
    turned = [f"{macro['name']} {macro['orient']}" for macro in macros if macro["orient"] not in ORIENTATIONS]
    check.report("orientation", not turned,
                 f"{len(macros)} macros in R0 or MX only, {len(turned)} otherwise {turned[:3]}")

    # pins
    die = design["die"]
    reach = 2 * units

    def edge_of(pin):
        if pin["x"] is None:
            return None
        if pin["y"] - die[1] < reach:
            return "bottom"
        if die[3] - pin["y"] < reach:
            return "top"
        if pin["x"] - die[0] < reach:
            return "left"
        if die[2] - pin["x"] < reach:
            return "right"
        return "inside"

    pins = design["pins"]
    if settings.get("pin_groups"):
        edge = settings["pin_edge"]
        wrong = [pin["name"] for pin in pins if edge_of(pin) != edge]
        check.report("pin edge", not wrong, f"{len(pins)} pins on the {edge} edge, {len(wrong)} elsewhere {wrong[:3]}")
        groups = tcl_list(settings["pin_groups"])
        spans = []
        for name, patterns in zip(groups[0::2], groups[1::2]):
            members = [pin for pin in pins if any(fnmatch.fnmatchcase(pin["name"], pattern)
                                                  for pattern in tcl_list(patterns))]
            if members:
                spans.append((name, min(pin["x"] for pin in members), max(pin["x"] for pin in members)))
        overlaps = [f"{first[0]}/{second[0]}" for first, second in zip(spans, spans[1:]) if first[2] >= second[1]]
        check.report("pin order", not overlaps and len(spans) == len(groups) // 2,
                     f"groups west to east {[span[0] for span in spans]}, {len(overlaps)} out of order {overlaps}")
    else:
        edges = tcl_list(settings["pin_edges"])
        expected = {}
        for edge, patterns in zip(edges[0::2], edges[1::2]):
            for group in tcl_list(patterns):
                for pattern in tcl_list(group):
                    for pin in pins:
                        if fnmatch.fnmatchcase(pin["name"], pattern):
                            expected.setdefault(pin["name"], edge)
        wrong = [f"{pin['name']} {edge_of(pin)}" for pin in pins if edge_of(pin) != expected.get(pin["name"])]
        counts = {edge: sum(1 for value in expected.values() if value == edge) for edge in edges[0::2]}
        check.report("pin edges", not wrong, f"{counts}, {len(wrong)} elsewhere {wrong[:3]}")

    # routing layers
    limit = top_layer
    low, high = layer_range(settings["signal_layers"])
    allowed = layers[:layers.index(limit) + 1]
    above = sorted((design["wire_layers"] | {pin["layer"] for pin in pins if pin["layer"]}) - set(allowed))
    check.report("routing layers", high in allowed and settings["top_signal_layer"] in allowed and not above,
                 f"settings {low} to {high}, limit {limit}, signal wires or pins above it {above}")

    # scan
    flops = [cell for cell in cells if re.match(r"sg13g2_(s?df|dl)", cell["master"])]
    excluded = tcl_list(settings.get("scan_exclude", ""))
    plain = [cell for cell in flops if not cell["master"].startswith("sg13g2_sdf")
             and not any(fnmatch.fnmatchcase(cell["name"], pattern) for pattern in excluded)]
    kept = [cell for cell in flops if not cell["master"].startswith("sg13g2_sdf") and cell not in plain]
    check.report("scan flops", bool(flops) and not plain,
                 f"{len(flops) - len(plain) - len(kept)} scan flops, {len(kept)} left out by setting, "
                 f"{len(plain)} others {[cell['name'] for cell in plain[:3]]}")

    print(f"{args.design}: {check.failures} check(s) failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
