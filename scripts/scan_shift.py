#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a placed netlist in test mode and compares what comes out."""

import argparse
import os
import re
import shlex
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {"RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
# shift phases of the top, 20 ns apart on the 50 MHz test clock
TEST_CLOCK_HALF_NS = 10
# every register gets this clock-to-output delay, so that data cannot overtake a clock that passes more
# cells (a tree, a clock gate) to the next register of its chain, as zero-delay models can let it.
REGISTER_DELAY_NS = 1.0


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                _, scan_in, scan_out, phase, length = line.split()
                chains.append({"bit": int(scan_in[8:-1]), "phase": phase, "length": int(length)})
    if not chains:
        raise SystemExit(f"no chains in {path}")
    return chains


def module_ports(path, name):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"\bmodule {name}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"no module {name} in {path}")
    body = match.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            ports.append((direction, width, port.strip()))
    return text, ports


def masters(text):
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))


def write_sdf(path, design, cell_types):
    with open(path, "w") as sdf:
        sdf.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design}")\n (TIMESCALE 1ns)\n')
        for cell in sorted(cell_types):
            outputs = ["Q", "Q_N"] if re.match(r"sg13g2_s?dfrbp_", cell) else ["Q"]
            paths = "".join(f"  (IOPATH (posedge CLK) {pin} ({REGISTER_DELAY_NS}) ({REGISTER_DELAY_NS}))\n"
                            for pin in outputs)
            sdf.write(f' (CELL (CELLTYPE "{cell}") (INSTANCE *)\n  (DELAY (ABSOLUTE\n{paths}  )))\n')
        sdf.write(")\n")


