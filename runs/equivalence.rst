Equivalence of the netlists with the RTL
========================================

We proved the synthesized netlist of both revisions, and the base revision's layout netlist after scan
stitching, equal to the RTL in the functional mode. The layout netlists are written from the DEF of the
latest stage, so they hold the scan flops, the stitched chains, the clock trees and the repair buffers.
The route of the base revision had stopped at detailed routing (14 global route overflows), so its last
netlist is the one after fill. The final revision has no layout yet. ``make equiv`` runs the proof, and
the settings and the checker's own lines are in ``tools/README.rst``.

Results on commit 49bc27b, with 8 threads:

==========  ======================  ========  ==========  ==========
Revision    Netlist                 Result    Time (s)    Peak (GB)
==========  ======================  ========  ==========  ==========
base        ``1_synth.v``           equal     15          1.8
base        ``3_place.def``         equal     16          1.9
base        ``5_2_fill.def``        equal     16          1.9
final       ``1_synth.v``           equal     20          2.1
==========  ======================  ========  ==========  ==========

Every proof compares 68 output bits and 3,128 SRAM pins (12 SRAMs, compared at their pins), and the
clock gates instantiated in the RTL are read as the kit's cells. The scan outputs are taken off both
sides, because the RTL ties them to zero and the layout drives them from the chains.

What the pass does not cover:

* ``scan_en`` is held at 0, so the proof is of the functional mode alone. The scan shift simulation
  covers the chains. ``test_mode`` is left free.
* Pulses on clocks and resets are not checked, because with two clocks that rule gives no answer. The
  reference flags one such hazard in the output FIFO, whose storage clear is the OR of the write reset
  and the host reset copy (``async_fifo``, ``storage_rst_n``). The crossing checks of sign-off have to
  cover it.
* Registers are compared as a whole machine, not one to one, and the RTL may start in any state that
  serves. A one-to-one comparison gives no answer, because 91 registers of the base RTL have no partner
  in the netlist.
* The layout netlists drop 132,471 fill cells, and one antenna diode, which only loads a net, is let off.

A planted fault must fail. ``make equiv_bad`` turns the first two-input NAND of a copy into a NOR. On the
base revision's netlist after fill it failed in 159 s, naming the changed cell (``_089746_``) as the
suspect, and on ``1_synth.v`` in 115 s. Only a proof counts as a pass, so a run that ends with no answer
fails.

Routed netlists, commit 3e8d500: the final netlist of each revision (``6_final.v``, after detailed
routing and fill) is proved equal to the RTL in the same way, base in 19 s and final in about 20 s.
