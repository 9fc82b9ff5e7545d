#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
# slack in square microns for the areas of rectangles on a 1 nm grid
AREA_TOLERANCE_UM2 = 1e-3


class CheckFailed(Exception):
    pass


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_lef(path):
    with open(path) as source:
        text = source.read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise CheckFailed(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckFailed(f"macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise CheckFailed(f"macro {name} has its origin at {origin.group(1)} {origin.group(2)}, not 0 0")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(name, f"pin {pin}", "".join(ports))}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"name": name, "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins,
            "obstructions": shapes(name, "OBS", obstructions.group(1) if obstructions else "")}


def shapes(macro, owner, text):
    found = {}
    layer = None
    for statement in re.split(r";", text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            found.setdefault(layer, [])
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK" and re.fullmatch(r"-?[\d.]+", word)]
            if layer is None or len(numbers) != 4:
                raise CheckFailed(f"macro {macro}, {owner}: unread shape '{statement.strip()}'")
            x1, y1, x2, y2 = numbers
            found[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "PATH"):
            raise CheckFailed(f"macro {macro}, {owner}: a {words[0]} on {layer}, which this check does not read")
        elif words[0] == "VIA" or words[0] == "WIDTH" or words[0] == "CLASS":
            continue
        else:
            raise CheckFailed(f"macro {macro}, {owner}: unread statement '{statement.strip()}'")
    return found


def read_def_ports(path):
    with open(path) as source:
        text = source.read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (die and units and section):
        raise CheckFailed(f"{path} has no DIEAREA, UNITS or PINS section")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    ports = set(name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section.group(1), re.M))
    return (x2 - x1, y2 - y1), ports


def check_lef(args):
    lef = read_lef(args.lef)
    failures = []
    name, width, height = lef["name"], lef["width"], lef["height"]
    outline = width * height
    if args.design and name != args.design:
        failures.append(f"the macro is {name}, not {args.design}")

    if args.def_file:
        (die_width, die_height), ports = read_def_ports(args.def_file)
        if abs(die_width - width) > 1e-3 or abs(die_height - height) > 1e-3:
            failures.append(f"SIZE {width} BY {height} against the layout's die of {die_width} x {die_height} um")
        missing = sorted(ports - set(lef["pins"]))
        extra = sorted(set(lef["pins"]) - ports - set(SUPPLY_USES))
        if missing:
            failures.append(f"{len(missing)} ports of the layout have no pin: {', '.join(missing[:5])}")
        if extra:
            failures.append(f"{len(extra)} pins are no port of the layout: {', '.join(extra[:5])}")

    for supply, use in SUPPLY_USES.items():
        pin = lef["pins"].get(supply)
        if pin is None:
            failures.append(f"no supply pin {supply}")
        elif pin["use"] != use or not pin["shapes"].get(args.top_layer):
            failures.append(f"supply pin {supply} needs USE {use} and shapes on {args.top_layer}")

    def pin_boxes(layer):
        return [box for pin in lef["pins"].values() for box in pin["shapes"].get(layer, [])]

    for layer in args.obstructed:
        obstruction = lef["obstructions"].get(layer, [])
        pins = pin_boxes(layer)
        uncovered = outline - union_area(obstruction + pins)
        if uncovered > AREA_TOLERANCE_UM2:
            failures.append(f"{layer}: {uncovered:.1f} um2 of the {outline:.0f} um2 outline is neither obstructed nor pin")
        if layer == args.top_layer:
            overlap = union_area(obstruction) + union_area(pins) - union_area(obstruction + pins)
            if overlap > AREA_TOLERANCE_UM2:
                failures.append(f"{layer}: the obstruction covers {overlap:.1f} um2 of its pins")

    for layer in args.free:
        used = len(lef["obstructions"].get(layer, [])) + len(pin_boxes(layer))
        if used:
            failures.append(f"{layer} must stay free for the chip's wiring, and holds {used} shapes")

    summary = (f"{args.lef}: macro {name}, {width} x {height} um, {len(lef['pins'])} pins, "
               f"{len(pin_boxes(args.top_layer))} pin shapes and "
               f"{len(lef['obstructions'].get(args.top_layer, []))} obstructions on {args.top_layer}")
    return summary, failures


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    group = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    simple = re.compile(r"\s*(\w+)\s*:\s*([^;]*);")
    complex_ = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*;")
    close = re.compile(r"\s*\}")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = re.compile(r"\s*").match(text, position)
        position = match.end()
        if position >= len(text):
            break
        for pattern in (group, simple, complex_, close):
            match = pattern.match(text, position)
            if match:
                break
        else:
            raise CheckFailed(f"unread Liberty text: {text[position:position + 60]!r}")
        if pattern is group:
            node = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif pattern is close:
            stack.pop()
            if not stack:
                raise CheckFailed("unbalanced braces in Liberty")
        else:
            stack[-1]["attributes"].setdefault(match.group(1), match.group(2).strip())
        position = match.end()
    if len(stack) != 1:
        raise CheckFailed("unclosed Liberty group")
    return root


def library(path):
    with open(path) as source:
        libraries = [node for node in parse_liberty(source.read())["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckFailed(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def number(node, attribute, path):
    value = node["attributes"].get(attribute)
    if value is None:
        raise CheckFailed(f"{path} has no {attribute}")
    return float(value.strip('"'))


# clock-to-output of every register-fed output: the first entry of the late rise table
def clock_to_output(cell):
    delays = {}
    pins = [node for node in cell["groups"] if node["kind"] == "pin"]
    pins += [node for bus in cell["groups"] if bus["kind"] == "bus" for node in bus["groups"] if node["kind"] == "pin"]
    for pin in pins:
        if pin["attributes"].get("direction") != "output":
            continue
        for timing in pin["groups"]:
            if timing["kind"] != "timing" or "sdf_cond" in timing["attributes"]:
                continue
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing["groups"]:
                if table["kind"] == "cell_rise" and "values" in table["attributes"]:
                    first = re.search(r"-?[\d.]+(?:e-?\d+)?", table["attributes"]["values"])
                    delays[pin["name"]] = max(delays.get(pin["name"], 0.0), float(first.group(0)))
    return delays


def check_liberty(args):
    failures = []
    delays = {}
    for corner, path, kit_path in args.corner:
        view = library(path)
        kit = library(kit_path)
        expected_name = f"{args.design}_{corner}"
        if view["name"] != expected_name:
            failures.append(f"{path}: library {view['name']}, not {expected_name}")
        cells = [node for node in view["groups"] if node["kind"] == "cell"]
        if [cell["name"] for cell in cells] != [args.design]:
            failures.append(f"{path}: cells {[cell['name'] for cell in cells]}, not {args.design} alone")
            continue
        for attribute in ("nom_voltage", "nom_temperature"):
            value = number(view, attribute, path)
            wanted = number(kit, attribute, kit_path)
            if abs(value - wanted) > 1e-6:
                failures.append(f"{path}: {attribute} {value:g}, and the kit's {corner} corner has {wanted:g}")
        delays[corner] = clock_to_output(cells[0])
        if not delays[corner]:
            failures.append(f"{path}: no clock-to-output arc, so the corners can't be told apart")

    corners = [corner for corner, _, _ in args.corner]
    if len(delays) == len(corners) and all(delays.values()):
        pins = sorted(set.intersection(*(set(found) for found in delays.values())))
        disordered = [pin for pin in pins
                      if not all(delays[slower][pin] > delays[faster][pin] for slower, faster in zip(corners, corners[1:]))]
        if disordered:
            pin = disordered[0]
            figures = ", ".join(f"{corner} {delays[corner][pin]:.3f} ns" for corner in corners)
            failures.append(f"{len(disordered)} of {len(pins)} outputs do not speed up from {' to '.join(corners)}: "
                            f"{pin} {figures}")
        summary = f"{args.design}: {len(pins)} clock-to-output arcs compared over {', '.join(corners)}"
    else:
        summary = f"{args.design}: corners not compared"
    return summary, failures


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef", help="an abstract closed through the top layer but for its pins")
    lef.add_argument("lef")
    lef.add_argument("--design")
    lef.add_argument("--def", dest="def_file", help="the routed layout whose ports and die the abstract must give")
    lef.add_argument("--obstructed", nargs="+", required=True, help="layers closed over the outline, lowest first")
    lef.add_argument("--top-layer", required=True, help="the closed layer that holds the supply pins")
    lef.add_argument("--free", nargs="+", required=True, help="layers on which the abstract has no shape")
    liberty = views.add_parser("liberty", help="one view per corner, slowest first")
    liberty.add_argument("--design", required=True)
    liberty.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "KIT_LIBERTY"))
    args = parser.parse_args()

    try:
        summary, failures = check_lef(args) if args.view == "lef" else check_liberty(args)
    except (CheckFailed, OSError, ValueError) as error:
        print(f"ERROR {args.view}: {error}")
        return 2
    print(summary)
    for failure in failures:
        print(f"FAIL {args.view}: {failure}")
    if not failures:
        print(f"PASS {args.view}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
