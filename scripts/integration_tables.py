#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

EDGES = ("west", "east", "north", "south")


class MissingInput(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise MissingInput(f"{path} is missing")
    with open(path) as source:
        return source.read()


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise MissingInput(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (units and die):
        raise MissingInput(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    design = {"scale": scale, "width": x2 - x1, "height": y2 - y1, "pins": [], "blocks": []}

    for body in section(text, "PINS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", body)
        if not name:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        layers = re.findall(r"\+ LAYER (\S+)", body)
        boxes = re.findall(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not (layers and place):
            raise MissingInput(f"{path}: pin {name.group(1)} has no layer or place")
        design["pins"].append({"name": name.group(1).replace("\\", ""),
                               "direction": direction.group(1).lower() if direction else "",
                               "sizes": {tuple(sorted((abs(int(b[2]) - int(b[0])) / scale, abs(int(b[3]) - int(b[1])) / scale)))
                                         for b in boxes},
                               "use": use.group(1) if use else "SIGNAL", "layers": layers,
                               "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale})

    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS", path),
            re.M):
        design["blocks"].append((name, master, int(x) / scale, int(y) / scale, orientation))

    design["signal_um"] = wire_lengths(section(text, "NETS", path), scale)
    design["supply_um"] = wire_lengths(section(text, "SPECIALNETS", path), scale)
    return design


# wire length by layer: the points of each routed statement, the vias and patches between them left out
def wire_lengths(text, scale):
    lengths = {}
    for net in text.split(";"):
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", net)[1:]:
            layer = statement.split()[0]
            points = []
            for match in re.finditer(r"(RECT|VIRTUAL)?\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
                if match.group(1):
                    continue
                last = points[-1] if points else (None, None)
                x = last[0] if match.group(2) == "*" else int(match.group(2))
                y = last[1] if match.group(3) == "*" else int(match.group(3))
                points.append((x, y))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]) if None not in a + b)
            lengths[layer] = lengths.get(layer, 0.0) + length / scale
    return lengths


def edge_of(pin, width, height):
    distances = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(distances, key=distances.get)


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def pin_rows(design):
    groups = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, design["width"], design["height"])
        along = pin["y"] if edge in ("west", "east") else pin["x"]
        group = groups.setdefault((edge, bus(pin["name"])), {"count": 0, "layers": set(), "low": along, "high": along,
                                                              "direction": pin["direction"], "sizes": set()})
        group["count"] += 1
        group["layers"].update(pin["layers"])
        group["sizes"].update(pin["sizes"])
        group["low"] = min(group["low"], along)
        group["high"] = max(group["high"], along)
    rows = []
    for (edge, name), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), item[1]["low"])):
        sizes = " ".join(f"{short:.2f} x {long:.2f}" for short, long in sorted(group["sizes"]))
        rows.append((edge, f"``{name}``", group["direction"], group["count"], " ".join(sorted(group["layers"])), sizes,
                     f"{group['low']:.2f}", f"{group['high']:.2f}"))
    return rows


def layer_rows(levels):
    rows = []
    for name, design in levels:
        for kind in ("signal_um", "supply_um"):
            for layer, length in sorted(design[kind].items(), key=lambda item: item[0]):
                if length < 0.05:
                    continue
                rows.append((f"``{name}``", kind.split("_")[0], layer, f"{length / 1000:,.1f}"))
    return rows


def drop_line(path):
    if not os.path.exists(path):
        return {}
    found = {}
    for net, millivolts, percent in re.findall(r"^(\S+) \d+ sources, worst drop (\S+) mV \((\S+)% of", read(path), re.M):
        found[net] = (float(millivolts), float(percent))
    return found


def signoff_figures(path):
    if not os.path.exists(path):
        return None
    with open(path) as source:
        report = json.load(source)
    checks = report.get("checks", {})
    if "ir" not in checks:
        return None
    return report.get("verdict", ""), checks["ir"].get("status", ""), report.get("figures", {})


