#!/usr/bin/env python3
"""Resets a final netlist from an unknown state at the resets' minimum lengths and looks for unknown control signals."""

import argparse
import os
import re
import sys

import netlist_sim

PARTITION_CONTROL_OUTPUTS = ["cmd_free", "psum_valid", "stat_busy", "stat_overrun", "stat_bist_fail"]
PARTITION_CONTROL_INPUTS = ["rst_n", "smp_valid", "smp_strobe", "cmd_valid", "psum_credit", "cfg_valid", "stat_clear",
                            "bist_en", "bist_men", "bist_wen", "bist_ren", "bist_cmp", "bist_clear"]
RUN_CYCLES = 200
# STATUS and BIST_RESULT
READ_ADDRESSES = ["12'h008", "12'h00C"]
# a register model's active-high reset and its state, inside the cell
RESET_NET = "int_fwire_r"
STATE_NET = "int_fwire_IQ"


def fan_in_gates(module, net, outputs, depth=16):
    """Clock gates in the cone of logic that drives one net."""
    # the forwarded AXI clock passes its port buffer, two repeaters, its own buffer, the test-mode
    # gate and the tree before it reaches its gate
    gates = []
    nets = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for bit in nets:
            driver = module.find_driver(bit, outputs)
            if driver is None or bit in seen:
                continue
            seen.add(bit)
            instance, pin = driver
            if instance is None:
                following.append(pin)
            elif "GCLK" in instance.pins:
                gates.append(instance)
            elif "RESET_B" not in instance.pins:
                following += [bits[0] for name, bits in instance.pins.items() if name != pin and bits]
        nets = following
    return gates


def signal_groups(module, partition, partitions, outputs, test_mode):
    """Expressions to check in three groups (core, AXI clock, AXI slave), and the gate of the AXI clock."""
    groups = {"core": [], "axi_clock": [], "axi": []}
    port_names = {name for _, _, name in module.ports}
    scan = ["scan_out"] if test_mode else []
    axi_gate = None
    if "axi_aclk" in port_names:
        axi_gates = fan_in_gates(module, "axi_aclk", outputs)
        if len(axi_gates) != 1:
            raise SystemExit(f"{len(axi_gates)} clock gates drive axi_aclk, expected one")
        axi_gate = axi_gates[0]
        for direction, _, name in module.ports:
            if direction == "output":
                group = "axi" if name.startswith("s_axi_") else "axi_clock" if name == "axi_aclk" else "core"
                groups[group].append(name)
        for instance in partitions.values():
            for name in PARTITION_CONTROL_OUTPUTS + PARTITION_CONTROL_INPUTS + scan:
                partition.port(name)
                groups["core"].append(f"{instance.path('dut')}.{name}")
            for gate in netlist_sim.clock_gates(partition, outputs):
                groups["core"].append(f"{gate.path(instance.path('dut'))}.GATE")
    else:
        for name in PARTITION_CONTROL_OUTPUTS + scan:
            module.port(name)
            groups["core"].append(name)
    for gate in netlist_sim.clock_gates(module, outputs):
        groups["axi_clock" if gate is axi_gate else "core"].append(f"{gate.path('dut')}.GATE")
    return groups, axi_gate


def model_nets(master):
    with open(netlist_sim.CELL_MODELS[0]) as models:
        text = models.read()
    match = re.search(rf"\bmodule\s+{re.escape(master)}\b(.*?)\bendmodule", text, re.S)
    return set(re.findall(r"\w+", match.group(1))) if match else set()


def enable_register(module, gate, outputs, depth=8):
    """The register whose output drives a clock gate's enable, through buffers and inverters."""
    net = gate.pins["GATE"][0]
    for _ in range(depth):
        driver = module.find_driver(net, outputs)
        if driver is None:
            break
        instance, pin = driver
        if instance is None:
            net = pin
            continue
        if "CLK" in instance.pins and "D" in instance.pins:
            nets = model_nets(instance.master)
            missing = [name for name in (RESET_NET, STATE_NET) if name not in nets]
            if missing:
                raise SystemExit(f"the model of {instance.master} has no {' or '.join(missing)}")
            return instance
        inputs = [name for name in instance.pins if name not in outputs.get(instance.master, ())]
        if len(inputs) != 1:
            break
        net = instance.pins[inputs[0]][0]
    raise SystemExit(f"no register found behind the enable of {gate.name}")


