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

Release 1.4 is commit `d134089`. Its verdicts come from one `make signoff`
and one `make release`, each run from a clean checkout of that commit on
2026-12-25 (`runs/signoff_7.rst`). Both levels are signed off: SIGNOFF PASS
for `bf_partition` and for `malatyar_bf`, each in the functional and the
shift variant, in `make signoff` and at the release bars of `make release`,
with DRC and LVS on the GDS that carries metal, Activ and GatPoly fill and
the spare cells. The density variants of both levels gave SIGNOFF OPEN in
`make signoff`, judged against their record rows, with only TM2.c failing, as
listed below. The project's own checks all passed in the same `make signoff`.
Both clean builds began as `make layout` on `3465777`, whose flow differs from
`d134089` in nothing that a stage reads, and gave the record run's layouts
byte for byte. The commits after `d134089` change only documents, run records,
the README and `tools/README.rst`. CI passed on a clean checkout of `3465777`
in 25 min 40 s, beside the record run.

Changes from release 1.3 to 1.4, with the runs that measured them:

- Timing with the fill counted is closed. Sign-off and the hand-off extract
  from the routed DEF, which does not carry the GDS fill, so `make
  fill-timing` takes each level's fill into a copy of its routed database as
  grounded metal, an upper bound, and times every mode at both corners. The
  fill keeps further from the wires of every net on a path with less setup
  slack than the most that fill took from any endpoint (0.25 ns in the
  partition, 0.15 ns at the top), beside them and over and under them
  (`flow/fill_keepaway.tcl`). Both levels then meet setup and hold with fill
  in every mode and corner, at worst +0.058 ns (partition) and
  +0.017 ns (top) of setup at the slow corner. `make fill-timing-check`
  holds this, and `make signoff` runs it (`runs/fill_2.rst`).
- Activ and GatPoly fill lie outside the rows, the memories and the
  partitions' outlines, by the kit's AFil and GFil rules. The kit's density
  deck gives Activ 38.5% in the partition and 38.7% at the top (34.0%
  before), GatPoly 18.1% and 17.2%, and marks only TM2.c at either
  level. Metal3 has the least headroom, 35.55% in the partition and
  35.43% at the top (`runs/fill_2.rst`).
- Spare cells for a metal-only change: 31 groups in the partition and 42 at
  the top, each of two scan flops, the eight most used gates, a buffer and the
  level's hold delay cell, with every input tied low and every output open.
  They are placed in free sites after placement repair, so no placed cell
  moves for them. Every standard cell lies within 300 um of a spare of each
  kind (276 um and 262 um measured). The plan and the reason for each count
  are in the specification's floorplan section, and the hand-off lists the
  spares by name and place (`LEVEL.spares.txt`, `runs/spares_1.rst`).
- `make signoff` runs the density variants against their record rows, starts
  a sign-off run only once its memory share fits beside the runs already on
  the machine from any checkout (`scripts/peak_memory.py`), records each
  run's peak memory (`make signoff-memory`), and runs the project's own checks
  whatever the variants gave, the model comparison and the fill timing
  included.
- The model comparison reads the hand-off SDC on both sides, so both count
  every port budget from the register that it names, or from the phase gate's
  output, and it compares with no offset taken out. Every check agrees within
  3.9 ps on layouts d3, the shift scan inputs within 0.7 ps (`make
  partition-models` in `make signoff`; method in `runs/models_1.rst`).

Open:

- The density variants' verdict is SIGNOFF OPEN on TM2.c alone, TopMetal2 at
  0% against 25%, which only the chip's TopMetal2 can meet
  (`signoff/pending`).
- Setup margins are thin: +0.051 ns in the partition and +0.047 ns at the top
  at sign-off, and +0.017 ns at the top with fill counted. The top's worst
  path is a scan input of `u_part1`'s chains in the functional mode, through
  the shift mode's hold buffers.
- Metal3 is within 0.6 points of its density minimum at both levels, so a
  later layout can fall under it; `make signoff`'s density variants would show
  it.
- The spine's middle is still 73% full on Metal3 and 84% on Metal5, so a metal
  ECO across it has little room (`runs/spine_1.rst`). The spares there share
  that room.
