#!/usr/bin/env python3
"""Scan shift and capture of a final netlist, against a functional clock edge of the same netlist."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from netlist_graph import CELL_MODELS, SRAM_MODELS, Netlist, library_for

SRAM_CORES = {"RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
# shift phases of the top, 20 ns apart on the 50 MHz test clock
TEST_CLOCK_HALF_NS = 10
# every register gets this clock-to-output delay, so that data cannot overtake a clock that passes more
# cells (a tree, a clock gate) to the next register of its chain, as zero-delay models can let it.
REGISTER_DELAY_NS = 1.0
# 16 test clock periods, longer than the 16 core cycles that rst_n needs at least
RESET_NS = 320
# shifts beyond the longest chain before and after the edge, so that pattern bits pass every chain both times
EXTRA_SHIFTS = 64
CONTROL_INPUTS = {"clk", "test_clk", "test_mode", "scan_en", "scan_in", "rst_n", "axi_aresetn"}
MODES = ("capture", "functional")
CHECKS = ("shift data", "test_phase", "stagger", "capture")

BENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int PHASES = @PHASES@;
  localparam int LONGEST = @LONGEST@;
  localparam int LOAD = LONGEST + @EXTRA@;
  localparam int UNLOAD = LONGEST + @EXTRA@;
  localparam int EXPECTED = @EXPECTED@;
  localparam int HALF = @HALF@;
  localparam int ERROR_LIMIT = @ERROR_LIMIT@;
  localparam int BIT [CHAINS] = '{@BITS@};
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam int PHASE [CHAINS] = '{@CHAIN_PHASES@};

@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

  function automatic logic pattern(int chain, int shift);
    int unsigned mix;
    mix = shift * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h165667b1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[0];
  endfunction

  // fixed bits of the loaded state
  function automatic logic load_bit(int chain, int shift);
@HELD@
    return pattern(chain, shift);
  endfunction

  logic unloaded [CHAINS][LONGEST];
  int shifts [PHASES];
  int changes [CHAINS];
  int count;
  int pulse_phase;
  int pulses;
  int compared;
  int data_errors;
  int phase_errors;
  int stagger_errors;
  bit watching;
  bit edge_taken;
  bit functional;
  string unload_path;

  // stagger watch
  function automatic void output_changed(int chain);
    if (!watching) begin
      return;
    end
    if (pulse_phase == PHASE[chain]) begin
      changes[chain]++;
    end else if (pulse_phase != PHASES) begin
      stagger_errors++;
      if (stagger_errors <= 20) begin
        $display("stagger: scan_out[%0d] of shift_ph%0d changed at %0d ns after a pulse of shift_ph%0d",
                 BIT[chain], PHASE[chain], $time, pulse_phase);
      end
    end
  endfunction

@WATCHES@

  function automatic void observe(int chain, int shift);
    int position;
    position = edge_taken ? shift - LOAD : -1;
    if (position >= 0 && position < LENGTH[chain]) begin
      unloaded[chain][position] = scan_out[BIT[chain]];
    end else if (shift >= LENGTH[chain]) begin
      compared++;
      if (scan_out[BIT[chain]] !== load_bit(chain, shift - LENGTH[chain])) begin
        data_errors++;
        if (data_errors <= 20) begin
          $display("chain on scan_out[%0d], shift %0d: %b, expected %b", BIT[chain], shift,
                   scan_out[BIT[chain]], load_bit(chain, shift - LENGTH[chain]));
        end
      end
    end
  endfunction

  task automatic check_phase();
@PHASE_CHECK@
  endtask

  // the gate of the counted phase passes, as its latch took the count while the clock was low
  task automatic shift();
    int phase;
    phase = count;
    #HALF;
    pulse_phase = phase;
    @CLOCK@ = 1'b1;
    #HALF;
    @CLOCK@ = 1'b0;
    count = (count + 1) % PHASES;
    pulses++;
    check_phase();
    shifts[phase]++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (PHASE[chain] == phase) begin
        observe(chain, shifts[phase]);
        scan_in[BIT[chain]] = load_bit(chain, shifts[phase]);
      end
    end
    if (data_errors + phase_errors + stagger_errors >= ERROR_LIMIT) begin
      finish_run(1'b1);
    end
  endtask

  // scan_en falls and rises while the clock is low, where the phase gates' latches are open
  task automatic capture_edge();
    #(HALF / 2);
    scan_en = 1'b0;
    #(HALF / 2);
    pulse_phase = PHASES;
    @CLOCK@ = 1'b1;
    #HALF;
    @CLOCK@ = 1'b0;
    count = (count + 1) % PHASES;
    pulses++;
    check_phase();
    #(HALF / 2);
    scan_en = 1'b1;
  endtask

  // test_mode switches while clk and test_clk are both low, so that no clock multiplexer makes an edge
  task automatic functional_edge();
    #(HALF / 2);
    watching = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(HALF / 2);
    clk = 1'b1;
    #HALF;
    clk = 1'b0;
    #(HALF / 2);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    watching = PHASES > 1;
  endtask

  task automatic finish_run(bit stopped);
    bit data_passed;
    bit phase_passed;
    bit stagger_passed;
    int silent;
    int watched;
    int changed;
    int file;
    silent = 0;
    watched = 0;
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      silent += changes[chain] == 0;
      watched += changes[chain];
    end
    data_passed = !stopped && data_errors == 0 && compared == EXPECTED;
    phase_passed = !stopped && phase_errors == 0;
    stagger_passed = !stopped && stagger_errors == 0 && silent == 0;
    $display("%s shift data: %0d chains, %0d of %0d bits compared, %0d mismatches%s",
             data_passed ? "PASS" : "FAIL", CHAINS, compared, EXPECTED, data_errors, stopped ? ", stopped" : "");
    if (PHASES > 1) begin
      $display("%s test_phase: %0d test_clk pulses, %0d wrong counts%s", phase_passed ? "PASS" : "FAIL",
               pulses, phase_errors, stopped ? ", stopped" : "");
      $display("%s stagger: %0d output changes on the own phase, %0d on another, %0d chains that never changed%s",
               stagger_passed ? "PASS" : "FAIL", watched, stagger_errors, silent, stopped ? ", stopped" : "");
    end
    if (!stopped) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          changed += !$isunknown(unloaded[chain][position])
                     && unloaded[chain][position] !== load_bit(chain, LOAD - LENGTH[chain] + position);
        end
      end
      $display("edge: %0d flops changed", changed);
      file = $fopen(unload_path, "w");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fwrite(file, "%0d ", BIT[chain]);
        for (int position = 0; position < LENGTH[chain]; position++) begin
          $fwrite(file, "%b", unloaded[chain][position]);
        end
        $fwrite(file, "\\n");
      end
      $fclose(file);
    end
    if (data_passed && (PHASES == 1 || (phase_passed && stagger_passed))) begin
      $display("PASS scan shift (%s edge)", functional ? "functional" : "capture");
      $finish;
    end else begin
      $fatal(1, "FAIL scan shift (%s edge)", functional ? "functional" : "capture");
    end
  endtask

  initial begin
    $sdf_annotate("@SDF@", dut);
    functional = $test$plusargs("functional");
    if (!$value$plusargs("unload=%s", unload_path)) begin
      $fatal(1, "no +unload=FILE");
    end
@INPUTS@
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[BIT[chain]] = load_bit(chain, 0);
    end

    // resets change only while the test clock stands
    #@RESET_NS@;
@RELEASE@
    #(HALF);
    watching = PHASES > 1;

    repeat (LOAD * PHASES) begin
      shift();
    end

    if (functional) begin
      functional_edge();
    end else begin
      capture_edge();
    end
    edge_taken = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observe(chain, LOAD);
    end

    repeat (UNLOAD * PHASES) begin
      shift();
    end
    finish_run(1'b0);
  end

endmodule
"""


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                _, scan_in, scan_out, phase, length = line.split()
                chains.append({"bit": int(scan_in[8:-1]), "phase": phase, "length": int(length), "flops": []})
            elif line.strip() and chains:
                chains[-1]["flops"].append(line.strip())
    if not chains:
        raise SystemExit(f"no chains in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {chain['bit']} of {path} lists {len(chain['flops'])} of {chain['length']} flops")
    return chains


