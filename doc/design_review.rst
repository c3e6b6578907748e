Yarmouth-PUU design review
==========================

Each finding below came from working a concrete case through the plan step by step, and the plan was
then fixed. Run names are those of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 40 9 31 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A reset of one domain alone resets only its own FIFO pointer. The other side sees the pointer
       fall back to zero, reads stale entries as new beats and never learns that the tile was cut. A
       host reset replays beats that were already delivered.
     - serious
     - Each reset is synchronized into the other domain and holds both pointers at zero while it
       lasts. The host side closes the cut tile, and the core side drops to the tile boundary.
     - reset_core, reset_host, reset_sweep and reset_both, and the sign-off crossing check, which passes
       on both revisions in the functional mode (it does not search the shift mode, in which both resets
       are held released)
   * - At five steps a tile whose TLAST comes one beat early shifts every later tile by eight samples,
       or leaves stale pixels unmasked. A step count of 0 or 9, or a two-beat configuration packet, has
       no defined outcome.
     - serious
     - The ingest counts 128 N beats. An early TLAST pads with masked pixels, a late one drops beats up
       to TLAST, a bad packet is discarded, and each flags the tile with TUSER.
     - errors
   * - The configuration switches at the ingest while about 28 stages still hold the previous tile.
       Its last row meets the new threshold, and lane clock gates freeze products that the lane sum
       still adds.
     - serious
     - Two configuration banks and a bank tag on every pixel. A third packet waits with
       ``s_axis_tready`` low.
     - config
   * - The PDV key ranks the noisiest pixel highest, and dispatch can start from a masked pixel (a
       saturated glint with modulation 0 and variance 0), so nothing in the tile is reached.
     - serious
     - The PDV key is 255 minus the clipped, scaled variance. Dispatch starts from the best unmasked
       pixel and sends an all-masked tile straight to unload.
     - masks, in both quality modes
   * - Masked pixels leave with the mask flag clear, because at unload a masked pixel (visited at
       load, wrap 0) looks like a reached one.
     - serious
     - A mask bit per pixel in the link word, written at load and read at unload. Pushes write the
       pointer field under the bit mask.
     - masks
   * - With ``m_axis_tready`` registered on entry, TREADY going 1, 0, 1 loses or repeats a beat,
       unless the output halves its rate (1,536 core cycles a tile against 1,450).
     - serious
     - ``m_axis_tready`` drives the output registers' load enable directly, within its 5.2 ns.
     - backpressure, workload, and the sign-off slack check on both revisions
   * - If synthesis overshoots, the sizing rule could pick four lanes. Five steps then take two cycles
       a pixel, 2,048 cycles a tile against 1,450.
     - serious
     - LANES never goes below 5. The planned size is corrected in the documents instead.
     - workload
   * - The wrap-count bypass misses an entry that drains between a read's address and its data. A
       pixel popped right after its push reads wrap 0, and everything unwrapped from it is one fringe
       low.
     - moderate
     - The bypass compares with the queue and with every write issued since the read's address was
       sampled.
     - unwrap, with an assertion on the bypass in the engine
   * - The normalizer maps (S, C) = (0, 3000) and (0, 300000) to the same vector, so modulation,
       threshold and quality lose their scale.
     - moderate
     - The shift count travels beside the CORDIC and rescales the modulation before the threshold.
     - unwrap
   * - The 6.0 ns stage budget ignores the scan flop's setup and clock-to-output (0.65 ns), and the
       SRAMs' ``A_WEN`` and ``A_MEN`` need 0.3 to 0.97 ns of setup, made worse by the early SRAM clock.
     - moderate
     - 5.3 ns per stage, and 4.5 ns into ``A_WEN`` and ``A_MEN`` at their worst setup.
     - the sign-off slack check on both revisions (setup at the slow corner)
   * - At the plan's estimates the final front end starts near 74% and the engine bands near 69%,
       before 15 to 20% of clock tree and repair. A macro row of 2,285 um leaves only 175 um of east
       column.
     - moderate
     - Regions are sized from the final revision's cell area by region. Dispatch, output mux and FIFO
       go to the east column, and halos sit on pin sides only.
     - floorplan check, and the final revision's placement density map and region densities in the
       frozen outline (run record "Timing closure of the base revision and the outline freeze": front
       end 68%, bands 60 and 62%, no global-route overflow)
   * - The locked cell ceiling is twice each revision's estimate, so the size check would pass a
       netlist far larger than one level of sign-off fits.
     - moderate
     - None. The specification's counts are estimates and the ceiling is wide on purpose. Synthesized
       and placed counts are compared with 97,000 and 105,000 and with the 150,000 that one level
       fits.
     - cell count in the run table at every synthesis
   * - The start pixel is never marked visited. Its first neighbour pushes it back, and at an exact
       half-wave difference it leaves with the wrong wrap count.
     - minor
     - The start pixel is marked visited when unwrapping begins.
     - unwrap
   * - The crossing bound of one core period becomes 40 ns in shift mode, over the specification's
       6.666 ns.
     - minor
     - The bound is 6.666 ns in both modes.
     - sign-off sdc check
   * - ``host_rst_n`` was placed on the east edge, but resets belong on the south edge.
     - minor
     - Both resets are on the south edge.
     - floorplan check
   * - A pixel's PDV output waits for pixels that come later in the tile, so the last tile before the input
       goes idle never completes.
     - minor
     - The line buffer is flushed at the end of every tile.
     - config, whose last tile is in the PDV mode and is followed by idle (final revision)
   * - After reset the output register is empty, and it loads only while ``m_axis_tready`` is high. A
       fabric that raises TREADY only after it sees TVALID, which AXI4-Stream allows, waits forever.
     - serious
     - The output registers load when ``m_axis_tready | ~m_axis_tvalid``, and the FIFO pops under the
       same condition.
     - backpressure, with TREADY raised only after TVALID
   * - Signed 16 x 16 multipliers read samples above 32767 as negative. Four steps at bias 32768,
       amplitude 10000 and 45 degrees come out at -135 degrees with 3.6 times the modulation.
     - serious
     - Samples are unsigned and zero-extended to 17 bits before signed 17 x 16 multipliers, in the
       reference model too.
     - every run (the cases' samples reach 50,000), and the reference model's own check of this example
   * - A host reset of 3,000 core cycles lets the output mux unload the next tile into a FIFO held
       empty. Released after 200 beats, the host's first beat is beat 200, and a TLAST with TUSER low
       follows 312 beats later.
     - serious
     - While the host reset's copy in the core domain is active, the mux finishes dropping the cut
       tile but starts no other, so the stream restarts at a tile boundary.
     - reset_host, with a host reset of 4,000 core cycles while tiles keep arriving
   * - The core reset synchronizer drives about 20,000 reset pins. The buffered net from band B to the
       lane sum missed recovery by 0.46 ns at the slow corner in the first whole sign-off run.
     - serious
     - Each core unit (ingest, gearbox, every lane, lane sum, CORDIC, quality, dispatch, every engine,
       output side) takes the reset from a release register of its own, one edge after the
       synchronizer and bypassed in the scan modes, so every unit leaves reset on the same edge. The
       synchronizers sit beside the reset pins.
     - sign-off slack (recovery), and every reset run
   * - With the release registers, a simulation that starts from a random state with the synchronizer's
       output already low never clears a release register that starts high, so its unit runs on random
       state until the first clock edge. The push queue's assertion fired at the first edge in 4 of 20
       random starts of reset_both.
     - minor
     - The release register's output is also gated by its input. In silicon the clear already holds
       the register low, so nothing changes there.
     - reset_both, which starts from a random state, in ``make test`` and in sign-off's bench,
       coverage and gatesim checks
   * - In the scan shift mode the reset pins reached the synchronizers' clear pins with no minimum
       delay, and removal failed by 0.10 ns (hold 0.005 ns) on ``host_rst_n``.
     - minor
     - Both resets are held released while the chains shift, as a reset would clear the data being
       shifted, and the shift constraints say so.
     - sign-off slack in the shift mode, and the scan shift check with both resets high
   * - A core reset while the host holds a beat of a tile with ``m_axis_tready`` low owes the host a
       closing beat, but the host side sent it only while the reset's copy in its domain was asserted.
       A beat held past the fourth host edge after the release ended with no closing beat, and the cut
       tile ran on into the next tile.
     - major
     - The closing beat stays owed until it is loaded or the held beat ends the tile. The interface
       specification states within how many host edges the cut tile is closed.
     - reset_sweep (three core resets whose held beat is taken 4, 10 and 40 host cycles after the
       release) and the cut-tile timing check in every reset run
   * - The gate that holds a unit's reset low until its release register is set also carried the
       synchronizer's release edge, which the timer counted across the die (-1.65 ns at placement in
       the final revision) although the gate masks it.
     - minor
     - The functional constraints drop the paths from the synchronizer to every register but the
       release registers, and an induction proof on the release register shows the mask holds.
     - make proofs and make proofs_bad, and sign-off slack on both revisions

