Release 1.0: clean make signoff
===============================

The release run is ``make signoff`` in a fresh clone of commit 2712ca4, with ``build/`` linked to an empty
folder. It rebuilt both revisions from the RTL to GDS and views side by side, ran the sign-off command on
each with ``--release``, and then the project's own checks. Every step passed, and the run took 70
minutes 35 seconds on the 15-core machine. The commits after 2712ca4 change documents and run records
only.

The first attempt, on commit 8568c69, ran ``signoff run --release --record``. The sign-off command
refuses that pair with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``, so both verdicts were errors, and the model checks that read sign-off's timing failed
for want of it. A release run compares its figures with ``runs/signoff.csv`` (the ``record`` check, within
2%), which the whole runs from commit 187c710 wrote with ``--record``. ``make signoff`` now runs
``--release`` alone.

Steps
-----

From ``build/signoff/make_signoff.log``:

::

   18:59:30 layouts of base final, side by side
   19:06:29 layouts done: both built
   19:06:29 signoff run signoff/puu_base.toml --release -j 14
   19:32:10 SIGNOFF PASS puu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   19:32:10 signoff run signoff/puu_final.toml --release -j 14
   19:58:45 SIGNOFF PASS puu_final: 31 passed; not applicable: rebuilt, levels, faults
   19:58:45 make checks REVISION=base
   20:00:41 make equiv REVISION=base
   20:00:57 make views_check REVISION=base
   20:01:02 make model_check REVISION=base
   20:04:08 make checks REVISION=final
   20:05:59 make equiv REVISION=final
   20:06:23 make views_check REVISION=final
   20:06:28 make model_check REVISION=final
   20:10:03 make lef_compare
   20:10:03 make proofs
   20:10:05 make signoff: every step passed

The clean build gave the same layouts as the build behind the whole runs of commit 187c710: the DEF,
routed netlist and placed DEF of each revision are equal to those of the earlier build, apart from
header lines.

Sign-off
--------

==============================  ================================  ================================
Figure                          Base                              Final
==============================  ================================  ================================
verdict                         SIGNOFF PASS, 30 checks           SIGNOFF PASS, 31 checks
run time                        25 min 41 s                       26 min 35 s
setup, slow corner              +0.157 ns                         +0.069 ns
hold, fast corner               +0.123 ns                         +0.128 ns
shift mode, setup and hold      +4.180 ns, +0.123 ns              +4.162 ns, +0.128 ns
power (workload, typical)       116.6 mW                          116.5 mW
IR drop                         0.12% (1.4 mV)                    0.13% (1.6 mV)
DRC                             0 errors in 590 rules             0 errors in 590 rules
coverage, lines and branches    99.08%, 97.14%                    99.24%, 97.61%
mutants, all and control        29 of 30, 18 of 20                27 of 30, 17 of 20
record                          18 of 18 figures within 2%        18 of 18 figures within 2%
cells                           101,839 synthesized,              112,976 synthesized,
                                121,510 placed and routed         135,178 placed and routed
==============================  ================================  ================================

The final revision's run has one check more than the base's, ``frozen``, which holds its ports, pins, pin
order and outline to the base revision's routed DEF. In a release of over 10,000 cells the sign-off
command leaves out the kit's extra DRC rules and says so (``note: the kit's extra rules were not run:
this is a release of over 10,000 cells``). Those rules ran in the whole runs from commit 187c710, on the
same layouts, and found 0 errors in 862 rules on both revisions, against the 590 rules of the release
runs. Density was not checked in either run.

The notes that the runs print and that limit what was checked:

::

   note: mode shift only shifts scan chains, and was not searched
   note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   note: compared only with scan_en = 0
   note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/puu_func.sdc:55
   note: activity comes from a run without cell delays, so glitch power is left out
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   note: not a full proof: 993 of 50777 compare points rest on 20000 random cycles (final; base 782 of 44630)

The false path at ``puu_func.sdc`` line 55 (core reset synchronizer to the registers it releases) is the one
that ``make proofs`` proves by induction on the release register.

Own checks
----------

========================  ==================================  ==================================
Check                     Base                                Final
========================  ==================================  ==================================
``make checks``           4 + 11 + 6 + 8 passed, 0 failed     4 + 11 + 6 + 8 passed, 0 failed
``make equiv``            routed netlist equivalent           routed netlist equivalent
``make views_check``      12 passed, 0 failed                 12 passed, 0 failed
``make model_check``      54 passed, largest difference       54 passed, largest difference
                          1.7% of the period                  2.1% of the period
========================  ==================================  ==================================

``make lef_compare`` found the two abstracts equal (3,138 lines alike in 226 sections, the macro's name
aside), and ``make proofs`` proved both of its properties (the PDV product's bit 17 and the release
register).

``make checks`` is the four-state check, the floorplan check of the placed and the routed DEF, and the
scan shift through all eight chains of the routed netlist. The model check's largest difference in the
final revision is the ingest hold at the slow corner, where the model reads +0.531 ns and the block,
timed from its ports on sign-off's parasitics, +0.393 ns (0.139 ns, 2.1% of 6.666 ns). The integration
notes tell the top to keep its own hold margin on that interface.

Not run in the release
----------------------

* The kit's extra DRC rules and the density rules (see above).
* Flat timing of the block inside a chip top. The block is one flat level and its own sign-off timing is
  the flat timing, while a top's timing against the models has not been run here.
