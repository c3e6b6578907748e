Yarmouth-PUU design plan
========================

The PUU turns each pixel's stack of phase-step samples into a wrapped phase and an 8-bit quality,
unwraps 32 x 32 pixel tiles in four quality-guided engines, and hands the unwrapped tiles to the host
fabric through an asynchronous FIFO. It is built flat as one level, ``puu``, in IHP SG13G2 with a
150 MHz core clock and a 100 MHz host clock. There are two revisions. The base revision ranks pixels by
fringe modulation, and the final revision adds the phase-derivative-variance (PDV) quality as a second
key, chosen per configuration. Both share the outline, the pins, the keep-out and the twelve SRAMs.
Port behaviour is defined in the Yarmouth-PUU interface specification, and this plan describes how the
block meets it.

We build flat because about 105,000 cells and twelve SRAMs sit well inside what one level of the flow
and of sign-off handles. Four identical engines are easier to keep together as placement regions than
as four hardened copies, each with its own views, antenna diodes and clock latency.

Data flow and units
-------------------

::

   s_axis -> ingest -> sample_gearbox -> phase_lane x LANES -> lane_sum -> cordic -> quality
                                                                                       |
                                                                          (pdv_quality, final)
                                                                                       |
   m_axis <- host_stream <- async_fifo <- output_mux <- unwrap_engine x 4 <- tile_dispatch

Every unit is one module in its own file. SRAMs, clock gates and synchronizers are reached only through
the wrappers ``sram_256x64``, ``sram_256x48``, ``clock_gate`` (on ``sg13g2_slgcp_1``), ``sync_bit`` and
``reset_sync``. ``reset_stage`` is the release register through which each core unit takes its reset.

==================  ======================================================================================
Module              Function
==================  ======================================================================================
``ingest``          AXI4-Stream slave with a registered skid buffer at the west edge. Splits configuration
                    packets from tiles, counts 128 N beats a tile, and pads or drops on a wrong TLAST.
``sample_gearbox``  A 16-entry sample buffer that presents one pixel's stack on lanes 0 to N - 1, over
                    ceil(N / LANES) cycles when N exceeds LANES.
``phase_lane``      LANES copies. Lane k multiplies its sample by step k's sine and cosine weights and
                    accumulates both sums. Its clock gate is closed for lanes at or above N and when the
                    pipeline is idle.
``lane_sum``        Two adder trees across the lanes, then a leading-zero normalizer to the CORDIC's
                    17-bit input.
``cordic``          Vectoring CORDIC, one iteration per stage, sixteen stages, one pixel per cycle.
``quality``         Rescales the modulation by the normalizer's shift, applies the threshold and the
                    quality scale.
``pdv_quality``     Final revision only. Variance of wrapped x and y differences over the 3 x 3 window,
                    from a line of three rows and a pixel of phases.
``tile_dispatch``   Sends tile n to engine n mod 4, tracks the best unmasked pixel, stalls the front end
                    while the target engine is busy.
``unwrap_engine``   Four copies. Loads, unwraps and unloads one tile, see below.
``output_mux``      Takes engines in tile order and writes two pixels a beat into the FIFO.
``async_fifo``      16 beats of 66 bits, Gray pointers through ``sync_bit``.
``host_stream``     Output registers on ``host_clk`` and the closing beat after a core reset.
==================  ======================================================================================

Samples are unsigned camera intensities. Each lane zero-extends its sample to 17 bits and uses two
signed 17 x 16 multipliers, and the reference model does the same. With 16-bit signed multipliers a
bright sample reads as negative. For example, four steps with bias 32768, amplitude 10000 and phase
45 degrees give samples 39839, 25697, 25697 and 39839, and a signed reading turns the phase into
-135 degrees and the modulation 3.6 times too large. The sums are exact and fit in 36 bits.

The normalizer shifts both sums so that the larger one has 16 significant bits, which keeps the CORDIC
narrow. The shift count travels beside the CORDIC, and ``quality`` scales the modulation back by it
before thresholding. Without that, (S, C) = (0, 3000) and (0, 300000) would reach the threshold as the
same vector.

Configuration uses two banks. A new packet fills the bank that the newest configuration does not
occupy, and every pixel carries a one-bit bank tag down the pipeline. Each stage, each lane's clock gate
and the lane sum therefore use the configuration that the pixel's tile started with, even when about
28 stages still hold the previous tile. A third packet waits with ``s_axis_tready`` low until the older
bank's last pixel has passed dispatch. After a core reset the newest configuration is the
standard four-step one.

Only tiles that rank by PDV pass through the PDV unit, which adds 71 cycles of latency to them and
no throughput loss. Its line buffer is flushed at the end of every tile, because otherwise the last
tile before an idle input would wait for pixels that never come. Tiles that rank by modulation go from
the quality stages straight to the output buffer, so the line carries no key.

No pixel of a later tile may enter or overtake the line while the tail of a PDV-ranked tile is still
in it. While the next pixel would meet such a tail, the front end is held and the line steps on alone
until the tail has left, so a finished tile leaves the line whatever the input does next. The drain costs
at most the line's 71 cycles (more only while dispatch also stalls), and it happens wherever any tile
follows a PDV-ranked one. In the testbench's configuration run, for example, the five-step tile after the
three-step PDV tile is held for 71 cycles. At eight lanes and five steps a tile takes 640 cycles to come
in, so the drain stays well inside the engines' 1,282 cycles a tile and costs no throughput. A tile after
a modulation-ranked one is not held. The hold is decided a cycle ahead and folded into the advance
register, so the advance that reaches the whole front end still comes straight from one flop.

Dispatch keeps the best unmasked pixel of each tile (first in raster order on a tie) as the start
pixel. A tile with no unmasked pixel goes straight to unload, and every pixel leaves flagged.

On the host side the output registers load when ``m_axis_tready | ~m_axis_tvalid``, and the FIFO pops
under the same condition. An empty register therefore fills without waiting for TREADY, which
AXI4-Stream requires of a transmitter. A registered copy of TREADY would repeat or lose a beat, so
``m_axis_tready`` goes straight to the load enable.

Unwrap engine
-------------

