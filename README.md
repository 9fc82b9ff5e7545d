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

Release 1.3 is commit `508ee89`. Its verdicts come from one `make signoff`
and one `make release`, each run from a clean checkout of that commit on
2026-12-25 (`runs/signoff_6.rst`). Both levels are signed off: SIGNOFF PASS
for `bf_partition` and for `malatyar_bf`, each in the functional and the
shift variant, in `make signoff` and at the release bars of `make release`,
with DRC and LVS on the filled GDS. The project's own checks all passed on the
same build. The density variants are not signed off: in that `make signoff`
the partition's failed its record check, since it had no rows yet, and the
top's was stopped by the machine running out of memory. Their record runs
(`8c65a85`, rows in `b26c684`) gave SIGNOFF OPEN, with only the listed rules
below failing. Run again on `b26c684` against their rows, with a copy of the
signed-off build, both gave SIGNOFF OPEN on those rules alone; `make signoff`
was not run again on that commit. The commits after `508ee89` change only documents, run records, the
README, `tools/README.rst` and `runs/signoff.csv`. CI passed on a clean
checkout of `b49fe72` in 18 min 38 s. Release 1.2 is `e32a415`.

Changes from release 1.2 to 1.3, with the runs that measured them:

- One port budget reference. Every budget counts from the clock's mean arrival
  at the top level's own registers, the registers on every port path, with
  the reason stated in `doc/interface.rst` ("Port timing reference") and the
  integration notes. The flow and sign-off find that point themselves; the
  hand-off SDC names the register; flat timing reads the hand-off SDC. Flat
  timing of the top with its four partitions as netlists now meets setup
  (+0.070 ns) and hold (+0.073 ns) in every mode and corner, and the named
  register lies within 4.7 ps of the top's mean (`runs/flat_timing.rst`).
- The ECO stage judges the west port paths' hold in every mode at both
  corners (`runs/relayout_2.rst`).
- The spine's global-route overflow is gone. Its edges short of tracks were at
  the north stub's mouth, which carried all 196 north pins' wires; with
  `test_clk`, the test controls and the scan pins on the south edge no gcell
  edge is over its tracks (54 before), and routed nets with many Metal4 hops
  fell from 111 to 35 (`runs/spine_1.rst`). This changes the block's pin
  positions (`doc/interface.rst`, "South edge").
- Both GDS carry metal fill (`flow/fill.py`), Metal1 to Metal5 at 36.6% to
  43.0% with no density window under its limit, and density variants of both
  levels judge them with the kit's density rules in `make signoff`
  (`runs/fill_1.rst`). The hand-off GDS is the filled one.
- The proofs behind three surviving mutants run from the project
  (`make mutant-proofs`, also in CI), with a bounded check of a fourth, each
  with a case that must fail (`runs/mutants_6.rst`).

Open:

- The density variants' SIGNOFF OPEN comes from runs on a copied build, not
  from a `make signoff` of a clean checkout with their record rows in place
  (see above).
- Timing with fill is stated, not closed. Sign-off and the hand-off extract
  from the routed DEF, which does not carry the GDS fill. Counted as grounded
  metal, an upper bound, fill takes the partition to -0.032 ns and the top to
  -0.023 ns of setup at the slow corner (`make fill-timing`,
  `runs/fill_1.rst`); hold stays positive.
- The density variants' verdict is SIGNOFF OPEN on two rows of
  `signoff/pending`: TopMetal2 at 0% against 25% (TM2.c), which only the chip
  can meet, and the top's Activ at 34.0% against 35% (AFil.g), since no Activ
  fill is drawn.
- The spine's middle is still 73% full on Metal3 and 84% on Metal5, so a metal
  ECO across it has little room (`runs/spine_1.rst`).
- Four of the top's 30 drawn mutants and two of its 20 in control survive,
  and one of the partition's 30 in some runs and one of its 20 in control.
  13, 20 and 91 are proved equal at the ports and 8 has a bounded check; 11,
  100 and 103 rest on written arguments (`runs/mutants_5.rst`,
  `runs/mutants_6.rst`). The scores pass.

Release 1.2 is built from its own commit: `git checkout e32a415`, then
`make signoff` or `make release`, with the tools of `tools/README.rst`.

The RTL was frozen at `709141f`. Two changes to the top followed: the
partitions' command, configuration and BIST buses come from one register set
each (`b1a14b9`), and the register file's clear is released 10 cycles after
the core reset, so that at power-up it takes no request from the AXI slave
before the slave's first clear (`2c47f09`). The top is 3,510 x 2,166 um,
7,602,660 um2 at an aspect ratio of 1.620.

