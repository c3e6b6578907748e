Metal-only change rehearsal on final_spare
==========================================

Before the spare-cell level's base layers are taken as final, we made one change of the kind the spares
are for, on a copy of its routed database, with function unchanged. ``make metal_eco`` runs
``flow/metal_eco.tcl`` on a copy of ``build/final_spare/6_final.odb`` (the layout of commit a1325f3) and
writes ``build/final_spare_metal/``. The script is the start of a metal-only ECO stage: it frees the
spares' inputs from their ties, connects them, removes the wiring of every touched net and routes those
nets again incrementally, with no cell added, moved or resized.

What was changed
----------------

An inverter pair from one cluster went onto one net of each unit, in front of one load whose setup slack
was at least 1 ns, and one spare flip-flop was made ready for use:

::

   engine0: inverter pair spare_141_inv0, spare_141_inv1 on gen_engine\[0\].u_engine.beat_last before
            gen_engine\[0\].u_engine.unload_last$_DFFE_PP0P_/D (30 um away, setup slack 4.94 ns)
   engine1: ... spare_081 ... on gen_engine\[1\].u_engine.beat_last before max_cap105104/A (73 um, 3.53 ns)
   engine2: ... spare_119 ... on gen_engine\[2\].u_engine.beat_last before ...unload_last.../D (34 um, 5.17 ns)
   engine3: ... spare_032 ... on gen_engine\[3\].u_engine.beat_last before load_slew105231/A (107 um, 4.26 ns)
   front_end: ... spare_137 ... on u_front_end.gen_lane\[0\].u_lane.cosine_high\[0\] before _097811_/A2 (42 um, 5.33 ns)
   output_mux: ... spare_188 ... on u_output_mux.dropping before _116712_/B1 (58 um, 5.52 ns)
   flip-flop spare_011_flop: clock from leaf clknet_leaf_3__000858_, clear from net139186, beside
            gen_engine\[0\].u_engine.u_visited_flags.gen_group\[11\].group_flags\[17\]$_DFFE_PP0P_ (8 um),
            D tied, Q open, on no scan chain
   nets routed again: 27

The flip-flop's leaf drove seven pins and now drives eight. It is a leaf below visited group 11's clock
gate of engine 0, so a register built on this flop would be clocked only when that group is written. That
is right for a rehearsal with nothing on D and Q, and a real change must take the leaf of the gate that
its registers need (plan section "Spare cells"). The flop is not scanned.

Layers that changed
-------------------

``flow/routing_diff.py`` compares the DEFs: the components (231,573 in both) and the special nets (the
power grid) are the same, and 29 nets differ in their wiring, the 27 routed again and two neighbours that
the router moved (``_027544_`` and ``u_output_mux.output_word[59]``). Their wiring uses

::

   nets changed or new: 29, removed: 0
   layers in their wiring: Metal1 29, Metal2 29, Metal3 23, Metal4 9, Metal5 5

so Metal1 to Metal5 and Via1 to Via4 change, as the plan allows, and nothing below or above.

Sign-off of the change
----------------------

The scratch configuration ``signoff/puu_final_spare_metal.toml`` has the level's limits and a ``[frozen]``
table against ``build/final_spare/6_final.def`` that keeps ``base_layers``, ``pins`` and ``outline`` and the
layers TopMetal1 and TopVia1. ``signoff run signoff/puu_final_spare_metal.toml --only
frozen,equiv,corners,parasitics,slack,clocks,electrical,routing,antenna,drc -j 4 --out
build/trials/so_metal`` ended

::

   PASS  antenna      1 of 1 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        36 of 36 items passed, 408 s
   PASS  frozen       5 of 5 items passed, 416 s
   PASS  routing      6 of 6 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 4380 s
   SIGNOFF PARTIAL puu_final_spare_metal (not signed off): 10 passed; not run: ...

with the frozen check's items ``base_layers``, ``pins``, ``outline``, ``layer/TopMetal1`` and
``layer/TopVia1`` at 0 changes, and its figures cells added 0, removed 0, resized 0, moved 0 and nets
rerouted 29. The DRC ran the kit's deck with its extra rules and found nothing, and the router left no
violation.

================================  ===========================  ===========================
Sign-off figure                   final_spare (whole run)      after the change
================================  ===========================  ===========================
setup, func, slow / fast (ns)     +0.185 / +2.988              +0.180 / +2.988
hold, func, fast / slow (ns)      +0.123 / +0.320              +0.123 / +0.324
setup, shift, slow (ns)           +4.067                       +4.067
hold, shift, fast (ns)            +0.123                       +0.123
clock skew (ns)                   0.609                        0.609
wire length (um)                  6,756,755                    6,757,044
vias                              995,063                      995,105
================================  ===========================  ===========================

The run took 73 minutes, most of it the deck's extra rules on one core. It went beside the level's first
whole run, which the kernel then killed for memory (run record "Spare cells: the level final_spare"), so
the "before" column is the level's second whole run. Setup at the slow corner moved by 5 ps and slow hold by
4 ps. The inverter pairs went only onto loads with 3.5 ns or more to spare, so the worst paths are not
theirs, and we did not trace which rerouted net or the leaf's extra pin moved them.

Faults of the plan found
------------------------

None that needed a change of the plan or the layout. Two points the rehearsal made concrete went into the
plan: the flop's leaf must be below the clock gate its registers need, which the nearest leaf often is not
in the engines, where the visited groups have gates of their own; and the router moves a few neighbouring
nets, which is allowed in a metal-only change but shows in ``nets_rerouted``.

Not checked
-----------

The rehearsal's run left out the bench, gate-level simulation, power, IR drop and LVS. Its function is
unchanged by construction and equiv proved it, and no cell moved, so the supply and device checks of the
level's own run stand. No antenna diode was needed, since the longest new branch was about 110 um.
