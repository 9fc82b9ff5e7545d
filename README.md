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

![routed top level](runs/malatyar_bf_routed.png)

## Status

Both levels have SIGNOFF PASS, and the RTL is frozen at commit `709141f`.
Both levels reach GDS at full size from `make layout`, and CI runs through
detailed routing. The whole
`signoff run` of the routed layouts, in all three modes, ended in SIGNOFF PASS
for `bf_partition` and then for `malatyar_bf` (`runs/signoff_1.rst`). The
figures below come from the layouts of commit `c6113b2`, which later commits
leave unchanged, each from the run named in the last column (records in
`runs/`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 planned | 28,096 / 25,139 | `doc/plan.rst`, RTL freeze |
| Setup slack, slow corner, partition / top | 0 | +0.150 / +0.373 ns routed, every mode | `signoff run` |
| Hold slack, every corner and mode, partition / top | 0 | +0.086 / +0.100 ns routed | `signoff run` |
| Flat timing, top with four partition netlists | 0 | setup +0.111 ns, hold +0.041 ns at worst, every mode and corner | `runs/flat_timing.rst` |
| SRAM clock lead, partition | about 1.1 ns | 1.28 ns slow, 0.50 ns fast corner | `make layout` timing |
| Utilization, partition / top logic | 62% / 64% | 62.0% / 38.7% (the top's routing channels, see plan) | floorplan reports |
| Static IR per rail, partition / top, at the workload's power | 0.6% / 1.0% at 1.25 times that power | 0.55% / 0.36%, so 0.69% / 0.45% at 1.25 times: the partition is over its share, the sum within 2% | `signoff run` (ir) |
| Static IR in shift mode, partition / top | 0.6% / 1.0% at 1.25 times the power | 0.12% / 0.50%, so 0.15% / 0.63% at 1.25 times (the flow's own analysis: every net toggling on half the edges of its shift clock) | `make ir-shift`, `runs/*_ir_shift.rpt` |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 903 to 904, 4 of 1,425 to 1,426; 68,391 bits shifted | `make check-floorplan`, `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.91% partition, 1.70% top | route figures |
| Memory BIST on the final netlist | all 28 macros pass | bench `bist` passes on the routed netlists | `signoff run` (gatesim) |
| Line and branch coverage | 90% | 99.6% / 99.4% | `signoff run` (coverage) |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `runs/mutants_2.rst` |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout` |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | partition PASS; top PASS | `signoff/pending` |

Open: the partition's drop at 1.25 times the workload's power (0.69% against
its 0.6% share, with the sum of both levels at 1.13% within the 2% limit).
Sign-off judges static IR in the functional mode only, since its workload is a
bench run with scan held off; the shift-mode figures come from the flow's own
drop analysis of the routed levels at a uniform activity. `signoff/pending` is
empty.

## Use

| Command | What it does |
| --- | --- |
| `make model` | reference model figures: cycles per interval, lane issue, lost grants |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make flow` | both levels from RTL through placement, with the partition's views |
| `make layout` | both levels to GDS, with views, timing of every mode and corner, and pictures |
| `make check-layout` | constraints, macros, supplies, wiring and slack of both routed levels |
| `make scan-shift` | shifts a pattern through every chain of both final netlists |
| `make ir-shift` | static drop of both routed levels in shift mode |
| `make signoff` | the whole sign-off of the partition, then of the top |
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
| `doc/` | specification, interface, design review, verification plan, timing exceptions, model figures |
| `rtl/` | SystemVerilog: `bf_pkg.sv`, `lib/` wrappers, `partition/`, `top/` |
| `model/` | bit-exact reference model and cycle-accurate crossbar model |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts of the physical flow |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures |
