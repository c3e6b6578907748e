ECO 2: tile flushing and host reset
===================================

Two faults of the RTL, found by simulation at the ports against the interface specification, are mended
by ECO 2 (``eco/eco2/``) in the levels that each revision delivers for new designs, ``base_eco1`` and
``final_spare``. Both levels were laid out again from synthesis.

Faults and causes
-----------------

PDV line. In the final revision the PDV line stepped without an input pixel only while a finished tile's
tail was inside and the next tile had not begun. Once the next PDV-ranked tile's first pixel entered, the
earlier tile's last pixels (up to 71) moved only as new pixels arrived, so a PDV-ranked tile stayed inside
while the source paused. With a tile B cut by a TUSER beat after fewer pixels than the line holds, the
cutting beat (end of B and start of a packet at once) waited for the idle bank, which was still A's,
while A waited for B's pixels and B's padding waited for the cutting beat: the block stopped with
``s_axis_tready`` low until a core reset.

Output mux. The mux took the next tile's first beat into its two-entry slice while the previous tile's
last beat still waited there for FIFO space. A host reset then emptied the slice, which cut the previous
tile, and set the drop of the tile already started, so the host stream restarted one tile late.

Mends
-----

* The quality stage holds the front end while the next pixel would meet the tail of a PDV-ranked tile in
  the line, whatever that pixel's ranking, and the line takes a pixel only with the front end's advance.
  The line then drains by itself, and a finished tile leaves without later input. Any tile after a
  PDV-ranked one waits up to 71 core cycles for the drain (before, only a modulation-ranked one did).
* A TUSER beat inside a tile first ends the tile (its padding record goes out) and stays at the head of
  the input buffer, where it is parsed again as a packet start. The end of a tile no longer waits for a
  bank.
* The output mux takes a tile's first beat only once its slice is empty, so the slice never holds beats of
  two tiles and a host reset cuts one tile at most.

Tests
-----

Three runs of the bench (``eco/eco2/bench.patch``), written from the specification, and one run,
``tile_end``, that runs the three one after another with both resets between them for the sign-off bench,
which takes twelve runs at most. Core cycles at the rated clocks.

=========================  ===========================  ===============================  ==========================
Run                        before ECO 2                 after ECO 2                      checks
=========================  ===========================  ===============================  ==========================
cut_pdv (final revision,   BENCH FAIL: no tile out,     BENCH PASS: A's first beat 527   order, 512 beats a tile,
PDV tile B of 17 beats     665 of 1,306 input beats     cycles after its last input      TLAST, TUSER, masks, time
cut by a packet)           taken, bench time-out        beat, C done 4,762 cycles in     bounds
pause_pdv (final, 80,000   BENCH FAIL: A left 80,526    BENCH PASS: A left 527 cycles    A out during the pause,
cycles of no input after   cycles after its last beat   after its last beat              then B whole
17 beats of B)
reset_host_last (both      BENCH FAIL: stream           BENCH PASS: tile 1 from beat 0,  first beat after the
revisions)                 restarted at tile 2          then tile 2                      reset, tiles whole
tile_end (the three)       BENCH FAIL (base: one        BENCH PASS                       all of the above
                           scenario; final: all three)
=========================  ===========================  ===============================  ==========================

