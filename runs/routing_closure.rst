Routing closure
===============

Both revisions now place and globally route in the committed outline and pins with the units held to
their parts of the floorplan. Global routing ends one track over on a single gcell edge in both
revisions, so the flow's gate still refuses detailed routing and ``make route`` fails. With the gate
taken out in a scratch copy, both revisions routed with no DRC marker and no antenna violation, hold was
met at both corners on extracted parasitics, and the GDS merge of the base ran. Setup still misses at
the slow corner in both.

Cause
-----

On the base revision the global route overflowed on 106 gcell edges, all where wires cross engine 3's
macro row: its two 60 um gaps, the east column and the west edge. The placer had spread engine 3's logic,
and some of engine 2's and the front end's, over both sides of that row, so about 690 nets crossed it.
The same nets gave the worst setup path at global route (-0.535 ns). Lowering the capacity adjustments to
almost nothing did not help.

Fix
---

Global placement now holds each unit to its part of the floorplan with placement regions. Flat
synthesis keeps module names on registers only, so registers are found by name
(``gen_engine[3].u_engine.*``, ``u_front_end.*`` and so on), and every other cell takes the unit of the
nearest named cell, found breadth first over nets of up to 12 pins.

=============  ==================================================  =====================================
Region         Rectangle                                           Contents
=============  ==================================================  =====================================
band A         between engine 0's and engine 1's rows, full width  engines 0 and 1
band B         between engine 2's and engine 3's rows, full width  engines 2 and 3, core reset synchronizer
east middle    east column beside the rows of engines 1 and 2      dispatch, output mux
east north     east column from engine 3's row up, 300 um wider    FIFO, host stream, host-side resets
front end      north of engine 3's row, west of east north         ingest to quality (and PDV)
=============  ==================================================  =====================================

