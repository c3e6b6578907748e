First placement of the base revision
====================================

The full base design (eight lanes, four engines, twelve SRAMs) went through synthesis, scan flop swap,
the floorplan of the plan (die 2,460 x 1,760 um, engine rows at the south edge, back to back in the
middle and below the keep-out, front end in the north), the power grid, global placement, repair and
detailed placement. The RTL is that of commit 83e3348.

==========================  ==========  =========  ===============
Stage                       WNS (ns)    TNS (ns)   Utilization
==========================  ==========  =========  ===============
global placement            -0.885      -2.588     56.3%
repair                      +0.278      0          56.4%
detailed placement          +0.266      0          56.4%
==========================  ==========  =========  ===============

Placed timing is within 5% of the period (the bar is -0.333 ns) with scan flops, clock gates, 5%
derates and 0.2 ns uncertainty in. The worst path is an SRAM read, which is what the plan expects: the
data leaves the link macro 5.59 ns after the clock and is registered right at its pins.

::

   gen_engine[2].u_engine.u_link_memory.u_macro/A_DOUT[47]      5.586   5.586 ^
   gen_engine[2].u_engine.link_data[47]/D                       5.900
   library setup time                                          -0.332
   slack (MET)                                                  0.234

The SRAM control pins have room for the early SRAM clock tap of about 0.5 ns that the plan proposes:

::

   Endpoint                                                  Required  Actual   Slack
   gen_engine[2].u_engine.u_quality_memory.u_macro/A_WEN       5.92     4.57    1.35 (MET)
   gen_engine[1].u_engine.u_quality_memory.u_macro/A_WEN       6.03     4.67    1.36 (MET)
   gen_engine[1].u_engine.u_phase_memory.u_macro/A_MEN         5.86     4.60    1.27 (MET)
   gen_engine[2].u_engine.u_phase_memory.u_macro/A_MEN         5.77     4.33    1.44 (MET)

The A_WEN path runs from the engine's mode register through the slot decode, 4.57 ns with a library
setup time of 0.55 ns. The early sign-off check on the placed DEF passed its sdc (23 items),
constrained (19) and exceptions (3) checks in both modes.

Not judged yet: hold (the clocks are ideal), routing, parasitics and every sign-off check that needs a
routed layout. The reset recovery paths were repaired with long chains of repair buffers (0.88 ns of
slack left), which the clock tree stage should replace with a proper reset buffer tree.

Final revision synthesis
------------------------

The final revision, with the PDV unit, synthesizes to 118,656 cells (114,009 without buffers), and its
standard-cell area is about 20% above the base's, not the 8% that the specification estimates. In the
same die it would start near 68% utilization. The outline freeze has to take this into account.
