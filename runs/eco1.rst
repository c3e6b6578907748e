ECO 1 on the released layouts
=============================

ECO 1 puts the quality field into bits 31:25 of every pixel word (interface specification, Output
stream). The ECO stage (plan, section "ECO 1: quality in the output word") runs on each revision's
released routed database, which ``make gds`` rebuilds exactly from the release 1.0 sources. These runs
decided its form. All of them are ``make eco REVISION=<revision>_eco1`` at 8 threads, a few minutes
each, judged first by the flow's own extraction and then by ``signoff run --only slack,frozen``.

What changes
------------

The cone report of the stage (``build/<level>/eco/cones.txt``) on the patched RTL's synthesis:

=============================================  ============  ============
Figure                                         base_eco1     final_eco1
=============================================  ============  ============
changed registers (new)                        104 (48)      104 (48)
cone cells copied                              315           320
cone nets taken from released nets             78            54
equal values refused for other inputs          0             0
released gates removed as dead                 62            63
released nets tapped by a buffer               175           174
new registers on another leaf (new leaves)     48 (27)       48 (17)
new registers in a link outside their branch   21            20
=============================================  ============  ============

Only the 56 unload registers of bits 31:25 and 63:57 and the 48 new read registers change. The output
mux, FIFO and host registers of those bits were kept by synthesis in release 1.0 and already carry the
bits with the same logic. The report's cross-check lists no changed register whose cone reads the same
signals as before. It also counts 257 (base) and 127 (final) unlisted registers whose cones read other
signals in the two syntheses, which is synthesis sharing logic differently; the equivalence proofs decide
those, and pass (below).

The removed gates are the old next-state gates of the unload registers (an AND of the register's output
with its hold enable, one per bit) and the buffers and inverters that fed only them. They are the
``except`` list of each ECO level's ``[frozen]`` table.

Trials
------

The first trial copied the cones as synthesized and repaired them on placement estimates. Two things went
wrong. The estimates showed released paths failing that pass when extracted, and repair then changed
the clock tree and moved three released cells. A released path from the core reset synchronizer to lane
4's clock gate, untouched by the ECO, went to -0.324 ns at the flow's extraction. Repair also shifted
released cells by one site to make room for its buffers, and eight moved in the second trial. The stage
now routes the patch as placed, repairs only on extracted wires, sets every released cell dont_touch and
locked during repair and routing, and keeps repair from moving cells and from changing the clock tree
(the router's settings for that are in its hook of the tool set). After that no
released cell moved and none was resized.

In the final revision the copied cones also built the unload enable again from the output mux in the
east column, a long path into each engine, and hung the lane-select gates on the released read
registers that feed the pop loop's bucket select. The engines' pop paths fell from -0.09 to -0.256 ns at
the flow's extraction. Cone nets are now taken from released nets that give the same values on 4,096
random patterns and read the same registers, macro pins and ports, which cut the cone from 421 to 320
cells, and every released net that the ECO reads is tapped by its own buffer beside its driver.

Sign-off then showed the clock attachment at fault, three times. New registers had joined nets of the tree above the
leaves, because such nets have free places. One read register of engine 1 was clocked early and missed
its read by 0.031 ns, and in the base revision a read register of engine 3 on a level-four net missed
hold by 0.007 ns on its new scan link into engine 2. A leaf is now a net whose buffer drives registers
alone, and a new scan link runs between registers of the same engine clock where the chain's share
allows. Next, leaves up to 150 um away gave eight clock pins of final_eco1 164 ps of slew at the
typical corner, against sign-off's 150 ps, and two read registers of its engine 2 still sat on their
neighbour's leaf 300 and 400 um away, because that leaf had room. A new register now takes a leaf within
40 um, else a new leaf beside it, and so every one of them got its own nearby leaf (27 new leaves in
base_eco1, 17 in final_eco1).

=====================================================  ==================  =================  ===============
Final revision trial                                   flow setup (ns)     sign-off setup     sign-off hold
=====================================================  ==================  =================  ===============
release 1.0 (for comparison)                           -0.086              +0.069             +0.128
cones as synthesized                                   -0.256              not run            not run
cones from released nets where they match              -0.226              -0.031             +0.010
leaves drive registers only, scan links by branch      -0.197              not run            not run
taps on released nets                                  -0.169              +0.088             +0.057
leaves within 40 um (kept)                             -0.194              +0.097             +0.128
=====================================================  ==================  =================  ===============

The flow's extraction reads the engines' pop paths about 0.16 ns worse than sign-off, as it did in
release 1.0. The base revision's ECO reads +0.048 ns in the flow and +0.164 ns in sign-off.

The first whole sign-off run of the final ECO level failed its parasitics check: 186 nets had partial
parasitics. They were the nets of the 48 new registers, whose names the stage had created with bare
brackets, while the layout keeps a register's brackets escaped, so a reader of the DEF took them for bus
indices and lost the pins. The stage now creates them escaped, and the run was started again.

New paths at placement
----------------------

Before routing, the patch stage times the new paths on placement estimates
(``build/<level>/eco_1_patch.rpt``). The quality macro reads into the new registers had +0.521 ns (base)
and +0.497 ns (final), with each register beside its pin, so neither the patch nor the RTL needed another
register there. The unload registers' new inputs read -2.6 and -1.8 ns: minimum-size gates and taps
driving wires across the engine band, unsized and unbuffered. Repair on the routed wires sized and
buffered them, and none of them is among the worst paths of the ECO levels.

Before and after
----------------

Sign-off's slack check on the released layouts rebuilt from the release 1.0 sources
(``signoff run --only slack``) and on the ECO levels of commit 49b7e92's flow (``signoff run --only
clocks,slack,frozen,parasitics,electrical``, and equiv for the base):

