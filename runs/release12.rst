Release 1.2: clean make signoff of five levels
==============================================

The release run is ``make signoff`` in a fresh clone of commit 584612e, with ``build/`` linked to an
empty folder and the specification's lock beside the clone, so that sign-off's lock check compared all 36
locked files (0 missing or changed). It rebuilt both revisions from the RTL to GDS and views side by side,
each followed by its ECO 1 level on the layout just built, and the low-power level final_lp from
synthesis after base_eco1; ran the sign-off command on all five levels with ``--release``; and then the
project's own checks. Every step passed, and the run took 195 minutes 9 seconds on the 15-core machine
(``time make signoff``). During its first two sign-off runs, scratch layouts and power estimates of the
power trials (run record "Power recovery: the low-power level final_lp") ran beside it on up to 8
threads. Its sign-off runs took 26 to 31 minutes each, against 25 to 27 minutes in release 1.1. The commits
after 584612e change documents and run records only.

Steps
-----

From ``build/signoff/make_signoff.log``:

::

   16:56:47 layouts of base final, side by side
   17:10:23 layouts done: all built
   17:10:23 signoff run signoff/puu_base.toml --release -j 14
   17:36:45 SIGNOFF PASS puu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   17:36:45 signoff run signoff/puu_base_eco1.toml --release -j 14
   18:07:16 SIGNOFF PASS puu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
   18:07:16 signoff run signoff/puu_final.toml --release -j 14
   18:37:51 SIGNOFF PASS puu_final: 31 passed; not applicable: rebuilt, levels, faults
   18:37:51 signoff run signoff/puu_final_eco1.toml --release -j 14
   19:06:47 SIGNOFF PASS puu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   19:06:47 signoff run signoff/puu_final_lp.toml --release -j 14
   19:37:18 SIGNOFF PASS puu_final_lp: 31 passed; not applicable: rebuilt, levels, faults
   19:37:18 make checks REVISION=base
   ...      (checks, equiv, views_check, model_check for each of the five levels)
   20:11:42 make lef_compare
   20:11:43 make proofs
   20:11:45 make eco1_cases_check
   20:11:51 make equiv_patch
   20:11:56 make signoff: every step passed

The clean build gave the same layouts as the builds behind the whole runs: each level's final DEF equals,
apart from its header, the one that its whole ``--record`` run signed off (release 1.1's four levels, and
final_lp from commit dbd6131). The released levels' layouts are again those of release 1.1, and so of
release 1.0 for base and final.

Sign-off
--------

==============================  ============  ============  ============  ============  ============
Figure                          base          base_eco1     final         final_eco1    final_lp
==============================  ============  ============  ============  ============  ============
verdict                         PASS, 30      PASS, 31      PASS, 31      PASS, 31      PASS, 31
run time                        26 min 22 s   30 min 31 s   30 min 35 s   28 min 56 s   30 min 31 s
setup, func, slow corner        +0.157 ns     +0.164 ns     +0.069 ns     +0.100 ns     +0.144 ns
hold, func, fast corner         +0.123 ns     +0.131 ns     +0.128 ns     +0.128 ns     +0.109 ns
setup, shift, slow corner       +4.180 ns     +4.180 ns     +4.162 ns     +4.162 ns     +4.247 ns
power (workload, typical)       116.6 mW      118.0 mW      116.5 mW      117.8 mW      72.1 mW
IR drop, VDD                    0.117%        0.118%        0.130%        0.131%        0.085%
DRC errors                      0 in 590      0 in 590      0 in 590      0 in 590      0 in 590
coverage, lines                 99.08%        99.08%        99.24%        99.24%        99.24%
coverage, branches              97.14%        97.14%        97.61%        97.61%        97.41%
mutants, all                    29 of 30      29 of 30      27 of 30      28 of 30      27 of 30
mutants, control                18 of 20      18 of 20      17 of 20      17 of 20      17 of 20
rtl points on random cycles     782 of        782 of        993 of        992 of        990 of
                                44,630        44,774        50,777        50,921        50,921
record                          18 of 18      18 of 18      18 of 18      18 of 18      18 of 18
cycles a tile                   1,282         1,282         1,282         1,282         1,282
cells synthesized               101,839       102,796       112,976       115,217       105,762
cells placed and routed         121,510       122,556       135,178       136,464       130,681
clock skew                      0.42 ns       0.59 ns       0.64 ns       0.85 ns       0.67 ns
==============================  ============  ============  ============  ============  ============

The DRC rule counts are the kit's main deck's (front, back and wells). A release run of over 10,000 cells
leaves out the kit's extra DRC rules and says so; the whole runs of the same layouts ran them and found 0
errors on all five levels. Density was not checked in any run. The ECO levels' frozen checks hold them
to their revisions' released DEFs, and the final revision's and final_lp's hold them to the base
revision's (ports, pins, pin order and outline).

final_eco1 before and after the power recovery
----------------------------------------------