def testbench(top, ports, chains, phases, clock, sdf):
    widths = {name: width for _, width, name in ports}
    bits = int(re.match(r"\[(\d+):", widths["scan_in"]).group(1)) + 1
    count = len(chains)
    shifts = 2 * max(chain["length"] for chain in chains) + 8
    expected = sum(shifts - chain["length"] + 1 for chain in chains)
    table = lambda key: ", ".join(str(chain[key]) for chain in chains)

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int PHASES = {phases};",
              f"  localparam int SHIFTS = {shifts};",
              f"  localparam int BIT [CHAINS] = '{{{table('bit')}}};",
              f"  localparam int LENGTH [CHAINS] = '{{{table('length')}}};",
              f"  localparam int PHASE [CHAINS] = '{{{table('phase_index')}}};", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]
    lines += [
        "  function automatic logic pattern(int chain, int shift);",
        "    int unsigned mix;",
        "    mix = shift * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h165667b1;",
        "    mix = mix ^ (mix >> 15);",
        "    mix = mix * 32'h2c1b3c6d;",
        "    mix = mix ^ (mix >> 12);",
        "    return mix[0];",
        "  endfunction",
        "",
        "  int shifts [PHASES];",
        "  int errors;",
        "  int compared;",
        "",
        "  initial begin",
        f'    $sdf_annotate("{sdf}", dut);',
    ]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += ["    test_mode = 1'b1;", "    scan_en = 1'b1;"]
    lines += ["    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      scan_in[BIT[chain]] = pattern(chain, 0);",
              "    end",
              "    shifts = '{default: 0};",
              "    errors = 0;",
              "    compared = 0;",
              "",
              "    // resets change only while the test clock stands",
              "    #50;"]
    for name in ("rst_n", "axi_aresetn"):
        if name in widths:
            lines.append(f"    {name} = 1'b1;")
    lines += ["    #50;",
              "",
              "    for (int pulse = 0; pulse < PHASES * SHIFTS; pulse++) begin",
              "      automatic int phase = pulse % PHASES;",
              f"      #{TEST_CLOCK_HALF_NS} {clock} = 1'b1;",
              f"      #{TEST_CLOCK_HALF_NS} {clock} = 1'b0;",
              "      shifts[phase]++;"]
    if "test_phase" in widths:
        lines += ["      if (test_phase !== 2'((pulse + 1) % PHASES)) begin",
                  "        $display(\"test_phase %b after %0d test_clk edges\", test_phase, pulse + 1);",
                  "        errors++;",
                  "      end"]
    lines += ["      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (PHASE[chain] == phase) begin",
              "          if (shifts[phase] >= LENGTH[chain]) begin",
              "            compared++;",
              "            if (scan_out[BIT[chain]] !== pattern(chain, shifts[phase] - LENGTH[chain])) begin",
              "              if (errors < 20) begin",
              "                $display(\"chain on scan_out[%0d], shift %0d: %b, expected %b\", BIT[chain], shifts[phase],",
              "                         scan_out[BIT[chain]], pattern(chain, shifts[phase] - LENGTH[chain]));",
              "              end",
              "              errors++;",
              "            end",
              "          end",
              "          scan_in[BIT[chain]] = pattern(chain, shifts[phase]);",
              "        end",
              "      end",
              "    end",
              "",
              f"    if (errors == 0 && compared == {expected}) begin",
              f'      $display("PASS scan shift: {count} chains, %0d bits compared", compared);',
              "    end else begin",
              f'      $fatal(1, "FAIL scan shift: %0d mismatches, %0d of {expected} bits compared", errors, compared);',
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    return "\n".join(lines) + "\n", bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's placed netlist")
    parser.add_argument("--chains", required=True, help="the level's chain list from placement")
    parser.add_argument("--partition-netlist", help="the partition's placed netlist, at the top")
    parser.add_argument("--partition-chains", help="the partition's chain list, at the top")
    parser.add_argument("--out", required=True, help="folder for the bench and the log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    text, ports = module_ports(args.netlist, args.top)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in names:
            raise SystemExit(f"{args.top} has no port {needed}")

    chains = read_chains(args.chains)
    sources = [os.path.abspath(args.netlist)]
    if "test_clk" in names:
        clock, phases = "test_clk", 4
        for chain in chains:
            chain["phase_index"] = int(re.fullmatch(r"shift_ph(\d)", chain["phase"]).group(1))
        if not (args.partition_netlist and args.partition_chains):
            raise SystemExit("the top needs the partition's netlist and chain list")
        partition_chains = read_chains(args.partition_chains)
        width = len(partition_chains)
        instances = re.findall(r"^\s*bf_partition\s+\\?(\S+)\s*\(", text, re.M)
        if not instances:
            raise SystemExit(f"no partition in {args.netlist}")
        for instance in instances:
            number = int(re.search(r"(\d+)$", instance).group(1))
            for chain in partition_chains:
                chains.append({"bit": width * number + chain["bit"], "phase": f"shift_ph{number}",
                                "phase_index": number, "length": chain["length"]})
        sources.append(os.path.abspath(args.partition_netlist))
        with open(args.partition_netlist) as netlist:
            text += netlist.read()
    else:
        clock, phases = "clk", 1
        for chain in chains:
            chain["phase_index"] = 0
    chains.sort(key=lambda chain: chain["bit"])

    cell_types = masters(text)
    registers = {cell for cell in cell_types if re.match(r"sg13g2_s?df", cell)}
    sdf = os.path.abspath(os.path.join(args.out, "registers.sdf"))
    write_sdf(sdf, args.top, registers)

    bench, _ = testbench(args.top, ports, chains, phases, clock, sdf)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as output:
        output.write(bench)

    srams = sorted(cell for cell in cell_types if cell.startswith("RM_IHPSG13_"))
    models = list(CELL_MODELS)
    for sram in srams:
        models.append(f"{SRAM_MODELS}/{sram}.v")
    models += sorted({f"{SRAM_MODELS}/{core}" for prefix, core in SRAM_CORES.items()
                      if any(sram.startswith(prefix) for sram in srams)})
    for model in models:
        if not os.path.exists(model):
            raise SystemExit(f"missing model {model}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("+define+FUNCTIONAL\n")
        for path in models + sources + [os.path.abspath(bench_path)]:
            listing.write(path + "\n")

    command = shlex.split(args.simulator) + ["-f", os.path.abspath(file_list)]
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read()
    verdict = [line for line in output.splitlines() if re.match(r"\s*(PASS|FAIL) scan shift", line)
               or "mismatch" in line or "expected" in line]
    print("\n".join(verdict[-25:]) or output[-3000:])
    passed = result.returncode == 0 and any(line.strip().startswith("PASS scan shift") for line in verdict)
    print(f"{args.top}: scan shift {'passed' if passed else 'failed'} (exit {result.returncode}), log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
