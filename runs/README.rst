Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.2 ns setup uncertainty on ``core_clk``. Before the clock tree the clocks are ideal and hold is
not judged. Utilization is standard-cell area over the rows (core less SRAMs, halos and keep-out).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `lanes_sweep <lanes_sweep.rst>`_
     - 83e3348
     - base
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 98,475 at 8 lanes
     - 
   * - `first_placement <first_placement.rst>`_
     - 83e3348
     - base
     - detailed placement
     - +0.266
     - 0
     - not judged
     - not routed
     - not routed
     - 103,230 synthesized, 113,650 placed
     - 56.4%
   * - `final_synthesis <first_placement.rst>`_
     - 83e3348
     - final
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 118,656 (114,009 without buffers)
     - 
