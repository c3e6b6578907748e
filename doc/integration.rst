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
``host_clk``      100 MHz    east    asynchronous to ``core_clk``, drives the east column and the
                                     east end of the front end below the keep-out
both, scan shift  25 MHz     same    ``scan_en`` = 1 and ``test_mode`` = 1
================  =========  ======  ==============================================================

The block's timing assumes 2.7 ns outside it on the ingest stream, so the frame-store reader must abut
the west edge, and 4.5 ns outside it on the host stream. Every stream output leaves from a register, and
every stream input except ``m_axis_tready`` and ``s_axis_tvalid`` lands in one. ``m_axis_tready`` reaches
the output registers' load enable through one gate, and ``s_axis_tvalid`` reaches the input buffer's
count and ``s_axis_tready`` registers through a few gates. The only crossings inside the block are its
output FIFO and its reset synchronizers, and the top should treat the two clocks as asynchronous.
Clock insertion delay is carried in the timing model. At the slow corner sign-off gives a mean clock
arrival of 2.58 ns for ``core_clk`` and 0.76 ns for ``host_clk`` in the base revision, and 2.54 ns and
1.00 ns in the final one, with 0.42 and 0.64 ns of clock skew (run record "Whole sign-off runs after the
final revision's closure").

Resets
------

``core_rst_n`` and ``host_rst_n`` are active low and asynchronous. Each is released through a two-flop
synchronizer inside the block, in its own domain and in the other one, so the top needs no synchronizer
of its own. Each reset must be held low for at least 16 cycles of the slower running clock. That is
160 ns in functional operation and 640 ns when both clocks run at the shift frequency. The count is of
clock cycles, so both clocks should be running while either reset is held. A reset of one domain alone
is allowed and its effect on the two streams is given in the interface specification. When
``test_mode`` is 1 the synchronizers and the units' release registers are bypassed and the resets act
directly, and Scan below gives when they may change. Both resets must stay high while the scan chains
shift.

Keep-out and layers
-------------------

The north-east corner, x 2,110 to 2,460 and y 1,410 to 1,760, is kept free for the chip's process
monitor. The block places no cells or macros there and routes no signal or power on Metal1 to TopMetal1
there. The LEF abstract has no obstruction over it.

Inside the block, signals use Metal1 to Metal5 and the power grid uses Metal5 and TopMetal1. The LEF
obstructs Metal1 to TopMetal1 over the rest of the outline. TopMetal2 is free over the whole block.

Pins
----

========================================  =====  ======  ================================================
Pins                                      Edge   Layer   Placement
========================================  =====  ======  ================================================
``s_axis_*`` (132)                        west   Metal3  y 1,100 to 1,740
``m_axis_*`` (68), ``host_clk``           east   Metal3  y 500 to 1,390, below the keep-out
``core_clk``, ``scan_en``, ``test_mode``  south  Metal2  between engine 0's first two SRAMs, x 799 to 839
``scan_in``, ``scan_out`` (16)            south  Metal2  between engine 0's second and third SRAMs
``core_rst_n``, ``host_rst_n``            south  Metal2  x 2,320 to 2,420, below the east column
========================================  =====  ======  ================================================

The supply pins are described under Power. The exact pin
coordinates are in the LEF abstract, and both revisions' abstracts are identical in pins.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide, one of each net every 75.6 um across the block,
from the south edge to the north edge. The straps under the keep-out stop at y = 1,410. The SRAMs' array
supply is joined to ``VDD`` inside the block. The top level should connect its TopMetal2 grid to every
strap along its length.

The specification allows a static IR drop of 3% (36 mV) per rail from the chip's pads to any cell, and
the drops of the chip and the block add. The block's share is 1.5% (18 mV) per rail, counted from its
TopMetal1 pins to any cell, and the other 18 mV is the chip's, from its pads to these pins. In release
1.3's sign-off runs the worst rail of each of the six levels dropped 0.082% to 0.131% (1.0 to 1.6 mV, run
record "Release 1.3: clean make signoff of six levels"). The README gives the block's power and its drop,
from the workload's activity and with the straps fed along their length.

