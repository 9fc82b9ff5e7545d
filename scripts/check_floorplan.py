#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
import tomllib

import numpy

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
    "utilization_basis",
    "plain_channel_limit",
    "spare_kinds",
    "spare_reach",
]

ORIENTATIONS = {"N": "R0", "FS": "MX"}
# the outline is sized from the cells with their scan twins; repair adds buffers and sizes on top
OUTLINE_TOLERANCE = 0.03
REPAIR_HEADROOM = 0.12
FILL_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
LATCHES = ("sg13g2_dll", "sg13g2_dlh")
# the wrappers of rtl/lib that synchronize; their first stage is the register fed from no other
SYNCHRONIZERS = ("reset_sync", "reset_sync_full", "sync_2ff")
LENGTH_SPREAD = 0.10
# the cells' default fanout limit binds the scan enable's tree
SCAN_ENABLE_FANOUT = 8
SPARE_PREFIX = "spare_"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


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
    directions = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = directions.setdefault(name, {})
            for pin, direction in re.findall(r"^\s*PIN (\S+).*?DIRECTION (\w+)", body, re.S | re.M):
                pins.setdefault(pin, direction)
    return layers, sizes, directions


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
    design = {"units": 1000, "die": None, "rows": [], "components": [], "pins": [], "wire_layers": set(),
              "nets": {}}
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
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"].append({
            "name": match.group(1),
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })
    for statement in def_statements(path, "NETS"):
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        connections = statement.split(" + ")[0].rstrip(" ;")
        name = re.match(r"- (\S+)", connections).group(1).replace("\\", "")
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return design


class Netlist:
    """Connections of a DEF, with pin directions from the LEFs."""

    def __init__(self, design, directions):
        self.masters = {component["name"]: component["master"] for component in design["components"]}
        self.ports = {pin["name"]: pin["direction"] for pin in design["pins"]}
        self.nets = design["nets"]
        self.directions = directions
        self.net_of = {pin: net for net, pins in self.nets.items() for pin in pins}
        self.clocks = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.directions.get(self.masters.get(inst), {}).get(pin)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def repeater(self, inst):
        """The output pin of a buffer or inverter, and whether it inverts."""
        master = self.masters.get(inst, "")
        if master.startswith(BUFFERS):
            return "X", False
        if master.startswith(INVERTERS):
            return "Y", True
        return None

    def traced_port(self, net):
        """The input port that drives a net through repeaters without inversion."""
        inverted = False
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return None if inverted else driver[1]
            stage = self.repeater(driver[0])
            if stage is None:
                return None
            inverted ^= stage[1]
            net = self.net_of.get((driver[0], "A"))
        return None

    def clock(self, net):
        """The clock that reaches a net with test_mode high, through buffers, muxes and clock gates."""
        start = net
        if start in self.clocks:
            return self.clocks[start]
        source = None
        inverted = False
        for _ in range(64):
            if net is None:
                source = "open"
                break
            driver = self.driver(net)
            if driver is None:
                source = f"undriven {net}"
                break
            inst, pin = driver
            if inst == "PIN":
                source = pin
                break
            master = self.masters[inst]
            phase = re.search(r"u_phase_gate(\d+)\.", inst)
            if self.repeater(inst):
                inverted ^= self.repeater(inst)[1]
                net = self.net_of.get((inst, "A"))
            elif master.startswith("sg13g2_mux2_"):
                select = self.traced_port(self.net_of.get((inst, "S")))
                if select != "test_mode":
                    source = f"{inst}/S on {select}"
                    break
                net = self.net_of.get((inst, "A1"))
            elif master.startswith("sg13g2_lgcp_") and phase:
                source = f"shift_ph{phase.group(1)}"
                break
            elif master.startswith(("sg13g2_lgcp_", "sg13g2_slgcp_")):
                net = self.net_of.get((inst, "CLK"))
            else:
                source = f"{inst}/{pin}"
                break
        if inverted:
            source = f"inverted {source}"
        self.clocks[start] = source
        return source

    def register_clock(self, inst):
        for pin in ("CLK", "GATE_N", "GATE"):
            if pin in self.directions.get(self.masters[inst], {}):
                return self.clock(self.net_of.get((inst, pin)))
        return None

    def scan_loads(self, net):
        """Scan data pins and ports that a net reaches through buffers and test_mode gates."""
        found = []
        ports = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    ports.append(f"inverted {pin}" if inverted else pin)
                    continue
                master = self.masters[inst]
                stage = self.repeater(inst)
                if stage:
                    pending.append((self.net_of.get((inst, stage[0])), inverted ^ stage[1]))
                elif (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith(LATCHES) and pin == "D"):
                    found.append(f"inverted {inst}" if inverted else inst)
                elif master.startswith("sg13g2_and2_") and pin in ("A", "B"):
                    other = self.net_of.get((inst, "B" if pin == "A" else "A"))
                    if self.traced_port(other) == "test_mode":
                        pending.append((self.net_of.get((inst, "X")), inverted))
        return found, ports

    def chain(self, port):
        """The cells from a scan input on, the ports at its end, and what broke it."""
        cells = []
        net = self.net_of.get(("PIN", port))
        while True:
            found, ports = self.scan_loads(net)
            if len(found) > 1:
                return cells, [], f"forks after {cells[-1] if cells else port} into {found[:2]}"
            if not found:
                return cells, ports, None
            if found[0].startswith("inverted "):
                return cells, [], f"inverts into {found[0][9:]}"
            if found[0] in cells:
                return cells, [], f"loops at {found[0]}"
            cells.append(found[0])
            net = self.net_of.get((found[0], "Q"))