Each engine owns three single-port SRAMs. A word holds a 2 x 2 block of pixels, at address
16 (y >> 1) + (x >> 1) and lane 2 (y & 1) + (x & 1), so a pixel and its four neighbours lie in three
words. These are its own block (W0), the horizontally adjacent block (Wh) and the vertically adjacent
block (Wv).

================  ===================================  =====================================================
Memory            Macro                                Lane contents
================  ===================================  =====================================================
phase             ``RM_IHPSG13_1P_256x64_c2_bm_bist``  wrapped phase (16)
quality and wrap  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  quality (8), wrap count (8, signed)
link              ``RM_IHPSG13_1P_256x48_c2_bm_bist``  next pixel in the same bucket (10), mask bit (1),
                                                       spare (1)
================  ===================================  =====================================================

For example, pixel p at (x, y) = (5, 8) is lane 1 of word 66. Its neighbours (4, 8) and (5, 9) are in the same
word, (6, 8) is in word 67 (Wh) and (5, 7) is in word 50 (Wv).

The visited bits are 1,024 flip-flops per engine. The 16 bucket heads are registers of 11 bits (a pixel
and a non-empty flag), and each bucket is a stack threaded through the link memory. A pixel's bucket is
the upper four bits of its key.

Load takes one pixel per cycle and writes each horizontal pair with one bit-masked write. Masked pixels
are marked visited at load, so they are never pushed, and their mask bit goes into the link word. At
unload a masked pixel looks like a reached one (visited, wrap 0), so the mask bit is read back from the
link word. Pushes write the pointer field only, under the bit mask, to avoid clearing it.

Unwrap marks the start pixel visited, gives it wrap count 0 and pops it without a link read. It then
pops the head of the highest non-empty bucket until every bucket is empty. Unload reads the three
memories in raster order, one word read for two pixels, at one pixel per cycle. A pixel whose mask bit
is set or whose visited bit is clear leaves flagged. Unload of tile n overlaps load of tile n + 4 in the
same engine. Each then takes every other cycle of a memory's port, and a word interlock keeps the load
behind the unload.

A pop takes exactly four cycles. An SRAM samples its address at the end of the slot shown, and its data
is registered at the end of the next slot.

====  ============  ============================  =======  =================================================
Slot  Link          Quality and wrap              Phase    Decision
====  ============  ============================  =======  =================================================
S0    read next[p]  read W0                       read W0  select the highest non-empty bucket, including a
                                                           push still pending from the last pop, and take
                                                           its head p
S1    write a push  read Wh, or a queued write    read Wh  visited lookup of p's neighbours
                    if Wh is not needed
S2    write a push  read Wv, or a queued write    read Wv  head[b] becomes next[p], push W0's unvisited
                                                           neighbours
S3    write a push  queued write                           push the Wh neighbour, and the Wv neighbour by
                                                           bypass in the next S0
====  ============  ============================  =======  =================================================

A push of q sets visited[q], derives q's wrap count from p's and the 16-bit phase difference, writes
next[q] = head[b(q)] into the link memory and makes q the head of its bucket. The loop of bucket select,
head mux, link read and head update cannot be pipelined further, because a pop's pushes must be visible
to the next pop.

One pop can write wrap counts into three words, but the quality-and-wrap memory has only one fixed write
slot, so the writes go through a small queue. The queue drains in the S1 and S2 slots that an unneeded
Wh or Wv read leaves free, and a full queue stalls the pop by one cycle. A read compares its word with
the queue and with every write issued since its address was sampled, because an entry can drain in the
slot between a read's address and its data. A pixel that is popped while its own link write is still
pending takes next[] from the pending entry.

Throughput
----------

The front end takes one pixel per cycle whenever N <= LANES, so at five steps a tile of 640 beats
passes in 1,024 cycles. The engines set the rate. A fully valid tile costs one engine these cycles:

=========================================  ===========
Step                                       Core cycles
=========================================  ===========
load, one pixel per cycle                  1,024
unwrap, four cycles per pop                4,096
start handshake and pipeline drain, about  40
unload, hidden behind the next load        0
=========================================  ===========

With four engines in turn a tile leaves every (1,024 + 4,096 + 40) / 4 = 1,290 cycles, against the
specification's 1,450. The margin of 160 cycles a tile is 640 cycles in each engine's turn, so up to
640 one-cycle stalls of the write queue fit into a tile's 1,024 pops. The host side needs 512 host
cycles (768 core cycles) a tile, so the output is busy about 60% of the time.

LANES is 8, and it never goes below 5. At five steps and four lanes a pixel takes two cycles, the front
end needs 2,048 cycles a tile and the limit is missed. The workload run of the testbench prints
``FIGURE cycles_per_tile N`` over at least eight steady-state tiles with five steps, all pixels valid
and the host always ready.

Clocks, resets and test
-----------------------

================  ========================================================================================
Item              Plan
================  ========================================================================================
``core_clk``      150 MHz (6.666 ns), one tree from the south pin. The SRAM clock pins are taken off an
                  earlier tap, about 0.5 ns ahead of the engine registers at the slow corner (see the
                  timing budget).
``host_clk``      100 MHz (10 ns), asynchronous to ``core_clk``. A small tree of its own from the east pin
                  over the east column and the east end of the front end below the keep-out.
Crossings         Only the output FIFO (Gray pointers through ``sync_bit``, data read under a synchronized
                  pointer), each reset's release synchronizer, and each reset's copy in the other domain.
Core reset alone  Clears the core domain. Its copy in the host domain holds both FIFO pointers at zero.
                  The host side finishes the beat it presents and, unless that beat had TLAST, closes the
                  cut tile with one masked beat with TLAST and TUSER high.
Host reset alone  Clears the host domain. Its copy in the core domain holds both FIFO pointers at zero.
                  The output mux finishes dropping the cut tile and starts no other tile until the copy is
                  released, so the host stream restarts at a tile boundary however long the reset lasts.
                  The mux takes a tile's first beat only once its two-entry slice is empty, so the slice
                  never holds beats of two tiles and a host reset cuts one tile at most.
Reset release     The core synchronizer drives about 20 release registers (``reset_stage``), one in each
                  unit: ingest, gearbox, each lane, lane sum, CORDIC, quality, dispatch, each engine and
                  the output side. Each unit's reset net then spans that unit, and every unit leaves
                  reset on the same edge, one after the synchronizer. The four synchronizers sit beside
                  the reset pins, at the south end of the east column.
