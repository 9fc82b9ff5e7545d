Runs
====

Every run that decided something, newest last. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty; placed
figures use ideal clocks with the planned 1.1 ns SRAM clock lead.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - model-queues
     - partition
     - cycle model
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`model_queues`
   * - cell-counts
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`cell_counts`
   * - place-1
     - bf_partition
     - placement
     - +0.421
     - 0.000
     - not judged
     - 
     - 
     - 723,272
     - :doc:`place_1`
   * - place-1
     - malatyar_bf
     - placement
     - +0.984
     - 0.000
     - not judged
     - 
     - 
     - 592,933
     - :doc:`place_1`
   * - mutants-1
     - malatyar_bf
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_1`
   * - flat-1
     - both, flat
     - placement
     - +0.426
     - 0.000
     - -0.452 (ideal clocks)
     - 
     - 
     - 
     - ``runs/flat_timing.rst`` at commit ``c905191``
   * - mutants-2
     - malatyar_bf
     - RTL mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_2`
   * - route-1
     - bf_partition
     - GDS, sign-off
     - +0.150
     - 0.000
     - +0.086
     - none; 903 gcell edges over the adjusted capacity
     - 0
     - 749,632
     - :doc:`signoff_1`
   * - route-1
     - malatyar_bf
     - GDS, sign-off
     - +0.373
     - 0.000
     - +0.100
     - none; 3,007 gcell edges over the adjusted capacity
     - 0
     - 600,871
     - :doc:`signoff_1`
   * - flat-2
     - both, flat
     - routed, extracted
     - +0.111
     - 0.000
     - +0.041
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - layout-checks
     - both
     - routed
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`layout_checks`
   * - netlist-checks
     - both, top with partitions
     - final netlists, simulated
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`netlist_checks`
   * - scan-shift-1
     - both
     - final netlists, simulated
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`scan_shift`
   * - floorplan-a1
     - malatyar_bf
     - global route
     - 
     - 
     - 
     - overflow, 996 nets across the middle, 774 tracks
     - 
     - 
     - :doc:`floorplan_top`
   * - floorplan-a2
     - malatyar_bf
     - global route
     - -0.884
     - 
     - -2.730
     - none
     - 
     - 
     - :doc:`floorplan_top`
   * - floorplan-a3
     - malatyar_bf
     - global route
     - 
     - 
     - 
     - overflow, 1,176 nets, 1,101 tracks
     - 
     - 
     - :doc:`floorplan_top`
   * - floorplan-a4
     - malatyar_bf
     - global route
     - 
     - 
     - 
     - overflow, 1,210 nets, 1,139 tracks
     - 
     - 
     - :doc:`floorplan_top`
   * - floorplan-b1
     - malatyar_bf
     - routed
     - +0.121
     - 0.000
     - +0.075
     - none
     - 0
     - 562,179
     - :doc:`floorplan_top`
   * - floorplan-b2
     - malatyar_bf
     - routed
     - +0.321
     - 0.000
     - +0.047
     - none
     - 0
     - 552,971
     - :doc:`floorplan_top`
   * - floorplan-c1
     - malatyar_bf
     - global route
     - +0.252
     - 0.000
     - +0.065
     - none
     - 
     - 561,883
     - :doc:`floorplan_top`
   * - floorplan-c2
     - malatyar_bf
     - routed
     - -0.367
     - 
     - +0.038
     - none
     - 0
     - 554,983
     - :doc:`floorplan_top`
   * - floorplan-c3
     - malatyar_bf
     - routed
     - -1.150
     - 
     - +0.065
     - none
     - 0
     - 567,330
     - :doc:`floorplan_top`
   * - floorplan-final
     - malatyar_bf
     - routed, GDS
     - +0.320
     - 0.000
     - +0.047
     - none
     - 0
     - 553,080
     - :doc:`floorplan_top`
   * - floorplan-eco
     - malatyar_bf
     - routed, ECO, GDS
     - +0.321
     - 0.000
     - +0.057
     - none
     - 0
     - 553,123
     - :doc:`floorplan_top`
   * - mutants-3
     - malatyar_bf
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_3`
   * - register-clear
     - malatyar_bf
     - routed, ECO, GDS
     - +0.471
     - 0.000
     - +0.069
     - none
     - 0
     - 556,665
     - :doc:`west_hold`
   * - west-hold
     - malatyar_bf
     - routed, ECO, GDS
     - +0.417
     - 0.000
     - +0.073
     - none
     - 0
     - 549,096
     - :doc:`west_hold`
   * - reset-x-2
     - malatyar_bf, with partitions
     - final netlists, simulated
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`netlist_checks`
   * - mutants-4
     - malatyar_bf
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_3`
   * - handoff-2
     - both
     - hand-off views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff_2`
   * - signoff-3
     - both, both variants
     - sign-off, clean checkout
     - +0.150 / +0.435
     - 0.000
     - +0.086 / +0.073
     - none
     - 0
     - 749,632 / 556,313
     - :doc:`signoff_3`
   * - release-1.0
     - both, both variants
     - sign-off at the release bars, clean checkout
     - +0.150 / +0.435
     - 0.000
     - +0.086 / +0.073
     - none
     - 0
     - 749,632 / 556,313
     - :doc:`signoff_3`
   * - c4
     - top
     - global route
     - 
     - 
     - 
     - 1,733 gcell edges short
     - 
     - 
     - :doc:`floorplan_top`
   * - c5
     - top
     - global route
     - 
     - 
     - 
     - 323 gcell edges short
     - 
     - 
     - :doc:`floorplan_top`
   * - c6
     - top
     - global route
     - 
     - 
     - 
     - 262 gcell edges short
     - 
     - 
     - :doc:`floorplan_top`
   * - c7
     - top
     - global route
     - +0.615
     - 0.000
     - +0.073
     - none
     - 
     - 552,536
     - :doc:`floorplan_top`
   * - c8
     - top
     - detailed route and ECO
     - -1.010
     - -1.010
     - +0.076
     - none
     - 0
     - 554,960
     - :doc:`floorplan_top`
   * - c9
     - top
     - detailed route and ECO
     - +0.320
     - 0.000
     - +0.076
     - none
     - 0
     - 554,873
     - :doc:`floorplan_top`
   * - mutants-4
     - top
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_4`
   * - record-1.1
     - both, both variants
     - sign-off with ``--record``, clean checkout of ``de9b90f``
     - +0.079 / +0.201
     - 0.000
     - +0.050 / +0.076
     - none
     - 0
     - 749,632 / 562,221
     - :doc:`signoff_4`
   * - handoff-3
     - both
     - hand-off views of c9
     - +0.263 (top, views)
     - 
     - +0.076 (top, views)
     - 
     - 
     - 
     - :doc:`handoff_3`
   * - models-1
     - both, flat and by model
     - routed, extracted
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff_3`
   * - flat-3
     - both, flat
     - routed, sign-off's extraction
     - +0.165
     - 0.000
     - +0.076
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - signoff-4
     - both, both variants
     - sign-off, clean checkout of ``c3c804f``
     - +0.079 / +0.201
     - 0.000
     - +0.050 / +0.076
     - none
     - 0
     - 749,632 / 562,221
     - :doc:`signoff_4`
   * - release-1.1
     - both, both variants
     - sign-off at the release bars, clean checkout of ``c3c804f``
     - +0.079 / +0.201
     - 0.000
     - +0.050 / +0.076
     - none
     - 0
     - 749,632 / 562,221
     - :doc:`signoff_4`
   * - density-1
     - partition
     - sign-off's DRC with the kit's density rules, working build
     - 
     - 
     - 
     - 
     - density: Metal1 to Metal5 under 35%
     - 
     - :doc:`signoff_4`
   * - mutants-5
     - both
     - mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_5`
   * - parasitics-1
     - both
     - routed, the flow against sign-off on one layout each
     - +0.041 / +0.498 (flow)
     - 0.000
     - +0.076 / +0.073 (flow)
     - 
     - 
     - 
     - :doc:`parasitics_1`
   * - d1
     - partition
     - routed, technology parasitics
     - +0.040
     - 0.000
     - +0.077
     - none
     - 0
     - 745,726
     - :doc:`relayout_1`
   * - d1
     - top
     - routed, technology parasitics
     - +0.497
     - 0.000
     - +0.073
     - 54 edges over their tracks
     - 0
     - 577,980
     - :doc:`relayout_1`
   * - models-2
     - both, flat and by model, three modes
     - routed, sign-off's extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff_4`
   * - record-1.2
     - both, both variants
     - sign-off with ``--record``, clone of ``2cefc7e`` with the working build
     - +0.040 / +0.497
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 577,984
     - :doc:`signoff_5`
   * - flat-4
     - both, flat
     - routed, sign-off's extraction
     - +0.152
     - 0.000
     - -0.009 (capture, fast)
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - signoff-5
     - both, both variants
     - sign-off, clean checkout of ``e32a415``
     - +0.040 / +0.497
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 577,984
     - :doc:`signoff_5`
   * - release-1.2
     - both, both variants
     - sign-off at the release bars, clean checkout of ``e32a415``
     - +0.040 / +0.497
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 577,984
     - :doc:`signoff_5`
   * - spine-1
     - top
     - global route, two floorplans
     - +0.125
     - 0.000
     - +0.074
     - 0 gcell edges short of tracks (54 before)
     - 
     - 
     - :doc:`spine_1`
   * - d2
     - both
     - final layout, ``e4725b7``
     - +0.041 / +0.078
     - 0.000
     - +0.076 / +0.073
     - none
     - 0
     - 
     - :doc:`relayout_2`
   * - flat-5
     - top with four partitions
     - flat timing of d2, every mode and corner
     - +0.070
     - 0.000
     - +0.073
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - models-3
     - top
     - partition model against flat timing on d2
     - within 3.7 ps
     - 
     - 
     - 
     - 
     - 
     - ``doc/integration.rst``
   * - proofs-1
     - both
     - k-induction proofs of surviving mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants_6`
   * - record-1.3
     - both, both variants
     - whole sign-off with the lock judged, ``e4725b7``
     - +0.040 / +0.070
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 579,922
     - :doc:`signoff_6`
   * - fill-1
     - both
     - filled GDS, density and timing with fill
     - -0.032 / -0.023 with fill as ground
     - -0.303 / -0.030
     - +0.070 / +0.073
     - 
     - 
     - 
     - :doc:`fill_1`
   * - fill-2
     - both
     - filled GDS with the timing keep-away and Activ and GatPoly fill, timing with fill in every mode
     - +0.013 / +0.038 with fill as ground
     - 0.000 / 0.000
     - +0.071 / +0.073
     - 
     - 
     - 
     - :doc:`fill_2`
   * - signoff-6
     - both, functional and shift variants
     - ``make signoff``, clean checkout of ``508ee89``
     - +0.040 / +0.070
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 579,922
     - :doc:`signoff_6`
   * - release-1.3
     - both, functional and shift variants
     - sign-off at the release bars, clean checkout of ``508ee89``
     - +0.040 / +0.070
     - 0.000
     - +0.077 / +0.073
     - none
     - 0
     - 745,726 / 579,922
     - :doc:`signoff_6`
   * - models-4
     - top
     - partition model against flat timing on d2, both sides from the hand-off's SDC
     - within 3.7 ps, no offset
     - 
     - 
     - 
     - 
     - 
     - :doc:`models_1`
   * - spares-1
     - partition
     - routed, spares inserted before placement repair, spare clock pins tied
     - -1.543
     - -214.7
     - +0.067
     - 2,656 edges at global route
     - 0
     - 795,917
     - :doc:`spares_1`
   * - spares-3 (d3)
     - partition / top
     - routed, spares in free sites after placement repair
     - +0.056 / +0.050
     - 0 / 0
     - +0.090 / +0.073
     - none
     - 0
     - 743,626 / 580,494
     - :doc:`spares_1`
   * - fill-3
     - partition / top
     - filled d3, kept wires 1.0 um beside and 0.5 um over and under in the partition
     - +0.058 / +0.017 with fill
     - 0 / 0
     - +0.088 / +0.073 with fill
     - none
     - 0
     - 743,626 / 580,494
     - :doc:`fill_2`
   * - signoff-7 record
     - partition / top
     - sign-off record run of d3, every variant
     - +0.051 / +0.047
     - 0 / 0
     - +0.097 / +0.073
     - none
     - 0
     - 743,626 / 580,494
     - :doc:`signoff_7`
   * - repairs-1 (d4)
     - partition / top
     - routed, RTL repairs after the freeze, partition outline fixed at 1,700 x 940 um
     - +0.119 / +0.081
     - 0 / 0
     - +0.055 / +0.072
     - none
     - 0
     - 780,653 / 583,409
     - :doc:`repairs_1`
   * - record-1.5
     - partition / top
     - sign-off of d4: whole runs of the partition's functional and shift variants, figure checks of the others with --record
     - +0.121 / +0.082
     - 0 / 0
     - +0.059 / +0.072
     - none
     - 0
     - 780,650 / 592,090
     - :doc:`signoff_8`
