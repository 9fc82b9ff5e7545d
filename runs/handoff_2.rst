Hand-off views of the final layouts
===================================

``make handoff`` and ``make handoff-timing`` on the layouts of ``202bb6e``
(``route/final.odb`` starting ``b092f4969625`` for the partition, unchanged,
and ``8c57bee02541`` for the top), with two threads, on 2026-12-24. The partition's
views are those of the first hand-off, rebuilt. The top's were rebuilt after
the register file's clear change and the west delay cells.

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

Each level timed from its hand-off views alone (``make handoff-timing``), worst
slack in ns:

================  =======  ======  ===========  ==========
Level             Mode     Corner  Setup        Hold
================  =======  ======  ===========  ==========
``bf_partition``  func     slow    +0.077       +0.245
``bf_partition``  func     fast    +1.418       +0.048
``bf_partition``  shift    fast    +70.751      +0.048
``bf_partition``  capture  fast    +10.751      +0.048
``malatyar_bf``   func     slow    +0.434       +0.241
``malatyar_bf``   func     fast    +2.992       +0.073
``malatyar_bf``   shift    fast    +11.084      +0.073
``malatyar_bf``   capture  fast    +9.723       +0.073
================  =======  ======  ===========  ==========

These are the flow's timer on the hand-off SPEF and SDC, not sign-off. The
bad-view cases (``make handoff-broken``) were not run again, since neither the
checks nor their cases changed.
