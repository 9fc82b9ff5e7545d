#!/usr/bin/env python3
"""Runs memory BIST on the final netlists with one memory cell stuck and checks which fail bit it sets."""

import argparse
import os
import re
import sys
import tomllib

import netlist_sim

BIST_CYCLES = 5144
TIMEOUT_CYCLES = 6000
RESULT_BITS = 28
MACROS_PER_PARTITION = 7


def stuck_core(kind, case, out):
    """Copy of the kit's behavioural core with one stuck cell, under a new module name."""
    with open(os.path.join(netlist_sim.SRAM_MODELS, kind["core"])) as model:
        text = model.read()
    module = kind["module"]
    stuck_module = f"{module}_stuck"
    text, renamed = re.subn(rf"\bmodule\s+{module}\b", f"module {stuck_module}", text)
    if renamed != 1:
        raise SystemExit(f"no module {module} in {kind['core']}")
    for write in kind["writes"]:
        found = text.count(write["expression"])
        if found != write["count"]:
            raise SystemExit(f"{kind['core']}: '{write['expression']}' found {found} times, expected {write['count']}")
        text = text.replace(write["expression"], f"stuck_cell({write['address']}, {write['expression']})")
    function = ["",
                "function automatic [P_DATA_WIDTH-1:0] stuck_cell(input [P_ADDR_WIDTH-1:0] address,",
                "                                                input [P_DATA_WIDTH-1:0] word);",
                "  stuck_cell = word;",
                f"  if (address == {case['address']}) begin",
                f"    stuck_cell[{case['bit']}] = 1'b{case['value']};",
                "  end",
                "endfunction",
                ""]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(function) + "\n" + text[end:]
    path = os.path.join(out, f"{stuck_module}.v")
    with open(path, "w") as output:
        output.write(text)
    return path, module, stuck_module


def stuck_wrapper(master, module, stuck_module, out):
    with open(os.path.join(netlist_sim.SRAM_MODELS, f"{master}.v")) as model:
        text = model.read()
    text, renamed = re.subn(rf"\bmodule\s+{master}\b", f"module {master}_stuck", text)
    text, placed = re.subn(rf"\b{module}\b(?=\s*#)", stuck_module, text)
    if renamed != 1 or placed == 0:
        raise SystemExit(f"{master}.v: module or core instance not found")
    path = os.path.join(out, f"{master}_stuck.v")
    with open(path, "w") as output:
        output.write(text)
    return path


def rename_master(text, instance, master):
    statement = text[instance.start:instance.end]
    statement, count = re.subn(rf"^(\s*){re.escape(instance.master)}\b", rf"\g<1>{master}", statement)
    if count != 1:
        raise SystemExit(f"instance {instance.name} not renamed")
    return text[:instance.start] + statement + text[instance.end:]


