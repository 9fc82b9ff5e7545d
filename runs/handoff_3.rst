Hand-off views of layout c9, and the partition's models against flat timing
============================================================================

``make handoff`` and ``make handoff-timing`` with two threads on the layouts
of ``de9b90f`` (partition ``route/final.odb`` starting ``b092f4969625``,
unchanged, and top ``c56082f66e71``, layout c9 of the record "Top floorplan"),
on 2026-12-24, and the typical corner's timing of the top by the same recipe
(``make build/handoff/work/malatyar_bf/timing/MODE_typ.figures``). Then
``make partition-models`` at ``a35e4a2`` on the same layouts.

Views
-----

Both levels' checks passed::

    build/handoff/bf_partition/bf_partition.lef: macro bf_partition, 1700.0 x 940.0 um, 339 pins, 102 pin shapes and 35 obstructions on TopMetal1
    PASS lef
    bf_partition: 58 clock-to-output arcs compared over slow, typ, fast
    PASS liberty
    build/handoff/bf_partition/manifest.tsv: 18 views
    build/handoff/malatyar_bf/malatyar_bf.lef: macro malatyar_bf, 3510.0 x 2166.0 um, 620 pins, 74 pin shapes and 707 obstructions on TopMetal1
    PASS lef
    malatyar_bf: 76 clock-to-output arcs compared over slow, typ, fast
    PASS liberty
    build/handoff/malatyar_bf/manifest.tsv: 19 views

The top's three SPEF files equal, but for their date line, those that the
whole functional sign-off run of ``make signoff`` from a clean checkout of
``de9b90f`` extracted, and so do the partition's.

The top timed from its views alone, worst slack in ns, against that sign-off
run:

=======  ======  ===========  ===========  ==========  ==========
Mode     Corner  Setup,       Setup,       Hold,       Hold,
                 views        sign-off     views       sign-off
=======  ======  ===========  ===========  ==========  ==========
func     slow    +0.263       +0.201       +0.251      +0.251
func     typ     +2.063       +2.009       +0.140      +0.140
func     fast    +2.975       +2.961       +0.076      +0.076
shift    slow    +9.638       +9.638       +0.251      +0.251
shift    typ     +10.551      +10.551      +0.140      +0.140
shift    fast    +11.037      +11.037      +0.076      +0.076
capture  slow    +6.694       +6.652       +0.251      +0.251
capture  typ     +8.606       +8.549       +0.140      +0.140
capture  fast    +9.604       +9.547       +0.076      +0.076
=======  ======  ===========  ===========  ==========  ==========

The views' worst functional setup path is the sign-off's:
``scan_in[13]`` to ``u_part1/scan_in[5]``. The views read it 62 ps better.

Partition models
----------------

The 24 pins were chosen by the flow's model: the 16 with the least setup slack
at the slow corner and the 8 with the least hold slack at the fast one. Worst
slack in ns through each, functional mode. "Flow" and "hand-off" are the
partition's two models, each with the top's parasitics by sign-off's rules;
"flat" has the partition's netlist in every instance with sign-off's
parasitics of both levels; "flat, flow's" the same with the flow's extraction
of both routed databases.

======================  ======  ======  ======  ======  ======  ======  ======  ======
Pin                     Setup, slow corner              Hold, fast corner
----------------------  ------------------------------  ------------------------------
\                       Flow    Hand-   Flat    Flat,   Flow    Hand-   Flat    Flat,
                                off             flow's          off             flow's
