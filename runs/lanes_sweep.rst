Lane count from the first synthesis
===================================

The base revision was synthesized at the slow corner and 6.666 ns with LANES from 5 to 8, units kept as
separate modules so that the count can be split by unit. Only the package parameter changed between
the builds. Cells are counted without buffers and ties, as the sign-off size check counts them.

=====  ==============  ======================  =================
LANES  Cells           Cells with buffers      Area with SRAMs
=====  ==============  ======================  =================
5      88,953          94,254                  2.389 mm2
6      91,638          97,753                  2.432 mm2
7      95,094          101,008                 2.473 mm2
8      98,475          104,368                 2.512 mm2
=====  ==============  ======================  =================

Each lane costs about 3,300 cells. Eight lanes land 1.5% over the specification's 97,000 and seven
land 2.0% under, so LANES stays at 8, which is also the count that the throughput goal names. An
earlier sweep on the first engine RTL (before its pop pipeline was reworked) gave 102,593 cells at
eight lanes, so the count was taken again on the RTL of commit 83e3348.

The flat synthesis that goes to layout has 97,763 cells without buffers (103,230 with them). Its own
estimate of the layout met 6.666 ns.