On the base revision, which has no PDV line, cut_pdv and pause_pdv pass before and after (A left 457
cycles after its last beat). "Before" is ECO 1's RTL (base and final) and the low-power RTL; "after" is
each with ECO 2. The eleven release runs pass on all six builds. ``make test_eco2`` runs the release runs
and the three on both levels' RTL, and ``make test_eco2_bad`` runs the three on the RTL without ECO 2 and
passes only when every one of them fails there (all three on the low-power RTL, the host reset run on the
base revision's). Not checked by the bench: the phase, wrap count and key of the unmasked pixels in these
runs, mixing of the two configuration banks, and clock ratios other than the rated ones.

The latency bound of the specification's throughput section (four core cycles a pop plus 1,440 cycles
after a tile's last input beat or the last beat of the tile before it) comes from a sweep in a scratch
copy of the bench over 256 tiles a revision (3, 4, 5 and 8 steps, both rankings, whole, padded and cut
tiles): at most 132 cycles for a tile with at most one padding pixel and 1,145 for a tile ended on its
first beat, whose 1,024 padding pixels go at one a cycle. The bench checks 1,440 in the three runs.

Throughput: 1,282 cycles a tile at eight lanes and five steps on the mended RTL of both revisions, as
before (limit 1,450).

Layout
------

Flow's own timing (slow corner, extracted) after the routed-database repair; sign-off is about 0.1 ns
kinder on this design (release 1.3: base +0.049 against +0.157, final_lp +0.037 against +0.144).

=========================================  ==================  ==================  ==================
Run                                        WNS / TNS (ns)      hold (ns)           sign-off slack
=========================================  ==================  ==================  ==================
base_eco1, release settings                -0.199 / -0.793     +0.116
base_eco1, four skew buffers, push_v1      -0.087 / -0.326     +0.084              +0.127 / +0.097
final_spare, release settings              -0.399 / -2.490     +0.108
final_spare, four skew buffers, push_v1    -0.284 / -1.775     +0.118
final_spare, and skew on the routed        -0.093 / -0.553     +0.118              +0.090 / +0.128
database
=========================================  ==================  ==================  ==================

Every miss was on the engines' push decision (``push_h0``, ``push_v0``, ``push_v1``, ``visited_h1``,
``beat_visited``), paths of about six nanoseconds of logic from the bucket heads that the flow already
clocks two buffers late. With the new netlists engine 2's push path in final_spare ran 8.7 mm of wire
against 6.5 mm in final_lp, and repair on the routed database stopped at -0.40 ns (its third round changed
four nets). Paths from those registers had 0.44 ns or more to spare in both layouts, so the levels take
their clock four buffers late and add ``push_v1``, and the repair on the routed database gives a
register that still misses up to two more buffers while the paths from it keep 0.2 ns
(``flow/5_4_eco.tcl``, off for the other levels, whose routed DEFs it leaves byte for byte as they were).

Sign-off
--------

Whole runs with ``--record``, one at a time on 14 cores, with the DRC deck's extra rules, each writing its
rows in ``runs/signoff.csv``. base_eco1's ran on commit 8ca261e and took 138 minutes (2 h 11 min of it the
extra rules, which shared the machine with the own checks and a second layout for part of the time):

::

   SIGNOFF PASS puu_base_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

final_spare's whole run with ``--record`` ran alone after it, on commit 98d329b (after 8ca261e only
documents, run records and the make rule for the small layout picture), and took 128 minutes, about 110
of them one of the DRC deck's extra rule files on one core:

::

   SIGNOFF PASS puu_final_spare: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.090 ns (slow corner), hold +0.128 ns (fast corner) and +0.305 ns (slow), shift mode
setup +4.497 ns, 71.6 mW on the workload, IR drop 0.105% (1.3 mV, VSS) against 1.5%, 0 DRC errors in 862
rules, 133,901 cells placed, coverage 99.24% of lines and 97.41% of branches, mutants 27 of 30 (2 more
proved equivalent) and 17 of 20 (1 more), gatesim 24 of 24 items, bench 1,282 cycles a tile. Sign-off's
clock skew figure is 0.94 ns (0.61 in release 1.3), with the push decision registers clocked four to six
buffers late; port skew 0.197 ns at most (limit 0.5). An earlier whole run on commit f731bd5, of the same
layout, was stopped after 28 checks had passed, with DRC's extra rules still
running; it wrote no rows.

Of the four levels without ECO 2, final_lp was run whole again under the 1.5% IR-drop limit, alone after
final_spare's run, with ``--record`` on commit 76c1094, in 146 minutes:

::

   SIGNOFF PASS puu_final_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal release 1.3's (IR 0.085% on VSS, setup +0.144 ns, hold +0.109 ns, 72.1 mW), so its rows
in ``runs/signoff.csv`` did not change. For the other three only sign-off's ir check alone (``--only ir``,
each with its own output folder, no sign-off) was run, on their builds at commit 98d329b, and it passed
with release 1.3's figures: base 0.117% (VDD) and 0.115% (VSS), final 0.130% and 0.111%, final_eco1
0.131% and 0.115% (final_lp 0.078% and 0.085%).

Own checks on the build of commit 8ca261e, both levels: ``make checks``, ``make equiv``, ``make
views_check`` (12 of 12), ``make model_check`` (54 of 54, largest 1.6% and 1.8% of the period), and for
the tree ``make lef_compare`` (six abstracts equal), ``make proofs``, ``make eco1_cases_check``, ``make
equiv_patch``, ``make test_eco2`` (14 of 14 on each level) and ``make test_eco2_bad`` (every expected
failure). All passed. ``make cases`` with the clipped model wrote every case file unchanged.