ECO 1
-----

The ECO plan (plan section "ECO 1: quality in the output word") was reviewed the same way, on the interface
specification and the plan alone, and the plan was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 9 31 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The rule "nearest leaf of the engine's clock with a free place" accepts the SRAM clock tap, which
       drives one to three macro pins and sits on the same pin edge. A read register there loses the
       0.5 ns early-clock credit, and the read ends about 0.43 ns short. An upper net of the tree has room
       too, and a register on it is clocked early, so its shift into the next register misses hold.
     - serious
     - A new register joins only a leaf whose buffer drives registers alone, below its engine's clock
       gate. A new leaf copies the buffers below the first net above its neighbour's leaf that has room.
       The first trial of the stage took upper nets as leaves, and sign-off found a new register of
       engine 3 clocked from a level-four buffer, missing hold by 0.007 ns on its scan link.
     - sign-off slack (setup and hold, both modes, both corners) on both ECO levels, and the run
       record's clock and read-slack tables
   * - Nothing checks the new field: the released testbench either fails on every reached pixel or
       ignores bits 31:25, so a mutant that keeps the key of a masked pixel survives. The ECO also leans
       on the load writing all eight key bits and on wrap-count writes leaving the key alone, which
       release 1.0 could not show.
     - serious
     - The reference model, the case generator and the testbench are patched with the RTL, and the
       patched testbench checks bits 31:25 of every word of every run against the patched model, with a
       check that a flagged word carries quality 0. Keys read back after neighbours' wrap writes are
       compared in every unwrapped tile.
     - make test_eco1 (both revisions, every run), make test_eco1_bad (release 1.0 RTL and two planted
       faults fail every run), sign-off bench, gatesim, coverage and mutants on both ECO levels
   * - The copied cones stop at registers, so the lane-select gates of bits 31:28 load the read
       registers of key bits 15:12, which feed the bucket select of the pop loop (64 nets). A gate
       placed at the mean of its pins hangs a long wire on them, and released cells cannot be upsized.
     - moderate
     - Every released net that the ECO reads is tapped by one small buffer beside its driver, kept
       through repair, so the released net gains one pin close by.
     - sign-off slack on both ECO levels, and the slack table before and after in the run record
   * - Taking a cone net from a released net whose values match on random patterns merges unrelated
       wide decodes, which stay 0 on every pattern (a decode of 12 inputs does so with probability 0.61
       on 2,048 patterns).
     - moderate
     - A match needs 4,096 patterns, at least one pattern in 32 of each value, and the same registers,
       macro pins and ports behind both nets. The report lists every match, and the equivalence proof
       of the routed netlist stands behind them.
     - make equiv and sign-off equiv on both ECO levels; the matches are listed in the ECO stage's cone
       report
   * - Released wires that the router moves aside for the new ones have no guard, and the worst released
       path had 0.069 ns.
     - moderate
     - None in the router, which moves neighbouring wires whatever their kind. The ECO keeps its cells
       few and off released nets, and the result is judged at extraction and at sign-off.
     - sign-off slack, and the rerouted-net count in the run record
   * - The targets leave out the hand-off views of the ECO levels, a comparison of their timing models
       with their layouts, and the fact that the ECO changes every mask layer.
     - moderate
     - Added to the ECO's targets and to the plan.
     - make views, views_check and model_check on both ECO levels
   * - The read-path budget says the read data is registered with no logic in between, while the read
       registers have an enable gate, and it leaves out OCV on the clock branches.
     - minor
     - The budget names the enable gate and the clock OCV.
     - sign-off slack on the read registers of both ECO levels
   * - Reset and scan enable are taken from the neighbour's nets with no fanout limit.
     - minor
     - Repair splits those nets at the fanout limit, and sign-off checks it.
     - sign-off electrical on both ECO levels
   * - "The link it lengthens least" and "equal shares" can both decide a register's chain, and a chain
       that passes one engine only would take all twelve of its registers.
     - minor
     - Shares come first, then the link within the chain, among links of the register's own engine
       clock where there are any.
     - make checks on both ECO levels (chain lengths, stitching and shift)
   * - "0 for a flagged pixel" can be read with "flagged" as the tile's error flag, which would clear
       the field of every pixel in a tile with TUSER high.
     - minor
     - The interface specification defines the field as 0 when bit 24 is set, and says that TUSER does
       not change it.
     - errors run of the patched testbench (tiles with TUSER carry qualities)
   * - The timing target names both corners but not both modes, and "final netlist" reads as the final
       revision's.
     - minor
     - The target names both modes and the routed netlist of each ECO level.
     - sign-off slack in both modes

