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

Release 1.1 is commit `c3c804f`, and it is the last release. Its verdicts come
from one `make signoff` and one `make release`, each run from a clean checkout
of that commit on 2026-12-24 (`runs/signoff_4.rst`). Both levels are signed
off: SIGNOFF PASS for `bf_partition` and for `malatyar_bf`, each in the
functional and the shift variant, in `make signoff` and at the release bars of
`make release`. `signoff/pending` is empty. The project's own checks that
`make signoff` runs after sign-off all passed on the same build. Release 1.0
(`202bb6e`, `runs/signoff_3.rst`) signed off the partition only. The commits after
`c3c804f` change only the README, documents and run records.

Changes from release 1.0 to 1.1, with the runs that measured them:

- The top's rows: two plain channels of seven rows along the spine, one row
  off the partitions' halos and clear of the stubs, bring its logic to 63.0%
  of the rows against 64% within 3 points. A diode goes beside each gate far
  from its input pin at global route, and the ECO stage mends by sizing any
  functional setup miss that the test modes' hold repairs leave
  (`runs/floorplan_top.rst`, run c9).
- The capture run compares every east word's edge with the functional mode's
  on the same inputs, as the interface now states, and sign-off's mutant check
  catches 26 of 30 at the top (`runs/mutants_4.rst`).
- Sign-off times both levels with the kit's own cell and memory libraries,
  which the flow and the hand-off views read (`doc/integration.rst`, section
  "Timing from the views").
- Flat timing reads both levels' parasitics as sign-off extracts them, from
  each DEF with the technology's cut resistance, and `make partition-models`
  sets the partition's two timing models against flat timing: the hand-off
  model agrees within 1 ps, the flow's model is 29 to 80 ps off
  (`doc/integration.rst`, section "The partition's models against flat
  timing"; `runs/handoff_3.rst`).
- CI parses every document under `doc/` and `runs/`.

Open, none of which sign-off judges:

- The GDS of either level carries no fill, and sign-off's DRC leaves the
  kit's density rules out. Run once on the partition, they found Metal1 to
  Metal5 at 16.7% to 33.8% of the area against a minimum of 35% and 23
  windows of 800 um under 25%. The top's density was not run. The chip's fill
  must cover the block (`doc/integration.rst`, "What is not checked").
- The flow extracts its parasitics from the routed database, whose cut layers
  carry a tenth of the technology's resistance. Its own timing of the top reads
  setup +0.320 ns where sign-off reads +0.201 ns, and the partition's flow
  model, which sign-off reads at the top, has the partition's clock early and
  its arcs 29 to 80 ps off, so that sign-off's hold at the partitions' pins is
  up to 77 ps optimistic. Flat timing on sign-off's extraction covers those paths (hold
  +0.076 ns at worst). Mending the flow changes the top's layout, and is left
  for a later release.
- Four of the top's 30 drawn mutants and two of the 20 in control survive;
  the score passes (86.7% against 85%).

The RTL was frozen at `709141f`. Two changes to the top followed: the
partitions' command, configuration and BIST buses come from one register set
each (`b1a14b9`), and the register file's clear is released 10 cycles after
the core reset, so that at power-up it takes no request from the AXI slave
before the slave's first clear (`2c47f09`). The top is 3,510 x 2,166 um,
7,602,660 um2 at an aspect ratio of 1.620.

