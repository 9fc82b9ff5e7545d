#!/usr/bin/env python3
"""Writes a faulty copy of a final netlist for the netlist checks' bad inputs."""

import argparse
import re
import sys

import netlist_sim

STAGE_CELL = "sg13g2_dfrbpq_1"


def edit_pins(text, instances, change):
    """Applies change to the pin list of every instance and returns the new text and the count of edits."""
    pieces = []
    position = 0
    edits = 0
    for instance in instances:
        pieces.append(text[position:instance.start])
        head, _, pins = text[instance.start:instance.end].partition("(")
        pins, count = change(instance, pins)
        edits += count
        pieces.append(f"{head}({pins}")
        position = instance.end
    pieces.append(text[position:])
    return "".join(pieces), edits


def add_stage(module, text, args):
    declarations = []
    stages = []
    renamed = {}
    for name in args.ports:
        direction, width, _ = module.port(name)
        staged = f"{name}_staged"
        renamed[name] = staged
        declarations.append(f" wire {width + ' ' if width else ''}{staged};")
        for bit in netlist_sim.split_bits(name, module.widths):
            moved = staged + bit[len(name):]
            source, target = (bit, moved) if direction == "input" else (moved, bit)
            stages.append(f" {STAGE_CELL} \\{name}_stage{bit[len(name):]}  (.CLK({args.clock}),\n"
                          f"    .D({source}),\n    .Q({target}),\n    .RESET_B({args.reset}));")

    # only pin connections move, never a declaration or a longer name that holds the port's name
    pattern = re.compile(r"(?<![\w.\\$])(" + "|".join(re.escape(name) for name in renamed) + r")(?=\s*[\[\),}])")
    text, edits = edit_pins(text, module.instances,
                            lambda instance, pins: pattern.subn(lambda match: renamed[match.group(1)], pins))
    first = re.search(r"^\s*wire\b", text, re.M)
    body_end = text.rindex("endmodule")
    text = text[:first.start()] + "\n".join(declarations) + text[first.start():body_end] \
        + "\n".join(stages) + "\n" + text[body_end:]
    return text, edits, f"{len(stages)} registers added behind or before {' '.join(args.ports)}"


def remove_reset(module, text, args):
    outputs = netlist_sim.model_outputs()
    net = netlist_sim.split_bits(args.port, module.widths)[0]
    register = None
    for _ in range(32):
        driver = module.find_driver(net, outputs)
        if driver is None:
            raise SystemExit(f"no driver of {net}")
        instance, pin = driver
        if instance is None:
            net = pin
        elif "RESET_B" in instance.pins:
            register = instance
            break
        elif set(instance.pins) - {pin} == {"A"}:
            net = instance.pins["A"][0]
        else:
            raise SystemExit(f"{args.port} is driven through {instance.master} {instance.name}, not a buffer")
    if register is None:
        raise SystemExit(f"no register found behind {args.port}")
    text, edits = edit_pins(text, [register],
                            lambda instance, pins: re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", pins))
    return text, edits, f"reset of {register.name} behind {args.port} tied inactive"


def swap_bits(module, text, args):
    instance = module.instance(args.instance)
    bits = instance.pins.get(args.pin)
    if bits is None:
        raise SystemExit(f"{args.instance} has no pin {args.pin}")
    first, second = len(bits) - 1 - args.bits[0], len(bits) - 1 - args.bits[1]
    swapped = list(bits)
    swapped[first], swapped[second] = bits[second], bits[first]
    connection = "{" + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in swapped) + "}"
    text, edits = edit_pins(text, [instance],
                            lambda _, pins: re.subn(rf"\.{args.pin}\s*\([^()]*\)", f".{args.pin}({connection})", pins))
    return text, edits, f"bits {args.bits[0]} and {args.bits[1]} of {args.instance}.{args.pin} swapped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)
    stage = faults.add_parser("stage", help="one more register stage behind input ports or before output ports")
    stage.add_argument("--ports", nargs="+", required=True)
    stage.add_argument("--clock", required=True, help="clock port of the new registers")
    stage.add_argument("--reset", required=True, help="active-low reset port of the new registers")
    unreset = faults.add_parser("unreset", help="the register that drives a port keeps its state through reset")
    unreset.add_argument("--port", required=True)
    swap = faults.add_parser("swap", help="two bits of an instance's pin connection exchanged")
    swap.add_argument("--instance", required=True)
    swap.add_argument("--pin", required=True)
    swap.add_argument("--bits", nargs=2, type=int, required=True)
    args = parser.parse_args()

    module, text = netlist_sim.read_module(args.netlist, args.module)
    change = {"stage": add_stage, "unreset": remove_reset, "swap": swap_bits}[args.fault]
    text, edits, summary = change(module, text, args)
    if edits == 0:
        raise SystemExit(f"nothing changed in {args.netlist}")
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.output}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
