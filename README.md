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

Release 1.5 is commit `61de0cd`. Its verdicts come from one `make signoff` and
one `make release`, each run from a clean checkout of that commit on
2026-12-26 (`runs/signoff_8.rst`). `bf_partition` is signed off: SIGNOFF PASS
in the functional and the shift variant, in `make signoff` and at the release
bars of `make release`, with DRC and LVS on the filled GDS. `malatyar_bf` is
not: every check passes but `mutants`, whose draw on release 1.5's RTL caught
24 of 30 against a bar of 85%, so its functional, shift and density variants
gave SIGNOFF FAIL in `make signoff` and its functional and shift variants at
the release bars. The density variants' DRC fails on TM2.c alone, as listed.
The project's own checks all passed in the same `make signoff`.
The commits after `61de0cd` change only documents, run records, the README,
the tools notes and `signoff/pending`, where the top's mutant item is now
listed (below).

Release 1.5 holds layouts d4 of both levels and these changes of the RTL and
the documents (`runs/repairs_1.rst`):

- Every read of a sample more than 190 periods old sets its partition's
  `STATUS.OVERRUN`. Each partition counts the periods since each of the last
  four strobes, the commands carry the interval's number (partition port
  `cmd_interval[1:0]`), and a read's age is judged when its request is formed
  and again at its grant.
- The release margin takes a line's magnitudes in 12 bits, so lines whose
  `ux` and `uy` differ in sign are released by the rule of the
  specification's section "Group release".
- The register file leaves its clear on the 4th `clk` edge after the release
  of `rst_n`, so every strobe that the core takes after a core reset is
  counted in `INTERVALS` and `STATUS.STROBE_ERR`. The four-state reset check
  starts the AXI clock gate's enable register from each value, and a run with
  it left unknown must fail.
- The interface document gives the interval that a write meets at a strobe,
  `BUSY`, the AXI response latency and the first AXI transfer answered OKAY
  after a reset.

Open:

- The test and scan pins stand on the south edge, where the requirements
  place them on the north edge with AXI4-Lite and BIST. With all 196 north
  pins in the north stub, the stub's mouth held more wires than tracks at
  global route (54 gcell edges short), so `test_clk`, `test_mode`, `scan_en`,
  `test_phase[1:0]`, `scan_in[35:0]` and `scan_out[35:0]` (77 pins) were
  moved under the south stub. The chip must bring its test access to the
  block's south edge, 2,166 um from the AXI4-Lite and BIST pins, and route
  those wires round the block or under it. The floorplan check holds the pins
  to the flow's edges, not to the requirement's (design review, "Changes
  during layout").
- Metal3 is within 0.9 points of its density minimum at both levels (35.84%
  and 35.64%), so a later layout can fall under it.
- The density variants' verdict is SIGNOFF OPEN on TM2.c alone, TopMetal2 at
  0% against 25%, which only the chip's TopMetal2 can meet
  (`signoff/pending`).
- The partition holds its logic at 64.2% of the frozen core and 65.0% with
  the spares, at the upper edge of the target's 3 points; a further RTL change
  that adds cells needs a larger die than the area goal allows, or fewer
  spares.
- Setup margins are thin: +0.121 ns in the partition and +0.082 ns at the
  top at sign-off, and +0.030 ns at the top with fill counted. The top's worst
  path is a scan input of `u_part1`'s chains in the functional mode, through
  the shift mode's hold buffers.
- The spine's middle is about 73% full on Metal3 and 84% on Metal5 (measured
  on layouts d2, `runs/spine_1.rst`), so a metal ECO across it has little
  room. The spares there share that room.
- The top's mutant check misses its bar: sign-off's draw on release 1.5's RTL
  catches 24 of 30 (80%, bar 85%), and sign-off proved none of the six
  survivors equivalent. Two of them are proved equal at the ports by `make
  mutant-proofs`, and with them set aside 24 of 28 are caught (85.7%);
  survivor 1 is equal at the ports by the bound in the specification's section
  "Overrun", unproved, and 9, 12 and 29 rest on written arguments
  (`runs/mutants_7.rst`). The row in `signoff/pending` came after the release
  commit, so the release runs read FAIL; with it, the function checks of the
  CI run of `3cb833a` read the item as open. One of the partition's 30 and one
  of its 20 in control survive.