def start_value(register, value):
    """A process that gives a register without reset its power-up value."""
    # The force goes onto the cell's own nets, since a force on its pins reaches every register on
    # the same tie net. With its state held at 1 up to the first falling edge, the register takes
    # at the first rising edge what it would take from a power-up value of 1.
    lines = [f"  // AXI clock enable starting at {value}", "  initial begin"]
    if value == "0":
        lines += [f"    force {register}.{RESET_NET} = 1'b1;",
                  "    #0.001;",
                  f"    release {register}.{RESET_NET};"]
    else:
        lines += [f"    force {register}.{STATE_NET} = 1'b1;",
                  f"    @(posedge {register}.CLK);",
                  f"    @(negedge {register}.CLK);",
                  f"    release {register}.{STATE_NET};"]
    return lines + ["  end", ""]


def bench(module, groups, axi_gate, enable, sdf, args):
    test_mode = args.mode == "test"
    top = axi_gate is not None
    inputs = [name for direction, _, name in module.ports if direction == "input"]
    # registers run on test_clk at the top in test mode, and the partition's clk then has its period
    period = netlist_sim.TEST_PERIOD_NS if test_mode and not top else netlist_sim.CORE_PERIOD_NS
    reference = "test_clk" if test_mode and top else "clk"
    reference_period = netlist_sim.TEST_PERIOD_NS if reference == "test_clk" else period

    lines = netlist_sim.bench_head("reset_tb", module, sdf)
    lines += [f"  localparam real PERIOD = {period};",
              f"  localparam real TEST_PERIOD = {netlist_sim.TEST_PERIOD_NS};",
              f"  localparam real REFERENCE_PERIOD = {reference_period};",
              "  localparam real NEVER = 1.0e12;",
              "",
              "  int unknowns;",
              "  int samples_core;",
              "  int samples_axi_clock;",
              "  int samples_axi;",
              "  real core_from = NEVER;",
              "  real axi_clock_from = NEVER;",
              "  real axi_from = NEVER;",
              "  logic [31:0] value;",
              "",
              "  initial clk = 1'b0;",
              "  always #(PERIOD / 2) clk = ~clk;"]
    if "test_clk" in inputs:
        lines += ["",
                  "  // asynchronous to clk",
                  "  initial begin",
                  "    test_clk = 1'b0;",
                  "    #3.1;",
                  "    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;",
                  "  end"]
    lines.append("")
    if top:
        lines.append(netlist_sim.AXI_TASKS)
    for label, expressions in groups.items():
        lines += netlist_sim.unknown_check(label, expressions, f"{label}_from")
    if top and args.axi_enable_start != "x":
        lines += start_value(enable.path("dut"), args.axi_enable_start)
    lines += ["  // samples in the middle of every phase of the reference clock",
              "  initial begin",
              f"    @(posedge {reference});",
              "    #(REFERENCE_PERIOD / 4);",
              "    forever begin"]
    lines += [f"      check_{label}();" for label in groups]
    lines += ["      #(REFERENCE_PERIOD / 2);",
              "    end",
              "  end",
              "",
              "  initial begin",
              f"    #({args.core_reset_cycles + 4 * args.axi_reset_cycles + RUN_CYCLES + 100}"
              " * REFERENCE_PERIOD);",
              '    $display("end watchdog");',
              "    $finish;",
              "  end",
              "",
              "  initial begin"]
    lines += [f"    {name} = '0;" for name in inputs if name not in ("clk", "test_clk")]
    lines.append(f"    test_mode = 1'b{int(test_mode)};")
    if top:
        lines.append("    axi_idle();")
    core_release = [f"    repeat ({args.core_reset_cycles}) @(posedge {reference});",
                    f"    @(negedge {reference});",
                    "    rst_n = 1'b1;",
                    "    core_from = $realtime;"]
    if not top:
        lines += [""] + core_release
    else:
        axi_clock = f"{axi_gate.path('dut')}.GCLK"
        lines += ["",
                  "    axi_clock_from = $realtime;",
                  "",
                  "    // both resets from power-up, each at its minimum length",
                  "    fork",
                  "      begin"]
        lines += ["    " + line for line in core_release]
        lines += ["      end",
                  "      begin",
                  f"        repeat ({args.axi_reset_cycles}) @(posedge {axi_clock});",
                  f"        @(negedge {axi_clock});",
                  "        axi_aresetn = 1'b1;",
                  "        axi_from = $realtime;",
                  "      end",
                  "    join",
                  '    $display("released rst_n at %0.1f ns and axi_aresetn at %0.1f ns", core_from, axi_from);']
        if not test_mode:
            lines += ["",
                      "    // the register file leaves its clear on the fourth clk edge after rst_n rises",
                      f"    repeat (4) @(posedge {reference});"]
            for address in READ_ADDRESSES:
                lines += [f"    axi_read({address}, value);",
                          f'    $display("read %h %h", {address}, value);']
    lines += ["",
              f"    repeat ({RUN_CYCLES}) @(posedge {reference});",
              '    $display("end %0d unknown, %0d core, %0d axi clock and %0d axi samples", unknowns, samples_core,'
              " samples_axi_clock, samples_axi);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition", help="the partition's module, at the top")
    parser.add_argument("--partition-netlist", help="the partition's final netlist, at the top")
    parser.add_argument("--mode", choices=["func", "test"], required=True)
    parser.add_argument("--core-reset-cycles", type=int, required=True, help="minimum low time of rst_n")
    parser.add_argument("--axi-reset-cycles", type=int, required=True, help="minimum low time of axi_aresetn")
    parser.add_argument("--axi-enable-start", choices=["0", "1", "x"],
                        help="start value of the AXI clock gate's enable register, at the top")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    args = parser.parse_args()

    module, text = netlist_sim.read_module(args.netlist, args.top)
    sources = [args.netlist]
    partition = None
    partitions = {}
    if any(instance.master == args.partition for instance in module.instances):
        if not args.partition_netlist:
            raise SystemExit("the top needs the partition's netlist")
        partition, partition_text = netlist_sim.read_module(args.partition_netlist, args.partition)
        partitions = netlist_sim.partition_instances(module, args.partition)
        sources.append(args.partition_netlist)
        text += partition_text
    outputs = netlist_sim.model_outputs()
    groups, axi_gate = signal_groups(module, partition, partitions, outputs, args.mode == "test")
    enable = None
    if axi_gate is not None:
        if args.axi_enable_start is None:
            raise SystemExit("the top needs the start value of its AXI clock enable")
        enable = enable_register(module, axi_gate, outputs)

    os.makedirs(args.out, exist_ok=True)
    cells = netlist_sim.masters(text)
    sdf = os.path.abspath(os.path.join(args.out, "registers.sdf"))
    netlist_sim.write_register_sdf(sdf, args.top, cells)
    status, log, log_path = netlist_sim.run(args.simulator, args.out, "reset_tb",
                                            netlist_sim.model_files(cells) + sources,
                                            bench(module, groups, axi_gate, enable, sdf, args))

    unknown = [line for line in log.splitlines() if line.startswith("unknown ")]
    ended = [line for line in log.splitlines() if line.startswith("end ")]
    checked = {label: len(expressions) for label, expressions in groups.items() if expressions}
    summary = ", ".join(f"{count} {label.replace('_', ' ')}" for label, count in checked.items())
    report = [f"{args.top}, {args.mode} mode: {summary} signals checked"]
    if enable is not None:
        report.append(f"  AXI clock enable {enable.master} {enable.name.strip()}, start value {args.axi_enable_start}")
    report += [f"  {line}" for line in log.splitlines() if line.startswith(("released ", "read "))]
    for line in unknown[:30]:
        _, time, label, value, name = line.split(maxsplit=4)
        report.append(f"  unknown at {float(time):.1f} ns ({label}): {name} = {value}")
    if len(unknown) > 30:
        report.append(f"  and {len(unknown) - 30} more")
    complete = bool(ended) and re.match(r"end \d+ unknown, [1-9]\d* core", ended[-1]) is not None
    passed = status == 0 and complete and not unknown and ended[-1].startswith("end 0 unknown")
    if not complete:
        report.append(ended[-1] if ended else log[-3000:])
    report.append(f"{args.top}: four-state reset {'passed' if passed else 'failed'} "
                  f"({ended[-1] if ended else 'no end'}, simulator exit {status}), log {log_path}")
    with open(os.path.join(args.out, "results.txt"), "w") as results:
        results.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