Reset length      At least 16 cycles of the slower running clock, 160 ns in functional operation. This
                  covers the release synchronizers of both domains, the FIFO flush in the other domain and
                  the skid buffers.
Scan              Every flop is a scan flop, ``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbpq_2`` where repair
                  upsized it. Eight chains, seven balanced chains on ``core_clk`` and chain 7 on
                  ``host_clk``, so no chain crosses a domain. No chain ends on a synchronizer's first
                  stage. ``scan_en`` has its own buffer tree.
Clock gates       One per lane, one per engine, one on the CORDIC and one on the FIFO write side, and in
                  the final revision one on the PDV unit. The gate's test enable is ``scan_en``.
Modes             ``func``, and ``shift`` with both clocks at 25 MHz (40 ns), ``scan_en`` = 1 and
                  ``test_mode`` = 1. ``test_mode`` bypasses the reset synchronizers and the release
                  registers, and both resets are held released while the chains shift.
================  ========================================================================================

Without the host-reset rule above, a long host reset would lose the start of a later tile. The FIFO looks
empty while its pointers are held, so the mux would unload the next tile into it and nothing would be
stored. A reset of 3,000 core cycles released after 200 beats of tile n + 1 would then give the host
beat 200 first, and a TLAST 312 beats later with TUSER low.

Timing budget at the slow corner
--------------------------------

Budgets are for 1.08 V and 125 C, with 200 ps setup uncertainty on ``core_clk``, 300 ps on ``host_clk``
and 5% OCV. The scan flop's setup (about 0.35 ns) and clock-to-output (about 0.45 ns) at moderate load
are taken from the slow library.

=========================  ===============================================================================
Path                       Budget
=========================  ===============================================================================
register to register       6.666 - 0.2 - 0.35 - 0.45 = 5.67 ns, and 5% OCV leaves about 5.3 ns of logic
                           and wire per stage. A 17 x 16 multiplier takes two or three stages, a 36-bit
                           adder one.
SRAM read                  The access time is 5.15 to 5.46 ns by load and slew. With the macro clocked 0.5
                           ns early the data reaches the engine register 4.96 ns after the register's
                           edge, and setup, uncertainty and OCV bring that to 5.78 ns. The 0.9 ns left is
                           for the wire and the read register's own enable gate, so the read data is
                           registered next to the pins with no other logic in between. OCV on the clock
                           branches to the SRAM tap and to the register leaf comes out of the same 0.9 ns.
SRAM address and data      Their setup starts 0.2 to 0.9 ns negative, which pays for the early clock. The
                           0.5 ns also shortens the hold into the SRAM, which is up to 1.05 ns on data and
                           mask.
SRAM ``A_WEN``, ``A_MEN``  Their setup is 0.3 to 0.97 ns and the early clock takes another 0.5 ns, which
                           leaves 4.5 ns at the worst setup and 5.2 ns at the best, before OCV. The
                           visited lookup in S1 must fit in that.
ingest inputs              2.7 ns outside leaves 6.666 - 2.7 - 0.2 = 3.77 ns, so the skid buffer registers
                           them at the west edge. ``s_axis_tready`` leaves from a register there and has
                           the same 3.77 ns.
host outputs               4.5 ns outside leaves 10 - 4.5 - 0.3 = 5.2 ns from ``host_clk`` at the pin to
                           the east pins. The outputs leave from registers at the east edge.
``m_axis_tready``          The same 5.2 ns to the output registers' load enable and the FIFO pop. One OR
                           gate with ``~m_axis_tvalid`` and a buffer tree to 67 enables fit easily.
crossings                  ``set_max_delay`` 6.666 ns in both modes on the Gray pointers and the FIFO
                           words, and in the functional mode from the reset pins to the four
                           synchronizers, each with ``set_false_path -hold``. In shift mode one core
                           period would be 40 ns, which is not the bound.
=========================  ===============================================================================

Multipliers, adder trees and CORDIC stages are pipelined until placed slack at the slow corner is
within 5% of the period, with scan flops, clock gates, OCV and uncertainty included.

Floorplan
---------

Utilization here means standard-cell utilization: the cell area of the placed netlist (scan flops, and the
buffers and sizes that placement adds, included) over the core area that is left once the SRAMs and the
keep-out are taken out. This is what the floorplan check measures on the placed DEF. The netlist as it
enters placement, before that buffering, reads 3.6 to 3.7 points lower. For the first estimate we took an
average of 19.1 um2 a cell, which put the base's 94,000 synthesized cells at 1.80 mm2 and the final's
102,000 at 1.95 mm2. For scale, a scan flop is 63.5 um2 and a NAND2 7.3 um2.

The outline follows from the 57% start of the base revision.

===========================================  ==========
Item                                         Area (mm2)
===========================================  ==========
eight 256x64 SRAMs, 784.48 x 118.78 um each  0.745
four 256x48 SRAMs, 596.48 x 118.78 um each   0.283
keep-out, 350 x 350 um                       0.123
standard-cell area at 57%, 1.80 / 0.57       3.16
sum                                          4.31
===========================================  ==========

At 1.4 : 1 that is 2,457 x 1,755 um, which we round to 2,460 x 1,760 um (4.33 mm2). The core is the
whole outline less a margin of one row, with no power ring, because the grid is fed from above.

Frozen outline
~~~~~~~~~~~~~~

The outline is frozen with the RTL (see the README for the commit) at 2,460 x 1,760 um, 1.398 : 1, a die
area of 4,329,600 um2. The core less SRAMs and keep-out is 3.146 mm2. The measured areas at placement are:

========  ============  ===============  =============================  ===========
Revision  Cells placed  Cell area (mm2)  Utilization (placed / entry)   Target
========  ============  ===============  =============================  ===========
base      115,433       1.779            56.6% / 53.0%                  57%
final     127,731       2.009            63.9% / 60.2%                  near 62%
========  ============  ===============  =============================  ===========

The entry figure is the synthesized netlist's area with its scan flops, over the same 3.146 mm2, before
placement adds buffers and resizes cells.