Scan
----

Every flop is a scan flop, in eight chains. Chains 0 to 6 are on ``core_clk`` and are balanced by
length. Chain 7 holds the ``host_clk`` flops. No chain crosses a clock domain. Every clock gate is
forced open by ``scan_en``. Two modes are constrained, functional (``scan_en`` = 0, ``test_mode`` = 0)
and scan shift at 25 MHz on both clocks (``scan_en`` = 1, ``test_mode`` = 1, both resets held at 1). With
``test_mode`` high each reset pin clears every register of its domain directly, and neither mode times a
reset release or a change of ``scan_en`` then. With ``test_mode`` high, the resets and ``scan_en`` must
therefore change only while both clocks are stopped. Chains 0 to 6 hold 1,959 or 1,960 flops in the base
revision and 2,251 or 2,252 in the final one, and chain 7 holds 95 in both. The chains' order is written
with each layout (``scan_chains.txt``).

Hand-off views
--------------

Each revision is delivered with its own set of views and its own sign-off. ``make views REVISION=base``
(or ``final``) writes them from the routed database into ``build/<revision>/views/`` and ends with a SHA-1
list of the set (``puu.sha1``). The folder is emptied first, so it never mixes views of two databases.

===============================  ========================================================================
File                             Contents
===============================  ========================================================================
``puu.gds``                      the routed block with its rows filled by fill cells, and the kit's cell
                                 and SRAM layouts merged in. It is the GDS that sign-off's DRC and LVS
                                 read, and it has no metal fill for density
``puu.v``                        Verilog netlist written from the routed database, scan chains
                                 stitched, without supply pins and without the fill cells, which have
                                 only supply pins
``puu_power.v``                  the same netlist with ``VDD`` and ``VSS`` on every cell and the fill
                                 cells kept, for LVS
``puu_func.sdc``,                constraints of the functional and the scan shift mode as the layout
``puu_shift.sdc``                reads them
``puu.lef``                      abstract with outline, pins, supply straps, obstructions and antenna
                                 figures
``puu_<mode>_<corner>.lib``      Liberty timing model of each mode (``func``, ``shift``) at the slow,
                                 typical and fast corner
``puu_<corner>.spef``            parasitics of the routed block at the slow, typical and fast corner,
                                 coupling included
===============================  ========================================================================

The three corners are the kit's. The SPEF files come from one extraction of the routed database with the
kit's extraction rules. The typical file is that extraction as it stands, and the slow and fast files
carry sign-off's capacitance factors in their unit line. Resistance is the same in all three.

=========  ==============  ===============  =======================
Corner     Cells           SRAMs            Capacitance
=========  ==============  ===============  =======================
slow       1.08 V, 125 C   1.08 V, 125 C    1.12 x extracted
typical    1.20 V, 25 C    1.20 V, 25 C     extracted
fast       1.32 V, -40 C   1.32 V, -55 C    0.88 x extracted
=========  ==============  ===============  =======================

Timing models
~~~~~~~~~~~~~

Each model holds one cell, ``puu``, in a library named after its mode and corner (``puu_func_slow``).
The router writes it from the routed database with the block's constraints, that corner's Liberty views
and that corner's SPEF, each corner in a session of its own. With several corners loaded, the fast model
took some of the slow corner's figures, its minimum period among them. The typical model is timed only
here, since the layout stages time the slow and fast corners.

