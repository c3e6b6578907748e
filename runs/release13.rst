Release 1.3: clean make signoff of six levels
=============================================

The release run is ``make signoff`` in a fresh clone of commit e2fb83a, with ``build/`` linked to an
empty folder and the specification's lock beside the clone, so that sign-off's lock check compared all 38
locked files (0 missing or changed). It rebuilt both revisions from the RTL to GDS and views side by side,
each followed by its ECO 1 level on the layout just built, the low-power level final_lp from synthesis
after base_eco1, and the spare-cell level final_spare from final_lp's netlist after it; ran the sign-off
command on all six levels with ``--release``, one at a time on 14 cores; and then the project's own
checks. It ran alone on the 15-core machine and took 208 minutes 57 seconds (``time make signoff``).

All six sign-off runs ended ``SIGNOFF PASS``. Of the own checks, every one passed but ``make model_check``
on final_spare, which failed 1 of its 54 items (see "The model check on final_spare" below). That failure
was a fault of the check, which timed the block's inputs with the views' constraints rather than
sign-off's. The check was corrected in a later commit, which changes no design, flow or constraint file,
and ``make model_check`` was run again with it on the six levels of this build: 54 of 54 on each. The
make run itself therefore ended ``make signoff: failed: model_check_final_spare``, and no second whole
``make signoff`` was run with the corrected check.

The commits after e2fb83a change CI's script, the model check and documents only. CI's change limits
how many of its layout sign-off runs go side by side (README, Status).

Steps
-----

From ``build/signoff/make_signoff.log``:

::

   04:34:25 layouts of base final, side by side
   04:53:53 layouts done: all built
   04:53:53 signoff run signoff/puu_base.toml --release -j 14
   05:17:06 SIGNOFF PASS puu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   05:17:06 signoff run signoff/puu_base_eco1.toml --release -j 14
   05:43:10 SIGNOFF PASS puu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
   05:43:10 signoff run signoff/puu_final.toml --release -j 14
   06:09:43 SIGNOFF PASS puu_final: 31 passed; not applicable: rebuilt, levels, faults
   06:09:43 signoff run signoff/puu_final_eco1.toml --release -j 14
   06:36:22 SIGNOFF PASS puu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   06:36:22 signoff run signoff/puu_final_lp.toml --release -j 14
   07:01:42 SIGNOFF PASS puu_final_lp: 31 passed; not applicable: rebuilt, levels, faults
   07:01:42 signoff run signoff/puu_final_spare.toml --release -j 14
   07:29:10 SIGNOFF PASS puu_final_spare: 31 passed; not applicable: rebuilt, levels, faults
   07:29:10 make checks REVISION=base
   ...      (checks, equiv, views_check, model_check for each of the six levels)
   07:59:46 make model_check REVISION=final_spare
   08:03:12 make model_check REVISION=final_spare failed
   08:03:12 make lef_compare
   08:03:13 make proofs
   08:03:14 make eco1_cases_check
   08:03:18 make equiv_patch
   08:03:22 make signoff: failed: model_check_final_spare

The clean build gave the same layouts as the builds behind the whole runs: each level's final DEF equals,
byte for byte, the one that its whole ``--record`` run signed off (release 1.2's five levels, and
final_spare from commit a1325f3), and final_spare's spare stage DEF (``4_0_spares.def``) equals the
signed-off one too. The released levels' layouts are again those of release 1.2.

Sign-off
--------

==============================  ==========  ==========  ==========  ==========  ==========  ===========
Figure                          base        base_eco1   final       final_eco1  final_lp    final_spare
==============================  ==========  ==========  ==========  ==========  ==========  ===========
verdict                         PASS, 30    PASS, 31    PASS, 31    PASS, 31    PASS, 31    PASS, 31
run time                        23 min 13   26 min 4    26 min 33   26 min 39   25 min 20   27 min 28
setup, func, slow corner (ns)   +0.157      +0.164      +0.069      +0.100      +0.144      +0.185
hold, func, fast corner (ns)    +0.123      +0.131      +0.128      +0.128      +0.109      +0.123
setup, shift, slow corner (ns)  +4.180      +4.180      +4.162      +4.162      +4.247      +4.067
power, workload, typical (mW)   116.6       118.0       116.5       117.8       72.1        71.9
IR drop, worst rail             0.117%      0.118%      0.130%      0.131%      0.085%      0.082%
DRC errors (590 rules)          0           0           0           0           0           0
coverage, lines                 99.08%      99.08%      99.24%      99.24%      99.24%      99.24%
coverage, branches              97.14%      97.14%      97.61%      97.61%      97.41%      97.41%
mutants, all                    29 of 30    29 of 30    27 of 30    28 of 30    27 of 30    27 of 30
mutants, control                18 of 20    18 of 20    17 of 20    17 of 20    17 of 20    17 of 20
rtl points on random cycles     782 of      782 of      993 of      992 of      990 of      992 of
                                44,630      44,774      50,777      50,921      50,921      50,921