def bench(top, partitions, sdf):
    lines = netlist_sim.bench_head("bist_tb", top, sdf)
    inputs = [name for direction, _, name in top.ports if direction == "input"]
    lines += [f"  localparam real PERIOD = {netlist_sim.CORE_PERIOD_NS};",
              f"  localparam real TEST_PERIOD = {netlist_sim.TEST_PERIOD_NS};",
              "",
              "  longint cycles;",
              "  logic [31:0] result;",
              "  logic [31:0] status;",
              "",
              "  initial clk = 1'b0;",
              "  always #(PERIOD / 2) clk = ~clk;",
              "  initial test_clk = 1'b0;",
              "  always #(TEST_PERIOD / 2) test_clk = ~test_clk;",
              netlist_sim.AXI_TASKS,
              "  initial begin"]
    lines += [f"    {name} = '0;" for name in inputs if name not in ("clk", "test_clk", "rst_n", "axi_aresetn")]
    lines += ["    axi_idle();",
              netlist_sim.COLD_START,
              "    // bist_done rises on the 5,144th clk edge that sees bist_start high, the first counted as 1",
              "    @(negedge clk);",
              "    bist_start = 1'b1;",
              "    cycles = 0;",
              "    do begin",
              "      @(posedge clk);",
              "      cycles++;",
              "      #1.5;",
              f"    end while (bist_done !== 1'b1 && cycles < {TIMEOUT_CYCLES});",
              "    @(negedge clk);",
              "    bist_start = 1'b0;",
              "    repeat (4) @(posedge clk);",
              "    axi_read(12'h00C, result);",
              "    axi_read(12'h008, status);"]
    fail_bits = ", ".join(f"{instance.path('dut')}.stat_bist_fail" for instance in reversed(partitions.values()))
    result_format = ("bist %0d cycles, bist_done %b, bist_fail %b, BIST_RESULT %h, STATUS %h, partition fail bits %b, "
                     "%0d axi errors")
    lines += [f'    $display("{result_format}", cycles, bist_done, bist_fail, result, status,',
              f"             {{{fail_bits}}}, axi_errors);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def stuck_sources(args, kind, case, top_text, partition, partition_text, partitions, out):
    """Netlists and models in which one macro of one partition instance has the stuck cell."""
    candidates = [instance for instance in partition.instances if instance.master.startswith(kind["prefix"])]
    if len(candidates) > 1:
        candidates = [instance for instance in candidates
                      if re.search(rf"\[{case['macro']}\]", instance.name)]
    if len(candidates) != 1:
        raise SystemExit(f"case {case['name']}: {len(candidates)} macros match")
    if case["partition"] not in partitions:
        raise SystemExit(f"case {case['name']}: no partition instance {case['partition']}")
    macro = candidates[0]
    core, module, stuck_module = stuck_core(kind, case, out)
    models = [stuck_wrapper(macro.master, module, stuck_module, out), core]

    # the stuck partition is a renamed copy, so that the other three keep the kit's model
    stuck_partition = rename_master(partition_text, macro, f"{macro.master}_stuck")
    stuck_partition = re.sub(rf"\bmodule\s+{args.partition}\b", f"module {args.partition}_stuck", stuck_partition,
                             count=1)
    partition_copy = os.path.join(out, f"{args.partition}_stuck.v")
    with open(partition_copy, "w") as output:
        output.write(stuck_partition)
    top_copy = os.path.join(out, f"{args.top}.v")
    with open(top_copy, "w") as output:
        output.write(rename_master(top_text, partitions[case["partition"]], f"{args.partition}_stuck"))
    return models, [top_copy, args.partition_netlist, partition_copy]


def run_case(args, patch, case, top, top_text, partition, partition_text, partitions):
    name = case["name"] if case else "clean"
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    cells = netlist_sim.masters(top_text + partition_text)
    if case:
        models, sources = stuck_sources(args, patch["kind"][case["kind"]], case, top_text, partition, partition_text,
                                        partitions, out)
        expected = 1 << (MACROS_PER_PARTITION * case["partition"] + case["macro"])
        where = (f"macro {case['macro']} of u_part{case['partition']}, address {case['address']} bit {case['bit']} "
                 f"stuck at {case['value']}")
    else:
        models, sources = [], [args.netlist, args.partition_netlist]
        expected = 0
        where = "kit models"

    sdf = os.path.abspath(os.path.join(out, "registers.sdf"))
    netlist_sim.write_register_sdf(sdf, args.top, cells)
    sources = netlist_sim.model_files(cells, models) + sources
    status, log, log_path = netlist_sim.run(args.simulator, out, "bist_tb", sources, bench(top, partitions, sdf))
    line = next((line for line in log.splitlines() if line.startswith("bist ")), None)
    failures = []
    if status != 0:
        failures.append(f"simulator exit {status}")
    figures = re.match(r"bist (\d+) cycles, bist_done (\S+), bist_fail (\S+), BIST_RESULT (\S+), STATUS (\S+), "
                       r"partition fail bits (\S+), (\d+) axi errors", line or "")
    if not figures:
        failures.append("no result line")
    else:
        cycles, done, fail, result, status_word, partition_bits, axi_errors = figures.groups()
        if done != "1" or int(cycles) != BIST_CYCLES:
            failures.append(f"bist_done {done} after {cycles} cycles, expected 1 after {BIST_CYCLES}")
        if fail != ("1" if expected else "0"):
            failures.append(f"bist_fail {fail}, expected {int(bool(expected))}")
        if re.search(r"[^0-9a-fA-F]", result) or int(result, 16) != expected:
            failures.append(f"BIST_RESULT {result}, expected {expected:08x}")
        if re.search(r"[^0-9a-fA-F]", status_word) or (int(status_word, 16) >> 8) & 3 != (3 if expected else 1):
            failures.append(f"STATUS {status_word}: BIST_DONE and BIST_FAIL not as expected")
        if re.search(r"[^01]", partition_bits) or int(partition_bits, 2) != expected:
            failures.append(f"partition fail bits {partition_bits}")
        if axi_errors != "0":
            failures.append(f"{axi_errors} AXI errors")
    report = [f"{name}: {where}: {line[5:] if line else 'no result'}"]
    report += [f"  FAIL {failure}" for failure in failures]
    report.append(f"  log {log_path}")
    return not failures, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--patch", required=True, help="the stuck-bit description")
    parser.add_argument("--cases", nargs="+", required=True, help="case names of the description, or clean")
    parser.add_argument("--out", required=True, help="folder for the models, benches and logs")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    args = parser.parse_args()

    with open(args.patch, "rb") as description:
        patch = tomllib.load(description)
    cases = {case["name"]: case for case in patch["case"]}
    top, top_text = netlist_sim.read_module(args.netlist, args.top)
    partition, partition_text = netlist_sim.read_module(args.partition_netlist, args.partition)
    partitions = netlist_sim.partition_instances(top, args.partition)
    if len(partitions) * MACROS_PER_PARTITION != RESULT_BITS:
        raise SystemExit(f"{len(partitions)} partitions do not fill the {RESULT_BITS} bits of BIST_RESULT")

    passed = 0
    report = []
    for name in args.cases:
        if name != "clean" and name not in cases:
            raise SystemExit(f"no case {name} in {args.patch}")
        expected, lines = run_case(args, patch, cases.get(name), top, top_text, partition, partition_text, partitions)
        passed += expected
        report += lines
        print("\n".join(lines))
    report.append(f"memory BIST: {passed} of {len(args.cases)} runs as expected")
    print(report[-1])
    with open(os.path.join(args.out, "results.txt"), "w") as results:
        results.write("\n".join(report) + "\n")
    return 0 if passed == len(args.cases) else 1


if __name__ == "__main__":
    sys.exit(main())
