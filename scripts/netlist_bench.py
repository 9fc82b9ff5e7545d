#!/usr/bin/env python3
"""Runs one run of the top-level testbench on final netlists, with the kit's cell and memory models."""

import argparse
import json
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


def netlist_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    return defined, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the top's design JSON, for the RTL and the bench files")
    parser.add_argument("--netlist", action="append", required=True,
                        help="a final netlist, which takes the place of its module's RTL")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the file list it is given")
    parser.add_argument("plusargs", nargs="+", help="the run's plusargs, such as +test=shift")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)
    os.makedirs(args.out, exist_ok=True)

    netlists = [os.path.abspath(path) for path in args.netlist]
    defined, used = set(), set()
    for path in netlists:
        modules, cells = netlist_modules(path)
        defined |= modules
        used |= cells

    # every RTL file but those of the netlists' own modules; the rest that nothing instantiates stays unused
    rtl = []
    for path in design["files"]:
        with open(path) as source:
            modules = set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
        if not modules & defined:
            rtl.append(os.path.abspath(path))

    srams = sorted(cell for cell in used | set(design["macros"]) if cell.startswith("RM_IHPSG13_"))
    models = list(CELL_MODELS) + [f"{SRAM_MODELS}/{sram}.v" for sram in srams]
    models += sorted({f"{SRAM_MODELS}/{core}" for prefix, core in SRAM_CORES.items()
                      if any(sram.startswith(prefix) for sram in srams)})
    bench = [os.path.abspath(path) for path in design["bench"]["files"]]
    for path in models + netlists + rtl + bench:
        if not os.path.exists(path):
            raise SystemExit(f"missing file {path}")

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("+define+FUNCTIONAL\n")
        for path in models + netlists + rtl + bench:
            listing.write(path + "\n")

    top = design["bench"]["top"]
    command = shlex.split(args.simulator) + ["--top", top, "-f", os.path.abspath(file_list)] + args.plusargs
    log_path = os.path.join(args.out, "bench.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if "warning:" not in line]
    shown = [line for line in lines if re.match(r"(BENCH|FIGURE|error at)", line) or "chain lengths" in line]
    print("\n".join(shown[-30:]) or "\n".join(lines[-30:]))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = result.returncode == 0 and verdicts == ["BENCH PASS"]
    print(f"{top} {' '.join(args.plusargs)}: {'passed' if passed else 'failed'} (exit {result.returncode}), "
          f"log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
