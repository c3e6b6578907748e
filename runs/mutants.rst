Mutation check of the base testbench
====================================

The first mutation run stopped before any mutant was drawn, because the workload run failed on the RTL
as the check reads it (6,201 wrong beats, 1,090 cycles a tile instead of 1,282). The phases were right,
but wrap counts and mask flags were wrong, and the engines popped fewer pixels.

Cause. The engine set one lane's field of the link and wrap-count write masks with an indexed
part-select, ``link_write_mask[12 * lane +: 11] = '1``. The check writes the RTL back out as a signed
part-select with a negative base, and the simulator then clears the field for lanes 1 to 3, so link and
wrap-count writes of three lanes in four were lost. A standalone case showed the same values, and the
same reading with the part-select mapped to gates passed. The masks are now formed by a shift
(``48'h7ff << (12 * lane)``), which is the same function.

A second fault was the design's own. From a random power-up state the synchronized reset can already be
low, so no reset edge reaches the registers behind a closed clock gate, and the lanes, the CORDIC and
the PDV unit kept random values into the first tiles (7 of 40 random starts of reset_both). Their clock
gates are now open during reset, as the engines' already were. The testbench also judged the port
rules at the very first clock edge, before any reset could act, and now starts two host edges later.

Result on commit a8c5095 (base revision):

==========================  ========  ========  =========
Draw                        Caught    Bar       Survived
==========================  ========  ========  =========
all modules (30)            28        26        2
control logic (20)          18        14        2
==========================  ========  ========  =========

Survivors, each to get a better test:

* ``visited_flags``: the flags' reset removed. The load writes every flag before the unwrap reads it,
  so this may be invisible at the ports.
* ``unwrap_engine``, engine 3: the unload's visited flag of the pixel at odd x and odd y stuck at 1.
  The masks run's unreached island never falls in a tile of engine 3 at that position.
* ``sample_gearbox``: ``take_last`` stuck at 1 in the chunk counter, which only works when a pixel has
  more steps than lanes. With eight lanes the top-level testbench can't reach it. The front end's unit
  bench covers five, three and two lanes.
* ``unwrap_engine``, engine 0: ``beat_staged`` without its reset. A core reset while engine 0 holds a
  stalled unload beat would show it.

Final revision, same commit:

==========================  ========  ========  =========
Draw                        Caught    Bar       Survived
==========================  ========  ========  =========
all modules (30)            27        26        3
control logic (20)          17        14        3
==========================  ========  ========  =========

Besides the base revision's survivors (the visited flags' reset, the engine 3 unload flag, the gearbox
chunk counter and engine 0's staged beat), two lost resets in the PDV unit survive:
``window_pixel`` and ``in_last``. The reset runs return the configuration to the standard one, so no
PDV tile follows a reset from a random state in the testbench yet.

Late core reset copy in the host domain
---------------------------------------

The base revision's sign-off mutation check left one real survivor: the second stage of
``u_core_reset_in_host`` without its asynchronous reset. That copy asserts one host edge late, so the
host side either loads one more data beat on edge 1 after the core reset or sends the closing beat on
edge 4 instead of edge 3. The reset runs matched a cut tile only against the start of an expected tile,
and the extra beat matched.

The bench now checks every core reset alone against the timing in the interface specification (Clock
domains and resets). From the first host edge after the assertion only the closing beat may be loaded,
and an open tile must have it on the port after edge 3, or after the edge that transfers a beat held at
the assertion. In the base revision's reset runs on the RTL the closing beat comes exactly on edge 3
whenever the port is free, and on the transfer edge in the four stalled resets of ``reset_core``.

To try the check we copied the RTL to a scratch folder and gave ``u_core_reset_in_host`` a module
of its own (``reset_sync_late``) whose second stage is a plain flop. The other three synchronizers keep
their reset. The bench was built from that copy with the testbench's Verilator flags from the make
rules, once with the new check and once with the bench before it, and the five reset runs were run on
both revisions, for example::

   verilator --binary --timing --top-module puu_tb -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -DFUNCTIONAL \
       --build-jobs 8 --Mdir <build folder> -o Vpuu_tb <copy>/revision_base.sv <copy>/puu_pkg.sv \
       <the other files of the copy> <cell and SRAM models> tb/puu_tb.sv
   <build folder>/Vpuu_tb +test=reset_sweep +period_ns=6.666

The base revision's runs fail with lines such as::

   [8914000] ERROR data beat loaded at host edge 1 after the core reset, as beat 65 of its tile
   [44224000] ERROR cut tile of 201 beats not closed by host edge 3 after the core reset
   BENCH FAIL (8 errors)

=============  ===================  ==================  ===================  ==================
Run            base, before         base, after         final, before        final, after
=============  ===================  ==================  ===================  ==================
reset_core     pass                 fail (4 errors)     fail (1 error)       fail (5 errors)
reset_sweep    pass                 fail (8 errors)     pass                 fail (8 errors)
reset_both     pass                 fail (2 errors)     pass                 fail (2 errors)
reset_pdv      pass                 pass                pass                 pass
reset_host     pass                 pass                pass                 pass
=============  ===================  ==================  ===================  ==================

The mutant is now killed on both revisions by ``reset_core``, ``reset_sweep`` and ``reset_both``. The
final revision's bench already failed on it by chance. There the late copy loaded beat 0 of the next tile
after a TLAST beat, and that beat with the closing beat matched no expected tile, which fits the survivor
being reported from the base revision's draw only. ``reset_pdv`` resets between output tiles, and
``reset_host`` has no core reset. With the check in place, ``make test-base test-final`` passes 11 of 11
runs on each revision on the RTL of commit da7c725. The sign-off mutation check has not been run again,
so its figures above are unchanged.

Held beat past the release
~~~~~~~~~~~~~~~~~~~~~~~~~~

While writing the check we found a fault of the design. The host side owed the closing beat only while
the core reset's copy in the host domain was asserted, which ends on the fourth host edge after the
release. A beat that the host held beyond that got no closing beat, and the cut tile ran on into the next
tile, against the interface specification. A scratch variant of ``reset_core`` that kept
``m_axis_tready`` low four host cycles longer after its last release showed it (three cycles still
passed)::

   [322684000] ERROR cut tile of 101 beats not closed by host edge 21 after the core reset
   [362584000] ERROR beat 511 of a tile without TLAST

The host side now keeps the closing beat owed until it is loaded or the held beat ends the tile.
``reset_sweep`` now ends with three core resets in which ``m_axis_tready`` falls eight host cycles before
the assertion, and the held beat is taken on host edge 5, 11 or 41 after the release. On a copy of the RTL
with the host side of commit 79b943f, ``reset_sweep`` fails on both revisions from its first held reset
on, and the other four reset runs pass::

   [201544000] ERROR cut tile of 102 beats not closed by host edge 21 after the core reset
   [210974000] ERROR cut tile of 202 beats not closed by host edge 27 after the core reset
   [247294000] ERROR cut tile of 302 beats not closed by host edge 57 after the core reset
   [257494000] ERROR beat 511 of a tile without TLAST
   BENCH FAIL (9 errors)

===========================  ===================  ==================
Run                          old host side        fixed host side
===========================  ===================  ==================
reset_sweep, base            fail (9 errors)      pass
reset_sweep, final           fail (9 errors)      pass
other reset runs, both       pass                 pass
===========================  ===================  ==================

With the fix, ``make test-base test-final`` passes 11 of 11 runs on each revision, and the workload run
gives 1,282 cycles a tile on both.

Release register's test-mode condition
--------------------------------------

Every core unit takes its reset from a release register (``reset_stage``) whose output is
``test_mode ? rst_n_in : released & rst_n_in``. The sign-off mutation checks left the inverted condition,
``test_mode ? released & rst_n_in : rst_n_in``, as a survivor that was never run. With it a unit leaves
reset one core edge early in the functional mode, because it takes the synchronizer's output directly,
and one edge late in test mode, because the release register is no longer bypassed there.

We put the inversion into ``reset_stage.sv`` in a scratch copy of the RTL, so that all 19 release
registers carry it, and ran every bench that instantiates the module::

   sed -i 's/test_mode ? rst_n_in : (released \& rst_n_in)/test_mode ? (released \& rst_n_in) : rst_n_in/' \
       <copy>/reset_stage.sv
   verilator --binary --timing --top-module puu_tb -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -DFUNCTIONAL \
       --build-jobs 4 --Mdir <build folder> -o Vpuu_tb <copy>/revision_base.sv <copy>/puu_pkg.sv \
       <the other files of the copy> <cell and SRAM models> tb/puu_tb.sv
   <build folder>/Vpuu_tb +test=reset_both +seed=5 +verilator+rand+reset+2 +period_ns=6.666
   make -C tests/unit/front_end RTL=<copy> BUILD=<scratch>
   make -C tests/unit/front_end RTL=<copy> BUILD=<scratch> REVISION=final

The testbench ran every entry of ``TB_RUNS`` in this way on both revisions. The release register's
proof was run as ``make proofs`` runs it, with the copy's ``reset_stage.sv`` in place of the released one.
The engine and back-end unit benches do not instantiate the module.

===========================================  ==================================================
Bench on the copy                            Verdict
===========================================  ==================================================
``TB_RUNS``, base                            11 of 11 ``BENCH PASS``
``TB_RUNS``, final                           11 of 11 ``BENCH PASS``
front-end unit bench, base and final         24 of 24 pass on each
release register proof                       fails: ``model found for base case: FAIL!``
``test_mode_reset`` (new), base and final    ``BENCH FAIL (3 errors)`` on each
===========================================  ==================================================

So the functional half was already caught by the proof, though not by a simulation. The new testbench
(``tests/test_mode/test_mode_reset_tb.sv``, described in Testbench cases under Test-mode resets)
holds ``test_mode`` at 1 and offers a beat from the first core edge after each core release. On the
released RTL the beat is taken on edge 2, and on the copy on edge 3::

   [780000] ERROR first beat after the core reset taken on core edge 3 after the release, expected edge 2
   [471780000] ERROR first beat after the core reset taken on core edge 3 after the release, expected edge 2
   [1557940000] ERROR first beat after the core reset taken on core edge 3 after the release, expected edge 2
   BENCH FAIL (3 errors)

A scratch copy of the same testbench with ``test_mode`` tied to 0 gives the functional mode. There the
first beat is taken on edge 5 on the released RTL and on edge 4 on the copy, which both meet the
interface specification's "no earlier than the third ``core_clk`` edge after the release".

===========  ================  ==================
RTL          functional mode   test mode
===========  ================  ==================
released     edge 5            edge 2
inverted     edge 4            edge 3
===========  ================  ==================

Note that the specification's rule does not hold in test mode, where the released design takes the
first beat on edge 2, on the RTL and on the routed netlist alike. That follows from the bypass that the
same specification asks for, so the rule should be read as one of the functional mode.

One instance at a time
~~~~~~~~~~~~~~~~~~~~~~

The sign-off check mutates one instance of the flattened design, not the module. We gave each of the nine
instance statements in turn an inverted copy of the module (``reset_stage_inverted``, the lanes and the
engines being one statement each) and ran the base revision's ``TB_RUNS`` and ``test_mode_reset``:

.. list-table::
   :header-rows: 1

   * - Instance statement
     - ``TB_RUNS``
     - ``test_mode_reset``
   * - ``u_ingest_reset``
     - 11 pass
     - fail (3 errors)
   * - ``u_gearbox_reset``, ``u_lane_reset`` (8 lanes), ``u_sum_reset``, ``u_cordic_reset``,
       ``u_quality_reset``, ``u_dispatch_reset``, ``u_engine_reset`` (4 engines), ``u_output_reset``
     - 11 pass each
     - pass each

Only the ingest owns a port register that rises right after its reset. Each other unit gets no input
before the third core edge after the release in either mode (the beat taken on edge 2 in test mode
reaches the gearbox on edge 3), and no host-domain register has a release register, so one edge more or
less in reset leaves no trace at the ports. Those 18 registers stay survivors at the RTL's ports.

Routed netlist
~~~~~~~~~~~~~~

The condition exists for the scan modes. Every release register is a scan flop, and with the inversion
the bit that it holds during a shift resets its whole unit whenever it is 0, so the unit's flops stop
shifting. In the routed base netlist (``build/base/6_final.v``) the inversion appears as a 2-input mux
selected by a buffered or inverted ``test_mode`` after each release register's AND gate. A scratch script
traced each ``released`` register through buffers to its mux and swapped the mux's data inputs, 19 muxes
in all, or only engine 0's. Each netlist was built with the scan check's Verilator flags, the kit's cells
from Liberty and the scan check's clock gate model, with 4 build jobs, and run with the new testbench and
with the scan check's own testbench (``tests/scan/scan_shift_tb.sv``, no reset, random start):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Port run
     - Shift after the reset
     - Scan shift check
   * - released, base and final (``make test_mode_netlist``)
     - pass
     - 8 of 8 chains
     - passed in the release run, not run again
   * - all 19 muxes swapped
     - fail, first beat on edge 3
     - 1 of 8 chains
     - 1 of 8 chains
   * - engine 0's mux swapped
     - pass
     - 6 of 8 chains
     - not run

With all 19 swapped, chains 0 to 6 fail with 1,075 to 1,145 of their 2,216 or 2,217 compared bits wrong,
and chain 7, on ``host_clk``, passes because the host domain has no release register. With engine 0's
alone, chains 0 and 1 fail. A port run takes 20 s on the netlist and a shift 2 s, after a build of about
four minutes. So the mutant is visible in a stitched netlist, where the scan shift check would catch
it, but 18 of its 19 places cannot be seen at the RTL's ports in any mode.