def module_ports(text, name):
    match = re.search(rf"\bmodule {name}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"no module {name} in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for port in names.split(","):
            ports.append((direction, width, port.strip()))
    return ports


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


# in functional mode the reset synchronizers that test mode bypasses drive the resets, so their flops
# are loaded high, which holds every reset released for the functional edge
def released_synchronizers(netlist, chains):
    position = {}
    for index, chain in enumerate(chains):
        for place, flop in enumerate(chain["flops"]):
            position[flop] = (index, place)
    test_mode = netlist.fanout("test_mode")
    held = {}
    for mux in netlist.cells(r"sg13g2_mux2_\d+"):
        select = mux.pins.get("S")
        if select not in test_mode:
            continue
        pin = "A1" if test_mode[select] % 2 else "A0"
        net = mux.pins[pin]
        value = 1
        for _ in range(4):
            flop, output, inversions = netlist.source(net)
            if flop is None or flop.name not in position or output != "Q":
                break
            value ^= inversions % 2
            held[position[flop.name]] = (value, flop.name)
            net = flop.pins["D"]
    return held


def testbench(top, ports, chains, phases, clock, sdf, held, error_limit):
    widths = {name: width for _, width, name in ports}
    longest = max(chain["length"] for chain in chains)
    load = longest + EXTRA_SHIFTS
    expected = sum(2 * (load - chain["length"] + 1) for chain in chains)
    table = lambda key: ", ".join(str(chain[key]) for chain in chains)

    declarations = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)

    held_lines = []
    for (index, place), (value, flop) in sorted(held.items()):
        shift = load - 1 - place
        held_lines += [f"    // {flop}",
                       f"    if (chain == {index} && shift == {shift}) begin",
                       f"      return 1'b{value};",
                       "    end"]

    watches = []
    if phases > 1:
        for index, chain in enumerate(chains):
            watches += [f"  always @(scan_out[{chain['bit']}]) begin",
                        f"    output_changed({index});",
                        "  end", ""]

    phase_check = []
    if "test_phase" in widths:
        phase_check = ["    if (test_phase !== 2'(count)) begin",
                       "      phase_errors++;",
                       "      if (phase_errors <= 20) begin",
                       '        $display("test_phase %b after %0d test_clk pulses", test_phase, pulses);',
                       "      end",
                       "    end"]

    # data inputs stand at one random value, the same in both edges
    values = random.Random(1)
    inputs = []
    for direction, width, name in ports:
        if direction != "input":
            continue
        if name in CONTROL_INPUTS:
            if name in ("rst_n", "axi_aresetn", "clk", "test_clk"):
                inputs.append(f"    {name} = 1'b0;")
            continue
        bits = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
        inputs.append(f"    {name} = {bits}'h{values.getrandbits(bits):x};")
    release = [f"    {name} = 1'b1;" for name in ("rst_n", "axi_aresetn") if name in widths]

    fields = {"CHAINS": len(chains), "PHASES": phases, "LONGEST": longest, "EXTRA": EXTRA_SHIFTS,
              "EXPECTED": expected, "HALF": TEST_CLOCK_HALF_NS, "ERROR_LIMIT": error_limit,
              "BITS": table("bit"), "LENGTHS": table("length"), "CHAIN_PHASES": table("phase_index"),
              "DECLARATIONS": "\n".join(declarations), "TOP": top, "CONNECTIONS": connections,
              "HELD": "\n".join(held_lines), "WATCHES": "\n".join(watches), "PHASE_CHECK": "\n".join(phase_check),
              "CLOCK": clock, "SDF": sdf, "INPUTS": "\n".join(inputs),
              "RELEASE": "\n".join(release), "RESET_NS": RESET_NS}
    bench = BENCH
    for key, value in fields.items():
        bench = bench.replace(f"@{key}@", str(value))
    leftover = re.findall(r"@[A-Z_]+@", bench)
    if leftover:
        raise SystemExit(f"bench fields left unset: {leftover}")
    return bench