==========================================  =============================================================
Pins                                        Arcs
==========================================  =============================================================
``s_axis_tdata``, ``s_axis_tvalid``,        setup and hold against ``core_clk``
``s_axis_tlast``, ``s_axis_tuser``,
``scan_in[0]`` to ``scan_in[6]``
``m_axis_tready``, ``scan_in[7]``           setup and hold against ``host_clk``
``s_axis_tready``, ``scan_out[0]`` to       clock to output from ``core_clk``
``scan_out[6]``
``m_axis_tdata``, ``m_axis_tvalid``,        clock to output from ``host_clk``
``m_axis_tlast``, ``m_axis_tuser``,
``scan_out[7]``
``core_rst_n``, ``host_rst_n``              setup against both clocks (recovery at the synchronizers), no
                                            hold. The shift models have none, because both resets are held
                                            released while the chains shift
``scan_en``, ``test_mode``                  none, since each mode holds them constant
``core_clk``, ``host_clk``                  minimum pulse width and minimum period, and the tree's
                                            insertion delay as minimum and maximum clock tree paths
==========================================  =============================================================

Every output has two clock-to-output arcs. The early one is the arc marked ``sdf_cond : "1'b1"``, and a
timer that reads both takes the later for setup and the earlier for hold. The arcs include the clock
tree's latency, the extracted wires of their corner and the block's on-chip variation of 5% (early 0.95,
late 1.05), so the top should not derate the block's instance again. They include no clock uncertainty,
no driving cell and no load. The tables are indexed by the transition at each pin and by the load on each
output, and the top supplies all three. To keep the board's driver out of the arcs, each model is written
from a copy of the constraints without ``set_driving_cell``.

The models leave out the exceptions that end inside the block. The output FIFO's crossing bounds touch no
port and change nothing at the pins. The resets' bound does. Each reset pin is held to one core period up
to its synchronizers, with clock latency ignored, and no Liberty arc can carry that. The reset arcs are
therefore plain recovery checks against each clock pin with the clock latency in them, and the one
against the other domain's clock pairs asynchronous edges. Inside the block the bound is met with a
quarter of the period of the reset's own domain left for the path outside (1.67 ns for ``core_rst_n``
and 2.5 ns for ``host_rst_n``, counted from the mean clock arrival at the registers). The top should
hold its reset paths to that budget as asynchronous paths and not time them against these arcs.

Constraints
~~~~~~~~~~~

The SDC files are written by the router from the project's constraints of each mode, with the slow and
fast corners loaded. They hold the block's clocks, uncertainty, derates, case analysis, board driver and
load, port budgets and crossing exceptions as values, without the comments and reasons of the source
files, and neither sources nor reads another file. The port budgets count from the mean clock arrival at
the registers, so each budget names the clock pin of the register nearest that mean
(``-reference_pin``). That pin and the exceptions name inner cells, so an SDC must be read with ``puu.v``
beside it. The driving cell is written without a library name, so that the file reads at every corner.
The register is picked with both corners loaded, whereas sign-off picks one at each corner's own mean. On
the spare-cell level the file's register is clocked about 0.15 ns after the slow corner's mean, so its
budgets at the slow corner come about 0.15 ns later than sign-off's. The top should time the block with
the timing models and the budgets of the interface specification, not with this file at the slow corner
(run record "Release 1.3: clean make signoff of six levels"). The timing models are written one corner a session and do not
depend on that register.

Abstract
~~~~~~~~

``puu.lef`` is a block of 2,460 x 1,760 um. Its 222 signal pins lie at the edges and on the layers given
under Pins, and ``VDD`` (32 straps) and ``VSS`` (32 straps and three short pieces, 35 shapes) are
TopMetal1 pins. Metal1 to TopMetal1 are obstructed over the whole outline except the keep-out, and
TopMetal2 is free. Every signal pin carries the antenna figures of the wiring behind it (gate and diffusion
area, partial metal and cut areas, and the largest ratios).