The base starts at 57% as the specification asks. The final revision places at 63.9%, inside the
check's 60 to 64% but 1.9 points above "near 62%", because its PDV unit takes about 10% of the base's cell
area where the estimate was 8% (see Size). The unit was first reworked to about two thirds of its first
area, with the same function, and then modulation-ranked tiles were made to bypass its line, which
dropped the 71 x 8 key line. A region for each engine in place of one for each band, and dropping the
reset release paths that the release registers mask, were tried as well. The run record "Final revision
utilization" gives the figures of each step. What remains is mostly storage that the 3 x 3 window needs
(full phases for 71 steps, the row above, and the mask). Placement alone moves the figure by about half
a point between runs of nearly the same netlist.

Each engine's three macros form one row, so that the engine's logic sits along its own macros' pins. The
phase, quality-and-wrap and link macros sit west to east with 60 um gaps, so the link
and quality-and-wrap macros are adjacent and the engine's select logic sits at their junction. A row is
784.48 + 784.48 + 596.48 + 2 x 60 = 2,285 um long. That is longer than the 2,110 um that the keep-out
leaves at the north edge, so no row can sit there. The front end, which is logic only, takes the north
of the die and wraps round the keep-out, and the 175 um beyond the rows' east ends becomes the east
column.

=============================  =======  =======  ===========================================================
Region                         y from   y to     Contents
=============================  =======  =======  ===========================================================
engine 0 row, MX (pins up)     3.8      122.6    engine 0's SRAMs on the south edge
halo                           122.6    142.6    pin access
band A                         142.6    403.4    engine 0's logic along the row below, engine 1's along the
                                                 row above
halo                           403.4    423.4    pin access
engine 1 row, R0 (pins down)   423.4    542.1    engine 1's SRAMs
well gap                       542.1    551.9    two cell rows between the back-to-back rows, kept free
engine 2 row, MX (pins up)     551.9    670.7    engine 2's SRAMs
halo                           670.7    690.7    pin access
band B                         690.7    943.9    engine 2's logic along the row below, engine 3's along the
                                                 row above
halo                           943.9    963.9    pin access
engine 3 row, R0 (pins down)   963.9    1,082.7  engine 3's SRAMs
front end                      1,082.7  1,756.2  ingest and gearbox at the west edge, then lanes, lane sum,
                                                 CORDIC and quality towards the east, with the PDV unit
                                                 beside quality
east column, x 2,296 to 2,455  3.8      1,410    reset synchronizers in the south corner, dispatch, output
                                                 mux, FIFO and host registers, the load and unload buses,
                                                 the host pins
keep-out, x 2,110 to 2,460     1,410    1,760    placement blockage, and routing blockage on Metal1 to
                                                 TopMetal1
=============================  =======  =======  ===========================================================

The band height of about 260 um (band A 260.8 um, band B 253.2 um, which the well gap shortens) is where
the bands and the final front end come out at the same density. The
remaining 0.24 mm2 of halos and macro gaps is routing space.

=====================  ==========  ===================  =========================
Region                 Area (mm2)  Cells, base / final  Utilization, base / final
=====================  ==========  ===================  =========================
band A, band B (each)  0.594       21,500 / 21,500      69% / 69%
front end              1.505       47,000 / 55,000      60% / 70%
east column            0.252       4,000 / 4,000        30% / 30%
=====================  ==========  ===================  =========================

The logic regions therefore start near 70%, well above the 57% of the whole, because the halos and gaps
(0.24 mm2) and the wiring-heavy east column (0.25 mm2) hold little logic. The clock tree and repair add
15 to 20% on this kit, so the bands and the final front end will place at roughly 80 to 84%. This is the
tightest part of the plan, and the outline cannot grow. If the first placement of the final netlist
shows overflow, we first narrow the halos to 10 um (0.09 mm2 back to the bands) and then move
engine-side buffers into the macro gaps. Region sizes are set at RTL freeze from the final revision's
cell area by region.

Metal5 runs east to west and the SRAMs block Metal1 to Metal4, so no signal crosses a macro row from
north to south. North-south traffic uses the east column and the 60 um gaps between macros. Halos of
20 um sit on a row's pin side. The SRAMs' wells and buried n-layer reach close to their edges, and the
kit wants 3.2 um of p-well between buried n-layers of different nets (NBL.c) and 2.2 um to an n-well
(NBL.d), so each macro keeps 5 um free of cells on its other three sides, and the back-to-back rows of
engines 1 and 2 stand two cell rows apart (9.74 um between the macros, since each macro row is rounded
up to whole cell rows). The first whole sign-off run found 770 such errors where those rows abutted and
where cells stood beside the macros.

======================================  =====  ======  ==================================================
Pins                                    Edge   Layer   Span
======================================  =====  ======  ==================================================
``s_axis_*`` (132)                      west   Metal3  along the front end, y 1,100 to 1,740
``m_axis_*`` (68), ``host_clk``         east   Metal3  below the keep-out, y 500 to 1,390
``core_clk``, ``scan_en``,              south  Metal2  the gap between engine 0's phase and
``test_mode``                                          quality-and-wrap macros
``scan_in``, ``scan_out`` (16)          south  Metal2  the gap between engine 0's quality-and-wrap and link
                                                       macros
``core_rst_n``, ``host_rst_n``          south  Metal2  below the east column, x 2,320 to 2,420, beside the
                                                       four reset synchronizers
======================================  =====  ======  ==================================================

The final revision's pins are placed by the same script and match the base's exactly.

Power grid and IR drop
----------------------

Signals route on Metal1 to Metal5, and TopMetal2 is left to the top level. The grid has three layers.

=========  ====================================================  =========================================
Layer      Shape                                                 Role
=========  ====================================================  =========================================
Metal1     0.44 um rails on every row                            cell supply
TopMetal1  vertical straps 2.2 um wide, VDD and VSS each every   the block's supply pins, over the full
           75.6 um                                               die height
Metal5     horizontal straps 2.0 um wide every 20 um over the    picks up the SRAMs' vertical Metal4
           SRAM rows                                             supply pins (``VDD!``, ``VDDARRAY!``,
                                                                 ``VSS!``) and joins them to TopMetal1
=========  ====================================================  =========================================

Straps that meet the keep-out stop at y = 1,410, and the rows under the keep-out end before it.