def synchronizer_stages(rtl_files, top):
    """(name pattern of the first stage, of the stage after it) for each synchronizer under top."""
    modules = {}
    for path in rtl_files:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = body
    if top not in modules:
        raise SystemExit(f"no module {top} in the RTL")

    stages = {}
    for name in SYNCHRONIZERS:
        assignments = re.findall(r"(\w+)\s*<=\s*([^;]+?)\s*;", modules.get(name, ""))
        registers = {target for target, _ in assignments}
        first = [target for target in registers
                 if not any(value in registers for other, value in assignments if other == target)]
        following = {value: target for target, value in assignments if value in registers}
        if len(first) != 1 or first[0] not in following:
            raise SystemExit(f"no two-stage chain of registers in synchronizer {name}")
        stages[name] = (first[0], following[first[0]])

    found = []
    pending = [(top, [])]
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    while pending:
        module, path = pending.pop()
        for child, name in instance.findall(modules[module]):
            if child in stages:
                found.append((path + [name], *stages[child]))
            elif child in modules and child != module:
                pending.append((child, path + [name]))

    def pattern(path, register):
        return re.compile(r"\.(?:[^.]+\.)*".join(re.escape(part) for part in path + [register]) + r"(\$|\[|$)")

    return [(".".join(path), pattern(path, first), pattern(path, following)) for path, first, following in found]