Release 1.4 is built from its own commit: `git checkout d134089`, then
`make signoff` or `make release`, with the tools of `tools/README.rst`.
Release 1.3 is `508ee89`.

The RTL was frozen at `709141f`. Two changes to the top followed: the
partitions' command, configuration and BIST buses come from one register set
each (`b1a14b9`), and the changes of release 1.5 (`facd621`, `20e5948`). The
top is 3,510 x 2,166 um, 7,602,660 um2 at an aspect ratio of 1.620.

The table gives release 1.5's figures, from the runs of `runs/signoff_8.rst`
unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Lanes per partition | 2 to 4 | 3 | bench `workload` |
| Focal points per lane and interval | at least 640 | 640 (1,920 per interval) | bench `workload` |
| Workload cycles per 30,000-cycle interval | about 27,000 | 24,839 busy (model, worst partition) | `make model` |
| Cells per partition / top (synthesized) | 50,000 / 40,000 at most, ceilings at twice the specification's estimates of 25,000 / 20,000 | 29,644 / 23,356, 19% / 17% above the estimates | sign-off `size` |
| Die area, partition / top | 1,600,000 / 7,610,000 um2 | 1,598,000 / 7,602,660 um2 | sign-off `goals` |
| Top aspect ratio | 1.55 to 1.65 | 1.620 | sign-off `goals` |
| Edges of the block's pins | west: sample buses, valids, strobe; east: output stream; north: AXI4-Lite, test and BIST | west and east as asked; north: AXI4-Lite, `clk`, resets and BIST; the 77 test and scan pins on the south edge (missed) | floorplan of `make layout` |
| Utilization, partition core / top rows | 62% / 64%, within 3 points | 64.2% / 62.9% as sized, 65.0% / 64.5% with the spares | `make check-floorplan` |
| Plain channels | at most 30 um | 30 um at both levels (the edge gaps) | `make check-floorplan` |
| Setup slack, slow corner, partition / top | 0 | +0.121 / +0.082 ns, every mode | sign-off `slack` |
| Hold slack, every corner and mode, partition / top | 0 | +0.059 / +0.072 ns | sign-off `slack` |
| The flow's slack against sign-off's on the same layout | within 10 ps | within 2 ps on every register and input path, both levels, every mode and corner; output paths up to 0.31 ns worse in the flow | `runs/parasitics_1.rst` |
| The partition's model against flat timing | within 5 ps | within 4.7 ps on 24 pins a mode, all three modes, both corners, both sides counted from the hand-off's named references with no offset taken out, but for `rst_n` in the test modes | `make partition-models` in `make signoff` (`runs/models_1.rst`) |
| Flat timing, top with four partition netlists, from the hand-off's named references | 0 | setup +0.078 ns, hold +0.072 ns at worst, every mode and corner | `make flat-timing` in `make signoff` |
| West port to bank write / last partial sum to east port | at most 6 cycles | 4 (5 after a write wait) / 4 cycles, every partition instance | `make latency` |
| SRAM clock lead, partition | about 1.1 ns | 1.08 ns slow, 0.42 ns fast corner | `make layout` timing |
| Static IR at the workload's power, partition / top share (the memories' array supply is on VDD) | 0.6% / 1.0% (1.6% in all, 2% at 1.25 times) | partition VDD 0.339%, VSS 0.301%; top VDD 0.407%, VSS 0.592%; worst rail 0.893% in all, 1.12% at 1.25 times | sign-off `ir` |
| Static IR in shift mode, partition / top share | 0.6% / 1.0% (2% in all at 1.25 times) | partition VDD 0.041%, VSS 0.035%; top VDD 0.063%, VSS 0.121%, with each partition at its 16.36 mW; worst rail 0.156% in all, 0.20% at 1.25 times | sign-off `ir`, shift variant |
| Scan chains | 8 per partition, 4 in the top, within 10% | 8 of 922 to 928, 4 of 1,303 to 1,304 | `make check-floorplan` |
| Scan shift on the final netlists | every chain, staggered phases | all 36 chains through the phase generator: 28,934 bits, 0 mismatches; 31,230 output changes on the own phase and 0 on another; at the capture edge 34,817 flops equal to a functional edge, 0 unknown, 0 differ | `make scan-shift` |
| Hold buffers | under 2% of cell area | 0.71% partition, 1.45% top | route and ECO figures of layouts d4 (`runs/repairs_1.rst`) |
| Spare cells | a group of each kind within a stated distance of every standard cell, inputs tied, outputs open | 30 / 42 groups of 15 spares, every cell within 285 / 254 um of each kind (at most 300 um), 8,546 / 12,040 um2 | `make check-floorplan` (`runs/spares_1.rst`) |
| Global route of the top | no gcell edge over its tracks | 0 edges short of tracks in every pass (54 in release 1.2) | `make layout` of layouts d4 (`runs/spine_1.rst`) |
| Density, filled GDS | the kit's AFil.g, GFil.g, M1.j/k, Mn.j/k, MFil.h/k, TM1.c/d | Activ 39.0% / 39.0%, GatPoly 17.7% / 16.9%, Metal1 to Metal5 35.6% to 41.9%, TopMetal1 60.0% / 61.8%, no window marker; only TM2.c (0%) open | kit's density deck in sign-off's density variants |
| Setup and hold with the fill counted as grounded metal, every mode and corner | 0 | partition setup +0.113 ns, hold +0.066 ns; top setup +0.030 ns, hold +0.072 ns at worst (an upper bound; sign-off does not count fill) | `make fill-timing-check` in `make signoff` (`runs/fill_2.rst` for the method) |
| Memory BIST on the final netlist | all 28 macros pass, a stuck cell found | bench `bist` passes; a stuck bank bit and a stuck delay-state bit each set exactly their `BIST_RESULT` bit | sign-off `gatesim`, `make bist-fail` |
| Four-state reset of the final netlists | no control output unknown | 0 unknown at both levels, functional and test mode, the top from both start values of the AXI clock's enable register | `make reset-x` |
| Line and branch coverage | 90% | 99.8% of lines, 99.6% of branches (100% of both in the partition's run) | sign-off `coverage` |
| Mutants caught, partition / top | 85% of 30, 70% of 20 in control | partition 96.7% (29 of 30, survivor 21), 95% (19 of 20) in control; top 80% (24 of 30, survivors 1, 9, 12, 14, 21 and 29), missed and listed in `signoff/pending`, 90% (18 of 20) in control | sign-off `mutants` |
| Proofs of surviving mutants | proved, with a case that must fail | top 13, 20 and control 91 of release 1.4's draw by k-induction, partition 8 by a bounded check, on release 1.5's RTL; every non-vacuity case fails | `make mutant-proofs` (`runs/mutants_6.rst`) |
| Equivalence of the routed netlists with the RTL | proved | proved at both levels | sign-off `equiv`, `make equiv` |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check-layout`, sign-off `drc`, `antenna` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for `bf_partition` in both variants and at the release bars; `malatyar_bf` SIGNOFF FAIL on `mutants` alone (24 of 30 caught) in every variant and at the release bars, open in `signoff/pending` since; density variants' DRC open on TM2.c alone | `make signoff`, `make release`, `runs/signoff_8.rst` |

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
| `make reset-x` | four-state reset of both final netlists from an unknown state, at the resets' minimum lengths, the top's from both start values of the AXI clock's enable register |
| `make reset-x-axi-unknown` | the top's four-state reset with the AXI clock's enable register left unknown, which must fail |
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