The specification allows 3% (36 mV) of static drop per rail from the chip's pads to any cell. The drops of
the chip and the block add, so the block takes half, 1.5% (18 mV) per rail measured from its supply pins,
and the chip's grid from its pads to those pins takes the other 18 mV. A strap has 0.021 / 2.2 =
0.0095 ohm/um and carries the current of a 75.6 um wide column. A strap cut by the keep-out is fed from
the south only, over 1,410 um, so its drop is J x 75.6 x 0.0095 x 1410^2 / 2 = 714,000 J (J in A/um2).
At the workload's 115 mW over 4.33 mm2, J is 2.2e-8 A/um2 and that drop is 16 mV (1.3%), the worst case
if the block were fed at the strap ends alone, and still inside the block's 18 mV. The block is fed along
its TopMetal1 pins, and sign-off measures far less than that (see the README). A top level that connects
TopMetal2 along the straps lowers the drop further.

Size
----

The plan's estimates and the syntheses of the released RTL by ``make synth_units`` (slow corner,
6.666 ns, units kept as separate modules for the count) are below. Cells are counted without buffers, as
the sign-off size check counts them, and the top level's few gates are in the last unit row.

=====================================  ===============  ============  =============
Unit                                   Cells, estimate  Base          Final
=====================================  ===============  ============  =============
front end (ingest to quality, lanes)   47,000           38,368        49,443
four engines                           43,000           53,556        53,692
dispatch, output mux, FIFO, host side  4,000            6,022         6,229
total                                  about 94,000     97,946        109,364
=====================================  ===============  ============  =============

The flat synthesis of the base, which goes to layout, has 97,422 such cells (101,839 with buffers and
ties), and that of the final revision 108,717 (112,976). Both netlists also hold the twelve SRAMs, which
the size check leaves out. The engines are larger than planned because the 1,024 visited flags, with their
write enables and two lookup ports, take about 7,000 cells in each engine. The PDV unit is about 11,100
cells and 178,000 um2, against 8,000 cells estimated. Its window needs the vertical difference of the row
below the window, so the line holds two rows and two pixels of look-ahead (96 taps), full 16-bit phases up
to the output tap and bits 15:4 with two borrow bits beyond it, with the mask beside each phase up to the
output. Valid, last and bank follow from the ages of the newest tile's first and last pixels rather than
riding in the line. It adds 71 cycles of latency.

LANES was set from a sweep of the base (same RTL, units kept apart):

=====  ==============  ======================
LANES  Cells           Cells with buffers
=====  ==============  ======================
5      88,953          94,254
6      91,638          97,753
7      95,094          101,008
8      98,475          104,368
=====  ==============  ======================

Eight lanes come nearest 97,000 (1.5% over, against 2.0% under at seven), so LANES stays at 8. The
specification's 97,000 for the base stands. Its 105,000 for the final revision is about 3% short of the
108,717 of the flat synthesis, and the final revision lands about 13% above the base in placed cell area
(2.009 against 1.779 mm2), not 8%.

ECO 1: quality in the output word
---------------------------------

Release 1.0 sends 0 in bits 31:25 of every pixel word. ECO 1 sends the upper seven bits of the pixel's
key there, and 0 when the mask flag is set, as the interface specification gives under Output stream. It
is made on each revision's released routed layout, so the outline, pins, grid and every released cell stay
where they are, and the two ECO levels are ``base_eco1`` and ``final_eco1``. New cells go into free sites,
and there are no spare cells in release 1.0, so the ECO changes every layer of the mask set, not only
metal.