def check_scan(check, design, directions, settings, args):
    netlist = Netlist(design, directions)
    masters = netlist.masters
    first_bit, count, phase = args.scan_chains
    first_bit, count = int(first_bit), int(count)

    # registers outside the chains
    registers = [name for name, master in masters.items()
                 if re.match(r"sg13g2_(s?df|dl[lh])", master) and not name.startswith(SPARE_PREFIX)]
    scan_flops = {name for name in registers if masters[name].startswith("sg13g2_sdf")}
    excluded = tcl_list(settings.get("scan_exclude", ""))
    plain = [name for name in registers if name not in scan_flops and not masters[name].startswith(LATCHES)]
    kept = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    test_clocked = [name for name in plain if name not in kept and netlist.register_clock(name) == "test_clk"]
    others = [name for name in plain if name not in kept and name not in test_clocked]
    check.report("scan flops", bool(scan_flops) and not others,
                 f"{len(scan_flops)} scan flops, {len(kept)} left out by setting, {len(test_clocked)} on test_clk, "
                 f"{len(others)} others {others[:3]}")

    # chains
    chains = {}
    for bit in range(first_bit, first_bit + count):
        cells, ports, fault = netlist.chain(f"scan_in[{bit}]")
        chains[bit] = cells
        end = f"scan_out[{bit}]"
        wrong = sorted(port for port in ports if port.startswith("scan_out[") and port != end)
        if fault is None and (end not in ports or wrong):
            fault = f"ends at {wrong or ports or 'no port'}, not {end}"
        check.report(f"chain {bit}", fault is None and bool(cells),
                     f"scan_in[{bit}] to {end}, {sum(cell in scan_flops for cell in cells)} flops"
                     + (f", {fault}" if fault else ""))
    inputs = sorted((pin["name"] for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin["name"])),
                    key=lambda name: int(name[8:-1]))
    stitched = [name for name in inputs if netlist.scan_loads(netlist.net_of.get(("PIN", name)))[0]]
    expected = [f"scan_in[{bit}]" for bit in range(first_bit, first_bit + count)]
    check.report("chain count", stitched == expected,
                 f"{len(stitched)} chains at this level ({' '.join(stitched)}), "
                 f"expected {count} from scan_in[{first_bit}] on")

    lengths = [sum(cell in scan_flops for cell in cells) for cells in chains.values()]
    in_chains = {cell for cells in chains.values() for cell in cells}
    check.report("chain lengths", min(lengths) > 0 and max(lengths) <= (1 + LENGTH_SPREAD) * min(lengths),
                 f"{min(lengths)} to {max(lengths)} flops, within {100 * LENGTH_SPREAD:.0f}% of each other")
    missing = sorted(scan_flops - in_chains)
    check.report("chain coverage", not missing,
                 f"{len(scan_flops & in_chains)} of {len(scan_flops)} scan flops in a chain, outside {missing[:3]}")

    # phases and lockup latches
    mixed = []
    bare = []
    latches = 0
    for bit, cells in chains.items():
        phases = set()
        previous = None
        latched = False
        for cell in cells:
            if masters[cell].startswith(LATCHES):
                latches += 1
                latched = True
                continue
            clock = netlist.register_clock(cell)
            phases.add(clock)
            if previous is not None and clock != previous and not latched:
                bare.append(f"{bit}: into {cell} ({previous} to {clock})")
            previous = clock
            latched = False
        if phases != {phase}:
            mixed.append(f"{bit}: {sorted(phases, key=str)}")
    check.report("chain phases", not mixed, f"every flop of each chain on {phase}, {len(mixed)} chains otherwise {mixed[:2]}")
    check.report("lockup latches", not bare,
                 f"{latches} latches, {len(bare)} crossings between phases without one {bare[:2]}")

    # synchronizers
    place = {cell: (bit, index) for bit, cells in chains.items() for index, cell in enumerate(cells)}
    faults = []
    stitched_stages = 0
    stages = synchronizer_stages(args.rtl, args.design)
    for path, first, following in stages:
        firsts = [name for name in masters if first.match(name)]
        if len(firsts) != 1:
            faults.append(f"{path}: {len(firsts)} first stages in the layout")
            continue
        if firsts[0] not in place:
            continue
        stitched_stages += 1
        bit, index = place[firsts[0]]
        cells = chains[bit]
        if index == len(cells) - 1:
            faults.append(f"{path}: chain {bit} ends on its first stage")
        elif not following.match(cells[index + 1]):
            faults.append(f"{path}: its first stage shifts into {cells[index + 1]}")
    check.report("synchronizers", not faults,
                 f"{len(stages)} synchronizers, {stitched_stages} in chains, each first stage shifting into its "
                 f"own second stage and ending no chain, {len(faults)} otherwise {faults[:2]}")

    # clock gates: the functional ones enabled by scan_en in test, the phase gates without a test enable
    gates = [name for name, master in masters.items() if master.startswith("sg13g2_slgcp_")]
    loose = [name for name in gates if netlist.traced_port(netlist.net_of.get((name, "SCE"))) != "scan_en"]
    phase_gates = [name for name, master in masters.items() if master.startswith("sg13g2_lgcp_")]
    strays = [name for name in phase_gates if not re.search(r"u_phase_gate\d+\.", name)
              or netlist.clock(netlist.net_of.get((name, "CLK"))) != "test_clk"]
    check.report("clock gates", not loose and not strays,
                 f"{len(gates)} with the test enable on scan_en, {len(loose)} otherwise {loose[:2]}; "
                 f"{len(phase_gates)} without one, {len(strays)} of them no phase gate on test_clk {strays[:2]}")

    # scan enable tree
    reached = set()
    widest = 0
    buffers = 0
    pending = [(netlist.net_of.get(("PIN", "scan_en")), False)]
    while pending:
        net, inverted = pending.pop()
        loads = netlist.loads(net) if net else []
        widest = max(widest, len(loads))
        for inst, pin in loads:
            stage = netlist.repeater(inst)
            if stage:
                buffers += 1
                pending.append((netlist.net_of.get((inst, stage[0])), inverted ^ stage[1]))
            elif not inverted:
                reached.add((inst, pin))
    enabled = {(name, "SCE") for name in scan_flops | set(gates)}
    check.report("scan enable", enabled <= reached and widest <= SCAN_ENABLE_FANOUT,
                 f"scan_en reaches {len(enabled & reached)} of {len(enabled)} enable pins through {buffers} repeaters, "
                 f"largest fanout {widest}, at most {SCAN_ENABLE_FANOUT}")

    # partitions' chains between the top's ports
    partitions = [name for name, master in masters.items()
                  if "scan_in[0]" in directions.get(master, {}) and not master.startswith("sg13g2_")]
    for name in sorted(partitions):
        index = re.search(r"(\d+)$", name)
        width = sum(1 for pin in directions[masters[name]] if pin.startswith("scan_in["))
        faults = []
        if index is None:
            faults.append("no partition number in its name")
        else:
            number = int(index.group(1))
            clock = netlist.clock(netlist.net_of.get((name, "clk")))
            if clock != f"shift_ph{number}":
                faults.append(f"clk on {clock}")
            for bit in range(width):
                top_bit = width * number + bit
                source = netlist.traced_port(netlist.net_of.get((name, f"scan_in[{bit}]")))
                if source != f"scan_in[{top_bit}]":
                    faults.append(f"scan_in[{bit}] from {source}")
                _, ports = netlist.scan_loads(netlist.net_of.get((name, f"scan_out[{bit}]")))
                if ports != [f"scan_out[{top_bit}]"]:
                    faults.append(f"scan_out[{bit}] to {ports}")
        first = width * int(index.group(1)) if index else None
        check.report(f"partition {name}", not faults,
                     f"{width} chains between the ports' bits {first} to {first + width - 1 if index else None}, "
                     f"clock {'shift_ph' + index.group(1) if index else None}, {len(faults)} faults {faults[:2]}")