From the release runs of final_eco1 and final_lp above, at the typical corner over the same window of the
workload run (75,704 to 144,044 ns), unless a row says otherwise:

=================================  ==========================  ===============================================
Figure                             final_eco1                  final_lp
=================================  ==========================  ===============================================
power                              117.81 mW                   72.06 mW (goal at most 106.0)
clock network                      26.43 mW                    17.91 mW
sequential                         60.84 mW                    24.84 mW
combinational                      14.59 mW                    13.33 mW
macro (SRAMs)                      15.95 mW                    15.99 mW
internal / switching / leakage     91.29 / 26.49 / 0.030 mW    52.18 / 19.85 / 0.029 mW
stream idle between tiles (flow)   84.5 mW                     49.3 mW
cells synthesized                  115,217                     105,762
cells placed (sign-off's count)    136,464                     130,681
cell area                          2,138,847 um2               2,090,976 um2
registers                          15,906                      15,906
clock gates                        15                          1,123 (15 of the RTL, 128 on the visited
                                                               flags, 980 from synthesis)
clock tree buffers                 3,065                       6,239
clock skew, latency, slew          0.85 ns, 2.56 ns, 74 ps     0.67 ns, 2.47 ns, 71 ps
setup, func, slow / fast corner    +0.100 / +2.874 ns          +0.144 / +3.030 ns
hold, func, fast / slow corner     +0.128 / +0.366 ns          +0.109 / +0.343 ns
setup / hold, shift (slow, fast)   +4.162 / +0.128 ns          +4.247 / +0.109 ns
static IR drop, VDD                0.131%                      0.085%
DRC (router, main deck)            0, 0                        0, 0
=================================  ==========================  ===============================================

The idle row is the flow's own estimate (``make power_estimate ACTIVITY=idle``, 1,536 idle core cycles
after each tile) on the final databases of the development builds, whose DEFs equal these; it is not a
sign-off figure. Clock gates and buffers are counted by ``flow/power_breakdown.py`` on each release run,
which also gives the power by unit (registers, logic, clock tree share and SRAMs together):

=======================  ==========  ========  ======
Unit (mW)                final_eco1  final_lp  saved
=======================  ==========  ========  ======
ingest and gearbox       14.48       7.07      7.41
lanes 0 to 7             8.43        8.14      0.29
lane sum                 4.78        4.56      0.22
CORDIC                   6.41        6.28      0.13
quality and PDV          2.64        2.70      -0.06
dispatch                 1.15        0.53      0.62
engine 0                 24.63       13.32     11.31
engine 1                 13.36       6.14      7.22
engine 2                 15.82       7.41      8.41
engine 3                 18.62       9.30      9.32
output mux               1.52        0.80      0.72
FIFO                     4.44        4.22      0.22
host stream              1.23        1.13      0.10
reset logic, rest        0.32        0.45      -0.13
total                    117.81      72.06     45.75
=======================  ==========  ========  ======

Both breakdowns equal, line for line, those of the runs that the run record "Power recovery: the
low-power level final_lp" reports. ``runs/final_lp_gates.png`` shows final_lp with its clock gates
marked.

Own checks
----------

==================  ================  ================  ================  ================  ================
Check               base              base_eco1         final             final_eco1        final_lp
==================  ================  ================  ================  ================  ================
``make checks``     4+4+11+6+8        4+4+9+8           4+4+11+6+8        4+4+9+8           4+4+11+6+8
``make equiv``      equivalent        equivalent        equivalent        equivalent        equivalent
``views_check``     12 passed         12 passed         12 passed         12 passed         12 passed
``model_check``     54 passed, 1.7%   54 passed, 1.7%   54 passed, 2.1%   54 passed, 2.4%   54 passed, 2.5%
==================  ================  ================  ================  ================  ================

``make checks`` is the four-state check on the RTL and on the routed netlist (4 items each), the floorplan
check (placed and routed DEF on a level laid out from synthesis, the routed DEF alone on an ECO level,
whose placement is the released one) and the scan shift through all eight chains of the routed netlist
(8 items). final_lp placed at 62.9% utilization (120,372 cells, 1.979 mm2 over 3.146 mm2) beside the
final revision's 63.9%, and its chains hold 2,258 or 2,259 flops on chains 0 to 6 and 95 on chain 7, as
final_eco1's do. ``make equiv`` proves each level's routed netlist equal to its RTL (the patched RTL on
the ECO levels and final_lp). The model check's percentage is its largest difference, of the period.
``make lef_compare`` found the four other abstracts equal to the base revision's (3,138 lines alike in 226
sections, the macro's name aside), ``make proofs`` proved both of its properties, ``make
eco1_cases_check`` found the committed expected tiles equal to what the patched model writes, and ``make
equiv_patch`` proved the low-power patch's visited-flags module equal to the released one.

Not run in the release
----------------------

* The kit's extra DRC rules and the density rules (see above).
* Flat timing of the block inside a chip top.
* CI, which is a separate run: 48 of 48 steps in 3,223 s on a fresh clone of commit aca32ce (README,
  Status).