Three things about the placer decided the shape. It closes a region to every cell outside its group, so
buffers from repair and the clock tree (which join no group, or their driver's) are put into the region
under them before each legalization. It spreads a region over the bounding box of its boxes, so a region
of several boxes left cells 400 um from where they were legalized, and every region is now one rectangle.
And its own repair during global placement is turned off, because its buffers would join no region.
Routability-driven global placement, with the channels kept outside every region, took the overflow from
about 130 edges to one. The core reset synchronizer sits in band B, because in the east column its
tree missed recovery by 1.6 ns.

The macro rows and their channels lie outside every region, so the channels stay empty and the east
column beside engine 0's row stays free for the south pins' wires.

Repair at global route is unchanged: setup and hold at both corners on global-route parasitics, then an
incremental global route. The final stage now reads its extracted parasitics back as SPEF before timing,
because without that the final timing was not on the extracted wires.

Results
-------

Slow corner for setup, both corners for hold. "Routed" figures are from the scratch route without the
overflow gate and are not what ``make route`` gives.

===============================  ============  ==========  ===========
Figure                           base before   base after  final after
===============================  ============  ==========  ===========
global route WNS (ns)            -0.535        -0.826      +0.061
global route TNS (ns)            -12.438       -100.1      0
global route hold WNS (ns)       +0.078        +0.040      +0.070
overflowing gcell edges          106           1           1
routed, router DRC markers       not routed    0           0
routed, antenna violations       not routed    0           0
extracted WNS, slow (ns)         not routed    -0.870      -1.858
extracted TNS, slow (ns)         not routed    -32.1       -17.3
extracted WNS, fast (ns)         not routed    +2.64       +2.70
extracted hold, slow (ns)        not routed    +0.14       +0.05
extracted hold, fast (ns)        not routed    +0.05       +0.02
cells at global route            120,315       119,787     137,427
utilization at global route      59.0%         59.1%       71.0%
===============================  ============  ==========  ===========

The overflowing edge is the same in both revisions: horizontal, at x 1,627 um and y 418 um, where the
quality macro of engine 1's row ends beside the channel to the link macro (capacity 25, usage 26). The
router cleared it without a marker.

Extracted setup in the base misses on three kinds of path, each at about -0.6 to -0.9 ns:

::

   u_output_mux.output_word[15]/D                      -0.87
   gen_engine[0].u_engine.visited_h1/D                 -0.86
   gen_engine[2].u_engine.beat_staged/RESET_B          -0.59  (recovery)

The first is the unload word from the engines into the output mux in the east column, the second the
visited-flag lookup inside engine 0, whose band is 69% full, and the third the core reset tree. Hold into
the SRAM inputs, which missed by 0.367 ns before, is now met: the worst slow-corner hold is +0.14 ns on
an A_DIN pin and the worst fast-corner hold +0.05 ns.

The final revision met setup at global route (+0.061 ns) and misses by 1.86 ns once extracted, all on
the output mux (55 ends, the worst ``u_output_mux.output_word[18]``). Its unload words come from engines
up to 2 mm away, and the global route's estimate of those nets was far too low. A register stage on the
unload bus, or the engines' unload registers held at their band's east end, would be the next thing to
try.

Tried and dropped
-----------------

==========================================================  ==========  =========================
Change, base revision, at global route                      Overflow    WNS (ns)
==========================================================  ==========  =========================
regions of several boxes, no routability-driven placement   130         -0.521
the same, pin-side halo 12 um in place of 20 um             140         -0.700
the same, routability-driven placement                      1           -1.591 (reset recovery)
one rectangle each, bands over their macro rows             94          -1.959
adjustments 0.5, 0.3, 0.3, 0.15, 0.15 (Metal1 to Metal5)    16          not read
Metal1 adjustment 0.3                                       1           not read
half-density blockages in front of every channel mouth      4           -0.594
soft channel blockages through the halos                    15          -0.415
==========================================================  ==========  =========================

Single edges one track over come and go with small changes anywhere in the placement, so these figures
say more about the margin left than about each change.

Still failing
-------------

* One overflowing gcell edge in each revision, so ``make route`` and ``make gds`` stop at the gate, and
  no GDS comes from the make flow.
* Setup at the slow corner, extracted: -0.87 ns in the base and -1.86 ns in the final, mostly the
  output mux.
* The capacity adjustments are still at the lowered values (Metal1 0.5, Metal2 and Metal3 0.05, Metal4
  and Metal5 0). The first moderate set tried gave 16 edges.
* The final revision fits only because its regions are near 70% full. Its front end reaches 76% at
  global placement.

Overflow and unload timing
==========================

With the output mux placed as one piece next to the engines' unload registers, both revisions now pass
the overflow gate, and ``make route`` and ``make gds`` run through. Detailed routing ends with no DRC
marker and no antenna violation in either revision. Setup still misses at the slow corner, now inside the
engines rather than on the output mux.

Cause
-----

The overflowing edge at x 1,627 um and y 418 um lay in the pin-side halo of engine 1's quality macro,
just west of the mouth of the channel to the link macro. The nets on it were not engine 1's. They ran
from cells near x 1,310 um in band B, south through the link channels of both middle rows, and back west
along the halo to cells at the same x in band A:

::

   _004720_: _092981_/Y (1311,707) band_b  ->  _092983_/A (1336,397) band_a
   _021374_: _109635_/Y (1328,397) band_a  ->  _123115_/B1 (1331,684) band_b

Both are stages of the unload mux, which picks one engine's ``unload_data`` for the output mux. Flat
synthesis leaves that mux without a module name, so the search for each cell's unit gave its first
stages to the bands of the engines that feed it, and the stage that joins the two bands to whichever
band reached it first. The whole mux was therefore built in the middle of the bands, about 1 mm west of
the output registers, with every bit crossing two macro rows. The same mux was the long unload path in
the final revision's extracted timing.

Fix
---

Global placement now traces the cone in front of every ``u_output_mux`` register back to the registers
that feed it (828 cells in the final revision) and puts it in the east middle region. The engines'
``unload_data``, ``unload_valid``, ``unload_last`` and ``unload_error`` registers get a strip of their
own, 80 um wide, at the east end of their band (``unload_a`` and ``unload_b``, 134 registers each), so the
long wires are now on the register inputs and the mux sees short ones.

Two more changes were needed once the placement moved.

* The final revision's clock tree came out of the new placement built from inverters, and the SRAM clock
  lift, which climbs three levels up the tree, handed every SRAM the inverted clock. Global route timing
  fell to -2.987 ns on engine 2's read paths (``u_link_memory.u_macro/A_DOUT[16]`` to ``link_data[16]``,
  launched from ``core_clk'``). The lift now counts inverters and only moves a pin to a net of the true
  polarity, one level further up if needed. Nine SRAMs go up three levels and three go up two.
* The final revision then overflowed on a different single edge, in band B at x 2,059 um and y 864 um,
  again on Metal1 (``1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks``).
  Signal routing now starts on Metal2, as the kit's reference flow does, and Metal1 keeps the rails and
  cell pins. Its capacity cut is gone with it.

Results
-------

Slow corner for setup, both corners for hold. "Before" is the previous section's state, whose routed
figures came from a scratch copy without the gate. "After" is the committed flow through ``make gds``,
with both revisions run side by side at six threads each. The final revision, run again alone at eight
threads, gave the same global route and routed with no marker.

===============================  ===========  ==========  ============  ===========
Figure                           base before  base after  final before  final after
===============================  ===========  ==========  ============  ===========
overflowing gcell edges          1            0           1             0
global route WNS (ns)            -0.826       -0.470      +0.061        -0.736
global route TNS (ns)            -100.1       -14.8       0             -6.4
global route hold WNS (ns)       +0.040       +0.057      +0.070        +0.081
router DRC markers               0            0           0             0
antenna violations               0            0           0             0
extracted WNS, slow (ns)         -0.870       -0.537      -1.858        -0.796
extracted TNS, slow (ns)         -32.1        -17.3       -17.3         -58.3
extracted WNS, fast (ns)         +2.64        +2.64       +2.70         +2.84
extracted hold, slow (ns)        +0.14        +0.17       +0.05         +0.12
extracted hold, fast (ns)        +0.05        +0.07       +0.02         +0.04
worst output mux end, extracted  -0.87        +1.59       -1.86         +1.68
cells at global route            119,787      120,799     137,427       137,970
utilization at global route      59.1%        59.4%       71.0%         71.0%
===============================  ===========  ==========  ============  ===========

The output mux's registers now have at least 1.59 ns of slack on extracted wires in both revisions, and
none of them fails. The worst extracted ends are inside the engines:

::

   base   gen_engine[0].u_engine.visited_h1/D             -0.54
   base   gen_engine[3].u_engine.phase_data[32]/D         -0.47
   base   u_dispatch.output_word[1]/D                     -0.42
   base   u_front_end.u_lane_sum.chunk_delay[2]/RESET_B   -0.31  (recovery)
   final  gen_engine[2].u_engine.visited_h1/D             -0.80
   final  gen_engine[2].u_engine.push_h0/D                -0.68
   final  gen_engine[2].u_engine.push_v0/D                -0.57

Steps on the way, at global route unless marked:

=============================================================  ===========  ===========
Change                                                         base         final
=============================================================  ===========  ===========
mux cone and unload strips, Metal1 cut 0.5                     0 edges,     0 edges,
                                                               -0.820 ns    -2.987 ns
the same, routed by ``make route``, extracted                  -0.840 ns,   not judged
                                                               TNS -44.1    (SRAM clock)
polarity-aware SRAM clock lift                                 unchanged    1 edge,
                                                                            -0.681 ns
the same, scratch route without the gate, extracted            not run      -0.807 ns,
                                                                            TNS -7.7
Metal1 cut 0.45                                                0 edges,     1 edge (same),
                                                               -0.440 ns    -0.671 ns
routing from Metal2 (committed)                                0 edges,     0 edges,
                                                               -0.470 ns    -0.736 ns
=============================================================  ===========  ===========

Still failing
-------------

* Setup at the slow corner on extracted wires: -0.54 ns in the base and -0.80 ns in the final, on the
  visited-flag lookup and push logic inside the engines, on SRAM read data into ``phase_data``, and in
  the base on one dispatch word and on front-end reset recovery. None of these was worked on here.
* The final revision's extracted TNS rose from -17.3 ns to -58.3 ns while its WNS improved. The scratch
  route of the step before (still routing on Metal1) gave -7.7 ns, so part of this may come from the
  change of routing layers and part from run-to-run spread, which was not separated.
* In the final revision the worst slacks at global route and after extraction now agree within 0.1 ns,
  but the global route's TNS (-6.4 ns) is still far more optimistic than the extracted one.
* The router warns that 2.3% (final) and 3.1% (base) of the die is above what detailed routing can fill.
  Detailed routing cleared it here without a marker, but the margin is thin.
* Sign-off checks (KLayout DRC, LVS) were not run on the new GDS.