record                          18 of 18    18 of 18    18 of 18    18 of 18    18 of 18    18 of 18
cycles a tile                   1,282       1,282       1,282       1,282       1,282       1,282
cells synthesized               101,839     102,796     112,976     115,217     105,762     105,762
cells placed and routed         121,510     122,556     135,178     136,464     130,681     133,192
clock skew (ns)                 0.42        0.59        0.64        0.85        0.67        0.61
==============================  ==========  ==========  ==========  ==========  ==========  ===========

The first five columns equal release 1.2's. A release run of over 10,000 cells leaves out the kit's extra
DRC rules and says so; the whole runs of the same layouts ran them and found 0 errors on all six levels.
Density was not checked in any run. The IR drop row is each level's worse rail: VDD on the first four
levels, VSS on final_lp (VDD 0.078%) and final_spare (VDD 0.064%). Release 1.2's record labels this row
VDD, although final_lp's 0.085% there is VSS's. final_spare's mutation draw is final_lp's (same RTL and
testbench) and left the same three survivors of all kinds and three control survivors
(``tests/README.rst``).

The spare-cell level against final_lp
-------------------------------------

Both columns are sign-off's release runs above, but for utilization, which is the floorplan check's
(placed, spares counted), and the spares, which are the spares check's (``make spares_check``, part of
``make checks``):