The RTL change is one function in ``unwrap_engine``. The unload word of a reached pixel takes bits 15:9 of
its quality-and-wrap lane (the key's upper seven bits) in place of zeros. In the netlist that makes two
groups of registers change:

==============================================  =======  ========================================================
Registers                                       Count    Change
==============================================  =======  ========================================================
``unload_data`` bits 31:25 and 63:57, each      56       new next-state logic: key bits of the beat's lane, cleared
engine                                                   for a flagged pixel, under the unload register's enable
``quality_data`` bits 9 to 11 of each lane,     48       new registers. Release 1.0 never read the key's lower
each engine                                              bits, so synthesis left their read registers out
==============================================  =======  ========================================================

The output mux, the FIFO words and the host output registers do not change. In release 1.0 synthesis kept
the constant registers of bits 31:25 by name, so every stage after the engines already carries those bits
from a register with the same logic, which now sees data instead of zeros. The ECO stage checks at
synthesis that only the listed registers read other signals than before, and the equivalence proof of
each ECO netlist against the patched RTL confirms it. Had synthesis tied those stages off, the ECO would
have reached the FIFO's read mux and the host registers, and chain 7 with them.

The ECO stage runs on the released database, in three steps:

1. Patch. The patched RTL is synthesized as the released RTL was, with each operator (sums, products,
   comparisons) built in the form that the released revision's synthesis chose for it, from the record
   of those choices that the released run writes. Logic that the ECO leaves alone then keeps its released
   form in the new netlist, which is what lets the routed ECO netlist be proved equal to it: without
   that record, the PDV unit's product came out in another form, and the proof of the final level left
   8 product registers undecided. For each changed register, its fan-in
   cone is copied from that netlist into the layout, down to registers, macro pins and ports, which keep
   their names. A cone net is taken from a released net instead when both give the same values on 4,096
   random patterns and read the same registers, macro pins and ports. Nets that are nearly constant on
   the patterns (under one pattern in 32 either way) are never taken, because wide decodes stay 0 on
   random patterns. The unload enable and the flag logic that the layout already has are then not built
   twice. Every released net that the ECO's cells read is tapped by one small buffer beside its driver,
   so that the released net, which may be on a pop path, gains one pin close by. Released gates whose
   outputs then reach nothing are removed. These are the old next-state gates of the unload registers.
2. Place. A new read register stands next to the quality macro pin it samples, with its input gate, like
   the released read registers. Taps stand beside their drivers, and the other new cells go to the mean
   place of the pins they connect to. They are legalized into free sites with every released cell locked.
3. Route. The rewired and new nets are routed incrementally. Repair rounds on extracted wires follow,
   with released cells locked and held in size, the clock tree left as it is, and no cell moved by
   repair. Repair may size the ECO's cells and add buffers.

Each new register takes its clock from the nearest leaf of its engine's gated clock that drives registers
only and still has a free place (a leaf drives at most eight pins), so it is as deep in the tree as the
registers beside it. SRAM clock taps and upper nets of the tree are never used. If no such leaf lies within
40 um, a new leaf is made by copying the buffers below the first net above its neighbour's leaf that has
room, so it has the same depth and stays below the engine's clock gate. Reset and scan enable come from
the neighbouring read register's nets, and repair splits them where they exceed the fanout limit.

The scan chains take their shares first: the 48 new registers are spread over the seven ``core_clk``
chains so that their lengths stay within one register of each other. Within its chain's share each
register goes into the link that it lengthens least among links between two registers of its own engine
clock, and only where the shares leave none, into another link of its chain. Chain 7 on ``host_clk`` does
not change, since no new register is on ``host_clk``.

Three kinds of new path need watching:

* Quality macro to new read register. This is the same SRAM read as the released read registers, whose
  worst case was the final revision's worst path (the link read, +0.069 ns). The read data passes one
  input gate (the enable mux) before the register, and the budget of 0.9 ns after the access covers that
  gate and its wire, with clock OCV on the branches to the SRAM tap and the register leaf. The register
  stands next to its pin for that reason.
* Read register to unload register. This is one core cycle along the engine band, with only the lane
  select and the flag between, about 3 ns of the period.
* Released paths near the ECO's cells. The engines' pop paths are the nearest to their limit. The taps keep
  the ECO's loads off their nets, but the router still moves released wires aside for the new ones, and a
  moved wire cannot be repaired by sizing a released cell.

The ECO has its own targets besides the released limits, which are unchanged:

============================================================  ===================================================
Target                                                        Measured by
============================================================  ===================================================
no released cell moved or removed beyond the frozen table's    sign-off frozen check, and the figures cells added,
exceptions                                                    removed, resized and moved and nets rerouted in the
                                                              run record
every new register on a scan chain, chains within one          ``make checks`` on each ECO level (scan chain
register of each other, and a shift through all eight chains  domains and stitching, scan shift)
of each ECO level's routed netlist
both ECO levels' LEF abstracts equal to each other and to     ``make lef_compare``
release 1.0's
hand-off views of both ECO levels, and timing models within   ``make views``, ``make views_check`` and
the same bounds of their layouts as release 1.0's             ``make model_check`` on each ECO level
1,282 core cycles a tile on the workload run, as released     the bench's throughput figure on each ECO level
the routed netlist of each ECO level equal to the patched     ``make equiv REVISION=base_eco1`` (and
RTL                                                           ``final_eco1``) and the sign-off equiv check
the quality field exact in every testbench run                the patched testbench on the patched RTL and, in
                                                              sign-off, on the synthesized and routed netlists
setup and hold at the released limits in both modes, with     sign-off slack check, and the table in the run
the slack before and after at both corners                    record
============================================================  ===================================================

Power recovery
--------------

The production function is the final revision with ECO 1, and it drew 117.8 mW on the workload run in
release 1.1. The low-power level, ``final_lp``, implements the same function again from synthesis, in the
same outline with the same pins and LEF abstract, and must draw at most 106.0 mW on that run. Its RTL is
final_eco1's with one power patch of its own (``lowpower/rtl.patch``, applied to a copy after ECO 1's
patches), and it is tested with the ECO 1 testbench as released. The clocks, modes, constraints and every
limit are those of release 1.1.

The run record "Power analysis of final_eco1" breaks the 117.8 mW down. Flip-flops drew 60.8 mW and the
clock tree 26.4 mW, most of it in cycles where the registers kept their value. The 4,096 visited flags
alone drew 16.9 mW in their flops and 8.0 mW of clock tree, and changed in 0.04% of their clocks. Behind
them came register banks that already have an enable in the RTL but sat on a running clock (configuration
banks, push queue entries, engine read and unload registers, ingest and gearbox buffers, FIFO words) and
the bucket heads. The SRAMs drew 16.0 mW on accesses that the engines need. Logic drew 14.6 mW.

We take the measures in the order of those savings, each judged at placement or after the clock tree with
the flow's power estimate on the workload activity (``make power_estimate``), before routing:

====  ====================================  ============  ====================================================
Step  Measure                               Expected      Effect on timing, area and scan
====  ====================================  ============  ====================================================
1     visited flags clocked in groups of    about 20 mW   128 clock gates. The gate enable is the write enable
      eight words (32 registers), each                    and a 5-bit word compare, from the push and load
      group behind its own clock gate (RTL                registers, with most of the period left. The gates'
      patch)                                              test pin is ``scan_en``, and the flags stay on the
                                                          chains.
2     clock gates that synthesis infers on  about 15 mW   About 980 gates for 5,500 register bits, and the
      register banks with an enable                       enable multiplexers go. The gate's enable must
                                                          arrive a little earlier than the register's data, by
                                                          the tree behind the gate, and is timed by sign-off's
                                                          gating check. Synthesis ties the test pin low, and
                                                          the scan swap joins it to ``scan_en``, so shift
                                                          clocks every register.
3     clock tree for power                  1 to 3 mW     Fewer tree buffers where the skew bound and the
                                                          sign-off limits on clock slew and port skew allow.
4     hold margin from the correlation of   under 0.2 mW  Fewer hold buffers, if sign-off reads hold as the
      the flow's extraction with sign-                    flow does.
      off's
5     power-aware sizing on paths with      1 to 2 mW     Smaller cells off the critical paths, with setup
      slack                                               held at the flow's margin.
====  ====================================  ============  ====================================================

Steps 1 and 2 saved 23.8 and 21.7 mW, and the level signed off at 72.1 mW. Steps 3 to 5 saved 0.36, 0.27
and 0.05 mW, less than two placements of the same netlist differ by, so they were not taken (run record
"Power recovery: the low-power level final_lp"). The trials were judged on routed layouts with sign-off's
power check, not at placement with the flow's estimate.

Synthesis keeps the enable multiplexer of every register that a timing exception reaches, and the three
reset exceptions of the functional constraints reach every register through its clear pin. With them it
infers no gate at all. The low-power level's synthesis therefore reads the functional constraints with those
three lines left out, and the layout and sign-off time the resets with the constraints as committed. The
FIFO words keep their multiplexers, because the crossing bound from them to ``host_clk`` is an exception
too.

