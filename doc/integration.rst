Yarmouth-PUU integration notes
==============================

The PUU is delivered as one hard block in IHP SG13G2, 2,460 x 1,760 um, with its core clock at 150 MHz and
its host clock at 100 MHz. The base and final revisions share the outline, the keep-out and every pin, so
one can replace the other without touching the top level. The base revision is the one to use until the
PDV quality's correlation with the reference unwrapper is approved. Port behaviour is defined in the
Yarmouth-PUU interface specification, and the floorplan behind these notes in the Yarmouth-PUU design
plan. Coordinates below are in the block's own frame, with the origin at its south-west corner.

Clocks
------

================  =========  ======  ==============================================================
Clock             Frequency  Edge    Notes
================  =========  ======  ==============================================================
``core_clk``      150 MHz    south   one tree over the whole block
``host_clk``      100 MHz    east    asynchronous to ``core_clk``, drives the east column only
both, scan shift  25 MHz     same    ``scan_en`` = 1 and ``test_mode`` = 1
================  =========  ======  ==============================================================

The block's timing assumes 2.7 ns outside it on the ingest stream, so the frame-store reader must abut
the west edge, and 4.5 ns outside it on the host stream. Every stream output leaves from a register, and
every stream input except ``m_axis_tready`` lands in one. ``m_axis_tready`` reaches the output registers'
load enable through one gate. The only crossings inside the block are its output FIFO and its reset
synchronizers, and the top should treat the two clocks as asynchronous.
Clock insertion delay is carried in the timing model and is to be measured.

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low and asynchronous. Each is released through a two-flop
synchronizer inside the block, in its own domain and in the other one, so the top needs no synchronizer
of its own. Each reset must be held low for at least 16 cycles of the slower running clock. That is
160 ns in functional operation and 640 ns when both clocks run at the shift frequency. The count is of
clock cycles, so both clocks should be running while either reset is held. A reset of one domain alone
is allowed and its effect on the two streams is given in the interface specification. When
``test_mode`` is 1 the synchronizers are bypassed and the resets act directly.

Keep-out and layers
-------------------

The north-east corner, x 2,110 to 2,460 and y 1,410 to 1,760, is kept free for the chip's process
monitor. The block places no cells or macros there and routes no signal or power on Metal1 to TopMetal1
there. The LEF abstract has no obstruction over it.

Inside the block, signals use Metal1 to Metal5 and the power grid uses Metal5 and TopMetal1. The LEF
obstructs Metal1 to TopMetal1 over the rest of the outline. TopMetal2 is free over the whole block.

Pins
----

======================================  =====  ======  ======================================================
Pins                                    Edge   Layer   Placement
======================================  =====  ======  ======================================================
``s_axis_*`` (132)                      west   Metal3  y 1,100 to 1,740
``m_axis_*`` (68), ``host_clk``         east   Metal3  y 500 to 1,390, below the keep-out
clock, resets, scan and test (21)       south  Metal2  in the two gaps between engine 0's SRAMs
======================================  =====  ======  ======================================================

The south group is ``core_clk``, ``core_rst_n``, ``host_rst_n``, ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``. The supply pins are described under Power. The exact pin
coordinates are in the LEF abstract, and both revisions' abstracts are identical in pins.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps 14 um wide, one of each net every 100 um across the block, from
the south edge to the north edge. The straps under the keep-out stop at y = 1,410. The SRAMs' array
supply is joined to ``VDD`` inside the block. The top level should connect its TopMetal2 grid to every
strap, and along each strap's length where it can, because the block's own budget assumes feed at the
strap ends only.

The block's share of the static IR drop is 3% (36 mV) per rail, counted from its TopMetal1 pins to any
cell. Drops at the two levels add, so the chip's drop from its pads to these pins must fit in the
chip's own budget on top of the block's 36 mV. The block's power and its drop are to be measured from
the workload's activity.

Scan
----

Every flop is a scan flop, in eight chains. Chains 0 to 6 are on ``core_clk`` and are balanced by
length. Chain 7 holds the ``host_clk`` flops. No chain crosses a clock domain. Every clock gate is
forced open by ``scan_en``. Two modes are constrained, functional (``scan_en`` = 0, ``test_mode`` = 0)
and scan shift at 25 MHz on both clocks (``scan_en`` = 1, ``test_mode`` = 1). Chain lengths are to be
measured and will come with each netlist.

Hand-off views
--------------

Each revision is delivered with its own set of views and its own sign-off.

==============  ==============================================================================
View            Contents
==============  ==============================================================================
GDS             the routed block
netlist         Verilog, scan chains stitched
constraints     SDC for the functional and the scan shift mode
LEF             abstract with pins, obstructions and the supply straps
timing model    Liberty at the slow corner (1.08 V, 125 C) and the fast corner
parasitics      SPEF of the routed block
==============  ==============================================================================

Not yet delivered
-----------------

None of the views above exists yet for either revision, and neither revision is signed off. The final
netlist is not yet proved equivalent to the final RTL. Power, static IR drop, clock insertion delay and
chain lengths are to be measured. The outline and region sizes given here are the plan's first estimate
and are fixed at RTL freeze, and pin coordinates are fixed with them.