==================================  ===================  ===================================
Figure                              final_lp             final_spare
==================================  ===================  ===================================
cells placed (sign-off's count)     130,681              133,192
spares                              0                    2,314 in 222 clusters: inverter 444;
                                                         NAND2, NOR2, A21OI, O21AI, XNOR2,
                                                         MUX2, BUF_4 and antenna diode 222
                                                         each; flip-flop 94
tie cells for the spares            0                    666
cell area                           2,090,976 um2        2,115,964 um2
utilization, floorplan check        62.9% placed         63.9% placed (range 60 to 64%)
power, workload, typical            72.06 mW             71.86 mW (goal at most 106.0)
leakage                             0.0290 mW            0.0292 mW
setup, func, slow / fast corner     +0.144 / +3.030 ns   +0.185 / +2.988 ns
hold, func, fast / slow corner      +0.109 / +0.343 ns   +0.123 / +0.320 ns
setup / hold, shift (slow, fast)    +4.247 / +0.109 ns   +4.067 / +0.123 ns
clock skew                          0.674 ns             0.609 ns
wire length                         6.684 m              6.757 m
IR drop, worst rail                 0.085%               0.082%
DRC, main deck; router              0; 0                 0; 0
==================================  ===================  ===================================

Spares by region and the largest distances, from the spares check in this run:

============  ================  ========  ======
Region        Functional cells  Clusters  Spares
============  ================  ========  ======
front end     60,175            105       1,092
band A        30,918            46        477
band B        30,665            45        478
east column   4,487             12        122
reset corner  2,331             9         96
macro rows    39                5         49
============  ================  ========  ======

::

   PASS distance_inverter: 141.8 um ... limit 150 um
   PASS distance_nand2: 140.4 um ... limit 150 um
   PASS distance_nor2: 141.8 um ... limit 150 um
   PASS distance_a21oi: 143.8 um ... limit 150 um
   PASS distance_o21ai: 137.5 um ... limit 150 um
   PASS distance_xnor: 144.9 um ... limit 150 um
   PASS distance_mux2: 142.8 um ... limit 150 um
   PASS distance_buffer: 144.5 um ... limit 150 um
   PASS distance_flop: 227.9 um ... limit 250 um
   14 passed, 0 failed

``runs/final_spare_spares.png`` shows the level with its spares marked. The metal-only rehearsal on a
copy of this layout is the run record "Metal-only change rehearsal on final_spare"; it was not run again
in the release run.

Own checks
----------

==================  ================  ================  ================  ================  ================  ================
Check               base              base_eco1         final             final_eco1        final_lp          final_spare
==================  ================  ================  ================  ================  ================  ================
``make checks``     4+4+11+6+8        4+4+9+8           4+4+11+6+8        4+4+9+8           4+4+11+6+8        4+4+11+6+8+14
``make equiv``      equivalent        equivalent        equivalent        equivalent        equivalent        equivalent
``views_check``     12 passed         12 passed         12 passed         12 passed         12 passed         12 passed
``model_check``     54 passed, 1.7%   54 passed, 1.6%   54 passed, 2.1%   54 passed, 2.4%   54 passed, 2.5%   53 passed, 3.1%
model_check again   54 passed, 1.7%   54 passed, 1.6%   54 passed, 1.7%   54 passed, 1.7%   54 passed, 1.9%   54 passed, 1.2%
==================  ================  ================  ================  ================  ================  ================

``make checks`` is the four-state check on the RTL and on the routed netlist (4 items each), the floorplan
check (placed and routed DEF on a level laid out from synthesis, the routed DEF alone on an ECO level),
the scan shift through all eight chains of the routed netlist (8 items) and, on final_spare, the spares
check (14 items). The model check's percentage is its largest difference, of the period. ``make
lef_compare`` found the five other abstracts equal to the base revision's, ``make proofs`` proved both of
its properties, ``make eco1_cases_check`` passed 24 of 24, and ``make equiv_patch`` proved the low-power
patch's visited-flags module equal to the released one.

The model check on final_spare
------------------------------

In the make run the check failed one item:

::

   FAIL scan_in 0-6 slow setup: model +3.157 ns, sign-off +2.953 ns, difference +0.204 ns (+3.1% of 6.666 ns)
   53 passed, 1 failed

Every core_clk group at the slow corner was off in the same direction on this level: inputs' setup
+0.18 to +0.20 ns, inputs' hold and ``s_axis_tready`` -0.11 ns. The cause was the reference side of the
check, not the model. Port budgets count from the register whose clock arrival is nearest the mean, and
sign-off picks that register at each corner in a session of that corner alone (at the slow corner
``u_front_end.gen_lane[1].u_lane.sine_product[23]``, at 2.542 ns, the mean). The check's own timing of
the block's inputs read the views' SDC instead, which names one register for all corners, picked while
the views step had both corners loaded (``gen_engine[2].u_engine.u_push_queue.entry_wrap[2]``). At the
slow corner that register's clock comes later than the mean, and every input budget of the check's
timing moved by as much: with sign-off's own constraints of the slow corner, the block's inputs read
0.148 ns more setup slack and 0.125 ns less hold slack than with the views' SDC, and ``scan_in[6]`` read
+3.100 ns against the model's +3.157 ns. final_lp's 2.5% in release 1.2 came mostly from the same cause
(1.6% with sign-off's constraints).

The check now times the block's inputs with sign-off's effective constraints of each corner (and reads
them in sign-off's units, loads in fF). As a test of that timing, the output ``s_axis_tready``, which
the check otherwise takes from sign-off's report, read +2.501 ns setup and +0.969 ns hold there against
sign-off's +2.514 and +0.978 ns at the slow corner. Run again
on the six levels of this build, with the sign-off folders of the release runs, it passed 54 of 54 on
each (the last row of the table above). The largest differences are now the ``scan_out`` 0-6 hold at the
slow corner, where the model reads 0.08 to 0.13 ns less slack than sign-off on every level (1.2 to 1.9%),
so on the pessimistic side. The inputs' differences fell:

==========================  ==================  ==================
Group, slow corner          before              after
==========================  ==================  ==================
final_spare, scan_in setup  +0.204 ns, +3.1%    +0.056 ns, +0.8%
final_spare, s_axis setup   +0.179 ns, +2.7%    +0.032 ns, +0.5%
final_lp, scan_in setup     +0.170 ns, +2.5%    +0.108 ns, +1.6%
final, s_axis hold          +0.139 ns, +2.1%    +0.023 ns, +0.4%
final_eco1, s_axis hold     +0.163 ns, +2.4%    +0.024 ns, +0.4%
==========================  ==================  ==================

So the ingest hold at the slow corner, which earlier records and the README gave as the model reading
0.14 to 0.16 ns better than the block, reads within 0.03 ns of it on the final revision's levels when the
block is timed with sign-off's own budgets. ``make model_check_bad`` on final_spare with the corrected
check still catches its planted fault (the slow model's ``s_axis_tvalid`` setup arc 0.5 ns longer):

::

   FAIL s_axis inputs slow setup: model +1.233 ns, sign-off +1.701 ns, difference -0.468 ns (-7.0% of 6.666 ns)
   selftest: 1 passed, 0 failed

The views' SDC still names the register that the views step picked with both corners loaded. It is not
wrong at the typical and fast corners by much, but a top that reads its port budgets from that file at the
slow corner would take them about 0.15 ns later than sign-off does. This is listed in the README.

Not run in the release
----------------------

* The kit's extra DRC rules and the density rules (see above).
* Flat timing of the block inside a chip top.
* The metal-only rehearsal (run record "Metal-only change rehearsal on final_spare").
* A second ``make signoff`` with the corrected model check.
* CI, which is a separate run: 56 of 56 steps in 3,186 s on a fresh clone of commit 6b259ce with an
  empty environment and ``HOME``, rebuilding all six final DEFs byte for byte as signed off (README,
  Status).