Power recovery
--------------

The power plan (plan section "Power recovery", with the low-power level's RTL patch) was reviewed the same
way, on the interface specification, the requirements and that section alone. The reviewer recomputed the
savings (20 to 22 mW for the visited flags, against about 20 in the plan) and found no fault in the test
enable, the resets, the gate enable timing, the grouping of the flags, scan or the crossings.

.. list-table::
   :header-rows: 1
   :widths: 40 9 31 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The clock gates that synthesis infers have no reset term, unlike the visited groups' gates. A
       simulation of the netlist that starts with the reset already low, and so sees no falling edge,
       never clocks a closed bank, and a configuration bank would stay unknown after the release.
     - moderate
     - No change to the gates: in silicon and in a four-state or edge-driven simulation the clear acts
       without a clock. The four-state reset run now runs on the routed netlist of every level too, from
       an unknown start, and the integration notes say that a chip simulation must give the reset an
       edge (from 1 or x to 0).
     - ``make xcheck_netlist`` (4 of 4 on final_lp's routed netlist, and it fails on a copy whose
       ``m_axis_tvalid`` register has its clear tied off), sign-off gatesim (22 of 22, from random starts
       and all ones)
   * - Equivalence with inferred gates is not defined, and nothing proves that the power patch keeps
       final_eco1's function, since the routed netlist is compared only with the patched RTL.
     - moderate
     - The checks compare the netlist with gates against the RTL without them, each gate read as the
       enable it replaces. A proof of the whole routed netlist against final_eco1's RTL ended without an
       answer (9,349 registers found no partner in 1,629 s), so the patch is proved on its own: the
       patched visited-flags module, synthesized with its gates, against the released module after a
       reset, with ``scan_en`` at 0. The rest of the RTL is final_eco1's but for that module's
       ``scan_en`` connection.
     - sign-off equiv and rtl on final_lp, ``make equiv REVISION=final_lp``, ``make equiv_patch`` (and
       ``make equiv_patch_bad``, which fails when a group's gate opens for the next group's words)
   * - Synthesis reads constraints that layout and sign-off do not use. Without the reset exceptions it
       times the reset release to every clear as a core-clock path and the reset copy into the host
       domain across the clocks, which can cost cells and steer sizing away from the real paths.
     - moderate
     - Kept, because with the exceptions synthesis gates nothing. The copy is made by removing exactly the
       three named lines, and the build fails unless exactly three are gone. Synthesis reported the host
       clock missed by 1.66 ns on the reset copy alone, and its netlist had 9,455 fewer cells than
       final_eco1's. Layout and sign-off time with the committed constraints.
     - synthesis log of final_lp, and sign-off slack of the routed level
   * - One packed variable of the flags is written by 32 ``always_ff`` processes, one slice each, which
       some tools reject.
     - minor
     - Each group keeps its flags in a variable of its own, and the read multiplexers take the groups'
       variables.
     - the ECO 1 testbench on the patched RTL, sign-off design and coverage

Spare cells
-----------

The spare plan (plan section "Spare cells") was reviewed the same way, on the requirements and that
section alone. The reviewer recomputed the cluster areas, the count, the utilization, the tie fanout and
the leakage and found them as stated, and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 40 9 31 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The cover stopped when every 10 um bin was within 135 um of a site, but a cell in a bin's corner is
       10 um further out and a spare at the far end of a 30 um cluster row 13 um more, so 135 + 10 + 13 =
       158 um before legalization, over the 150 um limit. The flip-flop reached 249.9 um of 250.
     - serious
     - The bins are 5 um, the cover also takes the free row area, and the stage legalizes the spares,
       measures every cell and row point against them and adds clusters where a kind lies over 140 um
       (flip-flops 240 um) away. The first routed layouts had up to 190 um from repair buffers in the
       macro gaps, which the row points now cover.
     - ``make spares_check`` on the routed DEF (largest distance of each kind)
   * - A spare flip-flop taken into use has no scan pins, so every register that a change adds is outside
       the full scan of eight chains.
     - serious
     - Kept. A scan spare would need a chain cut and stitched again in metal, which changes the released
       chains' order and length that the production test reads. The register taken into use is listed in
       the change's record as not scanned, and the chain and shift checks count only scan flops.
     - ``make checks REVISION=final_spare`` (scan chain domains, stitching and shift), the rehearsal's record
   * - The plan gave 0.4 ns for a spare 150 um away. The slow-corner tables give 0.55 to 0.62 ns for
       ``nand2_1``, 0.73 ns for ``a21oi_1`` and 0.81 ns for ``o21ai_1``, counting the driver's longer wire
       and the slower edge at the load.
     - moderate
     - The plan gives the cost by kind and sets the limit as the distance that a path with a tenth of the
       period to spare can take. A fix beyond about 100 um drives its wire through ``buf_4`` or an inverter
       pair, and every change is timed.
     - sign-off slack on the rehearsal, run record "Spare cells: the level final_spare"
   * - A spare flip-flop joined to any leaf within 250 um could sit below another engine's clock gate and
       miss updates. A 250 um branch moves the leaf's registers by 10 to 21 ps at the fast corner, and a
       reset net with eight pins would get a ninth.
     - moderate
     - The leaf must be of the flop's own clock domain and below the same clock gate as the registers it
       works with, drive at most seven pins, and the branch stays near 50 um. Any net that a change loads
       must stay within eight pins, else a spare buffer splits it. Hold is timed on every change.
     - the rehearsal (sign-off slack, electrical and equivalence passed on a flop joined to a leaf of
       seven pins, run record "Metal-only change rehearsal on final_spare")
   * - The kit allows 200 times the gate area of metal on an unprotected gate, about 109 um on a
       ``dfrbpq_1`` D pin, while a change may not add a diode cell. A long branch of a fix had no remedy.
     - moderate
     - Each cluster holds a spare ``sg13g2_antennanp`` on a tie net, which a change moves onto a net that
       breaks the rule.
     - ``make spares_check`` (the diode is a spare kind), sign-off antenna on the rehearsal
   * - Rerouting on a database with metal fill would cross the fill, and the frozen check with
       ``base_layers`` compares cells, not the power grid on TopMetal1.
     - moderate
     - The layout has no metal fill (density is not checked, as the README says), so a change meets none.
       The rehearsal's frozen check also keeps TopMetal1 and TopVia1.
     - the rehearsal's frozen check
   * - The netlist holds some 90 registers that the RTL lacks, and the plan did not say how equivalence
       and the constraint checks treat them.
     - moderate
     - Their clock, clear and D are constant and their outputs unread. The plan says so, and sign-off's
       equiv and rtl compare the level with them in place.
     - sign-off equiv, rtl and structure on final_spare, ``make equiv REVISION=final_spare``
   * - About 2.6 spares of each logic kind lie within 150 um of a cell and about 3 flip-flops within
       250 um, so a fix of a 16-bit register and compare in one place cannot be built from spares.
     - moderate
     - The plan states this capacity and says that such a fix is a base-layer change. Utilization leaves
       no room for more.
     - the region counts of ``make spares_check``; the capacity around a cell is an estimate from the
       cluster count, listed as such in the README