A clock gate on the kit's latch cell (``sg13g2_slgcp_1``) passes the clock while ``GATE`` or ``SCE`` is
high. Every gate, in the RTL or from synthesis, has ``scan_en`` on ``SCE``. In shift every register is
clocked, and in capture (``scan_en`` low) a gate follows its functional enable. The visited groups' gates
also open while the engine's reset is low, as the engine's own gate does, so that a simulation that starts
in reset clears the flags on the clock.

Two savings from the analysis are not taken, because steps 1 and 2 leave the level far below the goal: a
gate per FIFO word (about 3 mW, which needs an RTL change because the crossing exception keeps synthesis
from gating them), and the link reads in slot S0 whose data a pending push replaces (about 1 mW).

The level's own targets, beside the release 1.1 limits:

============================================================  ===================================================
Target                                                        Measured by
============================================================  ===================================================
at most 106.0 mW on the workload run                          sign-off power check (goal ``power_mw``)
every register on a scan chain, no chain longer than the      ``make checks REVISION=final_lp`` (scan chain
release's longest (2,259) by more than 5%, and a shift        domains and stitching, scan shift)
through all eight chains of the routed netlist
keep-out, pin sides, macro orientation, routing layers, and   ``make checks REVISION=final_lp`` (floorplan
utilization beside the final revision's                       check)
the routed netlist equal to the level's RTL                   ``make equiv REVISION=final_lp``
LEF abstract equal to the four released ones, views and       ``make lef_compare``, ``make views_check`` and
timing models as for the other levels                         ``make model_check``
power with the stream idle between tiles, before and after    ``make power_estimate ACTIVITY=idle`` (the flow's
                                                              estimate)
============================================================  ===================================================

Spare cells
-----------

Every level so far was built without spare cells, so ECO 1 changed every mask, base layers included. The
spare-cell level, ``final_spare``, is the low-power level with a planned population of unused cells
added, so that a later fix of tens of gates, flip-flops included, can be made by changing metal and via
layers alone. Its function, RTL, testbench, constraints, limits and layout settings are final_lp's, and it
is laid out from final_lp's synthesized netlist. It is the database whose base layers would go to the
foundry. The released levels, final_lp among them, stay as released.

Cluster mix
~~~~~~~~~~~

The spares come in clusters. The mix follows the cell kinds that the synthesized netlists use most. In
final_lp's netlist the leading kinds are ``a22oi`` (16,777), flip-flops (15,906), inverters (14,868),
``nand2`` (9,596), ``nor2`` (8,905), ``a21oi`` (6,744), ``o21ai`` (6,312), buffers (4,449), ``xnor2``
(4,093) and ``xor2`` (2,785). ECO 1's patched netlists rank them almost the same way (final_eco1: ``a22oi``
20,432, inverters 19,781, flip-flops 15,906, ``nand2`` 11,099, ``nor2`` 8,266, ``o21ai`` 8,083; base_eco1
alike). A fix is built from small gates, so every spare is the smallest size but the buffer.

==========================  ====================  =====  ======  ===============================================
Kind                        Cell                  Count  Inputs  Use in a fix
==========================  ====================  =====  ======  ===============================================
inverter                    ``sg13g2_inv_1``      2      1       inversions, and a pair as a delay or a repeater
2-input NAND                ``sg13g2_nand2_1``    1      2       any two-input function with the inverters
2-input NOR                 ``sg13g2_nor2_1``     1      2
AND-OR-invert               ``sg13g2_a21oi_1``    1      3       enable and select terms, as in the read muxes
OR-AND-invert               ``sg13g2_o21ai_1``    1      3
XNOR                        ``sg13g2_xnor2_1``    1      2       compares and parity
2-input multiplexer         ``sg13g2_mux2_1``     1      3       a changed select without rebuilding it
buffer for a long wire      ``sg13g2_buf_4``      1      1       up to about 1 mm at the slow corner
antenna diode               ``sg13g2_antennanp``  1      1       a long wire of the fix that breaks an antenna
                                                                 rule, since a change may add no diode cell
flip-flop, async clear      ``sg13g2_dfrbpq_1``   0, 1   3       a new register, the design's own register type
                                                                 before the scan swap
tie-low                     ``sg13g2_tielo``      3      --      holds the spares' inputs
==========================  ====================  =====  ======  ===============================================

We leave out ``a22oi`` although it is the most used cell, because a fix that needs one can make it from
``a21oi`` and ``nand2``, and its four inputs would need a fourth tie cell in every cluster that holds a
flip-flop. A cluster has 96.1 um2 of logic spares and diode, 49.0 um2 more with its flip-flop, and
21.8 um2 of ties.

Distances
~~~~~~~~~

A fix that takes a spare gate into an existing path lengthens that path's wire by up to twice the
distance to the spare, out and back. The signal wire carries 0.173 fF/um, and the flow and sign-off take
the slow corner at 1.12 times the extracted capacitance, so a spare 150 um away adds about 300 um and
60 fF at the slow corner. Put between an x1 driver and its load, a spare at that distance adds 0.55 to
0.6 ns as a ``nand2_1``, 0.73 ns as an ``a21oi_1`` and 0.81 ns as an ``o21ai_1``, counting the driver's
longer wire and the slower edge at the load. That is 8 to 12% of the 6.666 ns period. We set the limit
for logic spares at 150 um, the farthest that a path with about a tenth of the period to spare can take.
Beyond about 100 um a fix should drive its long wire through the cluster's ``buf_4`` or an inverter pair,
and every change is timed before it is taken. A spare flip-flop starts and ends new paths, each with the
whole period, so its limit is 250 um, where its D and Q wires of up to 500 um cost about 0.5 ns from an
x1 driver.

Distance is measured as the Manhattan distance between cell centres on the routed DEF, from every
functional standard cell (fill, antenna diode, tie and spare cells excepted) to the nearest spare of each
kind. Routed wires run in x and y, so this is the shortest wire the fix can have.

Count and distribution
~~~~~~~~~~~~~~~~~~~~~~

The clusters are added after detailed placement and before the clock tree (stage ``4_0_spares``), from
the functional cells' positions, so they sit where the logic is. The placement is cut into 5 um bins
weighted by their cell count, and a greedy cover picks cluster sites, each at the centre of the cells of a
20 um bin, until every bin lies within 130 um of a site. The cover also takes a point every 10 um along
every row outside the hard blockages, at a fifth of a cell's weight, because the clock tree and repair
later put buffers anywhere, the macro gaps included. Where no cell bin reaches such a point, as in the
gap between two back-to-back macro rows, the point is a candidate site itself. A cluster adds 120 to
170 um2 to the 400 um2 of a 20 um bin, and a first layout with sites in the fullest bins pushed the
engines' densest logic apart, so the cover counts a bin whose cells take more than 55% of its area at
three quarters of its gain. The same cover at 225 um, over the chosen sites, picks the clusters that also
get a flip-flop. Because the cover weighs bins by their cells, the dense regions get clusters in
proportion to their logic, and ``make spares_check`` gives the cells and clusters of each region.

A cluster's cells are placed in three rows of about 16 um centred on its site, and legalization moves
them by about 20 um on average and by over 40 um in crowded spots. The stage therefore legalizes, measures
every cell and row point against the placed spares of each kind, and adds clusters wherever one lies over
140 um (logic) or 240 um (flip-flop) away, in up to three rounds. The 10 um left to the limits covers the
later stages' legalization.

The result on the level's layout is given in the run record "Spare cells: the level final_spare". About
220 clusters and 95 flip-flops make roughly 2,300 spares with the diodes, 1.7% of the level's placed
cells, 670 tie cells and 31,000 um2, which puts the floorplan check's utilization at about 63.9% against
final_lp's 62.9% (the check allows 60 to 64%). That leaves room for little more, so the mix was kept to
the kinds above.

Any cell has about two or three spares of each logic kind within 150 um and three or four flip-flops
within 250 um. A fix of a few tens of gates spread over a unit fits, and a fix that needs, for example,
sixteen new registers in one place does not, and is a base-layer change.

Connections
~~~~~~~~~~~

Every spare input is tied low by one of its cluster's three ``sg13g2_tielo`` cells, at most eight inputs
to a tie, within Liberty's fanout limit of 8. Freeing an input for a fix then means cutting one branch of
a short tie net, in metal. Outputs are left open, and the diode's pin sits on a tie net until a change
moves it. A spare flip-flop has its D, clock and clear tied low. Held in reset its output is a known 0,
and with its clock tied it is no load on the clock tree and draws no clock power. About 90 flops on the
tree would add 90 sinks and a dozen leaf buffers for registers that do nothing.

The price is paid when a flop is taken into use. Its clock pin is cut from the tie and joined to a leaf
net of its own clock domain (``core_clk`` or ``host_clk``) below the same clock gate as the registers it
works with, one that drives at most seven pins, so that the leaf stays within the fanout limit. The
branch should stay short, about 50 um, because a 250 um branch adds about 40 fF to the leaf, which moves
its registers' clock by 10 to 20 ps at the fast corner and the new flop's by a further 13 ps. Hold is
timed on every change. The clear goes to the reset net of the unit the flop joins, and any net that a
change loads, resets included, must then still drive at most eight pins. A spare buffer splits a net
that would not.

Spares stay out of the flow's later steps:

* timing repair, resizing and buffering: every spare and tie cell, and every tie net, is marked
  ``dont_touch``, so repair neither sizes, buffers nor removes them;
* the clock tree: no spare clock pin is on a clock net;
* scan: the spares are added after the chains are stitched, and ``sg13g2_dfrbpq_1`` has no scan pins, so
  no spare joins a chain. A flip-flop taken into use later joins none either. Its register is then outside
  the full scan of the production test, and the change's record must list it.

The cells are named ``spare_<cluster>_<kind>``, the ties ``spare_<cluster>_tie<n>`` and their nets
``spare_<cluster>_tie<n>_low``, so that a change and the checks find them by name.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares may touch the wires and vias of Metal1 to Metal5 (Via1 to Via4), and
nothing below. Every cell, fill cell and diode stays where it is with its orientation. The power grid on
Metal5 and TopMetal1 stays as it is. Sign-off's frozen check with ``base_layers`` against the level's
routed DEF holds the cells, and the same check on TopMetal1 and TopVia1 holds the grid's top layers. A
change is written as a stage on a copy of the routed database: connect the spares, remove the wiring of
each touched net, and route those nets again incrementally. Antenna repair may not add diodes there, so
a long branch uses the cluster's spare diode. The layout has no metal fill (density is not checked, see
the README), so a change meets none. If fill is added for the foundry, a change must remove it around
the changed nets and fill Metal1 to Metal5 again.