- Four of the top's 30 drawn mutants and two of its 20 in control survive,
  and one of the partition's 30 and one of its 20 in control. 13, 20 and 91
  are proved equal at the ports and 8 has a bounded check; 11, 100 and 103
  rest on written arguments (`runs/mutants_5.rst`, `runs/mutants_6.rst`). The
  scores pass.

Release 1.3 is built from its own commit: `git checkout 508ee89`, then
`make signoff` or `make release`, with the tools of `tools/README.rst`.
Release 1.2 is `e32a415`.

The RTL was frozen at `709141f`. Two changes to the top followed: the
partitions' command, configuration and BIST buses come from one register set
each (`b1a14b9`), and the register file's clear is released 10 cycles after
the core reset, so that at power-up it takes no request from the AXI slave
before the slave's first clear (`2c47f09`). The top is 3,510 x 2,166 um,
7,602,660 um2 at an aspect ratio of 1.620.

The table gives release 1.4's figures, from the runs of `runs/signoff_7.rst`
unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 at most, ceilings at twice the specification's estimates of 25,000 / 20,000 | 28,089 / 23,375, 12% / 17% above the estimates | sign-off `size` |
| Die area, partition / top | 1,600,000 / 7,610,000 um2 | 1,598,000 / 7,602,660 um2 | sign-off `goals` |
| Top aspect ratio | 1.55 to 1.65 | 1.620 | sign-off `goals` |
| Utilization, partition core / top rows | 62% / 64%, within 3 points | 62.0% / 63.0% as sized, 62.8% / 64.5% with the spares | `make check-floorplan` |
| Plain channels | at most 30 um | 30 um at both levels (the edge gaps) | `make check-floorplan` |
| Setup slack, slow corner, partition / top | 0 | +0.051 / +0.047 ns, every mode | sign-off `slack` |
| Hold slack, every corner and mode, partition / top | 0 | +0.097 / +0.073 ns | sign-off `slack` |
| The flow's slack against sign-off's on the same layout | within 10 ps | within 2 ps on every register and input path, both levels, every mode and corner; output paths up to 0.31 ns worse in the flow | `runs/parasitics_1.rst` |
| The partition's model against flat timing | within 5 ps | within 3.9 ps on 24 pins a mode, all three modes, both corners, both sides counted from the hand-off's named references with no offset taken out, but for `rst_n` in the test modes | `make partition-models` in `make signoff` (`runs/models_1.rst`) |
| Flat timing, top with four partition netlists, from the hand-off's named references | 0 | setup +0.048 ns, hold +0.073 ns at worst, every mode and corner | `make flat-timing` in `make signoff` |
| West port to bank write / last partial sum to east port | at most 6 cycles | 4 (5 after a write wait) / 4 cycles, every partition instance | `make latency` |
| SRAM clock lead, partition | about 1.1 ns | 1.06 ns slow, 0.42 ns fast corner | `make layout` timing |
| Static IR at the workload's power, partition / top share (the memories' array supply is on VDD) | 0.6% / 1.0% (1.6% in all, 2% at 1.25 times) | partition VDD 0.231%, VSS 0.338%; top VDD 0.360%, VSS 0.565%; worst rail 0.903% in all, 1.13% at 1.25 times | sign-off `ir` |
| Static IR in shift mode, partition / top share | 0.6% / 1.0% (2% in all at 1.25 times) | partition VDD 0.035%, VSS 0.033%; top VDD 0.073%, VSS 0.108%, with each partition at its 15.73 mW; worst rail 0.141% in all, 0.18% at 1.25 times | sign-off `ir`, shift variant |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 902 to 905, 4 of 1,302 to 1,303 | `make check-floorplan` |
| Scan shift on the final netlists | every chain, staggered phases | all 36 chains through the phase generator: 30,266 bits, 0 mismatches; 31,519 output changes on the own phase and 0 on another; at the capture edge 34,083 flops equal to a functional edge, 32 unknown in both, 0 differ | `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.60% partition, 1.52% top | route and ECO figures of layouts d3 (`runs/spares_1.rst`) |
| Spare cells | a group of each kind within a stated distance of every standard cell, inputs tied, outputs open | 31 / 42 groups of 15 spares, every cell within 276 / 262 um of each kind (at most 300 um), 8,831 / 12,040 um2 | `make check-floorplan` (`runs/spares_1.rst`) |
| Global route of the top | no gcell edge over its tracks | 0 edges short of tracks in every pass (54 in release 1.2) | `make layout` of layouts d3 (`runs/spine_1.rst`) |
| Density, filled GDS | the kit's AFil.g, GFil.g, M1.j/k, Mn.j/k, MFil.h/k, TM1.c/d | Activ 38.5% / 38.7%, GatPoly 18.1% / 17.2%, Metal1 to Metal5 35.4% to 43.0%, TopMetal1 60.0% / 61.4%, no window marker; only TM2.c (0%) open | kit's density deck (`runs/fill_2.rst`), sign-off's density variants |
| Setup and hold with the fill counted as grounded metal, every mode and corner | 0 | partition setup +0.058 ns, hold +0.088 ns; top setup +0.017 ns, hold +0.073 ns at worst (an upper bound; sign-off does not count fill) | `make fill-timing-check` in `make signoff` (`runs/fill_2.rst`) |
| Memory BIST on the final netlist | all 28 macros pass, a stuck cell found | bench `bist` passes; a stuck bank bit and a stuck delay-state bit each set exactly their `BIST_RESULT` bit | sign-off `gatesim`, `make bist-fail` |
| Four-state reset of the final netlists | no control output unknown | 0 unknown at both levels, functional and test mode | `make reset-x` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches (100% of both in the partition's run) | sign-off `coverage` |
| Mutants caught, partition / top | 85% of 30, 70% of 20 in control | partition 96.7% (29 of 30, survivor 20), 95% (19 of 20) in control; top 86.7% (26 of 30), 90% (18 of 20) in control | sign-off `mutants` |
| Proofs of surviving mutants | proved, with a case that must fail | top 13, 20 and control 91 by k-induction, partition 8 by a bounded check; every non-vacuity case fails | `make mutant-proofs` (`runs/mutants_6.rst`) |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | sign-off `equiv`, `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout`, sign-off `drc`, `antenna` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, in the functional and shift variants and at the release bars; density variants SIGNOFF OPEN on TM2.c alone | `make signoff`, `make release`, `runs/signoff_7.rst` |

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
| `make check-floorplan-demo` | the floorplan check on a wrong utilization, on a channel over 30 um and on spares with an untied input and out of reach, each of which must be caught |
| `make shift-run` | the bench's shift run on both final netlists, which is sign-off's shift workload |
| `make latency` | west port to bank write and last partial sum to east port on the final netlists, for every partition instance |
| `make reset-x` | four-state reset of both final netlists from an unknown state, at the resets' minimum lengths |
| `make bist-fail` | memory BIST on the final netlists with a stuck cell in a bank and in a delay-state memory |
| `make handoff` | views of both routed levels in `build/handoff/<level>/`: GDS, LEF closed through TopMetal1 but for the pins, Liberty at slow, typ and fast, netlists with and without supply pins, SPEF per corner as sign-off extracts it, the SDC of every mode, the spare cells by name and place, and a manifest |
| `make handoff-broken` | the hand-off checks on bad views, each of which must be caught |
| `make integration-tables` | the figures of `doc/integration.rst` that follow the floorplan, into `runs/integration_tables.rst` |
| `make equiv` | proves each level's last netlist equal to the RTL |
| `make flat-timing` | times the top with the four partitions as netlists, every mode and corner, on sign-off's extraction |
| `make partition-models` | sets the partition's timing model against flat timing on the top's 24 closest boundary pins of each mode, at both corners; `make partition-models-broken` sees a model of the other corner fail |
| `make mutant-proofs` | k-induction proofs of sign-off's surviving mutants, each with a case that must fail |
| `make fill-timing` | both routed levels timed in every mode at both corners with their GDS fill counted as grounded metal, against the same timing without it |
| `make fill-timing-check` | the same held to setup and hold of at least 0; `make fill-timing-check-broken` sees a missed setup fail |
| `make signoff-memory` | peak memory, wall time and exit status of each sign-off run of the build |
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