def check_spares(check, design, directions, settings, size, units):
    """Spare groups of the kinds and counts that the settings give, tied off and within reach."""
    kinds = tcl_list(settings.get("spare_kinds", ""))
    if not kinds:
        check.report("spares", False, "the settings give no spare_kinds")
        return
    wanted = dict(zip(kinds[0::2], (int(count) for count in kinds[1::2])))
    reach = float(settings.get("spare_reach", "0"))
    netlist = Netlist(design, directions)
    spares = [component for component in design["components"] if component["name"].startswith(SPARE_PREFIX)]

    groups = {}
    for component in spares:
        if not component["master"].startswith(TIE_CELLS):
            group = component["name"].split(f"_{component['master']}_")[0]
            groups.setdefault(group, {}).setdefault(component["master"], 0)
            groups[group][component["master"]] += 1
    wrong = sorted(group for group, found in groups.items() if found != wanted)
    check.report("spare groups", bool(groups) and not wrong,
                 f"{len(groups)} groups of {sum(wanted.values())} cells in {len(wanted)} kinds, "
                 f"{len(wrong)} otherwise {wrong[:3]}")

    # every input on a tie cell, every output on no load
    loose = []
    for component in spares:
        pins = directions.get(component["master"], {})
        for pin, direction in pins.items():
            net = netlist.net_of.get((component["name"], pin))
            if direction == "INPUT":
                driver = netlist.driver(net) if net else None
                if driver is None or not netlist.masters.get(driver[0], "").startswith(TIE_CELLS):
                    loose.append(f"{component['name']}/{pin} not tied")
            elif direction == "OUTPUT" and net and not component["master"].startswith(TIE_CELLS):
                if netlist.loads(net):
                    loose.append(f"{component['name']}/{pin} drives {net}")
            elif direction == "OUTPUT" and component["master"].startswith(TIE_CELLS):
                if any(not inst.startswith(SPARE_PREFIX) for inst, _ in netlist.loads(net) if inst != "PIN"):
                    loose.append(f"{component['name']}/{pin} ties a cell that is not a spare")
    check.report("spare connections", not loose,
                 f"{len(spares)} spare and tie cells, inputs tied and outputs open, {len(loose)} otherwise {loose[:3]}")

    # the farthest standard cell from a spare of each kind, x plus y
    others = [component for component in design["components"]
              if component["master"].startswith("sg13g2_") and not component["master"].startswith(FILL_CELLS)
              and not component["name"].startswith(SPARE_PREFIX)]
    if not others or not groups:
        check.report("spare reach", False, "no standard cells or no spares")
        return
    points = numpy.array([(cell["x"], cell["y"]) for cell in others], dtype=float) / units
    farthest = 0.0
    farthest_kind = ""
    for kind in wanted:
        places = numpy.array([(cell["x"], cell["y"]) for cell in spares if cell["master"] == kind], dtype=float) / units
        nearest = numpy.full(len(points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(points - place).sum(axis=1))
        if nearest.max() > farthest:
            farthest = float(nearest.max())
            farthest_kind = kind
    area = sum(size(cell)[0] * size(cell)[1] for cell in spares) / units ** 2
    check.report("spare reach", 0 < reach and farthest <= reach,
                 f"every standard cell within {farthest:.0f} um (x plus y) of a spare of each kind, farthest from "
                 f"{farthest_kind}, at most {reach:.0f} um; spares {area:.0f} um2")
    return area


def read_pending(path, design):
    """Rows of the pending list that name this script's items: KEY REASON, with KEY
    check-floorplan/DESIGN/ITEM and no colon."""
    rows = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if ":" in key or not key.startswith("check-floorplan/"):
                continue
            parts = key.split("/")
            if len(parts) != 3 or not reason.strip():
                raise SystemExit(f"{path}:{number}: can't read '{line.strip()}'")
            if parts[1] == design:
                rows[parts[2]] = reason.strip()
    return rows


def free_square(sums, side):
    """Where a square of side cells holds no covered cell, from the integral image of free cells."""
    window = sums[side:, side:] - sums[:-side, side:] - sums[side:, :-side] + sums[:-side, :-side]
    places = numpy.argwhere(window == side * side)
    return places[0] if len(places) else None


def widest_channel(design, sizes, size, units):
    die = design["die"]
    width = int(round((die[2] - die[0]) / units))
    height = int(round((die[3] - die[1]) / units))
    covered = numpy.zeros((height, width), dtype=bool)

    # a grid cell is covered when its centre is
    def cover(x1, y1, x2, y2):
        columns = slice(max(0, math.ceil((x1 - die[0]) / units - 0.5)), max(0, math.ceil((x2 - die[0]) / units - 0.5)))
        lines = slice(max(0, math.ceil((y1 - die[1]) / units - 0.5)), max(0, math.ceil((y2 - die[1]) / units - 0.5)))
        covered[lines, columns] = True

    row_height = min(sizes[component["master"]][1] for component in design["components"]
                     if component["master"].startswith("sg13g2_")) * units
    for row in design["rows"]:
        cover(row[1], row[2], row[1] + row[4] * row[6], row[2] + row_height)
    for component in design["components"]:
        if not component["master"].startswith("sg13g2_"):
            block_width, block_height = size(component)
            cover(component["x"], component["y"], component["x"] + block_width, component["y"] + block_height)
    free = ~covered
    if not free.any():
        return 0, "nowhere"

    # A channel's width is the side of the largest free square that fits in it.
    sums = numpy.zeros((height + 1, width + 1), dtype=numpy.int64)
    sums[1:, 1:] = free.cumsum(axis=0).cumsum(axis=1)
    low, high, place = 1, min(width, height), free_square(sums, 1)
    while low < high:
        middle = (low + high + 1) // 2
        found = free_square(sums, middle)
        if found is None:
            high = middle - 1
        else:
            low, place = middle, found
    return low, f"({place[1] + die[0] / units:.0f}, {place[0] + die[1] / units:.0f}) um"


class Check:
    def __init__(self, pending=None):
        self.failures = 0
        self.open = 0
        self.pending = pending or {}
        self.used = set()

    def report(self, name, passed, detail):
        if not passed and name in self.pending:
            self.open += 1
            self.used.add(name)
            print(f"OPEN {name}: {detail} (pending: {self.pending[name]})")
            return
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
    parser.add_argument("--rtl", nargs="+", required=True, help="the level's RTL, where the synchronizers stand")
    parser.add_argument("--scan-chains", nargs=3, required=True, metavar=("FIRST", "COUNT", "PHASE"),
                        help="the level's chains: first scan_in bit, number of chains and their clock in shift")
    parser.add_argument("--pending", required=True, help="the list of open items")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as limits:
        top_layer = tomllib.load(limits)["routing"]["top_layer"]
    layers, sizes, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    check = Check(read_pending(args.pending, args.design))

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

    # A top level is held by the rows outside its partitions, a partition by its core outside the
    # memories, whose channels have no rows.
    def row_utilization(level):
        standard = [component for component in level["components"] if component["master"].startswith("sg13g2_")
                    and not component["master"].startswith(FILL_CELLS)]
        row_height = min(sizes[cell["master"]][1] for cell in standard) * units
        rows = sum(row[4] * row[6] * row_height for row in level["rows"]) / units ** 2
        area = sum(size(cell)[0] * size(cell)[1] for cell in standard) / units ** 2
        return area / rows, area, rows

    basis = settings.get("utilization_basis", "core")
    if basis == "rows":
        utilization = row_utilization
    elif basis != "core":
        raise SystemExit(f"unknown utilization basis {basis}")
    target = float(settings["logic_utilization"])
    sized, sized_area, free = utilization(read_def(args.scan_def))
    check.report("utilization", abs(sized - target) <= OUTLINE_TOLERANCE,
                 f"{100 * sized:.1f}% of {free:.0f} um2 of {'rows' if basis == 'rows' else 'core'} outside the macros ({sized_area:.0f} um2 of cells "
                 f"with scan flops), target {100 * target:.0f}% within {100 * OUTLINE_TOLERANCE:.0f} points")
    spare_area = check_spares(check, design, directions, settings, size, units) or 0.0
    check.report("utilization with spares", abs(sized + spare_area / free - target) <= OUTLINE_TOLERANCE,
                 f"{100 * (sized + spare_area / free):.1f}% with {spare_area:.0f} um2 of spares, "
                 f"target {100 * target:.0f}% within {100 * OUTLINE_TOLERANCE:.0f} points")
    placed, placed_area, free = utilization(design)
    check.report("placed utilization", placed <= target + REPAIR_HEADROOM,
                 f"{100 * placed:.1f}% ({placed_area:.0f} um2 of cells after repair), "
                 f"at most {100 * (target + REPAIR_HEADROOM):.0f}%")

    # plain channels: the widest gap without rows or blocks, on a grid of 1 um
    if settings.get("plain_channel_limit"):
        limit = float(settings["plain_channel_limit"])
        width, place = widest_channel(design, sizes, size, units)
        check.report("plain channels", width <= limit,
                     f"widest gap without rows or blocks {width} um at {place}, at most {limit:.0f} um")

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

    check_scan(check, design, directions, settings, args)

    for name in sorted(set(check.pending) - check.used):
        print(f"NOTE pending row check-floorplan/{args.design}/{name} excuses nothing here")
    print(f"{args.design}: {check.failures} check(s) failed, {check.open} open on the pending list")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