# {rail: percent} of a sign-off report's ir check, from its items drop/RAIL
def signoff_rails(path):
    if not os.path.exists(path):
        return {}
    with open(path) as source:
        report = json.load(source)
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name", "").startswith("drop/"):
            found = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not found:
                raise ValueError(f"{path}: drop item {item['name']} has no percentage: {item.get('text')}")
            rails[item["name"][len("drop/"):]] = float(found.group(1))
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--sources", required=True, help="the top's feed points as make power-sources writes them")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        top = read_def(f"{args.build}/{args.top}/route/final.def")
        partition = read_def(f"{args.build}/{args.partition}/route/final.def")
        with open(args.sources, "rb") as source:
            taps = tomllib.load(source)["power"]["sources"]
        shares = {}
        for level in (args.top, args.partition):
            with open(f"signoff/{level}.limits.toml", "rb") as source:
                shares[level] = tomllib.load(source)["limits"]["ir_drop_pct"]
        chains = {level: re.findall(r"^chain (\S+) (\S+) (\S+) (\d+)", read(f"{args.build}/{level}/place/scan_chains.txt"), re.M)
                  for level in (args.top, args.partition)}
        latencies = {}
        for mode in ("func", "shift", "capture"):
            for corner in ("slow", "fast"):
                text = read(f"{args.build}/{args.top}/timing/{mode}/{corner}.figures")
                for clock, value in re.findall(rf"^(\S+)_latency_{corner}\s+(\S+)", text, re.M):
                    latencies[(mode, clock, corner)] = value
        references = {}
        for mode in ("func", "shift", "capture"):
            text = read(f"{args.build}/handoff/{args.top}/sdc/{args.top}.{mode}.sdc")
            for clock, pin in re.findall(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*"
                                         r"-reference_pin \[get_pins \{([^}]+)\}\]", text, re.M):
                references.setdefault((mode, clock), set()).add(pin)
        if not references or any(len(pins) != 1 for pins in references.values()):
            raise MissingInput(f"the hand-off's constraints name no single reference register per clock: {references}")
    except (MissingInput, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        return 2
    if not all(chains.values()) or not taps.get("VDD") or not taps.get("VSS"):
        print("error: no scan chains or no feed points")
        return 2

    layouts = []
    for level in (args.partition, args.top):
        with open(f"{args.build}/{level}/route/final.odb", "rb") as source:
            layouts.append(f"``{level}`` ``{hashlib.sha256(source.read()).hexdigest()[:12]}``")
    lines = ["Integration figures", "===================", "",
             "This page is generated by ``make integration-tables`` from the routed layouts of ``make layout`` "
             f"(the sha256 of ``route/final.odb`` starts {' and '.join(layouts)}), their timing figures and "
             "drop reports, and the sign-off reports found in the build. Every figure here follows the top's "
             "floorplan and is written again from each routed build.", ""]

    lines += ["Outline", "-------", ""]
    rows = [(f"``{args.top}``", f"{top['width']:.2f}", f"{top['height']:.2f}", f"{top['width'] / top['height']:.3f}"),
            (f"``{args.partition}``", f"{partition['width']:.2f}", f"{partition['height']:.2f}",
             f"{partition['width'] / partition['height']:.3f}")]
    lines += table(("Level", "Width (um)", "Height (um)", "Aspect"), rows)
    rows = [(f"``{name}``", f"{x:.2f}", f"{y:.2f}", orientation)
            for name, master, x, y, orientation in sorted(top["blocks"]) if master == args.partition]
    lines += ["Partition instances, by their origin in the top:", ""]
    lines += table(("Instance", "x (um)", "y (um)", "Orientation"), rows)

    lines += ["Pins of the block", "-----------------", "",
              "Each row is one bus or port, with the span of its pins along the edge: y from the south edge on "
              "the west and east edges, x from the west edge on the north and south edges. Each pin's size is its "
              "width by its depth into the block.", ""]
    lines += table(("Edge", "Port", "Dir", "Pins", "Layers", "Size (um)", "From (um)", "To (um)"), pin_rows(top))

    lines += ["Supply taps", "-----------", "",
              "The chip's TopMetal2 ring feeds each rail at these points, on the TopMetal1 bar of that rail "
              "along the edge, at the rail's stripe nearest 1/10, 3/10, 1/2, 7/10 and 9/10 of the width. They "
              "are the only sources of every drop analysis of the block.", ""]
    rows = []
    for rail in ("VDD", "VSS"):
        for layer, x, y in sorted(taps[rail], key=lambda point: (point[2], point[1])):
            rows.append((rail, "south" if y < top["height"] / 2 else "north", layer, f"{x:.3f}", f"{y:.3f}"))
    lines += table(("Rail", "Edge", "Layer", "x (um)", "y (um)"), rows)

    rows = []
    for level in (args.top, args.partition):
        shift = drop_line(f"runs/{level}_ir_shift.rpt")
        signoff = signoff_figures(f"{args.build}/signoff/{level}/report.json")
        functional = "no sign-off ir check in the build"
        if signoff:
            verdict, status, figures = signoff
            drops = [float(value) for name, value in figures.items() if name.startswith("ir_drop_pct")]
            if drops:
                functional = f"{max(drops):.3f}% ({status}, sign-off {verdict})"
            else:
                functional = f"ir check {status}, with no ir_drop_pct figure"
        shift_rails = signoff_rails(f"{args.build}/signoff/{level}-shift/report.json")
        if shift_rails:
            shifted = ", ".join(f"{net} {percent:.3f}%" for net, percent in sorted(shift_rails.items()))
        else:
            shifted = ", ".join(f"{net} {percent:.3f}% (flow)" for net, (_, percent) in sorted(shift.items())) \
                or "not run"
        rows.append((f"``{level}``", f"{shares[level]:.1f}%", functional, shifted))
    lines += ["Each level's share of the 2% drop limit, and the worst drop at the measured power (the limits "
              "hold at 1.25 times that power). The functional figure is sign-off's ``ir`` check, the shift figure "
              "that of sign-off's shift variant, or, marked (flow), the flow's own analysis of the routed level "
              "(``make ir-shift``) where the build has no such run.", ""]
    lines += table(("Level", "Share", "Functional, worst rail", "Shift mode"), rows)

    lines += ["Scan chains", "-----------", ""]
    rows = []
    for level in (args.partition, args.top):
        for scan_in, scan_out, clock, length in chains[level]:
            rows.append((f"``{level}``", f"``{scan_in}``", f"``{scan_out}``", f"``{clock}``", length))
    lines += ["A partition's chain ``i`` is bit ``8p + i`` of the block's ``scan_in`` and ``scan_out`` in "
              "``u_partp``, shifted on ``shift_php``.", ""]
    lines += table(("Level", "Input", "Output", "Clock", "Flops"), rows)

    lines += ["Clock latency", "-------------", "",
              f"Mean arrival of each clock at the registers of ``{args.top}``, from the flow's timing of the "
              "routed level in each mode. The port budgets count from this arrival.", ""]
    rows = [(mode, f"``{clock}``", latencies.get((mode, clock, "slow"), ""), latencies.get((mode, clock, "fast"), ""))
            for mode, clock in sorted({(mode, clock) for mode, clock, _ in latencies},
                                      key=lambda item: (("func", "shift", "capture").index(item[0]), item[1]))]
    lines += table(("Mode", "Clock", "Slow (ns)", "Fast (ns)"), rows)
    lines += ["The hand-off's constraints name, for each clock and mode, the register of the top whose clock "
              "arrival lies nearest that mean at all three corners. A clock that reaches no register of the top "
              "(``shift_ph1`` to ``shift_ph3``) counts from its edge at the output of its phase gate, where it "
              "is generated.", ""]
    rows = [(mode, f"``{clock}``", f"``{next(iter(pins))}``")
            for (mode, clock), pins in sorted(references.items(),
                                             key=lambda item: (("func", "shift", "capture").index(item[0][0]), item[0][1]))]
    lines += table(("Mode", "Clock", "Reference register"), rows)

    lines += ["Routing layers", "--------------", "",
              "Wire length by layer in each level's routed layout. Layers that hold only vias and pins are left out.",
              ""]
    lines += table(("Level", "Nets", "Layer", "Length (mm)"), layer_rows([(args.top, top), (args.partition, partition)]))

    with open(args.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