That wiring is the same in both revisions. Each signal pin drives, or is driven by, one buffer alone. The
buffer is placed from the pin's position only, in the core row level with a west or east pin and under a
south pin, and it is fixed there with 4.8 um kept free of other cells around it. Data, reset and test pins
take ``sg13g2_buf_4``, and the two clock pins take ``sg13g2_buf_8``, which is the root of the clock tree.
Repair leaves these buffers and the pins' own nets alone, so the router draws the same short wire behind
every pin in both revisions. For example, ``core_clk`` drives a gate area of 0.7254 um2 through 1.40 um2 of
Metal2 in both.

``make lef_compare`` compares the two revisions' abstracts line by line, leaving out only the lines that
name the macro. The outline, the pins with their shapes, layers, directions and antenna figures, the supply
straps and the obstructions are all the same, so either abstract serves at the top level for both
revisions, the antenna check included.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views_check`` holds a revision's views to this section: the files and their checksums, the
abstract's outline, pin edges and layers, obstructions and supply pins, the pins of the netlist and of
every model against the abstract, the SDC files, the netlists' supplies and fill, each model's corner,
the SPEF capacitance factors and the GDS outline. ``make model_check`` times each functional model as the
only cell of a small wrapper under the budgets of ``puu_func.sdc`` and compares the worst setup and hold
slack of every port group with a sign-off run on the same layout, the inputs with the routed block timed
from its ports on sign-off's parasitics and sign-off's own constraints of that corner. On the release
1.3 build every level agrees within 1.9% of the period at all three corners (base 1.7%, final 1.7%). The
largest differences are the scan outputs' hold at the slow corner, where the model reads 0.08 to 0.13 ns
less slack than sign-off, on the safe side. Before the check took sign-off's own constraints it read the
final revision's ingest hold at the slow corner 0.14 ns better in the model than in the block; with them
the two agree within 0.03 ns (run records "Timing models against sign-off" and "Release 1.3: clean make
signoff of six levels").

ECO 1: quality in the output word
---------------------------------

ECO 1 adds the quality field to every pixel word (interface specification, Output stream). It comes as
two more levels, ``base_eco1`` and ``final_eco1``, each made on its revision's released routed layout, with
views of its own (``make views REVISION=base_eco1``) that take the same file names as above. The outline,
the keep-out, every pin and the LEF abstract are those of release 1.0 (``make lef_compare`` finds all four
abstracts equal), so an ECO level replaces its revision without a change at the top. ``make model_check`` finds
every port group within 1.6% of the period on ``base_eco1`` and 1.7% on ``final_eco1`` on the release 1.3
build (2.4% on final_eco1 before the check took sign-off's own constraints, when its ingest hold at the
slow corner read 0.16 ns better in the model than in the block). The ECO adds cells in
free sites, so every mask layer of the block changes, not only metal.

The bits that change at the ports are ``m_axis_tdata[31:25]`` and ``m_axis_tdata[63:57]``, the quality
field of pixel 0 and pixel 1 of each beat. They were 0 in every beat of release 1.0 but were already
driven by the host side's output registers, which held 0 from reset, so they were registered outputs
there too. The timing models therefore show the same kind of arc on them in both releases, a
clock-to-output arc from ``host_clk``, and its delay moved by under 1 ps (2.237 and 2.238 ns at the slow
corner for ``m_axis_tdata[25]`` in the final revision). Every other port, and the beat order, TLAST,
TUSER and the closing beat, are as in release 1.0. A top that compared the released bits with 0 must now
take them as data.

Inside the block the ECO changes the engines only: 56 unload registers take the field, and 48 new registers
read the key's lower bits from the quality memories. The new registers are scan flops on the seven
``core_clk`` chains, which grow to 1,966 flops each in the base revision and 2,258 or 2,259 in the final
one, and chain 7 is unchanged. The scan chain order is written with each ECO level's layout
(``build/<level>/scan_chains.txt``), so the top's test program must take the ECO level's order, not release
1.0's.

Low-power level
---------------

``final_lp`` carries final_eco1's function (the final revision with ECO 1) at lower power, built again from
synthesis in the same outline, with the same pins and the same LEF abstract, so that it replaces final_eco1
at the top without a change there (``make views REVISION=final_lp`` gives the same file names). Its ports,
formats and timing budgets are final_eco1's. Its routed netlist is proved equal to its RTL, and its RTL
differs from final_eco1's in one module, which is proved equal to the released one (``make equiv_patch``). The README gives its power on the workload run beside final_eco1's.

Inside, about 1,100 clock gates (``sg13g2_slgcp_1``) stop the clocks of register banks that hold their
value: 128 on the engines' visited flags, from the RTL, and the rest added by synthesis on registers with a
load enable. Every gate has ``scan_en`` on its test pin, so scan shift clocks every flop, and the chains
hold the same flops as final_eco1's (2,258 or 2,259 on chains 0 to 6, 95 on chain 7), in the order that
the level's own ``scan_chains.txt`` gives.

The gates that synthesis added have no reset term, so a register behind a closed gate is cleared by its
asynchronous clear alone. That is what silicon does, but a simulation of the netlist must then give each
reset a falling edge (from 1 or x to 0). One that starts with a reset already low, in a simulator that sees
no edge at time zero, leaves those registers at their start values until their gate opens.

ECO 2: tile flushing and host reset
-----------------------------------

ECO 2 mends three points of the stream's behaviour, with no change to the ports, the formats or the timing
budgets. A PDV-ranked tile leaves the front end without any later input, so a tile is never held inside
while the source pauses, and a tile cut by a configuration packet can no longer stop the block. A beat with
TUSER high inside a tile ends the tile once it is taken, even while its packet then waits for a bank. The
output mux sends one tile at a time, so a host reset cuts at most the tile being sent and the host stream
restarts at the next one. The cost is a wait of up to 71 core cycles for any tile that follows a
PDV-ranked one (interface specification, Back-pressure) and one idle cycle of the output mux at each tile
boundary, neither of which lowers the throughput.

The levels for new designs carry it: ``base_eco1`` (the base revision with ECO 1) and ``final_spare`` (the
final revision with ECO 1, the power patch and the spares). Both are laid out again from synthesis, in
the same outline with the same pins and LEF abstract, so each replaces its earlier release at the top
without a change there. Their scan chain order is new, as written with each layout. The levels base,
final, final_eco1 and final_lp are left as released and do not carry it.

Limits of the release
---------------------

Release 1.0 delivers both revisions signed off, from one commit. The block has not been timed inside a
chip top, so the top's flat timing, with the block's netlist and parasitics, is still to be run there.
The release's own DRC run leaves out the kit's extra rules and the density rules, as the README says, and
the GDS has no metal fill beyond the filler cells.

Spare-cell level
----------------

``final_spare`` is final_lp's RTL with ECO 2, laid out with final_lp's settings and about 220 clusters of
unused cells placed over every standard-cell region, so that a later fix of a few tens of gates can be
made in metal and vias alone. Its ports, pins, LEF abstract, formats and timing budgets are final_lp's,
and it replaces final_lp at the top without a change there (``make views REVISION=final_spare``). Its
routed netlist is proved equal to its RTL, and its scan chains hold final_lp's flops in the order of its
own ``scan_chains.txt``.

The spares are ``sg13g2`` inverters, NAND2, NOR2, A21OI, O21AI, XNOR2, MUX2, BUF_4, antenna diodes and, in
about 95 clusters, a ``dfrbpq_1`` flip-flop. Their inputs are tied low through ``sg13g2_tielo`` cells and
their outputs are open, so the netlist and the timing views carry them as cells with constant inputs and
no load. The spare flip-flops have their clock, clear and D tied low, so they are no clock tree sinks and
join no scan chain. Cells and nets are named ``spare_<cluster>_...``. A chip-level tool that removes
unloaded cells must keep them (they are marked ``dont_touch`` in the layout database).

