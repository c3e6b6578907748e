Final revision utilization
==========================

On the frozen RTL the final revision placed at 65.3% in the frozen outline, against the specification's
"near 62%", which the floorplan check reads as 60 to 64%. The base placed at 56.4%. The PDV unit had
already been reworked once to about two thirds of its first area. Three further changes were tried, each
aimed at a different cause found in the reports, and each was judged at placement with the floorplan
check. Utilization is standard-cell area over the core less the SRAMs and the keep-out (3.146 mm2).

Key line in modulation-ranked tiles
-----------------------------------

The PDV line carried a 71 x 8 key line only so that a modulation-ranked tile's key stayed aligned with
its phase. For PDV-ranked tiles the line's key was thrown away at the output tap. Modulation-ranked tiles
now bypass the line, and a modulation-ranked tile that would overtake the tail of a PDV-ranked tile holds
the front end while the line drains (71 cycles at a select change, none otherwise). The synthesized final
netlist lost 568 flops and 22,914 um2 (2,712,728 to 2,689,814 um2), and the base netlist is unchanged.
Every testbench run passes, and the workload still takes 1,282 cycles a tile.

Engine regions
--------------

Setup repair at placement added 3,172 more cells to the final revision than to the base, although the
engines are the same in both. The extra cells sat mostly in the two engine bands, on the visited-flag
write paths. With one region a band the placer interleaved the band's two engines along x and put each
engine's 1,024 visited flags at one end of the band, 600 to 800 um from that engine's control, and which
engine drew the far end changed from run to run. Cutting each band into one region per engine helped on
the frozen RTL but hurt on the new one, and the routed layouts with it missed setup in both revisions
(base -0.296 ns, final -0.547 ns, every failing path inside an engine), because each engine's logic then
faced only half of its own macro row. The cut was taken out again.

Reset release paths
-------------------

The worst recovery paths at placement ran from the core reset synchronizer through a unit's release gate
and up to 20 slew buffers across the die (final -1.65 ns, 1,830 endpoints). The release gate holds the
unit's reset low at the edge where the synchronizer releases, so those paths are false. They are now
excluded in the functional constraints, with an induction proof on the release register (``make
proofs``). This saved few cells but removed most of the negative slack at placement.

Results
-------

Each row is ``make place`` of the final revision from synthesis, on eight threads.

==========================================  ===========  ============  ===========  =====================
Run                                         Commit       Cells placed  Utilization  WNS / TNS (ns)
==========================================  ===========  ============  ===========  =====================
frozen RTL                                  51a6fbe      129,418       65.3%        -1.655 / -1,238.6
engine regions on the frozen RTL            (scratch)    127,751       64.9%        -1.373 / -837.7
key line bypass                             7a56221      127,918       63.9%        -1.987 / -2,149.9
key line bypass, engine regions             (scratch)    128,384       64.4%        -1.950 / -2,262.6
key line bypass, engine regions, reset      e96d05f      128,917       64.4%        -1.397 / -370.3
paths
key line bypass, reset paths                b105f9b      127,747       63.8%        -0.878 / -53.2
the same, with a fixed buffer on every pin  5043ae0      127,731       63.9%        -1.200 / -215.8
==========================================  ===========  ============  ===========  =====================

The scratch rows ran from a copy of the flow with the one change named. The port buffers of the last row
make the two revisions' abstracts equal and are not aimed at area. The base revision places at 56.6% at
commit 5043ae0 (56.4% on the frozen RTL). The final revision now passes the floorplan check at 63.9%,
1.9 points above "near 62%". What remains is mostly the PDV unit's storage for its 3 x 3 window
(full phases for 71 steps, the row above and the mask), about 11,000 cells where 8,000 were estimated.
Placement alone moves the figure by about half a point between runs of nearly the same netlist, as the
rows above show.

Sign-off's utilization
----------------------

Sign-off's placement check reports 67.3% for the base and 73.5% for the final revision of release 1.0.
That figure is the cell area and the SRAM area together over the rows' bounding box (4,288,543 um2), on
the routed layout. For the final revision it is (2,124,202 + 1,028,844) / 4,288,543 = 73.5%. The floorplan
check divides the cell area alone by the core less the SRAMs and the keep-out (3,145,820 um2) and reads
the placed design, so the same revision gives 2,009,125 / 3,145,820 = 63.9% there, and 2,124,202 /
3,145,820 = 67.5% on the routed layout. The clock tree and the repair after placement add 7,447 cells
(115,077 um2) to the final revision and 6,077 cells (78,634 um2) to the base. Only the floorplan check's
figure is held to the specification's 57% and 62%. The opening notes of Runs derive both figures for
both revisions.
