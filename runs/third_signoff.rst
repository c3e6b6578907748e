Whole sign-off runs after the final revision's closure
======================================================

These runs follow the changes since the RTL freeze: the host side's owed closing beat, the PDV key-line
bypass, the false reset release paths, a fixed buffer on every pin and the engines' useful skew. Each run
is ``signoff run signoff/puu_REVISION.toml --record -j 12`` on the layouts that ``make gds views`` built
for commit 5043ae0, run from commit 187c710 (only the pending list and a run record differ). The
configuration of the final revision now holds its ports, pins, pin order and outline to the base
revision's routed DEF (``[frozen]``).

Final revision
--------------

The first whole run of the final revision to finish. It took 63 minutes, 62 of them in the DRC deck,
whose extra rules ran alone on one core for most of that time.

::

   PASS  frozen       4 of 4 items passed, 584 s
   PASS  slack        36 of 36 items passed, 330 s
   PASS  lvs          11 of 11 items passed, 1303 s
   PASS  rtl          7 of 7 items passed, 1721 s
   PASS  drc          3 of 3 items passed, 3748 s
   SIGNOFF PASS puu_final: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==============================================================
Figure                          Value
==============================  ==============================================================
setup, slow corner              +0.069 ns
hold, fast corner               +0.128 ns
shift mode                      setup +4.162 ns, hold +0.128 ns
power (workload, typical)       116.5 mW
IR drop                         0.13% (1.6 mV)
DRC                             0 errors in 862 rules, density not checked
coverage                        99.24% of lines, 97.61% of branches
mutants                         27 of 30 caught (1 more proved equivalent), 17 of 20 in control
rtl                             993 of 50,777 compare points rest on random cycles
cells                           112,976 synthesized, 135,178 placed and routed without fill
clock                           latency 2.54 ns, skew 0.64 ns
==============================  ==============================================================

The worst setup path is an SRAM read in engine 2, from the link macro's ``A_DOUT[32]`` (5.71 ns after
its clock) through one buffer and two gates into ``link_data[32]``:

::

   Startpoint: gen_engine[2].u_engine.u_link_memory.u_macro
   Endpoint: gen_engine[2].u_engine.link_data[32]$_DFFE_PP0P_
                                           8.5884   data arrival time
                                 0.1524    8.9803   clock reconvergence pessimism
                                -0.3225    8.6578   library setup time
                                           0.0694   slack (MET)

The worst hold path, at the fast corner, runs along a scan chain from engine 0's ``load_count[2]`` to the
``SCD`` pin of ``beat_visited[0]``, one of the registers whose clock the useful skew delays:

::

   Startpoint: gen_engine[0].u_engine.load_count[2]$_DFFE_PP0P_
   Endpoint: gen_engine[0].u_engine.beat_visited[0]$_DFFE_PP0P_
                                           1.2270   data arrival time
                                -0.1004    1.0992   library hold time
                                           0.1278   slack (MET)

The survivors of the mutation draw are all of kinds that the testbench notes list as invisible at the
ports: the visited flags' reset, a release register's test-mode condition, engine 0's staged beat reset,
the PDV unit's ``in_last`` reset and the gearbox's chunk counter. The draw's PDV product bit 17 is the
mutant that ``make proofs`` proves equivalent. The run wrote the final revision's 16 figures to
``runs/signoff.csv``.

Before this run the slack check alone failed twice on the same layouts' predecessors. With the engines'
regions split, every failing path lay inside an engine. Without the split, four endpoints missed by up to
0.069 ns, on the engines' push and visited registers, which end about 6 ns of logic. The useful skew on
those registers closed them.

=================================================  ================  ==============
Final revision layout                              Setup (sign-off)  Hold (sign-off)
=================================================  ================  ==============
frozen RTL, commit 51a6fbe                         +0.291 ns         +0.034 ns
key-line bypass and reset paths, b105f9b           -0.069 ns         +0.055 ns
with the useful skew, cb73412                      +0.100 ns         +0.092 ns
with the useful skew and port buffers, 5043ae0     +0.069 ns         +0.128 ns
=================================================  ================  ==============

The rows after the first are ``signoff run --only slack`` runs into folders of their own.

Base revision
-------------

The base revision's whole run followed on the same commit, on the base layout of 5043ae0, which differs
from the one signed off at commit 51a6fbe by the host side's owed closing beat, the false reset release
paths, the port buffers and the useful skew. It took about an hour, 58 minutes of it in the DRC deck.

::

   PASS  rtl          7 of 7 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 3485 s
   SIGNOFF PASS puu_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============================================================
Figure                          Value
==============================  ==============================================================
setup, slow corner              +0.157 ns
hold, fast corner               +0.123 ns
power (workload, typical)       116.6 mW
IR drop                         0.12% (1.4 mV)
DRC                             0 errors in 862 rules, density not checked
coverage                        99.08% of lines, 97.14% of branches
mutants                         29 of 30 caught (2 more proved equivalent), 18 of 20 in control
rtl                             782 of 44,630 compare points rest on random cycles
cells                           101,839 synthesized, 121,510 placed and routed without fill
clock                           latency 2.58 ns, skew 0.42 ns
==============================  ==============================================================

The run renewed the base revision's 16 figures in ``runs/signoff.csv``.