def verdicts(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"\s*(PASS|FAIL) (shift data|test_phase|stagger):", line)
        if match:
            found[match.group(2)] = (match.group(1) == "PASS", line.strip())
    return found


def read_unload(path, chains):
    if not os.path.exists(path):
        return None
    values = {}
    with open(path) as unload:
        for line in unload:
            bit, bits = line.split()
            values[int(bit)] = bits
    for chain in chains:
        if len(values.get(chain["bit"], "")) != chain["length"]:
            return None
    return values


def compare_capture(chains, unloads, changed, report_path):
    capture, functional = unloads
    rows = []
    unknown = []
    differ = []
    for chain in chains:
        known = 0
        wrong = 0
        for position in range(chain["length"]):
            captured = capture[chain["bit"]][position]
            computed = functional[chain["bit"]][position]
            flop = chain["flops"][chain["length"] - 1 - position]
            if captured != computed:
                wrong += 1
                differ.append(f"{flop} on scan_out[{chain['bit']}]: captured {captured}, functional edge {computed}")
            elif captured in "01":
                known += 1
            else:
                unknown.append(f"{flop} on scan_out[{chain['bit']}]: {captured} in both")
        rows.append(f"{chain['bit']} {chain['phase']} {chain['length']} {known} {wrong}")
    with open(report_path, "w") as report:
        report.write("\n".join(["chain phase flops equal differ"] + rows + ["", "unknown"] + unknown
                               + ["", "differ"] + differ) + "\n")
    total = sum(chain["length"] for chain in chains)
    known = total - len(unknown) - len(differ)
    passed = not differ and known > 0 and changed > 0
    line = (f"{'PASS' if passed else 'FAIL'} capture: {total} flops of {len(chains)} chains against a functional "
            f"edge from the same loaded state, {known} equal, {len(unknown)} unknown in both, {len(differ)} differ; "
            f"{changed} changed at the capture edge")
    return passed, line, differ[:20]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--chains", required=True, help="the level's chain list from placement")
    parser.add_argument("--partition-netlist", help="the partition's final netlist, at the top")
    parser.add_argument("--partition-chains", help="the partition's chain list, at the top")
    parser.add_argument("--out", required=True, help="folder for the bench and the logs")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--expect-failure", choices=CHECKS, help="pass only when this check fails")
    parser.add_argument("--error-limit", type=int, default=20, help="errors of any kind that end a run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as netlist:
        text = netlist.read()
    ports = module_ports(text, args.top)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in names:
            raise SystemExit(f"{args.top} has no port {needed}")

    chains = read_chains(args.chains)
    sources = [os.path.abspath(args.netlist)]
    texts = [text]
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
                               "phase_index": number, "length": chain["length"],
                               "flops": [f"{instance}/{flop}" for flop in chain["flops"]]})
        sources.append(os.path.abspath(args.partition_netlist))
        with open(args.partition_netlist) as netlist:
            texts.append(netlist.read())
    else:
        clock, phases = "clk", 1
        for chain in chains:
            chain["phase_index"] = 0
    chains.sort(key=lambda chain: chain["bit"])

    library = library_for(texts)
    held = released_synchronizers(Netlist(text, args.top, library), chains)
    for (index, place), (value, flop) in sorted(held.items()):
        print(f"loaded {value} for the functional edge: {flop} (scan_out[{chains[index]['bit']}], position {place})")

    cell_types = set().union(*(masters(source) for source in texts))
    registers = {cell for cell in cell_types if re.match(r"sg13g2_s?df", cell)}
    sdf = os.path.abspath(os.path.join(args.out, "registers.sdf"))
    write_sdf(sdf, args.top, registers)

    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as output:
        output.write(testbench(args.top, ports, chains, phases, clock, sdf, held, args.error_limit))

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

    # both edges from the same bench, side by side
    running = []
    results = {}
    for mode in MODES:
        folder = os.path.abspath(os.path.join(args.out, mode))
        os.makedirs(folder, exist_ok=True)
        unload = os.path.join(folder, "unload.txt")
        if os.path.exists(unload):
            os.remove(unload)
        command = shlex.split(args.simulator) + ["-f", os.path.abspath(file_list), f"+unload={unload}"]
        if mode == "functional":
            command.append("+functional")
        log = open(os.path.join(folder, "scan_shift.log"), "w")
        running.append((mode, folder, log, subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)))
        if len(running) >= args.jobs:
            mode, folder, log, process = running.pop(0)
            results[mode] = (folder, process.wait())
            log.close()
    for mode, folder, log, process in running:
        results[mode] = (folder, process.wait())
        log.close()

    passed = {}
    lines = []
    changed = 0
    for mode in MODES:
        folder, code = results[mode]
        with open(os.path.join(folder, "scan_shift.log")) as log:
            output = log.read()
        found = verdicts(output)
        edge = re.search(r"^edge: (\d+) flops changed", output, re.M)
        if mode == "capture" and edge:
            changed = int(edge.group(1))
        details = [line for line in output.splitlines()
                   if line.startswith(("chain on", "stagger:", "test_phase "))][:10]
        if not found:
            details.append(output[-2000:])
        lines += [f"{mode} edge, exit {code}, log {folder}/scan_shift.log"] + details
        needed = ("shift data", "test_phase", "stagger") if phases > 1 else ("shift data",)
        for check in needed:
            result, line = found.get(check, (False, f"FAIL {check}: no verdict"))
            lines.append("  " + line)
            passed[check] = passed.get(check, True) and result and code == 0

    unloads = [read_unload(os.path.join(results[mode][0], "unload.txt"), chains) for mode in MODES]
    if all(unloads):
        passed["capture"], line, differ = compare_capture(chains, unloads, changed, os.path.join(args.out, "capture.rpt"))
        lines += [line] + [f"  {item}" for item in differ]
    else:
        passed["capture"] = False
        lines.append("FAIL capture: an edge left no complete unload")
    print("\n".join(lines))

    if args.expect_failure:
        caught = not passed.get(args.expect_failure, True) and args.expect_failure in passed
        if args.expect_failure == "capture":
            caught = caught and all(unloads)
        print(f"{args.top}: {'caught by' if caught else 'not caught by'} the {args.expect_failure} check")
        return 0 if caught else 1
    verdict = all(passed.values())
    print(f"{args.top}: scan shift {'passed' if verdict else 'failed'}, logs in {args.out}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
