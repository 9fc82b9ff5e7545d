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
     - :doc:`flat_timing`
