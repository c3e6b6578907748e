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
Clock insertion delay is carried in the timing model. For the routed base revision sign-off gives a clock
arrival of 2.50 ns for ``core_clk`` and 0.96 ns for ``host_clk`` at the slow corner, and 0.27 ns of
clock skew (third whole run, ``runs/second_signoff.rst``).

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low and asynchronous. Each is released through a two-flop
synchronizer inside the block, in its own domain and in the other one, so the top needs no synchronizer
of its own. Each reset must be held low for at least 16 cycles of the slower running clock. That is
160 ns in functional operation and 640 ns when both clocks run at the shift frequency. The count is of
clock cycles, so both clocks should be running while either reset is held. A reset of one domain alone
is allowed and its effect on the two streams is given in the interface specification. When
``test_mode`` is 1 the synchronizers and the units' release registers are bypassed and the resets act
directly. Both resets must stay high while the scan chains shift.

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
``core_clk``, ``scan_en``, ``test_mode``  south  Metal2  between engine 0's first two SRAMs, x 799 to 839
``scan_in``, ``scan_out`` (16)          south  Metal2  between engine 0's second and third SRAMs
``core_rst_n``, ``host_rst_n``          south  Metal2  x 2,320 to 2,420, below the east column
======================================  =====  ======  ======================================================

The supply pins are described under Power. The exact pin
coordinates are in the LEF abstract, and both revisions' abstracts are identical in pins.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide, one of each net every 75.6 um across the block,
from the south edge to the north edge. The straps under the keep-out stop at y = 1,410. The SRAMs' array
supply is joined to ``VDD`` inside the block. The top level should connect its TopMetal2 grid to every
strap along its length.

The block's share of the static IR drop is 3% (36 mV) per rail, counted from its TopMetal1 pins to any
cell. Drops at the two levels add, so the chip's drop from its pads to these pins must fit in the
chip's own budget on top of the block's 36 mV. The README gives the block's power and its drop, from
the workload's activity and with the straps fed along their length.

Scan
----

Every flop is a scan flop, in eight chains. Chains 0 to 6 are on ``core_clk`` and are balanced by
length. Chain 7 holds the ``host_clk`` flops. No chain crosses a clock domain. Every clock gate is
forced open by ``scan_en``. Two modes are constrained, functional (``scan_en`` = 0, ``test_mode`` = 0)
and scan shift at 25 MHz on both clocks (``scan_en`` = 1, ``test_mode`` = 1). Chains 0 to 6 hold 1,959
or 1,960 flops in the base revision and 2,331 or 2,332 in the final one, and chain 7 holds 94 in both.
The chains' order is written with each layout (``scan_chains.txt``).

Hand-off views
--------------

Each revision is delivered with its own set of views and its own sign-off. ``make views REVISION=base``
(or ``final``) writes them from the routed database into ``build/<revision>/views/``, with a SHA-1 list
of the set.

=============================  ==========================================================================
File                           Contents
=============================  ==========================================================================
``puu.gds``                    the routed block
``puu.v``, ``puu_power.v``     Verilog netlist, scan chains stitched, without and with supply pins (the
                               second keeps fill cells, for LVS)
``puu_func.sdc``,              constraints of the functional and the scan shift mode as the layout reads
``puu_shift.sdc``              them
``puu.lef``                    abstract with pins and supply straps, obstructed on Metal1 to TopMetal1
                               over the outline but the keep-out
``puu_<mode>_<corner>.lib``    Liberty timing model of each mode at the slow (1.08 V, 125 C) and fast
                               (1.32 V, -40 C) corners, each written with only its own corner loaded
``puu_slow.spef``,             parasitics of the routed block, at 1.12 and 0.88 times the extracted
``puu_fast.spef``              capacitance
=============================  ==========================================================================

The timing models leave out exceptions that end inside the block, so they are slightly pessimistic.
The written SDC names one internal register clock pin for the port budgets, so it must be read with the
netlist beside it.

Not yet delivered
-----------------

See the README for which sign-off checks are open on each revision.