The table gives release 1.3's figures, from the runs of `runs/signoff_6.rst`
unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 at most, ceilings at twice the specification's estimates of 25,000 / 20,000 | 28,089 / 23,347, 12% / 17% above the estimates | sign-off `size` |
| Die area, partition / top | 1,600,000 / 7,610,000 um2 | 1,598,000 / 7,602,660 um2 | sign-off `goals` |
| Top aspect ratio | 1.55 to 1.65 | 1.620 | sign-off `goals` |
| Utilization, partition core / top rows | 62% / 64%, within 3 points | 62.0% / 62.9% | `make check-floorplan` |
| Plain channels | at most 30 um | 30 um at both levels (the edge gaps) | `make check-floorplan` |
| Setup slack, slow corner, partition / top | 0 | +0.040 / +0.070 ns, every mode | sign-off `slack` |
| Hold slack, every corner and mode, partition / top | 0 | +0.077 / +0.073 ns | sign-off `slack` |
| The flow's slack against sign-off's on the same layout | within 10 ps | within 2 ps on every register and input path, both levels, every mode and corner; output paths up to 0.31 ns worse in the flow | `runs/parasitics_1.rst` |
| The partition's model against flat timing | within 5 ps | within 3.7 ps on 24 pins a mode, all three modes, both corners, but for `rst_n` in the test modes | `make partition-models` |
| Flat timing, top with four partition netlists, from the hand-off's named references | 0 | setup +0.070 ns, hold +0.073 ns at worst, every mode and corner; named register within 4.7 ps of the top's mean | `make flat-timing` (`runs/flat_timing.rst`) |
| West port to bank write / last partial sum to east port | at most 6 cycles | 4 (5 after a write wait) / 4 cycles, every partition instance | `make latency` |
| SRAM clock lead, partition | about 1.1 ns | 1.05 ns slow, 0.42 ns fast corner | `make layout` timing |
| Static IR at the workload's power, partition / top share (the memories' array supply is on VDD) | 0.6% / 1.0% (1.6% in all, 2% at 1.25 times) | partition VDD 0.310%, VSS 0.355%; top VDD 0.347%, VSS 0.563%; worst rail 0.918% in all, 1.15% at 1.25 times | sign-off `ir` |
| Static IR in shift mode, partition / top share | 0.6% / 1.0% (2% in all at 1.25 times) | partition VDD 0.044%, VSS 0.036%; top VDD 0.081%, VSS 0.105%, with each partition at its 15.86 mW; worst rail 0.141% in all, 0.18% at 1.25 times | sign-off `ir`, shift variant |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 902 to 905, 4 of 1,302 to 1,303 | `make check-floorplan` |
| Scan shift on the final netlists | every chain, staggered phases | all 36 chains through the phase generator: 30,266 bits, 0 mismatches; 31,567 output changes on the own phase and 0 on another; at the capture edge 34,083 flops equal to a functional edge, 32 unknown in both, 0 differ | `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.86% partition, 1.58% top | route and ECO figures of layouts d2 (`runs/relayout_2.rst`) |
| Global route of the top | no gcell edge over its tracks | 0 edges short of tracks in every pass (54 in release 1.2) | `make layout` (`runs/spine_1.rst`) |
| Metal density, filled GDS | the kit's M1.j/k, Mn.j/k, MFil.h/k, TM1.c/d | Metal1 to Metal5 36.6% to 43.0%, TopMetal1 60% / 61%, no window marker; TM2.c (0%) and the top's AFil.g (34.0%) open | kit's density deck, `flow/fill.py` reports (`runs/fill_1.rst`) |
| Setup with the fill counted as grounded metal, partition / top | 0 | -0.032 / -0.023 ns (open, an upper bound; sign-off does not count fill) | `make fill-timing` (`runs/fill_1.rst`) |
| Memory BIST on the final netlist | all 28 macros pass, a stuck cell found | bench `bist` passes; a stuck bank bit and a stuck delay-state bit each set exactly their `BIST_RESULT` bit | sign-off `gatesim`, `make bist-fail` |
| Four-state reset of the final netlists | no control output unknown | 0 unknown at both levels, functional and test mode | `make reset-x` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches (100% of both in the partition's run) | sign-off `coverage` |
| Mutants caught, partition / top | 85% of 30, 70% of 20 in control | partition 100% in the functional variant, 96.7% in shift (survivor 20 unsettled), 95% (19 of 20) in control; top 86.7% (26 of 30), 90% (18 of 20) in control | sign-off `mutants` |
| Proofs of surviving mutants | proved, with a case that must fail | top 13, 20 and control 91 by k-induction, partition 8 by a bounded check; every non-vacuity case fails | `make mutant-proofs` (`runs/mutants_6.rst`) |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | sign-off `equiv`, `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout`, sign-off `drc`, `antenna` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, in both variants and at the release bars; density variants SIGNOFF OPEN in their record runs (TM2.c, AFil.g) | `make signoff`, `make release`, `runs/signoff_6.rst` |

## Use

| Command | What it does |
| --- | --- |
| `make model` | reference model figures: cycles per interval, lane issue, lost grants |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make flow` | both levels from RTL through placement, with the partition's views |
| `make layout` | both levels to filled GDS, with views, timing of every mode and corner, and pictures |
| `make check-layout` | constraints, macros, supplies, wiring and slack of both routed levels |
| `make check-docs` | parses every document under `doc/` and `runs/`, a warning failing it; `make check-docs-broken` sees a malformed table fail |
| `make scan-shift` | shifts through every chain of both final netlists, the top's through its phase generator, with the stagger and a capture edge checked |
| `make ir-shift` | static drop of both routed levels in shift mode |
| `make signoff` | the whole sign-off of the partition, then of the top, each in the functional, the shift and the density variant, then the project's own checks |
| `make release` | sign-off's release bars at both levels, in both variants, in the same order |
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
| `make flat-timing` | times the top with the four partitions as netlists, every mode and corner, on sign-off's extraction |
| `make partition-models` | sets the partition's timing model against flat timing on the top's 24 closest boundary pins of each mode, at both corners; `make partition-models-broken` sees a model of the other corner fail |
| `make mutant-proofs` | k-induction proofs of sign-off's surviving mutants, each with a case that must fail |
| `make fill-timing` | both routed levels timed with their GDS fill counted as grounded metal, against the same timing without it |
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
| `formal/` | proofs of surviving mutants: patches, harnesses and their make include |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts of the physical flow |
| `tools/` | the tool-specific make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures |
