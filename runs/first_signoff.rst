First sign-off run of the base revision
=======================================

The first whole run of ``signoff run signoff/puu_base.toml`` was made on the routed base revision of
commit 3e8d500 (flow of that commit, RTL of commit d01190c). The run took 55 minutes, most of it in the DRC deck, and its
verdict was SIGNOFF FAIL. The pending list of the time still named every layout check as
open, because no routed database had existed before, so the checks that passed are flagged there with
"nothing fails under the pending row". Those rows are now removed.

==============================  ==========================================================================
Check                           Result
==============================  ==========================================================================
lock, design, bench, size       pass
coverage, mutants               pass (29 of 30 and 18 of 20 mutants caught)
placement, macros, grid         pass
routing, antenna                pass
structure, crossings            pass (core_rst_n in the shift mode is listed as other and not verified)
equiv, rtl                      pass (rtl: 782 of 44,570 points rest on 20,000 random cycles)
gatesim                         pass (20 runs on the synthesized and final netlists)
parasitics, corners, clocks     pass
power, ir                       pass; static drop 0.14% on VDD and 0.10% on VSS, fed at the TopMetal1 pins
lvs                             pass (the SRAMs are black boxes)
sdc, constrained, exceptions    pass
electrical                      open: 6 SRAM inputs over slew, 26 SRAM outputs over capacitance
slack                           open: setup -1.17 ns, recovery -0.46 ns (functional, slow corner);
                                removal -0.10 ns and hold -0.005 ns on host_rst_n paths (shift mode)
drc                             open: 88 NBL.c, 336 NBL.d, 346 NW.b1 well-spacing errors where SRAM rows
                                abut back to back (y 544) and along engine 3's row (y 998)
==============================  ==========================================================================

Worst setup path at the slow corner:

::

   setup/func/slow_1p08V_125C: -1.1735 ns, gen_engine[2].u_engine.mode[0] to u_dispatch.output_word[1];
   601 of 29108 endpoints miss, by 74.98 ns in all

The recovery misses come from one reset net that repair stretched into a chain of about thirty buffers
and a delay cell from the core reset synchronizer in band B to the front end, so the reset tree is the
next thing to build properly (or one synchronizer per region). The flow's own extraction read setup
-0.54 ns on the same layout, and sign-off's maximum RC is the kit's nominal capacitance times 1.12, so
the flow's closing margin must grow. The electrical misses are SRAM data pins whose registers sit too
far from the macros. The shift-mode misses are the reset pins' paths into the reset synchronizers with
a zero minimum input delay.

Final revision, the layout checks of CI on commit 3e8d500: placement, macros, grid, routing and antenna
pass, and slack is open at setup -0.69 ns (739 endpoints), recovery -0.22 ns, and in the shift mode
removal -0.29 ns and hold -0.054 ns on host_rst_n paths.

The run measured 115.5 mW on the workload's activity. The DRC errors are well-spacing rules between the
SRAMs' own wells and buried n-layer where two macro rows abut, so the back-to-back rows need a small gap.
