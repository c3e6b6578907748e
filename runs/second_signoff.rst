Whole sign-off runs on the frozen RTL
=====================================

These runs follow the closure in ``freeze_closure.rst``. Each is ``signoff run
signoff/puu_REVISION.toml --record`` on a revision built from a clean folder by ``make gds views``.

Base revision, second run
-------------------------

The second whole run of the base revision was made on commit 67f1e43, before the last RTL change. Setup
(+0.070 ns), hold (+0.113 ns), electrical, IR drop, power (117.2 mW), LVS, gatesim, mutants, rtl and
equiv passed, and the verdict was SIGNOFF FAIL on three checks:

==============  =============================================================================
Check           Cause, and what followed
==============  =============================================================================
coverage        the push queue's assertion fired in a random-start run, because a release
                register that starts high passed random state to its unit until the first edge;
                the register's output is now also gated by its input (commit ce67e0d)
crossings       the configuration still listed the reset pins as a crossing in the shift mode,
                where both resets are held released; the entry was removed (commit 18e6c09)
drc             13 NW.b1 errors at the corners of the SRAMs' pin sides, where the halos ended at
                the macro's edge; the pin-side halos now cover the corners (commit 5b4abba)
==============  =============================================================================

Base revision, third run
------------------------

Commit 51a6fbe, whose RTL is the frozen one of commit 56f91de and whose flow is that of commit 11a044b.
The verdict:

::

   SIGNOFF PASS puu_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures, as ``runs/signoff.csv`` records them:

==============================  ==============================================================
Figure                          Value
==============================  ==============================================================
setup, functional, slow corner  +0.280 ns, ``gen_engine[1].u_engine.pop_pixel[3]`` to
                                ``gen_engine[1].u_engine.visited_h1``
hold, functional, fast corner   +0.114 ns, ``gen_engine[1].u_engine.pair_phase[8]`` to the
                                engine's phase SRAM
shift mode                      setup +4.32 ns, hold +0.114 ns
clock                           core_clk latency 2.50 ns at the slow corner, skew 0.27 ns
power                           116.3 mW on the workload (clock 25.7, SRAMs 16.0, leakage 0.03)
IR drop                         VDD 0.087% (1.05 mV), VSS 0.150% (1.80 mV)
routing                         0 of 124,371 signal nets open, 0 shorts, 0 router violations
drc                             0 errors from 862 rules of the kit's deck (density not checked)
coverage                        99.08% of lines (965 of 974), 97.12% of branches (405 of 417)
mutants                         29 of 30 caught and 2 proved equivalent; control 17 of 20 and 1
rtl                             13,032 of 13,813 registers' next states proved; 781 rest on
                                64 random runs of 20,000 cycles with no difference
==============================  ==============================================================

The run took 2 h 16 min on 8 cores, most of it in the DRC deck, whose last rule file ended 2 h 8 min
after the start. The project's CI and other runs shared the machine. The sign-off extraction reads setup 0.26 ns better than the flow's own (+0.019 ns).

Final revision
--------------

The first whole run of the final revision (commit 6b7df74, RTL of ce67e0d) passed every check it
finished, with setup and hold met, but failed rtl:

::

   FAIL  rtl          5 of 6 items passed, 2140 s
         fail registers: 73 of 16421 registers' next states differ from the RTL:
         u_front_end.u_quality.gen_pdv.u_pdv_quality.mask_line[0], ...mask_line[10], ...

Every bit of the PDV unit's mask line differed, and so did the two pixel registers that read its last
bit. The synthesized netlist shifts ``mask_line[k - 1]`` into ``mask_line[k]``, as the RTL says. The
check's own reading of the RTL turns the one-bit unpacked array into a vector whose top bit is element
0, so its ``mask_line[k]`` was the netlist's ``mask_line[70 - k]``, and it paired the wrong registers.
The line is now a packed vector (commit 56f91de), whose bits carry the same index in both readings.
The synthesized netlist came out 1,089 cells smaller, so the final revision was laid out again: extracted
setup +0.266 ns, hold +0.026 ns, 0 router DRC markers. That run was stopped in its DRC deck, since the
layout it was checking had been replaced.

On the new layout, ``signoff run --only rtl,slack,electrical`` (commit 51a6fbe) passed:

::

   PASS  electrical   19 of 19 items passed, 684 s
   PASS  slack        36 of 36 items passed, 687 s
   PASS  rtl          7 of 7 items passed, 2144 s
         note: not a full proof: 991 of 52451 compare points rest on 20000 random cycles
   figures: period_ns=6.666 setup_slack_ns=0.29053 hold_slack_ns=0.033988

The worst setup path is engine 2's phase SRAM read into ``phase_data[1]`` (+0.291 ns at the slow corner),
and the worst hold path is ``gen_engine[2].u_engine.pair_phase[1]`` into the same SRAM (+0.099 ns at
the slow corner, +0.034 ns at the fast one).

The whole run of the final revision on the frozen RTL (commit a80e1bd, RTL of 56f91de, flow of 11a044b)
passed each of the 27 checks it finished: lock, design, bench, size, coverage, placement, structure,
grid, antenna, macros, crossings, equiv, parasitics, electrical, corners, slack, mutants, gatesim,
exceptions, constrained, clocks, sdc, power, routing, ir, lvs and rtl. Its DRC deck had not finished
117 minutes after the start, when the run was stopped for lack of time, so the run has
no verdict and wrote no record. Eight of the deck's nine rule files had finished by then, and their reports hold no marker. The
final revision's DRC stays open in ``signoff/pending``. The base revision's deck, on the same
floorplan, halos and grid, finds no error.

::

   PASS  lvs          11 of 11 items passed, 2366 s
   PASS  rtl          7 of 7 items passed, 3280 s
         note: not a full proof: 991 of 52451 compare points rest on 20000 random cycles

Figures read from that run's reports: IR drop 0.10% on VDD (1.23 mV) and 0.15% on VSS (1.86 mV); power
129.3 mW, the sum of the power check's per-instance report on the workload; mutants 28 of 30 caught
with 2 more proved equivalent, and 17 of 20 in control logic with 1 more. The survivors are in
``tests/README.rst``. Coverage of the final RTL, from the sign-off run in CI's script on a fresh clone of
commit a80e1bd: 99.23% of lines and 97.58% of branches.

Not checked by sign-off
-----------------------

The runs' notes say what the checks leave out. The crossing check searches the functional mode only,
because the shift mode only shifts the chains. Equivalence and rtl compare with ``scan_en`` at 0 and
leave the scan outputs out. Power leaves glitch power out, since its activity comes from a run without
cell delays. The IR drop is static, with ideal supplies at the block's TopMetal1 pins. The DRC deck did
not check density, and DRC and LVS treat the SRAMs as black boxes. The router's own checker skips some
LEF58_ENCLOSURE rules of the LEF, which the kit's deck covers.

