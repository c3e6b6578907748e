Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.2 ns setup uncertainty on ``core_clk``. Before the clock tree the clocks are ideal and hold is
not judged. Utilization is standard-cell area (fill excluded) over the core less the SRAMs and the
keep-out, as the floorplan check measures it.

Sign-off's placement check reports a ``utilisation_pct`` of its own that counts another area, so the two
must not be compared. It puts the SRAMs in the numerator with the cells and divides by the whole core,
keep-out included, and it is taken on the routed layout, after the clock tree and repair. Its core is the
rows' bounding box (463 rows of 3.78 um, 2,450.4 x 1,750.14 um = 4,288,543 um2). Ours is the core box of
the settings (2,450.4 x 1,752.44 um = 4,294,179 um2), less the twelve SRAMs (eight of 784.48 x 118.78 um
and four of 596.48 x 118.78 um, 1,028,844 um2) and the keep-out's part of the core (345.2 x 346.22 um =
119,515 um2), which leaves 3,145,820 um2. Neither takes out the halos (219,400 um2 of placement blockage
along the SRAMs) or the soft blockages of the channels between them (47,816 um2). For release 1.0:

=====================================================  ======================  ======================
Figure                                                 Base                    Final
=====================================================  ======================  ======================
floorplan check, placed: cells / 3,145,820 um2         1,779,384 um2, 56.6%    2,009,125 um2, 63.9%
the same measure on the routed layout                  1,858,018 um2, 59.1%    2,124,202 um2, 67.5%
sign-off, routed: (cells + 1,028,844) / 4,288,543 um2  2,886,862 um2, 67.3%    3,153,046 um2, 73.5%
=====================================================  ======================  ======================

Sign-off's placement check alone on the released base layout reports these figures (121,510 cells,
1,858,018 um2 of cells, 1,028,844 um2 of macros, 67.32%). The final revision's cell area is the one that
its release run recorded, and the rest is read from its DEF with the floorplan check's own code.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `lanes_sweep <lanes_sweep.rst>`_
     - 83e3348
     - base
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 98,475 at 8 lanes
     - 
   * - `first_placement <first_placement.rst>`_
     - 83e3348
     - base
     - detailed placement
     - +0.266
     - 0
     - not judged
     - not routed
     - not routed
     - 103,230 synthesized, 113,650 placed
     - 56.4%
   * - `final_synthesis <first_placement.rst>`_
     - 83e3348
     - final
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 118,656 (114,009 without buffers)
     - 
   * - `routing_closure <routing_closure.rst>`_
     - c4b3ebe
     - base
     - global routing (detailed routing in a scratch copy without the overflow gate)
     - -0.870 extracted (-0.826 at global route)
     - -32.1 extracted
     - +0.14 slow, +0.05 fast, extracted
     - 1 edge
     - 0 (scratch route)
     - 119,787 at global route
     - 59.1%
   * - `routing_closure <routing_closure.rst>`_
     - c4b3ebe
     - final
     - global routing (detailed routing in a scratch copy without the overflow gate)
     - -1.858 extracted (+0.061 at global route)
     - -17.3 extracted
     - +0.05 slow, +0.02 fast, extracted
     - 1 edge
     - 0 (scratch route)
     - 137,427 at global route
     - 71.0%
   * - `routing_closure <routing_closure.rst>`_ (overflow and unload timing)
     - 3e8d500
     - base
     - GDS
     - -0.537 extracted (-0.470 at global route)
     - -17.3 extracted
     - +0.17 slow, +0.07 fast, extracted
     - 0
     - 0
     - 120,799 at global route
     - 59.4%
   * - `routing_closure <routing_closure.rst>`_ (overflow and unload timing)
     - 3e8d500
     - final
     - GDS
     - -0.796 extracted (-0.736 at global route)
     - -58.3 extracted
     - +0.12 slow, +0.04 fast, extracted
     - 0
     - 0
     - 137,970 at global route
     - 71.0%
   * - `first_signoff <first_signoff.rst>`_
     - 3e8d500
     - base
     - sign-off run
     - -1.174 (sign-off, slow corner)
     - -74.98
     - met in function; -0.005 in the shift mode
     - 0
     - 0 (router); deck pending
     - 120,819 without fill
     - 59.4%
   * - `freeze_closure <freeze_closure.rst>`_
     - b73e442
     - base
     - GDS, then sign-off's slack and electrical checks
     - -0.076 extracted; +0.070 sign-off
     - -0.24 extracted; 0 sign-off
     - +0.10 extracted; +0.113 sign-off
     - 0
     - 0
     - 
     - 60.4% routed
   * - `freeze_closure <freeze_closure.rst>`_
     - 11a044b
     - base
     - GDS
     - +0.019 extracted
     - 0
     - +0.105 extracted
     - 0
     - 0
     - 101,219 synthesized (96,644 without buffers), 114,508 placed, 123,579 routed
     - 56.4% placed, 60.7% routed
   * - `freeze_closure <freeze_closure.rst>`_
     - 11a044b
     - final
     - GDS
     - +0.095 extracted
     - 0
     - +0.031 extracted
     - 0
     - 0
     - 114,046 synthesized (109,479 without buffers), 128,379 placed, 134,006 routed
     - 65.2% placed, 69.0% routed
   * - `second_signoff <second_signoff.rst>`_
     - 67f1e43
     - base
     - sign-off run (coverage, crossings and drc failed)
     - +0.070 (sign-off, slow corner)
     - 0
     - +0.113
     - 0
     - 13 NW.b1 (deck)
     - 102,270 synthesized
     - 
   * - `second_signoff <second_signoff.rst>`_
     - 51a6fbe
     - base
     - sign-off run, SIGNOFF PASS
     - +0.280 (sign-off, slow corner)
     - 0
     - +0.114 (fast corner)
     - 0
     - 0 (router and deck)
     - 101,207 synthesized, 123,567 routed without fill
     - 56.4% placed, 60.7% routed
   * - `second_signoff <second_signoff.rst>`_
     - 6b7df74
     - final
     - sign-off run, rtl failed on the mask line's bit order; stopped in the DRC deck
     - met (sign-off)
     - 0
     - met
     - 0
     - 0 (router); deck not finished
     - 114,046 synthesized
     - 65.2% placed
   * - `second_signoff <second_signoff.rst>`_
     - 51a6fbe
     - final
     - GDS, then sign-off's rtl, slack and electrical checks
     - +0.266 extracted; +0.291 sign-off
     - 0
     - +0.026 extracted; +0.034 sign-off
     - 0
     - 0 (router)
     - 112,957 synthesized (108,358 without buffers), 129,418 placed, 134,442 routed
     - 65.3% placed, 69.1% routed
   * - `second_signoff <second_signoff.rst>`_
     - a80e1bd
     - final
     - sign-off run: 27 checks passed, stopped in the DRC deck after 117 minutes
     - +0.291 (sign-off, slow corner)
     - 0
     - +0.034 (fast corner)
     - 0
     - 0 (router); deck not finished, 8 of 9 rule files without a marker
     - 112,957 synthesized, 134,442 routed without fill
     - 65.3% placed, 69.1% routed
   * - `final_utilization <final_utilization.rst>`_
     - 7a56221
     - final
     - detailed placement, key-line bypass
     - -1.987 (ideal clocks)
     - -2,149.9
     - not judged
     - 
     - 
     - 127,918 placed
     - 63.9% placed
   * - `final_utilization <final_utilization.rst>`_
     - e96d05f
     - both
     - GDS, engine regions split, reset release paths false
     - base -0.296, final -0.547 (flow extraction)
     - base -7.3, final -4.7
     - base +0.126, final +0.123
     - 0
     - 0 (router)
     - final 128,917 placed
     - base 56.6%, final 64.4% placed
   * - `third_signoff <third_signoff.rst>`_
     - b105f9b
     - final
     - GDS, then sign-off's slack check
     - -0.335 extracted; -0.069 sign-off
     - -4.3 extracted
     - +0.123 extracted; +0.055 sign-off
     - 0
     - 0 (router)
     - 127,747 placed
     - 63.8% placed
   * - `third_signoff <third_signoff.rst>`_
     - 187c710 (layout of 5043ae0)
     - final
     - whole sign-off run, SIGNOFF PASS, 30 checks
     - +0.069 (sign-off, slow corner)
     - 0
     - +0.128 (fast corner)
     - 0
     - 0 (router), 0 in 862 deck rules
     - 112,976 synthesized, 127,731 placed, 135,178 routed without fill
     - 63.9% placed
   * - `third_signoff <third_signoff.rst>`_
     - 187c710 (layout of 5043ae0)
     - base
     - whole sign-off run, SIGNOFF PASS, 29 checks
     - +0.157 (sign-off, slow corner)
     - 0
     - +0.123 (fast corner)
     - 0
     - 0 (router), 0 in 862 deck rules
     - 101,839 synthesized, 115,433 placed, 121,510 routed without fill
     - 56.6% placed
   * - `release <release.rst>`_
     - 2712ca4 (clean ``make signoff`` from a fresh clone)
     - both
     - whole sign-off runs with ``--release``: base SIGNOFF PASS, 30 checks; final SIGNOFF PASS, 31 checks
     - base +0.157, final +0.069 (sign-off, slow corner)
     - 0
     - base +0.123, final +0.128 (fast corner)
     - 0
     - 0 (router), 0 in the kit's main deck
     - base 101,839 synthesized, 121,510 routed; final 112,976 and 135,178
     - base 56.6%, final 63.9% placed
   * - `eco1 <eco1.rst>`_ (trials)
     - 914d289 to 49b7e92
     - final_eco1
     - ECO stage to GDS, then ``signoff run --only`` slack, frozen, clocks and the like, seven forms of the
       stage
     - flow -0.256 to -0.169; sign-off -0.031 to +0.097
     - flow -0.13 to 0
     - sign-off +0.010 to +0.128
     - incremental, 0
     - 0 (router)
     - 320 to 421 cone cells, 1,144 to 1,409 cells added
     - released placement
   * - `eco1 <eco1.rst>`_
     - 18d28d9
     - final_eco1
     - whole sign-off run with ``--record``, SIGNOFF OPEN, 29 checks passed, equiv open (``tool:`` row)
     - +0.097 (sign-off, slow corner)
     - 0
     - +0.128 (fast corner)
     - incremental, 0
     - 0 (router), 0 in 862 deck rules
     - 114,782 synthesized, 136,524 routed without fill (1,409 added, 63 removed)
     - 68.0% routed (67.5% in release 1.0), floorplan check's measure
   * - `eco1 <eco1.rst>`_
     - 2d52763
     - base_eco1
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks (a first run beside CI was killed
       for want of memory)
     - +0.164 (sign-off, slow corner)
     - 0
     - +0.131 (fast corner)
     - incremental, 0
     - 0 (router), 0 in 862 deck rules
     - 102,796 synthesized, 1,108 cells added and 62 removed
     - 59.5% routed (59.1% in release 1.0), floorplan check's measure
   * - `eco1 <eco1.rst>`_
     - ba97bc1
     - final_eco1
     - synthesis keeping the released operators' forms, ECO stage again; whole sign-off run with
       ``--record``, SIGNOFF PASS, 30 checks
     - flow -0.167; +0.100 (sign-off, slow corner)
     - 0
     - +0.128 (fast corner)
     - incremental, 0
     - 0 (router), 0 in 862 deck rules
     - 115,217 synthesized, 136,464 routed without fill (1,349 added, 63 removed)
     - released placement
   * - `release11 <release11.rst>`_
     - d90c65e (clean ``make signoff`` from a fresh clone, 136 minutes)
     - all four
     - sign-off runs with ``--release``: base SIGNOFF PASS, 30 checks; base_eco1, final and final_eco1
       SIGNOFF PASS, 31 checks each; every own check passed
     - base +0.157, base_eco1 +0.164, final +0.069, final_eco1 +0.100 (sign-off, slow corner)
     - 0
     - +0.123, +0.131, +0.128, +0.128 (fast corner)
     - 0 (ECO levels incremental)
     - 0 (router), 0 in the kit's main deck (590 rules)
     - 101,839, 102,796, 112,976 and 115,217 synthesized; 121,510, 122,556, 135,178 and 136,464 routed
     - released placement on every level
   * - `power_analysis <power_analysis.rst>`_
     - d90c65e (release 1.1's sign-off run of final_eco1, read again)
     - final_eco1
     - power breakdown only: 117.8 mW, flops 60.8, clock tree 26.4, SRAMs 16.0, logic 14.6
     - +0.100 (sign-off, slow corner)
     - 0
     - +0.128 (fast corner)
     - incremental, 0
     - 0 (router)
     - 136,464 routed without fill
     - released placement
   * - `power_recovery <power_recovery.rst>`_, trials T0, T1, lp1, C1, P1, H1
     - c6694b4 to 1081648 (scratch folders)
     - final_lp
     - final database of each trial; sign-off power alone: 117.2 (no measure), 95.5 (synthesis gates),
       71.7 (and the visited groups), 71.4 (skew bound 0.40), 71.7 (power recovery), 71.8 (hold margin
       0.02) mW
     - flow +0.123, -0.711, +0.031, +0.104, +0.135; sign-off +0.154 (lp1), +0.160 (H1)
     - 0
     - flow +0.112 to +0.121; sign-off +0.120 (lp1), +0.066 (H1)
     - 0
     - 0 (router)
     - 136,470, 129,958, 130,961, 131,990, 130,366 and 130,180 without fill
     - 63.0% placed (lp1), floorplan check's measure
   * - `power_recovery <power_recovery.rst>`_, T0 and T1 again to the clock tree
     - 584612e (scratch folders, 4 layout threads)
     - final_lp
     - clock tree; the flow's power estimate at placement and after the clock tree: T0 99.1 and 120.0,
       T1 80.4 and 98.0, final_lp 61.4 and 74.0 mW
     - flow -1.062 (T0), -2.609 (T1) after the clock tree, before repair
     - flow -248.7, -109.8
     - not judged before repair
     - not routed
     - not routed
     - 114,794 and 106,089 synthesized; 132,673 and 125,844 after the clock tree without fill
     - 
   * - `power_recovery <power_recovery.rst>`_, whole run
     - dbd6131
     - final_lp
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks, 72.1 mW (goal 106.0)
     - flow +0.037; +0.144 (sign-off, slow corner)
     - 0
     - +0.109 (fast corner)
     - 0
     - 0 (router), 0 in the kit's deck with its extra rules (density not checked)
     - 105,762 synthesized, 130,681 placed by sign-off's count
     - 62.9% placed, floorplan check's measure
   * - `release12 <release12.rst>`_
     - 584612e (clean ``make signoff`` from a fresh clone, 195 minutes)
     - all five
     - sign-off runs with ``--release``: base SIGNOFF PASS, 30 checks; base_eco1, final, final_eco1 and
       final_lp SIGNOFF PASS, 31 checks each; every own check passed
     - base +0.157, base_eco1 +0.164, final +0.069, final_eco1 +0.100, final_lp +0.144 (sign-off, slow
       corner)
     - 0
     - +0.123, +0.131, +0.128, +0.128, +0.109 (fast corner)
     - 0 (ECO levels incremental)
     - 0 (router), 0 in the kit's main deck (590 rules)
     - 101,839, 102,796, 112,976, 115,217 and 105,762 synthesized; 121,510, 122,556, 135,178, 136,464 and
       130,681 routed
     - released placement on the four released levels; final_lp 62.9% placed
   * - `spare_cells <spare_cells.rst>`_, layouts S1 to S5
     - c653f86 and working trees before a1325f3 (``build/final_spare``, 8 layout threads)
     - final_spare
     - final database of each; spare stage after resizing, spares check failing S3 to S5 by up to 190 um
     - flow +0.082, -0.181, +0.037, +0.067, +0.045
     - 0, -0.755 (S2), 0, 0, 0
     - flow +0.111, +0.118, +0.100, +0.094, +0.117
     - 0, 103 in S2's repair rounds, 0, 0, 0
     - 0 (router)
     - 2,007 to 2,242 spares and 633 to 645 ties added
     - 63.8% to 63.9% placed
   * - `spare_cells <spare_cells.rst>`_, layout S6 and whole run
     - a1325f3
     - final_spare
     - whole sign-off run with ``--record``, SIGNOFF PASS, 30 checks, 71.9 mW; spares check 14 of 14
     - flow +0.020; +0.185 (sign-off, slow corner)
     - 0
     - flow +0.115; +0.123 (sign-off, fast corner)
     - 0
     - 0 (router), 0 in the kit's deck with its extra rules (density not checked)
     - 105,762 synthesized, 133,192 placed by sign-off's count (2,314 spares, 666 ties)
     - 63.9% placed, floorplan check's measure
   * - `metal_eco_rehearsal <metal_eco_rehearsal.rst>`_
     - a1325f3 (copy of final_spare's routed database)
     - final_spare
     - metal-only change, sign-off frozen, equiv, timing, routing, antenna and DRC passed; 0 cells added,
       moved, removed or resized, 29 nets rerouted
     - +0.180 (sign-off, slow corner)
     - 0
     - +0.123 (fast corner)
     - incremental
     - 0 (router), 0 in the kit's deck with its extra rules
     - unchanged
     - unchanged
   * - `release13 <release13.rst>`_
     - e2fb83a (clean ``make signoff`` from a fresh clone, 209 minutes)
     - all six
     - sign-off runs with ``--release``: base SIGNOFF PASS, 30 checks; base_eco1, final, final_eco1,
       final_lp and final_spare SIGNOFF PASS, 31 checks each; every own check passed but ``model_check``
       on final_spare (53 of 54, a fault of the check, corrected and run again: 54 of 54 on all six)
     - base +0.157, base_eco1 +0.164, final +0.069, final_eco1 +0.100, final_lp +0.144, final_spare +0.185
       (sign-off, slow corner)
     - 0
     - +0.123, +0.131, +0.128, +0.128, +0.109, +0.123 (fast corner)
     - 0 (ECO levels incremental)
     - 0 (router), 0 in the kit's main deck (590 rules)
     - 121,510, 122,556, 135,178, 136,464, 130,681 and 133,192 routed (final_spare: 2,314 spares, 666
       ties)
     - final_spare 63.9% placed, floorplan check's measure
   * - `eco2 <eco2.rst>`_, layouts with the release settings
     - 1bf7526 working tree (``build/base_eco1``, ``build/final_spare``, 8 layout threads)
     - base_eco1, final_spare (ECO 2)
     - final database; push decision short after the routed-database repair
     - flow -0.199, -0.399
     - -0.793, -2.490
     - flow +0.116, +0.108
     - 0
     - 0 (router)
     - 125,511 and 135,043 without fill
     - 57.2% and 63.9% placed, floorplan check's measure (the same placement in every run of a level)
   * - `eco2 <eco2.rst>`_, four skew buffers with push_v1
     - cadd4d5 (base_eco1), 8ca261e working tree (final_spare)
     - base_eco1, final_spare
     - final database; base_eco1 kept (sign-off slack +0.127 / +0.097)
     - flow -0.087, -0.284
     - -0.326, -1.775
     - flow +0.084, +0.118
     - 0
     - 0 (router)
     - 125,382 without fill (base_eco1)
     - 57.2% placed (base_eco1), floorplan check's measure
   * - `eco2 <eco2.rst>`_, final_spare with skew on the routed database, and whole runs
     - 8ca261e (layouts); whole runs with ``--record`` on 8ca261e (base_eco1) and 98d329b (final_spare)
     - base_eco1, final_spare
     - whole sign-off runs with ``--record``: SIGNOFF PASS puu_base_eco1, 30 checks, 118.0 mW; SIGNOFF PASS puu_final_spare, 30 checks, 71.6 mW; spares check 14 of 14
     - base_eco1 +0.127, final_spare +0.090 (sign-off, slow corner); flow -0.093 (final_spare)
     - 0
     - base_eco1 +0.097, final_spare +0.128 (sign-off, fast corner)
     - 0
     - 0 (router), 0 in the kit's deck with its extra rules on both
     - 125,370 and 133,901 placed by sign-off's count (final_spare: 2,318 spares, 669 ties)
     - 57.2% and 63.9% placed, floorplan check's measure
   * - `eco2 <eco2.rst>`_, final_lp again under the 1.5% IR-drop limit
     - 76c1094 (release 1.3's layout, built again)
     - final_lp
     - whole sign-off run with ``--record``: SIGNOFF PASS puu_final_lp, 30 checks, 72.1 mW, IR 0.085%; rows unchanged
     - +0.144 (sign-off, slow corner)
     - 0
     - +0.109 (sign-off, fast corner)
     - 0
     - 0 (router), 0 in the kit's deck with its extra rules
     - as release 1.3
     - as release 1.3
