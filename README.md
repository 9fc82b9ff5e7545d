# Malatyar-BF

Malatyar-BF is the 128-element receive beamformer of a 3D ultrasound probe, in
IHP SG13G2 at 150 MHz. It computes every element's focusing delay for every
focal point with incremental square-root engines, gathers the delayed samples
from a 192-period echo history in SRAM, applies a density-taper apodization and
sends beamformed samples east as tagged 32-bit words. The top level
`malatyar_bf` holds four instances of one hardened partition `bf_partition`
(32 elements, six sample banks and one delay-state memory each), the transmit
delay engines, the line sequencer, the partial-sum adder, AXI4-Lite registers
and memory BIST.

![placed top level](runs/malatyar_bf_placed.png)

## Status

Not signed off. The RTL, reference model, testbench and both levels through
placement are done at full size and checked in CI; scan stitching, clock
trees, routing, GDS and the whole sign-off runs are open. The placement
figures come from commit `a4ec903`, and the mutant, equivalence and flat
timing figures from commit `c905191`, each from the run named in the last
column (records in `runs/`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 planned | 28,096 / 25,130 | `runs/cell_counts.rst` |
| Setup slack, slow corner, partition | 0 (-0.33 at placement) | +0.421 ns placed; routed open | `runs/place_1.rst` |
| Setup slack, slow corner, top | 0 (-0.33 at placement) | +0.984 ns placed; routed open | `runs/place_1.rst` |
| Hold, slow and fast, every mode | 0 | -0.452 ns flat at placement, before clock tree and hold repair | `runs/flat_timing.rst` |
| West port to bank write / last sum to east port | 6 cycles each | 5 / 3 by design; not measured | `doc/plan.rst` |
| Utilization, partition / top logic | 62% / 64% | 62.0% / 63.1% at synthesis | `make check-floorplan` |
| Static IR per rail, partition / top | 0.6% / 1.0% | 0.36% / 0.94% early estimate, uniform activity | `runs/*_ir.rpt` |
| Scan chains | 8 per partition, 4 in the top, within 10% | flops swapped; chains open | |
| Hold buffers | under 2% of cell area | open | |
| Memory BIST on the final netlist | all 28 macros pass | passes on RTL; netlist open | bench `bist` |
| Mutants caught | 85% of 30, 70% of 20 in control | 83% (25 of 30), 90% (18 of 20) | `make function` |
| Equivalence of the placed netlists with the RTL | proved | proved at both levels | `make equiv` |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lock, design, bench, coverage pass; mutants open; the whole run not yet made | `signoff/pending` |

## Use

| Command | What it does |
| --- | --- |
| `make model` | reference model figures: cycles per interval, lane issue, lost grants |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make flow` | both levels from RTL through placement, with the partition's views |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets |
| `make equiv` | proves each level's last netlist equal to the RTL |
| `make flat-timing` | times the top with the four partitions as netlists, every mode and corner |
| `make ci` | every CI step, as `.ci/run` calls it |

Needed tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Verilator, OpenROAD, Yosys and KLayout, and the
synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst). `build/` holds every result and may be a
link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, verification plan, model figures |
| `rtl/` | SystemVerilog: `bf_pkg.sv`, `lib/` wrappers, `partition/`, `top/` |
| `model/` | bit-exact reference model and cycle-accurate crossbar model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts of the physical flow |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures |
