Spare cells: the level final_spare
==================================

The spare-cell level is final_lp's synthesized netlist laid out with final_lp's settings and a planned
population of spare cells (plan section "Spare cells"). Its whole sign-off run with ``--record`` on the
layout of commit a1325f3 (the scripts of commit 7fedab2 build the same layout, under Python 3.11 and 3.13) ended

::

   PASS  lvs          11 of 11 items passed, 1158 s
   PASS  rtl          7 of 7 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 4363 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS puu_final_spare: 30 passed; not applicable: rebuilt, levels, faults, record

It took 73 minutes on 14 cores, with the DRC deck's extra rules, and wrote its rows into
``runs/signoff.csv``. A first whole run was killed by the kernel after 14.7 minutes, out of memory, when
the rehearsal's sign-off run and the level's own checks had been started beside it. Its checks had all
passed so far. The run above went alone, and its largest process held 13.8 GB.

The layout runs below decided the spare stage's form. Each is the whole flow from synthesis to the final
database in ``build/final_spare``, at eight threads, and took three to five minutes.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare stage
     - Clusters, spares, ties
     - Placed utilization
     - Flow slack, setup / hold (ns)
     - Spares check
   * - S1
     - after resizing; cover at 135 um over 10 um bins, no diode, seven inputs to a tie
     - 213, 2,007, 639
     - 63.8%
     - +0.082 / +0.111
     - not yet written
   * - S2
     - diode in every cluster, eight inputs to a tie, cover at 125 um over 5 um bins
     - 215, 2,242, 645
     - 63.9%
     - -0.181 / +0.118
     - not run
   * - S3
     - sites in bins with room first (at most 55% cell area), cover at 130 um
     - 211, 2,201, 633
     - 63.8%
     - +0.037 / +0.100
     - 8 of 14 fail, up to 189 um
   * - S4
     - the cover also takes the free row area, outside every placement blockage
     - 212, 2,211, 636
     - 63.8%
     - +0.067 / +0.094
     - 8 of 14 fail, up to 190 um
   * - S5
     - the row area inside the soft blockages of the macro gaps too
     - 213, 2,222, 639
     - 63.8%
     - +0.045 / +0.117
     - 9 of 14 fail, up to 183 um
   * - S6
     - stage after detailed placement (``4_0_spares``), row points as sites where no cell bin reaches,
       legalized spares measured and clusters added in up to three rounds
     - 222, 2,314, 666
     - 63.9%
     - +0.020 / +0.115
     - 14 of 14 pass, largest 144.9 um (logic), 227.9 um (flip-flop)

S2 lost 0.2 ns of setup in the repair on the routed database. The first round read -0.586 ns on the
extracted wires (final_lp: -0.444 ns), and repair then inserted 1,696 buffers and 964 hold buffers and
resized 2,302 cells, where final_lp's round had resized 71. The incremental routing of 4,068 nets
overflowed by 103 and the last round still read -0.176 ns. The failing paths were engine 3's push
decision, the loop that every level closes with the least margin. S2's sites lay at the centre of the
fullest 20 um bins, so each cluster of 120 to 170 um2 went into a bin whose cells already covered up to
all of its 400 um2, and legalization pushed the engine logic apart. From S3 on, the cover counts a bin
whose cells take more than 55% of its area at three quarters of its gain, and 202 of S3's 211 sites lay
in bins with room. Its repair rounds read -0.472 and then +0.037 ns, as final_lp's did.

S3's routed layout failed the spares check on six cells:

::

   FAIL distance_xnor: 189.1 um from rebuffer113801 at (795.6, 587.8) ...; 4 cells beyond the limit
   PASS distance_flop: 229.7 um from gen_engine[3]...head[160] at (827.8, 674.7) to spare_160_flop

Three were repair inverters in the gap between engine 2's phase and quality macros, two were port
buffers in the gap between engine 0's macros at the south edge, and one was a repair cell in band B. The
placed stage had passed with 143.9 um, so these cells came later or stood where no cluster site could
go. S4 and S5 covered the free row area as well, and still failed: a site in a macro gap was legalized
up to 146 um away, because the stage then ran before detailed placement, whose regions take in every cell
outside them. From S6 on the stage runs after detailed placement, when the regions are gone, a row point
that no cell bin reaches (the well gap between engines 1 and 2) is a site of its own, and the stage
measures its legalized spares from every cell and row point and adds clusters until no kind lies over
140 um (flip-flops 240 um). S6 added two clusters in the first round and none in the second.

Spares check on the final layout
--------------------------------

``make spares_check REVISION=final_spare`` on S6's routed DEF:

::

   PASS kinds: 2314 spares in 222 clusters (94 with a flip-flop): inverter 444, nand2 222, nor2 222,
        a21oi 222, o21ai 222, xnor 222, mux2 222, buffer 222, diode 222, flop 94; 666 ties
   PASS tied: 4500 inputs of 2314 spares on tie nets from 666 ties, at most 8 on one tie
   PASS open_outputs: 2092 outputs of 2314 spares on no net
   PASS isolated: 666 nets with spare pins hold only spare pins and tie outputs
   PASS distance_a21oi: 143.8 um from u_front_end.u_quality.gen_pdv.u_pdv_quality.phase_line[19][7]...
   PASS distance_xnor: 144.9 um from u_front_end.u_quality.gen_pdv.u_pdv_quality.phase_line[18][7]...
   PASS distance_flop: 227.9 um from _099442_ at (872.2, 1517.7) to spare_085_flop, limit 250 um
   14 passed, 0 failed

By region, as the check cuts the floorplan:

============  ================  ========  ======  ==========================
Region        Functional cells  Clusters  Spares  Functional cells a cluster
============  ================  ========  ======  ==========================
front end     60,175            105       1,092   573
band A        30,918            46        477     672
band B        30,665            45        478     681
east column   4,487             12        122     374
reset corner  2,331             9         96      259
macro rows    39                5         49
============  ================  ========  ======  ==========================

The bands hold a cluster for about 680 cells and the front end one for about 570, since the front end's
north edge and the keep-out's border need clusters of their own. The east column and the reset corner are
narrow, so the distance rule rather than their logic sets their count.

The largest distances of the logic kinds lie between 137.5 um (OR-AND-invert) and 144.9 um (XNOR), all
at the north edge of the front end or in its PDV unit, where the row cover leaves the corners of its
diamonds. ``make spares_check_bad`` caught both planted faults (a spare on a functional net, band A
stripped of its spares).

Against final_lp
----------------

All figures are sign-off's, from final_lp's release run (commit 584612e) and final_spare's whole run.

==================================  ===================  ===================
Figure                              final_lp             final_spare
==================================  ===================  ===================
cells placed (sign-off's count)     130,681              133,192
spares, ties                        0, 0                 2,314, 666
inverter, NAND2, NOR2, A21OI,       --                   444, 222, 222, 222,
O21AI, XNOR2, MUX2, BUF_4, diode,                        222, 222, 222, 222,
flip-flop                                                222, 94
cell area (mm2)                     2.091                2.116
utilization, floorplan check        62.9% placed         63.9% placed
power, workload (mW)                72.06                71.86
leakage (mW)                        0.0290               0.0292
setup, func, slow / fast (ns)       +0.144 / +3.030      +0.185 / +2.988
hold, func, fast / slow (ns)        +0.109 / +0.343      +0.123 / +0.320
setup, shift, slow (ns)             +4.247               +4.067
hold, shift, fast (ns)              +0.109               +0.123
clock skew (ns)                     0.674                0.609
wire length (m)                     6.684                6.757
IR drop                             0.085%               0.082%
DRC (deck with extra rules),        0, 0                 0, 0
router violations
==================================  ===================  ===================

The spares add 0.2 uW of leakage, as the plan expected, and 2,511 more cells by sign-off's count. The
power fell by 0.2 mW and setup rose by 0.04 ns, both within the spread of two placements of one netlist
(run record "Power recovery: the low-power level final_lp"), because the clock tree and repair came out a
little differently. The level's own checks passed: ``make checks`` (four-state 4 of 4 on the RTL and on the
routed netlist, floorplan 11 and 6 items, scan shift through all eight chains, spares 14 of 14), ``make
equiv`` (36 s), ``make views_check`` (12 of 12) and ``make lef_compare`` (its abstract equals the base
revision's, as the other five do). ``make model_check`` was not run on this layout here; release 1.3's run ran it (run record "Release 1.3:
clean make signoff of six levels").

Not checked
-----------

* The spares' distances are measured on cell centres. A fix's real wire also runs from pin to pin and
  round the macros, which the Manhattan distance does not see.
* No change was made that uses more than an inverter pair and a flip-flop's clock and clear, so a fix
  with a spare multiplexer or AND-OR gate, a long branch that needs the spare diode, and the timing of a
  register built on a spare flop are untried.
* The flip-flop capacity (three or four within 250 um) is an estimate from the cluster count, not a count
  per cell.
