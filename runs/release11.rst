Release 1.1: clean make signoff
===============================

The release run is ``make signoff`` in a fresh clone of commit d90c65e, with ``build/`` linked to an empty
folder and the specification's lock beside the clone, so that sign-off's lock check compared all 31
locked files (0 missing or changed). It rebuilt both revisions from the RTL to GDS and views side by side,
each followed by its ECO 1 level on the layout just built, ran the sign-off command on all four levels
with ``--release``, and then the project's own checks. Every step passed, and the run took 136 minutes
20 seconds on the 15-core machine (``time make signoff``). The commits after d90c65e change documents and
run records only.

Steps
-----

From ``build/signoff/make_signoff.log``:

::

   05:58:22 layouts of base final, side by side
   06:08:26 layouts done: all built
   06:08:26 signoff run signoff/puu_base.toml --release -j 14
   06:33:36 SIGNOFF PASS puu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   06:33:36 signoff run signoff/puu_base_eco1.toml --release -j 14
   07:00:36 SIGNOFF PASS puu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
   07:00:36 signoff run signoff/puu_final.toml --release -j 14
   07:26:47 SIGNOFF PASS puu_final: 31 passed; not applicable: rebuilt, levels, faults
   07:26:47 signoff run signoff/puu_final_eco1.toml --release -j 14
   07:52:57 SIGNOFF PASS puu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   07:52:57 make checks REVISION=base
   ...      (checks, equiv, views_check, model_check for each of the four levels)
   08:14:36 make lef_compare
   08:14:36 make proofs
   08:14:37 make eco1_cases_check
   08:14:42 make signoff: every step passed

The clean build gave the same layouts as the builds behind the whole runs: each level's final DEF equals,
apart from its header, the one that the whole ``--record`` runs signed off (base and final from commit
187c710's sources, base_eco1 from commit 2d52763, final_eco1 from commit ba97bc1). The released levels'
layouts are again those of release 1.0.

Sign-off
--------

==============================  ==============  ==============  ==============  ==============
Figure                          base            base_eco1       final           final_eco1
==============================  ==============  ==============  ==============  ==============
verdict                         PASS, 30        PASS, 31        PASS, 31        PASS, 31
run time                        25 min 10 s     27 min 0 s      26 min 11 s     26 min 10 s
setup, func, slow corner        +0.157 ns       +0.164 ns       +0.069 ns       +0.100 ns
hold, func, fast corner         +0.123 ns       +0.131 ns       +0.128 ns       +0.128 ns
setup, shift, slow corner       +4.180 ns       +4.180 ns       +4.162 ns       +4.162 ns
power (workload, typical)       116.6 mW        118.0 mW        116.5 mW        117.8 mW
IR drop, VDD                    0.117%          0.118%          0.130%          0.131%
DRC errors                      0 in 590 rules  0 in 590 rules  0 in 590 rules  0 in 590 rules
coverage, lines                 99.08%          99.08%          99.24%          99.24%
coverage, branches              97.14%          97.14%          97.61%          97.61%
mutants, all                    29 of 30        29 of 30        27 of 30        28 of 30
mutants, control                18 of 20        18 of 20        17 of 20        17 of 20
rtl points on random cycles     782 of 44,630   782 of 44,774   993 of 50,777   992 of 50,921
record                          18 of 18        18 of 18        18 of 18        18 of 18
cycles a tile                   1,282           1,282           1,282           1,282
cells synthesized               101,839         102,796         112,976         115,217
cells placed and routed         121,510         122,556         135,178         136,464
clock skew                      0.42 ns         0.59 ns         0.64 ns         0.85 ns
==============================  ==============  ==============  ==============  ==============

Each ECO level's run has the frozen check against its revision's released DEF, and the final revision's
against the base revision's (ports, pins, pin order and outline). A release run of over 10,000 cells
leaves out the kit's extra DRC rules and says so (``note: the kit's extra rules were not run: this is a
release of over 10,000 cells``). The whole runs of the same layouts ran them and found 0 errors in 862
rules on all four levels. Density was not checked in any run.

ECO 1 before and after
----------------------

From the release runs (released level against its ECO level):

=========================  =========================  =========================
Figure                     base -> base_eco1          final -> final_eco1
=========================  =========================  =========================
cells added                1,108                      1,349
cells removed              62                         63
cells resized / moved      0 / 0                      0 / 0
nets rerouted              2,891                      2,934
setup, slow corner         +0.157 -> +0.164 ns        +0.069 -> +0.100 ns
hold, fast corner          +0.123 -> +0.131 ns        +0.128 -> +0.128 ns
power                      116.6 -> 118.0 mW          116.5 -> 117.8 mW
DRC                        0 -> 0 errors              0 -> 0 errors
=========================  =========================  =========================

``runs/final_eco1_cells.png`` shows final_eco1 with the ECO's cells in red.

Own checks
----------

==================  ===================  ===================  ===================  ===================
Check               base                 base_eco1            final                final_eco1
==================  ===================  ===================  ===================  ===================
``make checks``     4+11+6+8 passed      4+9+8 passed         4+11+6+8 passed      4+9+8 passed
``make equiv``      equivalent           equivalent           equivalent           equivalent
``views_check``     12 passed            12 passed            12 passed            12 passed
``model_check``     54 passed, 1.7%      54 passed, 1.7%      54 passed, 2.1%      54 passed, 2.4%
==================  ===================  ===================  ===================  ===================

``make checks`` is the four-state check, the floorplan check (placed and routed DEF on a released level,
the routed DEF alone on an ECO level, whose placement is the released one) and the scan shift through all
eight chains of the routed netlist. ``make equiv`` proves each level's routed netlist equal to its RTL,
the patched RTL on the ECO levels. The model check's percentage is its largest difference, of the
period; on the final levels it is the ingest's hold at the slow corner, where the model reads better
than the block (0.139 ns and 0.163 ns). ``make lef_compare`` found all four abstracts equal (3,138 lines
alike in 226 sections, the macro's name aside), ``make proofs`` proved both of its properties, and
``make eco1_cases_check`` found the 24 committed expected tiles equal to what the patched model writes.

Not run in the release
----------------------

* The kit's extra DRC rules and the density rules (see above).
* Flat timing of the block inside a chip top.
* CI, which is a separate run (README, Status).
