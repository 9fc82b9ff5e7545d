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

The RTL was frozen at `709141f`; one change to the top followed, which shares
the partitions' command, configuration and BIST buses (`b1a14b9`, reason in the
specification's RTL freeze section). The top was then floorplanned again for the
outline goals set at freeze: 3,510 x 2,166 um, 7,602,660 um2 at an aspect ratio
of 1.620. Its logic fills 53.1% of the rows outside the partitions, which misses
the 64% target, because lower spines overflowed at global route
(`runs/floorplan_top.rst`). A scripted ECO stage after routing mends the last
flat-timing hold miss on the west inputs. The figures below come from the
layouts of commit `c370bde`, which later commits leave unchanged, each from the
run named in the last column.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 planned | 28,096 / 23,321 | synthesis reports |
| Die area, partition / top | 1,600,000 / 7,610,000 um2 | 1,598,000 / 7,602,660 um2 | floorplan reports |
| Top aspect ratio | 1.55 to 1.65 | 1.620 | floorplan report |
| Utilization, partition core / top rows | 62% / 64%, within 3 points | 62.0% / 53.1%, **open** (on the pending list) | `make check-floorplan` |
| Plain channels | at most 30 um | 30 um at both levels (the edge gaps) | `make check-floorplan` |
| Setup slack, slow corner, partition / top | 0 | +0.150 / +0.304 ns, every mode | `signoff run` (`runs/signoff_2.rst`) |
| Hold slack, every corner and mode, partition / top | 0 | +0.086 / +0.079 ns | `signoff run` |
| Flat timing, top with four partition netlists | 0 | setup +0.111 ns, hold +0.005 ns at worst, every mode and corner | `runs/flat_timing.rst` |
| West port to bank write / last partial sum to east port | at most 6 cycles | 4 (5 after a write wait) / 4 cycles, every partition instance | `make latency` |
| SRAM clock lead, partition | about 1.1 ns | 1.28 ns slow, 0.50 ns fast corner | `make layout` timing |
| Static IR at the workload's power, partition / top share (the memories' array supply is on VDD) | 0.6% / 1.0% (1.6% in all, 2% at 1.25 times) | partition VDD 0.549%, VSS 0.334%; top VDD 0.328%, VSS 0.517%; worst rails 1.07% in all, 1.33% at 1.25 times | `signoff run` (ir) |
| Static IR in shift mode, partition / top share | 0.6% / 1.0% | partition VDD 0.071%, VSS 0.042% (SIGNOFF PASS of `bf_partition-shift`); top VDD 0.067%, VSS 0.099% with each partition at its 15.85 mW, from the power and drop checks of a whole top shift run that was stopped before its end | `signoff run -D variant=shift` |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 903 to 904, 4 of 1,300 to 1,301 | `make check-floorplan` |
| Scan shift on the final netlists | every chain, staggered phases | all 36 chains through the phase generator: 30,138 bits, 0 mismatches; 31,868 output changes on the own phase and 0 on another; capture edge equal to a functional edge in every known flop | `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.91% partition, 1.98% top | route and ECO figures |
| Memory BIST on the final netlist | all 28 macros pass, a stuck cell found | bench `bist` passes; a stuck bank bit and a stuck delay-state bit each set exactly their `BIST_RESULT` bit | `signoff run` (gatesim), `make bist-fail` |
| Four-state reset of the final netlists | no control output unknown | partition passes; top **open**: 167 (functional) and 171 (test mode) unknown outputs | `make reset-x` |
| Line and branch coverage | 90% | 99.6% / 99.4% | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), **open** (on the pending list: survivor 13 is equivalent, but sign-off's proof of it timed out); 90% (18 of 20) in control | `make function`, `runs/mutants_3.rst` |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout` |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | partition SIGNOFF PASS; top SIGNOFF OPEN, every check passed but the mutant score on the pending list | `runs/signoff_2.rst` |

Open, and on `signoff/pending`: the top's utilization (53.1% against 64%); the
top's mutant score, 25 of 30 against 26, whose new survivor is equivalent at the
ports but which sign-off's own proof could not decide (a `tool:` row, with the
project's proof in `runs/mutants_3.rst` standing in); and the top's four-state
reset. In a four-state simulation `axi_clk` is unknown until the first core
reset release, so the AXI slave's synchronous clear has not acted when the
register file leaves its own clear, and the register file takes the slave's
unknown request (`runs/netlist_checks.rst`). The RTL has no fix for it yet.
The top is therefore not signed off. The sign-off runs above were made from the
working build, not from a clean checkout, and release 1.0 is not declared: it
needs one `make signoff` from a clean checkout of both levels in both variants
and `signoff run --release`, which were not run.

## Use

| Command | What it does |
| --- | --- |
| `make model` | reference model figures: cycles per interval, lane issue, lost grants |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make flow` | both levels from RTL through placement, with the partition's views |
| `make layout` | both levels to GDS, with views, timing of every mode and corner, and pictures |
| `make check-layout` | constraints, macros, supplies, wiring and slack of both routed levels |
| `make scan-shift` | shifts through every chain of both final netlists, the top's through its phase generator, with the stagger and a capture edge checked |
| `make ir-shift` | static drop of both routed levels in shift mode |
| `make signoff` | the whole sign-off of the partition, then of the top, each in the functional and the shift variant, then the project's own checks |
| `make check-floorplan` | holds both placed levels to the floorplan and scan targets, with the utilization of the top's rows and every plain channel |
| `make check-floorplan-demo` | the floorplan check on a wrong utilization and on a channel over 30 um, each of which must be caught |
| `make shift-run` | the bench's shift run on both final netlists, which is sign-off's shift workload |
| `make latency` | west port to bank write and last partial sum to east port on the final netlists, for every partition instance |
| `make reset-x` | four-state reset of both final netlists from an unknown state, at the resets' minimum lengths |
| `make bist-fail` | memory BIST on the final netlists with a stuck cell in a bank and in a delay-state memory |
| `make handoff` | views of both routed levels in `build/handoff/<level>/`: GDS, LEF closed through TopMetal1 but for the pins, Liberty at slow, typ and fast, netlists with and without supply pins, SPEF per corner as sign-off extracts it, the SDC of every mode, and a manifest |
| `make handoff-broken` | the hand-off checks on bad views, each of which must be caught |
| `make integration-tables` | the figures of `doc/integration.rst` that follow the floorplan, into `runs/integration_tables.rst` |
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