======================  ======  ======  ======  ======  ======  ======  ======  ======
u_part1/scan_in[5]      +0.203  +0.267  +0.197  +0.277  +1.272  +1.192  +1.225  +1.168
u_part1/scan_in[4]      +0.314  +0.363  +0.294  +0.722  +1.561  +1.500  +1.533  +1.158
u_part0/cmd_base[2]     +0.537  +0.592  +0.592  +0.549  +1.293  +1.217  +1.217  +1.278
u_part1/scan_in[3]      +0.548  +0.598  +0.529  +0.702  +1.294  +1.232  +1.265  +1.093
u_part1/cmd_base[2]     +0.549  +0.605  +0.604  +0.579  +1.324  +1.247  +1.248  +1.284
u_part1/scan_in[7]      +0.572  +0.640  +0.571  +0.639  +1.228  +1.148  +1.181  +1.089
u_part1/scan_in[2]      +0.606  +0.652  +0.583  +0.597  +1.221  +1.164  +1.197  +1.164
u_part1/scan_in[6]      +0.614  +0.674  +0.605  +0.685  +1.199  +1.124  +1.157  +1.091
u_part1/scan_in[0]      +0.692  +0.739  +0.670  +0.805  +1.230  +1.174  +1.207  +1.069
u_part1/scan_in[1]      +0.735  +0.781  +0.712  +0.954  +1.281  +1.226  +1.259  +1.096
u_part0/psum_data[21]   +0.741  +0.661  +0.662  +0.863  +1.286  +1.353  +1.353  +1.256
u_part0/rst_n           +0.761  +0.746  +0.747  +0.745  +1.291  +1.251  +1.251  +1.267
u_part3/scan_in[1]      +0.854  +0.900  +0.831  +0.867  +1.092  +1.038  +1.071  +1.053
u_part3/scan_in[5]      +0.898  +0.962  +0.893  +0.972  +1.119  +1.040  +1.072  +1.012
u_part1/psum_data[18]   +0.899  +0.825  +0.824  +0.999  +1.204  +1.265  +1.266  +1.190
u_part2/scan_in[2]      +0.912  +0.958  +0.889  +1.099  +1.238  +1.181  +1.214  +1.039
u_part2/psum_credit     +5.041  +5.097  +5.097  +5.014  +0.221  +0.144  +0.144  +0.197
u_part0/smp_data[67]    +4.741  +4.784  +4.784  +4.726  +0.234  +0.175  +0.175  +0.228
u_part0/smp_data[49]    +4.658  +4.695  +4.695  +4.643  +0.244  +0.190  +0.191  +0.238
u_part3/psum_credit     +4.969  +5.025  +5.025  +4.943  +0.245  +0.167  +0.168  +0.222
u_part0/smp_data[59]    +4.629  +4.663  +4.663  +4.612  +0.247  +0.194  +0.194  +0.241
u_part0/smp_data[53]    +4.647  +4.683  +4.682  +4.634  +0.247  +0.194  +0.194  +0.242
u_part0/smp_data[50]    +4.629  +4.659  +4.658  +4.608  +0.250  +0.197  +0.198  +0.246
u_part2/cmd_tx[46]      +4.954  +5.003  +5.003  +4.925  +0.252  +0.191  +0.192  +0.232
======================  ======  ======  ======  ======  ======  ======  ======  ======

Read from the paths in full (``build/models/*.tsv.rpt``):

* On the 13 paths from a register the hand-off model is within 1 ps of flat
  timing. On the 11 from a ``scan_in`` port it reads 69 ps better at the slow
  corner and 33 to 34 ps at the fast one. The port's budget counts from a
  register inside ``u_part2`` in flat timing (clock at 3.097 ns slow, 1.343 ns
  fast) and from ``u_register_file.dir_z[79]`` through a model (3.028 ns,
  1.310 ns), 69 and 33 ps apart.
* The flow's model has the partition's clock early: inside ``u_part0`` the
  clock from ``register_clock_delay13804`` to ``u_control.base_q[2]`` takes
  1.766 ns in flat timing on sign-off's parasitics and 1.704 ns on the flow's,
  and the flow writes its model from the latter.
* The flow's extraction reads the cut layers Via1 to Via4 at 2 ohm and TopVia1
  at 0.4 ohm, where the technology LEF, which sign-off's extraction reads, has
  20 and 4 ohm. On ``net6106`` (``max_length6106/X`` to ``hold10935/A``, on
  the path of ``scan_in[12]``), 1.5 mm on Metal5 with 68 jogs through Metal4,
  the SPEF by sign-off's rules sums 2,797 ohm in 68 resistors and the flow's
  944 ohm in 22, for wire delays of 0.677 and 0.206 ns at the slow corner.

What was not done: the models were not compared in the test modes, and the
flow's models and extraction were left as they are, since changing them
changes the top's layout.