Expected effect
~~~~~~~~~~~~~~~

Timing should not move beyond the spread of a placement, since no spare is on a path and legalization moves
neighbouring cells by a few micrometres. The spares' leakage at the typical corner is about 0.3 uW, too
small to show in the power figure. Utilization rises by about a point. The tie nets are a few
micrometres long, about 630 of them against some 130,000 signal nets, so routing should not change.

The spare flip-flops are registers that the RTL lacks. Their clock, clear and D are constant and their
output is read by nothing, so they change no output, and sign-off's equivalence and rtl checks compare
the netlist against the RTL with them in place. A flop taken into use later implements an RTL register of
the change's patched RTL, and the change's record gives the mapping.

The level's own targets, beside final_lp's:

============================================================  ===================================================
Target                                                        Measured by
============================================================  ===================================================
every functional standard cell within 150 um of a spare of    ``make spares_check`` (part of ``make checks``),
each logic kind and within 250 um of a spare flip-flop,       which also lists the spares by kind and region and
every spare input tied, no spare output on a net, no spare    fails on a missing kind
on a functional net
utilization within the floorplan check's 60 to 64%            ``make checks REVISION=final_spare`` (floorplan
                                                              check)
SIGNOFF PASS with final_lp's limits, setup and hold in both   sign-off, whole run
modes at both corners
LEF abstract equal to the released ones                       ``make lef_compare``
a metal-only change on a copy of the routed database keeps    sign-off frozen check with ``base_layers``, pins
the base layers, pins, outline and the grid's top layers      and outline, and TopMetal1 and TopVia1, in a
                                                              scratch configuration
============================================================  ===================================================
