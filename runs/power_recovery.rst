Power recovery: the low-power level final_lp
============================================

The low-power level implements final_eco1's function again from synthesis, in release 1.1's outline with
its pins (plan section "Power recovery"). Its whole sign-off run with ``--record`` on the layout of commit
dbd6131 ended

::

   PASS  power        4 of 4 items passed, 778 s
   PASS  drc          3 of 3 items passed, 3679 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS puu_final_lp: 30 passed; not applicable: rebuilt, levels, faults, record

at 72.1 mW on the workload run against the goal of 106.0 mW and final_eco1's 117.8 mW, a cut of 39%.
The run took 61.5 minutes on 14 cores, with the DRC deck's extra rules, and wrote its rows into
``runs/signoff.csv``.

Measures and what each saved
----------------------------

Each trial below is a layout of its own from synthesis to the final database, in a scratch folder, and
each power figure is sign-off's power check alone (``--only power``) on that routed layout, at the
typical corner on the workload's window. The flow's own estimate (``make power_estimate``) was not ready
when the trials ran, so they were first judged on their routed layouts. The two measures that were taken
were judged again afterwards at placement and after the clock tree with the flow's estimate (next
section); the three settings trials were not. The
trials that only changed layout settings were also compared at the clock tree stage by their cell
counts and flow slack, which the run table gives.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Power mW
     - Saved
     - Setup (ns)
     - Hold (ns)
   * - T0
     - final_eco1's RTL, synthesized and laid out afresh with the release's settings (no measure)
     - 117.23
     - -
     - flow +0.123
     - flow +0.112
   * - T1
     - T0 with the clock gates that synthesis infers (step 2)
     - 95.50
     - 21.73
     - flow -0.711
     - flow +0.121
   * - lp1
     - T1 with the visited flags gated by groups (step 1 too)
     - 71.73
     - 23.77
     - +0.154
     - +0.120
   * - C1
     - lp1 with a clock skew bound of 0.40 ns in place of 0.25 (step 3)
     - 71.37
     - 0.36
     - flow +0.104
     - flow +0.111
   * - P1
     - lp1 with power recovery on every path with slack (step 5)
     - 71.68
     - 0.05
     - flow +0.135
     - flow +0.117
   * - H1
     - lp2 with a hold margin of 0.02 ns in place of 0.08 (step 4)
     - 71.79
     - 0.27
     - +0.160
     - +0.066
   * - lp2
     - lp1 with each visited group's flags in a variable of its own (review finding), the signed-off layout
     - 72.06
     - -0.33
     - +0.144
     - +0.109

Setup and hold are sign-off's (slow corner setup, fast corner hold) where they carry no "flow", else the
flow's own figures at the final database. The two gating steps saved 45.5 mW together. The three layout
measures saved 0.05 to 0.36 mW each, less than the 0.33 mW that lp1 and lp2 differ by with the same
logic and settings, so none of them was taken, and the level keeps the release's tree, hold margin and
sizing settings:

* Clock tree. The tree has 6,239 buffers, against 3,065 in final_eco1, because the tree builder balances
  every branch behind a gate against the free tree, and most of the new ones sit behind gates, where they
  switch only while the gate is open. A looser skew bound took 411 of them out (5,828) for 0.36 mW, and
  would spend skew that the port registers and hold then pay for. The skew of lp2 is 0.67 ns, against
  0.85 ns in final_eco1.
* Hold margin. The flow's final hold slack agreed with sign-off's within 1 ps on lp1 (+0.119 and +0.120
  ns at the fast corner), so the extraction correlates for hold, and sign-off reads setup 0.12 ns better
  than the flow (+0.031 against +0.154 ns). A margin of 0.02 ns took the hold cells from 1,762 to 1,048,
  which draw a quarter of a milliwatt in all, and left sign-off's hold at +0.066 ns.
* Power recovery resized cells off the critical paths and saved 0.05 mW, since the logic's own share is
  now 13.3 mW and little of it sits on paths with slack.

T1 alone missed setup in the flow (-0.711 ns at its final database): without the patch the visited flags
keep per-bit enables behind gates that synthesis did not add, and the engines' lookup paths were longer in
that placement. It was only a step of the attribution, so it was not closed.

The taken measures at placement and after the clock tree
--------------------------------------------------------

After the level was signed off, T0 and T1 were laid out again from synthesis to the clock tree (stage
``4_1_cts``) in scratch folders on commit 584612e, with 4 layout threads in place of the trials' 8 (``make REVISION=final_lp
DESIGN_JSON=designs/puu_final_eco1.json LAYOUT_THREADS=4``, the router's thread count 4, and an empty
``SYNTH_GATING`` for T0), and
the flow's estimate (``make power_estimate``, workload activity, typical corner, wires estimated from
placement) was run on their placed and clock tree databases and on the signed-off level's own placed
database (its clock tree figure is the one below). Every pin of every stage was annotated from the
simulation's SAIF (100.00%).

.. list-table::
   :header-rows: 1

   * - Layout (flow's estimate, mW)
     - placed (3_place)
     - after the clock tree (4_1_cts)
     - routed, sign-off's power check
   * - T0, no measure
     - 99.06 (clock 6.66, sequential 61.72)
     - 120.03 (clock 28.59, sequential 60.76)
     - 117.23
   * - T1, synthesis gates
     - 80.42 (clock 8.34, sequential 42.13)
     - 98.01 (clock 26.45, sequential 41.57)
     - 95.50
   * - final_lp, and the visited groups
     - 61.41 (clock 6.54, sequential 25.26)
     - 74.0 (clock 19.4, sequential 25.0)
     - 72.06
   * - saved by the synthesis gates
     - 18.64
     - 22.03
     - 21.73
   * - saved by the visited groups
     - 19.01
     - 24.0
     - 23.44 (lp2 against T1)

Each measure saves within 2.5 mW of the same amount at every stage, so the order and size that the
routed trials gave hold at placement and after the clock tree too. Before the clock tree the estimate has
no tree buffers and puts every clock pin at the final tree's sink slew, so its clock figure is the sinks'
alone, and the saving there is the registers' share only. The rebuilt T0 and T1 are not the routed
trials' layouts (other thread count), and their flow slack after the clock tree, before repair, was -1.062
and -2.609 ns (final_lp: -0.954 ns). The three settings trials (skew bound, power recovery, hold margin)
act in the clock tree and repair stages and were not judged with the estimate.

Before and after
----------------

From the release 1.1 sign-off run of final_eco1 (commit d90c65e) and the whole run of final_lp (commit
dbd6131), at the typical corner on the same window (75,704 to 144,044 ns of the workload run):

.. list-table::
   :header-rows: 1

   * - Figure
     - final_eco1
     - final_lp
   * - power (mW)
     - 117.81
     - 72.06
   * - clock network
     - 26.43
     - 17.91
   * - sequential
     - 60.84
     - 24.84
   * - combinational
     - 14.59
     - 13.33
   * - macro (SRAMs)
     - 15.95
     - 15.99
   * - internal / switching / leakage
     - 91.29 / 26.49 / 0.030
     - 52.18 / 19.85 / 0.029
   * - synthesized cells
     - 115,217
     - 105,762
   * - placed cells (sign-off)
     - 136,464
     - 130,681
   * - cell area (um2)
     - 2,138,847
     - 2,090,976
   * - clock gates
     - 15
     - 1,123 (15 RTL, 128 on the visited flags, 980 from synthesis)
   * - clock tree buffers
     - 3,065
     - 6,239
   * - clock skew, latency, slew
     - 0.85 ns, 2.56 ns, 74 ps
     - 0.67 ns, 2.47 ns, 71 ps
   * - setup, slow / fast corner (ns)
     - +0.100 / +2.874
     - +0.144 / +3.030
   * - hold, fast / slow corner (ns)
     - +0.128 / +0.366
     - +0.109 / +0.343
   * - shift mode setup / hold (ns)
     - +4.162 / +0.128
     - +4.247 / +0.109
   * - static IR drop
     - 0.131%
     - 0.085%
   * - DRC (router, deck with extra rules)
     - 0, 0
     - 0, 0

By unit (``flow/power_breakdown.py`` on each run, registers, logic, clock tree share and SRAMs together):

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - final_eco1
     - final_lp
   * - ingest and gearbox
     - 14.48
     - 7.07
   * - lanes 0 to 7
     - 8.43
     - 8.14
   * - lane sum
     - 4.78
     - 4.56
   * - CORDIC
     - 6.41
     - 6.28
   * - quality and PDV
     - 2.64
     - 2.70
   * - dispatch
     - 1.15
     - 0.53
   * - engine 0
     - 24.63
     - 13.32
   * - engine 1
     - 13.36
     - 6.14
   * - engine 2
     - 15.82
     - 7.41
   * - engine 3
     - 18.62
     - 9.30
   * - output mux
     - 1.52
     - 0.80
   * - FIFO
     - 4.44
     - 4.22
   * - host stream
     - 1.23
     - 1.13
   * - reset logic, rest
     - 0.32
     - 0.45

The engines fell by 35.9 mW, most of it the visited flags (4,096 registers at 0.19 mW now, against 16.9
mW and 8.0 mW of clock tree) and their banks with enables. The ingest fell by 7.4 mW, mostly its
configuration banks (586 registers, from 3.8 to 0.45 mW). The FIFO words are now the largest group that
holds while clocked (3.0 mW by the analysis's measure), because the crossing bound keeps synthesis from
gating them.

The flow's own estimate (``make power_estimate``, within 1.0% of sign-off on the released layouts) gives,
at the typical corner:

.. list-table::
   :header-rows: 1

   * - Activity, stage (flow's estimate, mW)
     - final_eco1
     - final_lp
   * - workload, after the clock tree (4_1_cts)
     - not run (an ECO level has only its final files)
     - 74.0 (clock 19.4, sequential 25.0, logic 13.7, SRAMs 16.0)
   * - stream idle between tiles, final database (6_final)
     - 84.5 (clock 21.2, sequential 47.3, logic 10.5, SRAMs 5.5)
     - 49.3 (clock 15.2, sequential 19.0, logic 9.6, SRAMs 5.5)

The estimate after the clock tree reads 2.7% above the level's sign-off figure, as the calibration's wire
capacitance leads it to. With the stream idle between tiles (1,536 idle core cycles after each tile, a
tile every 2,557 cycles) the level saves 35.2 mW, 42%, because the registers that hold while the engines
wait are now gated too.

Other checks of the level
-------------------------

``make checks REVISION=final_lp`` passed: the four-state run on the RTL and on the routed netlist, the
floorplan check (utilization 62.9% placed, beside the final revision's 63.9%, against 60 to 64%; keep-out,
pin sides, macro rows and routing layers on the routed layout) and the scan shift through all eight
chains of the routed netlist (2,258 or 2,259 flops on chains 0 to 6, 95 on chain 7, the same as
final_eco1's and 0.3% over release 1.0's longest). ``make equiv REVISION=final_lp`` proved the routed
netlist equal to the level's RTL, and ``make equiv_patch`` the patched module equal to the released one.
``make views_check`` passed 12 of 12, ``make model_check`` 54 of 54 (largest difference 2.5% of the
period, the slow setup of ``scan_in`` 0 to 6), and ``make lef_compare`` found the level's abstract equal
to the base revision's, as are the other four.

Not checked
-----------

* The three settings trials (skew bound, power recovery, hold margin) were judged on routed layouts by
  sign-off's power check only, not after the clock tree or repair with the flow's estimate. The two
  measures that were taken were judged with it afterwards, on layouts built again to the clock tree.
* The SRAMs' power is sign-off's. The analysis estimates that the power check undercounts them (38.5 mW
  from the Liberty's access energies against 16.0 mW). The level does not change the SRAMs' accesses, so
  the same estimate would put final_lp near 95 mW, still under the goal.

The clean ``make signoff`` of all five levels is the run record "Release 1.2: clean make signoff of
five levels" (commit 584612e, SIGNOFF PASS on every level).