===========================  ============  ============  ============  ============
Slack (ns)                   base          base_eco1     final         final_eco1
===========================  ============  ============  ============  ============
setup, func, slow            +0.157        +0.164        +0.069        +0.097
setup, func, typical         +2.392        +2.373        +2.404        +2.396
setup, func, fast            +2.894        +2.882        +2.879        +2.874
setup, shift, slow           +4.180        +4.180        +4.162        +4.162
setup, shift, fast           +5.772        +5.772        +5.752        +5.752
hold, func, slow             +0.325        +0.340        +0.363        +0.365
hold, func, fast             +0.123        +0.131        +0.128        +0.128
hold, shift, slow            +0.325        +0.340        +0.363        +0.365
hold, shift, fast            +0.123        +0.131        +0.128        +0.128
===========================  ============  ============  ============  ============

The worst paths are still the engines' pop paths in both revisions, and the ECO's own paths are not among
them. The clock skew that sign-off reports went from 0.42 to 0.59 ns in the base revision and from 0.64
to 0.83 ns in the final revision, from the new leaves, which hang from nets up to a few levels above the
released leaves, with their buffers copied beside the new registers.

Frozen figures of the same runs, against each revision's released routed DEF:

=====================  ============  ============
Figure                 base_eco1     final_eco1
=====================  ============  ============
cells added            1,108         1,409
cells removed          62            63
cells resized          0             0
cells moved            0             0
nets rerouted          2,891         2,997
=====================  ============  ============

The cells added are the cone cells, the 48 read registers, the taps, the new clock leaves' buffers and
repair's buffers (the largest share). Hold repair pads ends that meet the flow's hold margin (0.08 ns)
narrowly as well as those that miss it. In final_eco1 it found 3 ends under the margin and added 146
buffers, 126 of them on released scan and input paths of the front end near the ingest, which the ECO did
not touch. They cost nothing in slack (sign-off hold is +0.128 ns, as released) but add cells and rerouted
nets. Hold repair limited to the ends that miss would leave them out, and was not tried. Nets rerouted counts every net whose wires differ
from the released DEF, released nets that the router moved aside included.

Whole sign-off runs
-------------------

Each ECO level then had a whole run, ``signoff run signoff/puu_<level>.toml --record -j 12``, on the layouts
of commit 49b7e92's flow, which a fresh clone in CI rebuilt byte for byte (the final level's DEF compared).
The final level's run, from commit 18d28d9, took 64 minutes, 62 of them in the DRC deck with its extra
rules:

::

   PASS  gatesim      22 of 22 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  lvs          11 of 11 items passed, 1169 s
   PASS  rtl          7 of 7 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 3847 s
   OPEN  equiv        5 of 6 items passed, 582 s
           error registers: 8 of 15910 registers' next states are undecided:
           u_front_end.u_quality.gen_pdv.u_pdv_quality.product_high[11], ... [open: tool: ...]
   SIGNOFF OPEN puu_final_eco1 (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels,
   faults, record

The undecided registers are the high half of the PDV unit's product, which the ECO leaves as released.
The ECO netlist keeps release 1.0's multiplier, and the synthesis of the patched RTL, which is the
reference of the equiv check, built it in another form. The check's engine gave no answer on them, also
with every time-out four times longer (``patience = 4``, 288 s against 343 s, so it is no time-out). In
release 1.0 the reference was the synthesis that the layout came from, and the check passed. ``make equiv
REVISION=final_eco1`` proves the routed netlist equal to the patched RTL, and sign-off's rtl check proved
14,919 of 15,911 next states against the patched RTL and found no difference in 64 random runs of 20,000
cycles for the rest. The item stands in ``signoff/pending`` as a ``tool:`` row.

============================  =====================  =====================
Figure                        final (release 1.0)    final_eco1
============================  =====================  =====================
setup, slow corner            +0.069 ns              +0.097 ns
hold, fast corner             +0.128 ns              +0.128 ns
power (workload, typical)     116.5 mW               117.8 mW
IR drop, VDD / VSS            0.130% / 0.111%        0.131% / 0.115%
DRC                           0 in 862 rules         0 in 862 rules
coverage, lines / branches    99.24% / 97.61%        99.24% / 97.61%
mutants, all / control        27 of 30 / 17 of 20    28 of 30 / 17 of 20
cycles a tile                 1,282                  1,282
clock skew                    0.64 ns                0.83 ns
============================  =====================  =====================

The base level's first whole run, started at 01:36 beside a CI run in a fresh clone, was killed by the
kernel for want of memory after 25 minutes, with its rtl, lvs and routing checks passed and its DRC deck
running (the sign-off process held 11 GB, and the CI run's layout and sign-off steps the rest). It wrote
no verdict and no figures. The base level's run was then started again with the machine to itself.

The base level's second whole run, from commit 2d52763 with the machine to itself, took 62 minutes, 58 of
them in the DRC deck:

::

   PASS  rtl          7 of 7 items passed, 1479 s
   PASS  drc          3 of 3 items passed, 3491 s
   SIGNOFF PASS puu_base_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

============================  =====================  =====================
Figure                        base (release 1.0)     base_eco1
============================  =====================  =====================
setup, slow corner            +0.157 ns              +0.164 ns
hold, fast corner             +0.123 ns              +0.131 ns
power (workload, typical)     116.6 mW               118.0 mW
IR drop, VDD / VSS            0.117% / 0.115%        0.118% / 0.115%
DRC                           0 in 862 rules         0 in 862 rules
coverage, lines / branches    99.08% / 97.14%        99.08% / 97.14%
mutants, all / control        29 of 30 / 18 of 20    29 of 30 / 18 of 20
rtl points on random cycles   782                    782
cycles a tile                 1,282                  1,282
clock skew                    0.42 ns                0.59 ns
============================  =====================  =====================

The final level with the released operators' form
-------------------------------------------------

The equiv check compares the routed netlist with its level's synthesized netlist. In final_eco1 that was
a synthesis of the patched RTL made from scratch, which built the PDV unit's product (a sum of eight
masked, shifted terms) with another adder arrangement than release 1.0's synthesis had, while the ECO
netlist keeps the released cells. The fan-in cone of ``product_high[11]`` had 361 cells in the released
netlist and 367, of other kinds, in the patched one, and the check's SAT engine decided neither way.

Synthesis now records how it built each operator in the released run, and an ECO level's synthesis
builds its operators in the same form from that record (plan, "ECO 1", patch step; the tool set's notes
give the commands). The released netlists came out byte for byte as before, and so did base_eco1's
patched netlist, so base_eco1's layout and its run above stand. In final_eco1, 184 of 185 operators were
built as released; the one built anew is the unload word that the patch changes. Sign-off's equiv
(``--only equiv``) then passed in 63 s against the layout routed before, all 15,910 registers decided.
The pending row was removed.

The ECO stage was run again on final_eco1's new synthesis (115,217 cells with buffers, against 114,782):

=============================================  =============  =============
Figure (final_eco1)                            before         now
=============================================  =============  =============
cone cells copied                              320            310
cone nets taken from released nets             54             59
released nets tapped by a buffer               174            173
new registers on another leaf (new leaves)     48 (17)        48 (17)
new registers in a link outside their branch   20             20
flow setup after repair                        -0.194 ns      -0.167 ns
=============================================  =============  =============

Hold repair added 139 buffers in its first round and padded 16 more ends that met hold narrowly in its
second. Of the 155 hold cells in the final DEF, 118 stand in the front end west of x = 700 um, above the
engine rows, on released paths near the ingest that the ECO did not change (the red column in
``runs/final_eco1_cells.png``), as in the layout before.

Its whole run, ``signoff run signoff/puu_final_eco1.toml --record -j 14`` from commit ba97bc1 (the
record is in commit d90c65e), took 70 minutes, nearly all of it in the DRC deck with its extra rules (4,212 s):

::

   PASS  equiv        6 of 6 items passed, 362 s
   PASS  frozen       6 of 6 items passed, 621 s
   PASS  lvs          11 of 11 items passed, 1288 s
   PASS  rtl          7 of 7 items passed, 1774 s
   PASS  drc          3 of 3 items passed, 4212 s
   SIGNOFF PASS puu_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

============================  =====================  =====================  =====================
Figure                        final (release 1.0)    final_eco1 before      final_eco1 now
============================  =====================  =====================  =====================
setup, slow corner            +0.069 ns              +0.097 ns              +0.100 ns
setup, typical / fast         +2.404 / +2.879 ns     +2.396 / +2.874 ns     +2.396 / +2.874 ns
hold, fast corner             +0.128 ns              +0.128 ns              +0.128 ns
hold, slow corner             +0.363 ns              +0.365 ns              +0.366 ns
setup, shift, slow            +4.162 ns              +4.162 ns              +4.162 ns
power (workload, typical)     116.5 mW               117.8 mW               117.8 mW
IR drop, VDD / VSS            0.130% / 0.111%        0.131% / 0.115%        0.131% / 0.115%
DRC                           0 in 862 rules         0 in 862 rules         0 in 862 rules
coverage, lines / branches    99.24% / 97.61%        99.24% / 97.61%        99.24% / 97.61%
mutants, all / control        27 of 30 / 17 of 20    28 of 30 / 17 of 20    28 of 30 / 17 of 20
rtl points on random cycles   993                    992                    992
cycles a tile                 1,282                  1,282                  1,282
clock skew                    0.64 ns                0.83 ns                0.85 ns
cells added                   -                      1,409                  1,349
cells removed                 -                      63                     63
cells resized / moved         -                      0 / 0                  0 / 0
nets rerouted                 -                      2,997                  2,934
equiv                         pass                   open (8 undecided)     pass
============================  =====================  =====================  =====================

The own checks on the layout that this run signed off (``make checks``, ``make equiv``, ``make views``,
``make views_check``, ``make model_check`` against this run, ``make lef_compare``): four-state and
floorplan checks pass; scan shift passes through all eight chains (2,259 or 2,258 flops on chains 0 to
6, 95 on chain 7); the routed netlist is proved equal to the patched RTL (exit 0); the views check passes
12 of 12; the model check passes 54 of 54, the largest difference the ingest's hold at the slow corner
(model +0.667 ns, sign-off +0.504 ns, 2.4% of the period); and all four abstracts are equal. On base_eco1's layout, which did not change, the views check passed 12 of 12
and the model check 54 of 54 (largest difference 1.7% of the period, the ingest's
``s_axis_tready`` at the slow corner).