The table gives release 1.1's figures, from the runs of `runs/signoff_4.rst`
unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 at most, ceilings at twice the specification's estimates of 25,000 / 20,000 | 28,089 / 23,396, 12% / 17% above the estimates | sign-off `size` |
| Die area, partition / top | 1,600,000 / 7,610,000 um2 | 1,598,000 / 7,602,660 um2 | sign-off `goals` |
| Top aspect ratio | 1.55 to 1.65 | 1.620 | sign-off `goals` |
| Utilization, partition core / top rows | 62% / 64%, within 3 points | 62.0% / 63.0% (53.3% at release 1.0) | `make check-floorplan` |
| Plain channels | at most 30 um | 30 um at both levels (the edge gaps) | `make check-floorplan` |
| Setup slack, slow corner, partition / top | 0 | +0.079 / +0.201 ns, every mode, with the kit's libraries | sign-off `slack` |
| Hold slack, every corner and mode, partition / top | 0 | +0.050 / +0.076 ns | sign-off `slack` |
| Flat timing, top with four partition netlists | 0 | setup +0.165 ns, hold +0.076 ns at worst, every mode and corner, on sign-off's extraction | `make flat-timing` (`runs/flat_timing.rst`) |
| West port to bank write / last partial sum to east port | at most 6 cycles | 4 (5 after a write wait) / 4 cycles, every partition instance | `make latency` |
| SRAM clock lead, partition | about 1.1 ns | 1.28 ns slow, 0.50 ns fast corner | `make layout` timing |
| Static IR at the workload's power, partition / top share (the memories' array supply is on VDD) | 0.6% / 1.0% (1.6% in all, 2% at 1.25 times) | partition VDD 0.552%, VSS 0.336%; top VDD 0.320%, VSS 0.575%; worst rail 0.911% in all, 1.14% at 1.25 times | sign-off `ir` |
| Static IR in shift mode, partition / top share | 0.6% / 1.0% (2% in all at 1.25 times) | partition VDD 0.072%, VSS 0.042%; top VDD 0.078%, VSS 0.102%, with each partition at its 15.97 mW; worst rail 0.150% in all, 0.19% at 1.25 times | sign-off `ir`, shift variant |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 903 to 904, 4 of 1,302 to 1,303 | `make check-floorplan` |
| Scan shift on the final netlists | every chain, staggered phases | all 36 chains through the phase generator: 30,266 bits, 0 mismatches; 31,810 output changes on the own phase and 0 on another; at the capture edge 33,731 flops equal to a functional edge, 384 unknown in both, 0 differ | `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.91% partition, 1.56% top (1.48% at release 1.0) | route and ECO figures of layout c9 (`runs/floorplan_top.rst`) |
| Memory BIST on the final netlist | all 28 macros pass, a stuck cell found | bench `bist` passes; a stuck bank bit and a stuck delay-state bit each set exactly their `BIST_RESULT` bit | sign-off `gatesim`, `make bist-fail` |
| Four-state reset of the final netlists | no control output unknown | 0 unknown at both levels, functional and test mode | `make reset-x` |
| Line and branch coverage | 90% | 99.6% of lines, 99.2% of branches (100% of both in the partition's run) | sign-off `coverage` |
| Mutants caught, partition / top | 85% of 30, 70% of 20 in control | partition 93.3% (28 of 30), 95% (19 of 20) in control; top 86.7% (26 of 30), 90% (18 of 20) in control (83.3% at release 1.0) | sign-off `mutants` |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | sign-off `equiv`, `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout`, sign-off `drc`, `antenna` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, in both variants and at the release bars | `make signoff`, `make release` |

## Use

| Command | What it does |
| --- | --- |
| `make model` | reference model figures: cycles per interval, lane issue, lost grants |
| `make function` | sign-off's lock, design, bench and mutant checks |
| `make flow` | both levels from RTL through placement, with the partition's views |
| `make layout` | both levels to GDS, with views, timing of every mode and corner, and pictures |
| `make check-layout` | constraints, macros, supplies, wiring and slack of both routed levels |
| `make check-docs` | parses every document under `doc/` and `runs/`, a warning failing it; `make check-docs-broken` sees a malformed table fail |
| `make scan-shift` | shifts through every chain of both final netlists, the top's through its phase generator, with the stagger and a capture edge checked |
| `make ir-shift` | static drop of both routed levels in shift mode |
| `make signoff` | the whole sign-off of the partition, then of the top, each in the functional and the shift variant, then the project's own checks |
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
| `make partition-models` | sets the partition's flow and hand-off timing models against flat timing on the top's 24 closest boundary paths |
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
