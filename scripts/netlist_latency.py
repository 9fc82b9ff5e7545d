#!/usr/bin/env python3
"""Times samples from the west port to their bank writes and partial sums to the east port on the final netlists."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import netlist_sim

VALID_SLOTS = "110110"
GROUPS = 2
FIRST_DEPTH = 128
FOCAL_STEP = 1
# with every element at the array centre (the table's reset value), rmax = 1 is a valid configuration
# and the first group is released about 134 periods after the strobe
APERTURE = 1
TIMEOUT_CYCLES = 3000
# beats this close to the end of the run may still be on their way to a bank
TAIL_CYCLES = 10


def bench(top, partitions, macros, sdf):
    lines = netlist_sim.bench_head("latency_tb", top, sdf)
    buses = sorted(int(name[3]) for _, _, name in top.ports if re.fullmatch(r"adc\d_data", name))
    lines += [f"  localparam real PERIOD = {netlist_sim.CORE_PERIOD_NS};",
              f"  localparam real TEST_PERIOD = {netlist_sim.TEST_PERIOD_NS};",
              f'  localparam string VALID_SLOTS = "{VALID_SLOTS}";',
              "",
              "  bit streaming;",
              "  int slot;",
              "  int beats;",
              "  int east_words;",
              "  int expected_words;",
              "  logic valid;",
              "  logic [31:0] id;",
              "",
              "  initial clk = 1'b0;",
              "  always #(PERIOD / 2) clk = ~clk;",
              "  initial test_clk = 1'b0;",
              "  always #(TEST_PERIOD / 2) test_clk = ~test_clk;",
              netlist_sim.AXI_TASKS,
              "  // four beats in six cycles on every bus, the strobe with the first",
              "  always @(negedge clk) begin",
              "    if (streaming) begin",
              '      valid = VALID_SLOTS[slot] == "1";',
              "      tx_strobe = valid && beats == 0;"]
    # every word carries its bus and beat number, so that each write names the beat that it came from
    for bus in buses:
        lines += [f"      adc{bus}_valid = valid;",
                  f"      adc{bus}_data = valid ? {{4'd{bus}, 1'b1, 19'(beats), 24'($urandom()),",
                  f"                               4'd{bus}, 1'b0, 19'(beats), 24'($urandom())}} : '0;"]
    lines += ["      beats += valid;",
              "      slot = (slot + 1) % 6;",
              "    end",
              "  end",
              "",
              "  // values as the registers behind each pin take them",
              "  always @(posedge clk) begin"]
    for bus in buses:
        lines += [f"    if (adc{bus}_valid === 1'b1) begin",
                  f'      $display("port {bus} %0.3f %h", $realtime, adc{bus}_data);',
                  "    end"]
    for number, instance in partitions.items():
        pins = instance.path("dut")
        lines += [f"    if ({pins}.psum_valid === 1'b1) begin",
                  f'      $display("psum {number} %0.3f %0d %0d", $realtime, {pins}.psum_line, {pins}.psum_focal);',
                  "    end"]
    lines += ["    if (bf_valid === 1'b1) begin",
              '      $display("east %0.3f %0d %0d", $realtime, bf_data[31:29], bf_data[28:20]);',
              "      east_words++;",
              "    end",
              "  end",
              ""]
    lines.append("  // bank writes at the macro pins")
    for number, instance in partitions.items():
        for bank, macro in macros:
            pins = macro.path(instance.path("dut"))
            lines += [f"  always @(posedge {pins}.A_CLK) begin",
                      f"    if ({pins}.A_MEN === 1'b1 && {pins}.A_WEN === 1'b1 && {pins}.A_BIST_EN === 1'b0) begin",
                      f'      $display("write {number} {bank} %0.3f %h", $realtime, {pins}.A_DIN);',
                      "    end",
                      "  end"]
    inputs = [name for direction, _, name in top.ports if direction == "input"]
    lines += ["", "  initial begin"]
    lines += [f"    {name} = '0;" for name in inputs if name not in ("clk", "test_clk", "rst_n", "axi_aresetn")]
    lines += ["    axi_idle();",
              netlist_sim.COLD_START,
              "    // registers: ID, GROUPS, FIRST_DEPTH, FOCAL_STEP, APERTURE, then CTRL.ENABLE",
              "    axi_read(12'h000, id);",
              f"    expected_words = {GROUPS} * 4 * 2 * id[3:0];",
              f"    axi_write(12'h010, {GROUPS});",
              f"    axi_write(12'h014, {FIRST_DEPTH});",
              f"    axi_write(12'h018, {FOCAL_STEP});",
              f"    axi_write(12'h020, {APERTURE});",
              "    axi_write(12'h004, 1);",
              "    repeat (4) @(posedge clk);",
              "    streaming = 1'b1;",
              "",
              f"    for (int cycle = 0; cycle < {TIMEOUT_CYCLES} && east_words < expected_words; cycle++) begin",
              "      @(posedge clk);",
              "    end",
              "    repeat (20) @(posedge clk);",
              '    $display("end %0d of %0d east words, %0d axi errors", east_words, expected_words, axi_errors);',
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def edge(time):
    return round((float(time) - netlist_sim.CORE_PERIOD_NS / 2) / netlist_sim.CORE_PERIOD_NS)


def measure(log, partitions, args):
    ports = {}
    port_edges = []
    writes = []
    psums = defaultdict(dict)
    east = []
    ended = None
    for line in log.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "port" and len(words) == 4:
            bus, time, data = int(words[1]), edge(words[2]), int(words[3], 16)
            port_edges.append(time)
            for word in (data & (1 << 48) - 1, data >> 48):
                ports[(bus, word)] = time
        elif words[0] == "write" and len(words) == 5:
            writes.append((int(words[1]), int(words[2]), edge(words[3]), int(words[4], 16)))
        elif words[0] == "psum" and len(words) == 5:
            psums[(int(words[3]), int(words[4]))][int(words[1])] = edge(words[2])
        elif words[0] == "east" and len(words) == 4:
            east.append((int(words[2]), int(words[3]), edge(words[1])))
        elif words[0] == "end":
            ended = line

    failures = []
    if ended is None:
        failures.append("the bench did not reach its end")
    elif not re.match(r"end (\d+) of \1 east words, 0 axi errors", ended):
        failures.append(f"bench: {ended}")
    last_edge = max(port_edges + [time for _, _, time, _ in writes], default=0)

    west = defaultdict(Counter)
    written = set()
    for number, bank, time, word in writes:
        if (number, word) not in ports:
            failures.append(f"west u_part{number}: bank {bank} wrote {word:012x}, which no port beat carried")
            continue
        if (number, word) in written:
            failures.append(f"west u_part{number}: {word:012x} written twice")
        written.add((number, word))
        west[number][time - ports[(number, word)] + 1] += 1
    for (number, word), time in sorted(ports.items(), key=lambda item: item[1]):
        if (number, word) not in written and time < last_edge - TAIL_CYCLES:
            failures.append(f"west u_part{number}: {word:012x} from edge {time} never written")
            break

    east_latency = defaultdict(Counter)
    for line_number, focal, time in east:
        arrivals = psums.get((line_number, focal), {})
        if set(arrivals) != set(partitions):
            failures.append(f"east: word of line {line_number} focal {focal} without a sum from every partition")
            continue
        last = max(arrivals.values())
        for number, arrival in arrivals.items():
            if arrival == last:
                east_latency[number][time - arrival + 1] += 1

    rows = []
    for number in partitions:
        for path, counts, edges, wait in (("west", west[number], args.west_edges, args.west_wait),
                                          ("east", east_latency[number], args.east_edges, 0)):
            if not counts:
                failures.append(f"{path} u_part{number}: nothing measured")
                continue
            low, high = min(counts), max(counts)
            spread = ", ".join(f"{cycles}: {count}" for cycles, count in sorted(counts.items()))
            rows.append(f"{path}  u_part{number}  {low}  {high}  {sum(counts.values())}  ({spread})")
            if low != edges or high > edges + wait:
                failures.append(f"{path} u_part{number}: {low} to {high} cycles, specified {edges}"
                                + (f" and {wait} wait" if wait else ""))
            if high > args.limit:
                failures.append(f"{path} u_part{number}: {high} cycles, limit {args.limit}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-netlist", required=True, help="the partition's final netlist")
    parser.add_argument("--out", required=True, help="folder for the bench, the log and the results")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    parser.add_argument("--west-edges", type=int, required=True, help="specified edges, port to bank write")
    parser.add_argument("--west-wait", type=int, required=True, help="specified write wait, in cycles")
    parser.add_argument("--east-edges", type=int, required=True, help="specified edges, last partial sum to east port")
    parser.add_argument("--limit", type=int, required=True, help="the specification's limit for both paths, in cycles")
    args = parser.parse_args()

    top, top_text = netlist_sim.read_module(args.netlist, args.top)
    partition, partition_text = netlist_sim.read_module(args.partition_netlist, args.partition)
    partitions = netlist_sim.partition_instances(top, args.partition)
    macros = []
    for instance in partition.instances:
        if instance.master.startswith("RM_IHPSG13_1P_"):
            bank = re.search(r"\[(\d+)\]", instance.name)
            macros.append((int(bank.group(1)) if bank else len(macros), instance))
    if not macros:
        raise SystemExit(f"no sample bank macro in {args.partition_netlist}")

    os.makedirs(args.out, exist_ok=True)
    cells = netlist_sim.masters(top_text + partition_text)
    sdf = os.path.abspath(os.path.join(args.out, "registers.sdf"))
    netlist_sim.write_register_sdf(sdf, args.top, cells)
    sources = netlist_sim.model_files(cells) + [args.netlist, args.partition_netlist]
    status, log, log_path = netlist_sim.run(args.simulator, args.out, "latency_tb", sources,
                                            bench(top, partitions, sorted(macros, key=lambda item: item[0]), sdf))
    rows, failures = measure(log, partitions, args)
    if status != 0:
        failures.insert(0, f"simulator exit {status}")

    report = ["path  instance  min  max  count  (cycles: count)"] + rows
    report += [f"FAIL {failure}" for failure in failures[:20]]
    verdict = "failed" if failures else "passed"
    report.append(f"latency {verdict}: west specified {args.west_edges} cycles and {args.west_wait} wait, "
                  f"east {args.east_edges}, limit {args.limit}; log {log_path}")
    with open(os.path.join(args.out, "results.txt"), "w") as results:
        results.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures and status != 0:
        print(log[-3000:])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
